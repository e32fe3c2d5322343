// ============================================================================
// sinr.sv : per-RE SINR in sixteenths of a dB
// ============================================================================

module sinr
  import ancud_ce_pkg::*;
#(
  parameter int LANES = 2
)
(
  input  logic                    clk,
  input  logic                    test_mode,
  input  logic                    core_rst_n,

  input  logic                    bist_busy,
  input  logic                    pass_start,
  input  logic [31:0]             pass_noise,
  input  logic [15:0]             pass_ici_ratio,
  input  logic [1:0]              pass_k0,

  // Time weights of the next symbol
  input  logic                    coef_load,
  input  logic [COEF_BITS-1:0]    coef_word,

  // Lane channel estimates
  input  logic                    g_valid,
  input  logic                    g_phase,
  input  logic [LANES-1:0][15:0]  g_re,
  input  logic [LANES-1:0][15:0]  g_im,

  // SINR port
  output logic                    sinr_valid,
  output logic [SINR_BITS-1:0]    sinr_db,
  output logic [3:0]              sinr_symbol,
  output logic [11:0]             sinr_re
);

  localparam int APL       = ANTENNAS / LANES;
  localparam int TREE_ROWS = 18;
  localparam int TREE_BITS = 64;

  localparam logic [5:0][33:0] EXPONENT_BITS = exponent_masks();
  localparam logic [63:0]       ICI_MASK      = (64'(1) << 50) - 64'(1);
  localparam int                LAST_RE       = SUBCARRIERS - 1;
  localparam int                TAIL_RE       = 4 * LAST_PILOT;

  typedef logic [TREE_BITS-1:0] rows_t [TREE_ROWS];

  // ==========================================================================
  // Pass constants
  // ==========================================================================
  // Local copies of the pass shadows. They follow pass_ctrl one cycle late,
  // which is safe because the first RE of a pass reaches the ICI stage 12
  // cycles after pass_start.
  //
  // The ratio is kept as its radix-4 digits d[k] = -2 r[2k+1] + r[2k] +
  // r[2k-1] (r[-1] = 0), decoded once per pass rather than in the product's
  // cycle. Each digit select has one copy for the lower and one for the
  // upper half of a product row.
  //
  // The shadows change only at the edge that raises pass_start, so the
  // copies are clocked only in that cycle.
  logic [1:0][8:0] digit_one_copy;
  logic [1:0][8:0] digit_two_copy;
  logic [1:0][8:0] digit_negative_copy;
  logic [31:0]     noise_copy;
  logic [1:0]      k0_copy;
  logic            pass_start_q;
  logic [16:0]     ratio_bits;
  logic [8:0]      ratio_one;
  logic [8:0]      ratio_two;
  logic [8:0]      ratio_negative;
  logic            constant_clock_enable;
  logic            constant_clk;

  assign ratio_bits = {pass_ici_ratio, 1'b0};

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      ratio_one[k]      = digit_bits(ratio_bits, k) inside {3'b001, 3'b010, 3'b101, 3'b110};
      ratio_two[k]      = digit_bits(ratio_bits, k) inside {3'b011, 3'b100};
      ratio_negative[k] = digit_bits(ratio_bits, k) inside {3'b100, 3'b101, 3'b110};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pass_start_q <= 1'b0;
    end else begin
      pass_start_q <= pass_start;
    end
  end

  assign constant_clock_enable = pass_start || !core_rst_n;

  clock_gate u_gate_constant (
    .clk         (clk),
    .enable      (constant_clock_enable),
    .test_enable (test_mode),
    .gclk        (constant_clk)
  );

  always_ff @(posedge constant_clk) begin
    if (!core_rst_n) begin
      digit_one_copy      <= '0;
      digit_two_copy      <= '0;
      digit_negative_copy <= '0;
      noise_copy          <= '0;
      k0_copy             <= '0;
    end else begin
      digit_one_copy      <= {2{ratio_one}};
      digit_two_copy      <= {2{ratio_two}};
      digit_negative_copy <= {2{ratio_negative}};
      noise_copy          <= pass_noise;
      k0_copy             <= pass_k0;
    end
  end

  // ==========================================================================
  // Lane estimates
  // ==========================================================================
  // The estimates come across the die from the lanes, so they are taken into
  // a register beside the squarers. Each component is stored as its sign and
  // its one's complement x ^ sign, which the squarer works on.
  logic                   estimate_valid;
  logic                   estimate_phase;
  logic [LANES-1:0][15:0] estimate_re;
  logic [LANES-1:0][15:0] estimate_im;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      estimate_valid <= 1'b0;
      estimate_phase <= 1'b0;
      estimate_re    <= '0;
      estimate_im    <= '0;
    end else begin
      estimate_valid <= g_valid;
      estimate_phase <= g_phase;
      if (g_valid) begin
        for (int j = 0; j < LANES; j++) begin
          estimate_re[j] <= fold(g_re[j]);
          estimate_im[j] <= fold(g_im[j]);
        end
      end
    end
  end

  // ==========================================================================
  // Channel power per antenna
  // ==========================================================================
  // The first stage reduces the rows of both squares of an antenna to three
  // carry-save rows. The second stage adds them.
  logic                        square_valid;
  logic                        square_phase;
  logic [LANES-1:0][2:0][31:0] square_rows;
  logic                        power_valid;
  logic                        power_phase;
  logic [LANES-1:0][31:0]      power;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      square_valid <= 1'b0;
      square_phase <= 1'b0;
      power_valid  <= 1'b0;
      power_phase  <= 1'b0;
    end else begin
      square_valid <= estimate_valid;
      square_phase <= estimate_phase;
      power_valid  <= square_valid;
      power_phase  <= square_phase;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    rows_t square_partial;
    rows_t square_reduced;
    rows_t power_partial;
    rows_t power_reduced;

    always_comb begin
      rows_t re_rows;
      rows_t im_rows;

      re_rows        = partial_squares(estimate_re[j]);
      im_rows        = partial_squares(estimate_im[j]);
      square_partial = '{default: '0};
      for (int r = 0; r < 9; r++) begin
        square_partial[r]     = re_rows[r];
        square_partial[9 + r] = im_rows[r];
      end
    end

    assign square_reduced = reduce_rows(square_partial, 18, 3);

    always_comb begin
      power_partial = '{default: '0};
      for (int r = 0; r < 3; r++) begin
        power_partial[r] = TREE_BITS'(square_rows[j][r]);
      end
    end

    assign power_reduced = reduce_rows(power_partial, 3, 2);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        square_rows[j] <= '0;
        power[j]       <= '0;
      end else begin
        if (estimate_valid) begin
          for (int r = 0; r < 3; r++) begin
            square_rows[j][r] <= square_reduced[r][31:0];
          end
        end
        if (square_valid) begin
          power[j] <= power_reduced[0][31:0] + power_reduced[1][31:0];
        end
      end
    end
  end

  // ==========================================================================
  // Estimate noise
  // ==========================================================================
  // The estimates carry the pilot noise, scaled by the symbol's time weights
  // and the RE's frequency weights. Its expected power E = (U * c) >> 8, with
  // U = (5 * NP * G) >> 10 for the symbol, is taken off S in the antenna
  // combine. The top bits of the weight word cross the die into
  // weight_tops, the rows and the sum of G follow, then the rows of NP * G,
  // and U waits in noise_unit until the combine has finished the previous
  // symbol.
  logic                    copy_valid;
  logic                    rows_valid;
  logic                    gain_valid;
  logic                    product_valid;
  logic                    unit_valid;
  logic                    unit_ready;
  logic [3:0][8:0]         weight_tops;
  logic [1:0][18:0]        gain_rows;
  logic [18:0]             weight_gain;
  logic [1:0][42:0]        product_rows;
  logic [35:0]             noise_unit;
  logic [37:0]             unit_five;
  logic [2:0][34:0]        noise_current;
  logic                    noise_fresh;
  logic                    noise_loaded;
  logic                    noise_take;
  logic                    weight_clock_enable;
  logic                    weight_clk;
  logic                    noise_clock_enable;
  logic                    noise_clk;
  logic [18:0]             gain_sum;
  rows_t                   gain_partial_old;
  rows_t                   gain_partial_new;
  rows_t                   gain_reduced_old;
  rows_t                   gain_reduced_new;
  rows_t                   gain_partial;
  rows_t                   gain_reduced;
  rows_t                   product_partial;
  rows_t                   product_first;
  rows_t                   product_last;
  rows_t                   product_reduced;
  rows_t                   unit_partial;
  rows_t                   unit_reduced;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      copy_valid    <= 1'b0;
      rows_valid    <= 1'b0;
      gain_valid    <= 1'b0;
      product_valid <= 1'b0;
      unit_valid    <= 1'b0;
      unit_ready    <= 1'b0;
    end else begin
      copy_valid    <= coef_load;
      rows_valid    <= copy_valid;
      gain_valid    <= rows_valid;
      product_valid <= gain_valid;
      unit_valid    <= product_valid;
      unit_ready    <= unit_valid;
    end
  end

  // G = sum of (w >>> 7)^2 over the four fields, from their top nine bits,
  // with the squarer rows of the channel power
  always_comb begin
    rows_t top_rows;

    gain_partial_old = '{default: '0};
    gain_partial_new = '{default: '0};
    for (int w = 0; w < 2; w++) begin
      top_rows = partial_squares(fold(16'(signed'(weight_tops[w]))));
      for (int r = 0; r < 9; r++) begin
        gain_partial_old[9 * w + r] = top_rows[r];
      end
      top_rows = partial_squares(fold(16'(signed'(weight_tops[w + 2]))));
      for (int r = 0; r < 9; r++) begin
        gain_partial_new[9 * w + r] = top_rows[r];
      end
    end
  end

  assign gain_reduced_old = reduce_rows(gain_partial_old, 18, 2);
  assign gain_reduced_new = reduce_rows(gain_partial_new, 18, 2);

  always_comb begin
    gain_partial    = '{default: '0};
    gain_partial[0] = gain_reduced_old[0];
    gain_partial[1] = gain_reduced_old[1];
    gain_partial[2] = gain_reduced_new[0];
    gain_partial[3] = gain_reduced_new[1];
  end

  assign gain_reduced = reduce_rows(gain_partial, 4, 2);
  assign gain_sum     = gain_rows[0] + gain_rows[1];

  // NP * G, with NP below 2^24 because every estimate has 12 bits
  always_comb begin
    product_partial = '{default: '0};
    for (int r = 0; r < 18; r++) begin
      product_partial[r] = TREE_BITS'(noise_copy[23:0] & {24{weight_gain[r]}}) << r;
    end
  end

  assign product_first = reduce_rows(product_partial, 18, 2);

  always_comb begin
    product_last    = '{default: '0};
    product_last[0] = product_first[0];
    product_last[1] = product_first[1];
    product_last[2] = TREE_BITS'(noise_copy[23:0] & {24{weight_gain[18]}}) << 18;
  end

  assign product_reduced = reduce_rows(product_last, 3, 2);

  // 5 * NP * G = 4 * P + P
  always_comb begin
    unit_partial    = '{default: '0};
    unit_partial[0] = TREE_BITS'(product_rows[0]) << 2;
    unit_partial[1] = TREE_BITS'(product_rows[1]) << 2;
    unit_partial[2] = TREE_BITS'(product_rows[0]);
    unit_partial[3] = TREE_BITS'(product_rows[1]);
  end

  assign unit_reduced = reduce_rows(unit_partial, 4, 2);

  assign weight_clock_enable = copy_valid || rows_valid || gain_valid || product_valid || unit_valid || !core_rst_n;

  clock_gate u_gate_weight (
    .clk         (clk),
    .enable      (weight_clock_enable),
    .test_enable (test_mode),
    .gclk        (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (!core_rst_n) begin
      weight_tops  <= '0;
      gain_rows    <= '0;
      weight_gain  <= '0;
      product_rows <= '0;
      noise_unit   <= '0;
    end else begin
      if (copy_valid) begin
        weight_tops <= {coef_word[63:55], coef_word[47:39], coef_word[31:23], coef_word[15:7]};
      end
      if (rows_valid) begin
        gain_rows <= {gain_reduced[1][18:0], gain_reduced[0][18:0]};
      end
      if (gain_valid) begin
        weight_gain <= gain_sum;
      end
      if (product_valid) begin
        product_rows <= {product_reduced[1][42:0], product_reduced[0][42:0]};
      end
      if (unit_valid) begin
        noise_unit <= 36'((unit_reduced[0][45:0] + unit_reduced[1][45:0]) >> 10);
      end
    end
  end

  // c = 16, 10 and 8 sixteenths, kept negated as rows of the combine sum
  assign unit_five          = (38'(noise_unit) << 2) + 38'(noise_unit);
  assign noise_clock_enable = noise_take || !core_rst_n;

  clock_gate u_gate_noise (
    .clk         (clk),
    .enable      (noise_clock_enable),
    .test_enable (test_mode),
    .gclk        (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    if (!core_rst_n) begin
      noise_current <= '0;
    end else begin
      noise_current[0] <= 35'd0 - 35'(noise_unit >> 4);
      noise_current[1] <= 35'd0 - 35'(unit_five >> 7);
      noise_current[2] <= 35'd0 - 35'(noise_unit >> 5);
    end
  end

  // ==========================================================================
  // Antenna combine
  // ==========================================================================
  // With two antennas per lane the lane powers of the first antenna are
  // summed while they wait a cycle in held_power, and join the second
  // antenna's powers as one row. The estimate noise of the RE joins as a
  // negative row, so signal holds S - E.
  logic [33:0]        held_power;
  logic               combine;
  rows_t              combine_partial;
  rows_t              combine_reduced;
  logic               signal_valid;
  logic signed [34:0] signal;
  logic [11:0]        combine_re;
  logic [11:0]        combine_re_next;
  logic [2:0]         spread_select;
  logic [34:0]        noise_row;

  logic        held_power_clock_enable;
  logic        held_power_clk;
  logic        signal_clock_enable;
  logic        signal_clk;

  assign held_power_clock_enable = (power_valid && !power_phase) || !core_rst_n;

  clock_gate u_gate_held_power (
    .clk         (clk),
    .enable      (held_power_clock_enable),
    .test_enable (test_mode),
    .gclk        (held_power_clk)
  );

  always_ff @(posedge held_power_clk) begin
    if (!core_rst_n) begin
      held_power <= '0;
    end else begin
      held_power <= lane_sum(power);
    end
  end

  assign combine = power_valid && ((APL == 1) || power_phase);

  // RE count of the combine, with the spread class of the next RE: full
  // weight outside the pilot span and on pilots, 10/16 beside a pilot and
  // 8/16 midway
  always_comb begin
    if (pass_start) begin
      combine_re_next = '0;
    end else if (combine) begin
      combine_re_next = (combine_re == 12'(LAST_RE)) ? 12'd0 : combine_re + 12'd1;
    end else begin
      combine_re_next = combine_re;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      combine_re    <= '0;
      spread_select <= 3'b001;
    end else begin
      combine_re    <= combine_re_next;
      spread_select <= spread_class(combine_re_next, k0_copy);
    end
  end

  assign noise_row = ({35{spread_select[0]}} & noise_current[0]) | ({35{spread_select[1]}} & noise_current[1])
                   | ({35{spread_select[2]}} & noise_current[2]);

  // noise_unit moves into noise_current with the last RE of the previous
  // symbol, or in an idle cycle ahead of the first RE of a pass. At LANES = 4
  // noise_fresh rises in the cycle of that last RE, with no cycle to spare,
  // so a stage added above needs the word earlier. The check below holds
  // that it always arrives in time.
  assign noise_take = noise_fresh && (combine ? (combine_re == 12'(LAST_RE)) : (combine_re == '0));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      noise_fresh  <= 1'b0;
      noise_loaded <= 1'b0;
    end else begin
      if (unit_ready) begin
        noise_fresh <= 1'b1;
      end else if (noise_take) begin
        noise_fresh <= 1'b0;
      end
      if (noise_take) begin
        noise_loaded <= 1'b1;
      end else if (combine && (combine_re == '0)) begin
        noise_loaded <= 1'b0;
      end
    end
  end

  always_comb begin
    combine_partial = '{default: '0};
    for (int j = 0; j < LANES; j++) begin
      combine_partial[j] = TREE_BITS'(power[j]);
    end
    if (APL > 1) begin
      combine_partial[LANES] = TREE_BITS'(held_power);
    end
    combine_partial[LANES + 1] = TREE_BITS'(signed'(noise_row));
  end

  assign combine_reduced = reduce_rows(combine_partial, LANES + 2, 2);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      signal_valid <= 1'b0;
    end else begin
      signal_valid <= combine;
    end
  end

  assign signal_clock_enable = combine || !core_rst_n;

  clock_gate u_gate_signal (
    .clk         (clk),
    .enable      (signal_clock_enable),
    .test_enable (test_mode),
    .gclk        (signal_clk)
  );

  always_ff @(posedge signal_clk) begin
    if (!core_rst_n) begin
      signal <= '0;
    end else begin
      signal <= combine_reduced[0][34:0] + combine_reduced[1][34:0];
    end
  end

  // ==========================================================================
  // ICI term and disturbance
  // ==========================================================================
  // S * ratio leaves the first stage as a carry-save pair of nine radix-4
  // rows, taken modulo 2^50. A negative row is the complement of its
  // multiple, and the +1 that completes it sits in the free low bits of the
  // next row. The second stage adds NP << 16 in one sum, so D = NP + ((S *
  // ratio) >> 16) is its upper part.
  //
  // S is normalized for its logarithm across the same two stages: the
  // one-hot of its top bit first, exponent and mantissa second.
  rows_t            ici_partial;
  rows_t            ici_reduced;
  logic             ici_valid;
  logic [1:0][49:0] ici_rows;
  logic [33:0]      ici_signal;
  logic [33:0]      signal_top;
  logic [33:0]      clean;

  // S - E below zero leaves no signal
  assign clean = signal[34] ? '0 : signal[33:0];

  always_comb begin
    logic [17:0] lower;
    logic [16:0] upper;
    logic [63:0] multiple;

    ici_partial = '{default: '0};
    for (int k = 0; k < 9; k++) begin
      lower = ((clean[17:0] & {18{digit_one_copy[0][k]}}) | ({clean[16:0], 1'b0} & {18{digit_two_copy[0][k]}}))
            ^ {18{digit_negative_copy[0][k]}};
      upper = (({1'b0, clean[33:18]} & {17{digit_one_copy[1][k]}}) | (clean[33:17] & {17{digit_two_copy[1][k]}}))
            ^ {17{digit_negative_copy[1][k]}};
      multiple       = {{29{digit_negative_copy[1][k]}}, upper, lower};
      ici_partial[k] = (multiple << (2 * k)) & ICI_MASK;
    end
    for (int k = 0; k < 8; k++) begin
      ici_partial[k + 1] = ici_partial[k + 1] | (TREE_BITS'(digit_negative_copy[0][k]) << (2 * k));
    end
  end

  assign ici_reduced = reduce_rows(ici_partial, 9, 2);

  logic             ici_clock_enable;
  logic             ici_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ici_valid <= 1'b0;
    end else begin
      ici_valid <= signal_valid;
    end
  end

  assign ici_clock_enable = signal_valid || !core_rst_n;

  clock_gate u_gate_ici (
    .clk         (clk),
    .enable      (ici_clock_enable),
    .test_enable (test_mode),
    .gclk        (ici_clk)
  );

  always_ff @(posedge ici_clk) begin
    if (!core_rst_n) begin
      ici_rows   <= '0;
      ici_signal <= '0;
      signal_top <= '0;
    end else begin
      ici_rows   <= {ici_reduced[1][49:0], ici_reduced[0][49:0]};
      ici_signal <= clean;
      signal_top <= top_one(clean);
    end
  end

  rows_t       disturbance_rows;
  rows_t       disturbance_reduced;
  logic [33:0] disturbance_sum;
  logic        disturbance_valid;
  logic [33:0] disturbance;
  logic [11:0] signal_level;
  logic        level_none;

  always_comb begin
    disturbance_rows    = '{default: '0};
    disturbance_rows[0] = TREE_BITS'(ici_rows[0]);
    disturbance_rows[1] = TREE_BITS'(ici_rows[1]);
    disturbance_rows[2] = TREE_BITS'({noise_copy, 16'b0});
  end

  assign disturbance_reduced = reduce_rows(disturbance_rows, 3, 2);
  assign disturbance_sum     = 34'((disturbance_reduced[0] + disturbance_reduced[1]) >> 16);

  logic        disturbance_clock_enable;
  logic        disturbance_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      disturbance_valid <= 1'b0;
    end else begin
      disturbance_valid <= ici_valid;
    end
  end

  assign disturbance_clock_enable = ici_valid || !core_rst_n;

  clock_gate u_gate_disturbance (
    .clk         (clk),
    .enable      (disturbance_clock_enable),
    .test_enable (test_mode),
    .gclk        (disturbance_clk)
  );

  // D = 0 needs no special case, because L(0) and L(1) are both 0.
  always_ff @(posedge disturbance_clk) begin
    if (!core_rst_n) begin
      disturbance  <= '0;
      signal_level <= '0;
      level_none   <= 1'b0;
    end else begin
      disturbance  <= disturbance_sum;
      signal_level <= encode(ici_signal, signal_top);
      level_none   <= (ici_signal == '0);
    end
  end

  // ==========================================================================
  // Logarithm and decibels
  // ==========================================================================
  // L(x) = 64 * e + LOG2T[mant], e the top set bit and mant the six bits
  // below it. D is normalized in the first stage, and S arrives normalized.
  // LOG2T never exceeds 63, so L(x) is the concatenation {e, LOG2T}, and the
  // second stage scales it to dB16 = (L * 193) >> 8.
  logic        exponent_valid;
  logic [5:0]  signal_exponent;
  logic [5:0]  signal_mantissa;
  logic [5:0]  noise_exponent;
  logic [5:0]  noise_mantissa;
  logic        exponent_none;
  logic        exponent_clock_enable;
  logic        exponent_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      exponent_valid <= 1'b0;
    end else begin
      exponent_valid <= disturbance_valid;
    end
  end

  assign exponent_clock_enable = disturbance_valid || !core_rst_n;

  clock_gate u_gate_exponent (
    .clk         (clk),
    .enable      (exponent_clock_enable),
    .test_enable (test_mode),
    .gclk        (exponent_clk)
  );

  always_ff @(posedge exponent_clk) begin
    if (!core_rst_n) begin
      signal_exponent <= '0;
      signal_mantissa <= '0;
      noise_exponent  <= '0;
      noise_mantissa  <= '0;
      exponent_none   <= 1'b0;
    end else begin
      {signal_exponent, signal_mantissa} <= signal_level;
      exponent_none                      <= level_none;
      {noise_exponent, noise_mantissa}   <= encode(disturbance, top_one(disturbance));
    end
  end

  logic        db_valid;
  logic [10:0] signal_db;
  logic [10:0] noise_db;
  logic        db_none;
  logic        decibel_clock_enable;
  logic        decibel_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      db_valid <= 1'b0;
    end else begin
      db_valid <= exponent_valid;
    end
  end

  assign decibel_clock_enable = exponent_valid || !core_rst_n;

  clock_gate u_gate_decibel (
    .clk         (clk),
    .enable      (decibel_clock_enable),
    .test_enable (test_mode),
    .gclk        (decibel_clk)
  );

  always_ff @(posedge decibel_clk) begin
    if (!core_rst_n) begin
      signal_db <= '0;
      noise_db  <= '0;
      db_none   <= 1'b0;
    end else begin
      signal_db <= decibel({signal_exponent, log2_table(signal_mantissa)});
      db_none   <= exponent_none;
      noise_db  <= decibel({noise_exponent, log2_table(noise_mantissa)});
    end
  end

  // ==========================================================================
  // Difference and output register
  // ==========================================================================
  // The RE index is counted here. The pipeline keeps RE order and has no gap,
  // so the count matches the read order of the pass. last_re flags RE 3,275
  // one output ahead, to keep the compare off the counter's path.
  logic signed [12:0] difference;
  logic               first_output;
  logic               last_re;
  logic               output_clock_enable;
  logic               output_clk;

  assign difference = 13'(signal_db) - 13'(noise_db);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sinr_valid   <= 1'b0;
      first_output <= 1'b0;
    end else begin
      sinr_valid <= db_valid && !bist_busy;
      if (pass_start_q) begin
        first_output <= 1'b1;
      end else if (db_valid) begin
        first_output <= 1'b0;
      end
    end
  end

  assign output_clock_enable = db_valid || !core_rst_n;

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_clock_enable),
    .test_enable (test_mode),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!core_rst_n) begin
      sinr_db     <= '0;
      sinr_symbol <= '0;
      sinr_re     <= '0;
      last_re     <= 1'b0;
    end else begin
      sinr_db <= db_none ? 12'h800 : clamp(difference);
      if (first_output || last_re) begin
        sinr_symbol <= first_output ? 4'd0 : sinr_symbol + 4'd1;
        sinr_re     <= '0;
        last_re     <= 1'b0;
      end else begin
        sinr_re <= sinr_re + 12'd1;
        last_re <= (sinr_re == 12'(SUBCARRIERS - 2));
      end
    end
  end

  // ==========================================================================
  // Gate checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      noise_before_symbol: assert (!(combine && (combine_re == '0)) || noise_loaded);
      noise_below_24_bits: assert (noise_copy[31:24] == '0);
      constants_held: assert (constant_clock_enable || ((noise_copy == pass_noise) && (digit_one_copy == {2{ratio_one}})
                                                       && (digit_two_copy == {2{ratio_two}})
                                                       && (digit_negative_copy == {2{ratio_negative}})));
    end
  end

  // ==========================================================================
  // Functions
  // ==========================================================================
  // Squares use the one's complement c = x ^ sign, so x * x = c * c + sign *
  // (2c + 1). Each cross product c[i] * c[j] is taken once at weight
  // 2^(i+j+1), which halves the partial products of a general multiplier.
  //
  // Row i spans bits 2i to i+15, so rows 0 to 6 share a row with rows 9 to
  // 14, and the sign row with row 8. That leaves nine rows per square.
  function automatic logic [15:0] fold(input logic [15:0] value);
    return {value[15], value[14:0] ^ {15{value[15]}}};
  endfunction

  function automatic rows_t partial_squares(input logic [15:0] sign_folded);
    logic [14:0] folded;
    rows_t       triangle;
    rows_t       rows;

    folded   = sign_folded[14:0];
    triangle = '{default: '0};
    for (int i = 0; i < 15; i++) begin
      triangle[i] = ((TREE_BITS'(folded & {15{folded[i]}}) >> (i + 1)) << (2 * i + 2))
                  | (TREE_BITS'(folded[i]) << (2 * i));
    end

    rows    = '{default: '0};
    rows[0] = TREE_BITS'({folded, 1'b1} & {16{sign_folded[15]}}) | triangle[8];
    for (int i = 0; i < 6; i++) begin
      rows[i + 1] = triangle[i] | triangle[i + 9];
    end
    rows[7] = triangle[6];
    rows[8] = triangle[7];
    return rows;
  endfunction

  // Layers of 3:2 counters over the first used rows until at most target
  // rows remain, which are returned first
  function automatic rows_t reduce_rows(input rows_t rows, input int used, input int target);
    rows_t level;
    rows_t next;
    int    remaining;
    int    groups;

    level     = rows;
    remaining = used;
    while (remaining > target) begin
      groups = remaining / 3;
      next   = '{default: '0};
      for (int g = 0; g < groups; g++) begin
        next[2 * g]     = level[3 * g] ^ level[3 * g + 1] ^ level[3 * g + 2];
        next[2 * g + 1] = ((level[3 * g] & level[3 * g + 1]) | (level[3 * g] & level[3 * g + 2])
                          | (level[3 * g + 1] & level[3 * g + 2])) << 1;
      end
      for (int r = 3 * groups; r < remaining; r++) begin
        next[r - groups] = level[r];
      end
      level     = next;
      remaining = remaining - groups;
    end
    return level;
  endfunction

  function automatic logic [33:0] lane_sum(input logic [LANES-1:0][31:0] powers);
    logic [33:0] total;

    total = '0;
    for (int j = 0; j < LANES; j++) begin
      total = total + 34'(powers[j]);
    end
    return total;
  endfunction

  // Bits r[2k+1], r[2k], r[2k-1] of the ratio, with r[-1] at bit 0
  function automatic logic [2:0] digit_bits(input logic [16:0] bits, input int k);
    return 3'(({2'b0, bits} >> (2 * k)) & 19'd7);
  endfunction

  // One-hot select of c = 16, 10 or 8 for RE k. Inside the pilot span
  // (k0 < k < k0 + 3272) the distance to the pilot below is (k - k0) & 3.
  function automatic logic [2:0] spread_class(input logic [11:0] re, input logic [1:0] k0);
    logic       span;
    logic [1:0] distance;

    span     = (re > 12'(k0)) && (re < 12'(TAIL_RE) + 12'(k0));
    distance = re[1:0] - k0;
    if (!span || (distance == 2'd0)) begin
      return 3'b001;
    end else if (distance == 2'd2) begin
      return 3'b100;
    end else begin
      return 3'b010;
    end
  endfunction

  // One-hot of the top set bit, from a prefix OR
  function automatic logic [33:0] top_one(input logic [33:0] value);
    logic [33:0] smear;

    smear = value;
    for (int step = 1; step < 34; step = step * 2) begin
      smear = smear | (smear >> step);
    end
    return value & ~(smear >> 1);
  endfunction

  // Mask b marks the positions whose index has bit b set
  function automatic logic [5:0][33:0] exponent_masks();
    logic [5:0][33:0] masks;

    for (int b = 0; b < 6; b++) begin
      for (int i = 0; i < 34; i++) begin
        masks[b][i] = ((i >> b) & 1) == 1;
      end
    end
    return masks;
  endfunction

  // Exponent and mantissa {e, bits e-1 .. e-6} with zeros below bit 0, from
  // the one-hot of the top bit, so the mantissa needs no shifter behind the
  // exponent. Values 0 and 1 give 0.
  function automatic logic [11:0] encode(input logic [33:0] value, input logic [33:0] top);
    logic [39:0] padded;
    logic [5:0]  exponent;
    logic [5:0]  fraction;

    padded = {value, 6'b0};
    for (int b = 0; b < 6; b++) begin
      exponent[b] = |(top & EXPONENT_BITS[b]);
      fraction[b] = |(top & 34'(padded >> b));
    end
    return {exponent, fraction};
  endfunction

  // dB16 = (L * 193) >> 8 with 193 = 128 + 64 + 1
  function automatic logic [10:0] decibel(input logic [11:0] level);
    logic [19:0] product;

    product = (20'(level) << 7) + (20'(level) << 6) + 20'(level);
    return 11'(product >> 8);
  endfunction

  function automatic logic [SINR_BITS-1:0] clamp(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'h7FF;
    end else if (value < -13'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  // LOG2T[i] = round(64 * log2(1 + i / 64))
  function automatic logic [5:0] log2_table(input logic [5:0] index);
    case (index)
      6'd0 : return 6'd0;
      6'd1 : return 6'd1;
      6'd2 : return 6'd3;
      6'd3 : return 6'd4;
      6'd4 : return 6'd6;
      6'd5 : return 6'd7;
      6'd6 : return 6'd8;
      6'd7 : return 6'd10;
      6'd8 : return 6'd11;
      6'd9 : return 6'd12;
      6'd10: return 6'd13;
      6'd11: return 6'd15;
      6'd12: return 6'd16;
      6'd13: return 6'd17;
      6'd14: return 6'd18;
      6'd15: return 6'd19;
      6'd16: return 6'd21;
      6'd17: return 6'd22;
      6'd18: return 6'd23;
      6'd19: return 6'd24;
      6'd20: return 6'd25;
      6'd21: return 6'd26;
      6'd22: return 6'd27;
      6'd23: return 6'd28;
      6'd24: return 6'd29;
      6'd25: return 6'd30;
      6'd26: return 6'd31;
      6'd27: return 6'd32;
      6'd28: return 6'd34;
      6'd29: return 6'd35;
      6'd30: return 6'd35;
      6'd31: return 6'd36;
      6'd32: return 6'd37;
      6'd33: return 6'd38;
      6'd34: return 6'd39;
      6'd35: return 6'd40;
      6'd36: return 6'd41;
      6'd37: return 6'd42;
      6'd38: return 6'd43;
      6'd39: return 6'd44;
      6'd40: return 6'd45;
      6'd41: return 6'd46;
      6'd42: return 6'd47;
      6'd43: return 6'd47;
      6'd44: return 6'd48;
      6'd45: return 6'd49;
      6'd46: return 6'd50;
      6'd47: return 6'd51;
      6'd48: return 6'd52;
      6'd49: return 6'd52;
      6'd50: return 6'd53;
      6'd51: return 6'd54;
      6'd52: return 6'd55;
      6'd53: return 6'd56;
      6'd54: return 6'd56;
      6'd55: return 6'd57;
      6'd56: return 6'd58;
      6'd57: return 6'd59;
      6'd58: return 6'd60;
      6'd59: return 6'd60;
      6'd60: return 6'd61;
      6'd61: return 6'd62;
      6'd62: return 6'd63;
      6'd63: return 6'd63;
      default: return 6'd0;
    endcase
  endfunction

endmodule
