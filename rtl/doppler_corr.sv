// ============================================================================
// doppler_corr.sv : lag-1 and lag-2 pilot correlation, one antenna
// ============================================================================

module doppler_corr
  import ancud_ce_pkg::*;
(
  input  logic                    clk,
  input  logic                    test_mode,
  input  logic                    core_rst_n,

  input  logic                    symbol_start,
  input  logic                    lag1_valid,
  input  logic                    lag2_valid,

  // New estimates, held in the word being assembled
  input  logic                    estimate_stored,
  input  logic [2:0]              estimate_field,
  input  logic                    estimate_last,
  input  logic [119:0]            estimate_word,

  // Partner words from the lag read, held between reads
  input  logic [119:0]            lag1_word,
  input  logic [119:0]            lag2_word,

  // Sums of this antenna, held until the next symbol_start
  output logic [25:0]             r1_real,
  output logic [25:0]             r1_imag,
  output logic [25:0]             r2_real,
  output logic [25:0]             r2_imag,
  output logic [25:0]             p1_power,
  output logic                    sums_valid
);

  // ==========================================================================
  // Local copies
  // ==========================================================================
  // The start pulse, the field of the stored pilot and the lag flags are
  // registered here, so each source drives one flop per correlator and the
  // whole correlator runs one cycle behind ici_ls. The accumulators clear one
  // cycle after symbol_start, and nothing of the new symbol arrives earlier.
  logic                       start_copy_q;
  logic                       take_copy_q;
  logic                       last_copy_q;
  logic [FIELDS_PER_WORD-1:0] field_copy_q;
  logic                       lag1_copy_q;
  logic                       lag2_copy_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_copy_q <= 1'b0;
      take_copy_q  <= 1'b0;
      last_copy_q  <= 1'b0;
      field_copy_q <= '0;
      lag1_copy_q  <= 1'b0;
      lag2_copy_q  <= 1'b0;
    end else begin
      start_copy_q <= symbol_start;
      take_copy_q  <= estimate_stored && !symbol_start;
      last_copy_q  <= estimate_last;
      lag1_copy_q  <= lag1_valid;
      lag2_copy_q  <= lag2_valid;
      for (int field = 0; field < FIELDS_PER_WORD; field++) begin
        field_copy_q[field] <= estimate_field == 3'(field);
      end
    end
  end

  // ==========================================================================
  // Pilot fields
  // ==========================================================================
  // Pilots are stored at least four cycles apart. The fields are registered
  // before the next lag read, so an invalid partner enters as zero and
  // unwritten macro words never reach the sums.
  function automatic logic [23:0] pick_field(input logic [119:0]                word,
                                             input logic [FIELDS_PER_WORD-1:0] field);
    logic [23:0] result;
    result = '0;
    for (int index = 0; index < FIELDS_PER_WORD; index++) begin
      result = result | ({24{field[index]}} & word[24*index +: 24]);
    end
    return result;
  endfunction

  logic        pilot_valid_q;
  logic        pilot_last_q;
  logic [23:0] estimate_q;
  logic [12:0] negated_real_q;
  logic [23:0] partner1_q;
  logic [23:0] partner2_q;
  logic [23:0] estimate;

  assign estimate = pick_field(estimate_word, field_copy_q);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pilot_valid_q <= 1'b0;
    end else begin
      pilot_valid_q <= take_copy_q && !start_copy_q;
    end
  end

  // Pilot gate
  logic estimate_clock_enable;
  logic estimate_clk;

  assign estimate_clock_enable = !core_rst_n || take_copy_q;

  clock_gate u_gate_estimate (
    .clk         (clk),
    .enable      (estimate_clock_enable),
    .test_enable (test_mode),
    .gclk        (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (!core_rst_n) begin
      pilot_last_q   <= 1'b0;
      estimate_q     <= '0;
      negated_real_q <= '0;
      partner1_q     <= '0;
      partner2_q     <= '0;
    end else begin
      pilot_last_q   <= last_copy_q;
      estimate_q     <= estimate;
      negated_real_q <= -13'(signed'(estimate[23:12]));
      partner1_q     <= lag1_copy_q ? pick_field(lag1_word, field_copy_q) : 24'd0;
      partner2_q     <= lag2_copy_q ? pick_field(lag2_word, field_copy_q) : 24'd0;
    end
  end

  // ==========================================================================
  // Phase schedule
  // ==========================================================================
  // Three multipliers cover the twelve products of a pilot in four phases:
  //   phase 0  hr*g1r   hi*g1i  hr*hr    -> R1 real
  //   phase 1  hi*g1r  -hr*g1i  hi*hi    -> R1 imaginary
  //   phase 2  hr*g2r   hi*g2i  g1r*g1r  -> R2 real
  //   phase 3  hi*g2r  -hr*g2i  g1i*g1i  -> R2 imaginary, P1
  // The negated hr takes 13 bits, because hr can be -2048. The operand muxes
  // take two registered selects, odd (phases 1 and 3) and late (phases 2 and
  // 3), with one copy for the products and one for the square.
  logic [3:1] phase_q;
  logic       odd_factor_copy_q;
  logic       odd_square_copy_q;
  logic       late_factor_copy_q;
  logic       late_square_copy_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase_q            <= '0;
      odd_factor_copy_q  <= 1'b0;
      odd_square_copy_q  <= 1'b0;
      late_factor_copy_q <= 1'b0;
      late_square_copy_q <= 1'b0;
    end else if (start_copy_q) begin
      phase_q            <= '0;
      odd_factor_copy_q  <= 1'b0;
      odd_square_copy_q  <= 1'b0;
      late_factor_copy_q <= 1'b0;
      late_square_copy_q <= 1'b0;
    end else begin
      phase_q            <= {phase_q[2:1], pilot_valid_q};
      odd_factor_copy_q  <= pilot_valid_q || phase_q[2];
      odd_square_copy_q  <= pilot_valid_q || phase_q[2];
      late_factor_copy_q <= phase_q[1] || phase_q[2];
      late_square_copy_q <= phase_q[1] || phase_q[2];
    end
  end

  logic [3:0]  phase;
  logic [11:0] factor_a;
  logic [11:0] factor_b;
  logic [12:0] factor_c;
  logic [11:0] factor_d;
  logic [11:0] square;

  assign phase    = {phase_q, pilot_valid_q};
  assign factor_a = odd_factor_copy_q  ? estimate_q[11:0]  : estimate_q[23:12];
  assign factor_b = late_factor_copy_q ? partner2_q[23:12] : partner1_q[23:12];
  assign factor_c = odd_factor_copy_q  ? negated_real_q    : 13'(signed'(estimate_q[11:0]));
  assign factor_d = late_factor_copy_q ? partner2_q[11:0]  : partner1_q[11:0];

  always_comb begin
    case ({late_square_copy_q, odd_square_copy_q})
      2'b00:   square = estimate_q[23:12];
      2'b01:   square = estimate_q[11:0];
      2'b10:   square = partner1_q[23:12];
      default: square = partner1_q[11:0];
    endcase
  end

  // ==========================================================================
  // Pipeline clock gate
  // ==========================================================================
  // stage_stale_q marks the edges that moved the pilot registers or the
  // phase schedule, delayed once for each stage from the operands to the
  // terms. A stage holds a nonzero phase only while its bit is set, so
  // start_copy_q needs no term. The bits set in reset, because the cd
  // rounding constant reaches cd_sum_q and product_cd_q only after it.
  logic [3:0] stage_stale_q;
  logic       pipeline_clock_enable;
  logic       pipeline_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_stale_q <= '1;
    end else begin
      stage_stale_q <= {stage_stale_q[2:0], take_copy_q || pilot_valid_q || (|phase_q)};
    end
  end

  assign pipeline_clock_enable = !core_rst_n || (|stage_stale_q);

  clock_gate u_gate_pipeline (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (test_mode),
    .gclk        (pipeline_clk)
  );

  // ==========================================================================
  // Operands
  // ==========================================================================
  logic signed [11:0] operand_a_q;
  logic signed [11:0] operand_b_q;
  logic signed [12:0] operand_c_q;
  logic signed [11:0] operand_d_q;
  logic signed [11:0] operand_s_q;
  logic signed [11:0] operand_s_copy_q;
  logic        [3:0]  operand_phase_q;
  logic               operand_last_q;

  always_ff @(posedge pipeline_clk) begin
    if (!core_rst_n) begin
      operand_a_q      <= '0;
      operand_b_q      <= '0;
      operand_c_q      <= '0;
      operand_d_q      <= '0;
      operand_s_q      <= '0;
      operand_s_copy_q <= '0;
      operand_phase_q  <= '0;
      operand_last_q   <= 1'b0;
    end else begin
      operand_a_q      <= factor_a;
      operand_b_q      <= factor_b;
      operand_c_q      <= factor_c;
      operand_d_q      <= factor_d;
      operand_s_q      <= square;
      operand_s_copy_q <= square;
      operand_phase_q  <= start_copy_q ? 4'd0 : phase;
      operand_last_q   <= pilot_last_q;
    end
  end

  // ==========================================================================
  // Products in carry-save form
  // ==========================================================================
  // The rows of each signed 13 x 12 product are reduced to a sum and a carry
  // vector by 4:2 compressors, and one adder joins them in the next stage.
  // The sums are exact modulo 2^24, which holds every product. The square
  // takes its second factor from a copy of the operand to split its load.
  // The rounding constant of each term rides in a spare row: 128 in the cd
  // product of every phase, and 128 in the phase-0 square for P1.
  localparam int          ROWS     = 16;
  localparam logic [23:0] ROUNDING = 24'd128;

  function automatic logic [47:0] carry_save_product(input logic signed [12:0] multiplicand,
                                                     input logic signed [11:0] multiplier,
                                                     input logic [23:0]        bias);
    logic [ROWS-1:0][23:0] rows;
    logic [23:0]           extended;
    logic [23:0]           sum_first;
    logic [23:0]           carry_first;
    logic [23:0]           sum_second;
    logic [23:0]           carry_second;

    // Rows, with the sign row negated
    extended = 24'(multiplicand);
    rows     = '0;
    for (int index = 0; index < 11; index++) begin
      rows[index] = multiplier[index] ? extended << index : 24'd0;
    end
    rows[11] = multiplier[11] ? ~extended << 11 : 24'd0;
    rows[12] = multiplier[11] ? 24'd1 << 11 : 24'd0;
    rows[13] = bias;

    // 16 to 8 to 4 to 2 rows
    for (int count = ROWS; count > 2; count = count / 2) begin
      for (int group = 0; group < count / 4; group++) begin
        sum_first       = rows[4*group] ^ rows[4*group+1] ^ rows[4*group+2];
        carry_first     = ((rows[4*group] & rows[4*group+1]) | (rows[4*group] & rows[4*group+2])
                        | (rows[4*group+1] & rows[4*group+2])) << 1;
        sum_second      = sum_first ^ carry_first ^ rows[4*group+3];
        carry_second    = ((sum_first & carry_first) | (sum_first & rows[4*group+3])
                        | (carry_first & rows[4*group+3])) << 1;
        rows[2*group]   = sum_second;
        rows[2*group+1] = carry_second;
      end
    end
    return {rows[1], rows[0]};
  endfunction

  logic [23:0] ab_sum_q;
  logic [23:0] ab_carry_q;
  logic [23:0] cd_sum_q;
  logic [23:0] cd_carry_q;
  logic [23:0] s_sum_q;
  logic [23:0] s_carry_q;
  logic [3:0]  partial_phase_q;
  logic        partial_last_q;
  logic [23:0] square_bias;

  assign square_bias = operand_phase_q[0] ? ROUNDING : 24'd0;

  always_ff @(posedge pipeline_clk) begin
    if (!core_rst_n) begin
      ab_sum_q        <= '0;
      ab_carry_q      <= '0;
      cd_sum_q        <= '0;
      cd_carry_q      <= '0;
      s_sum_q         <= '0;
      s_carry_q       <= '0;
      partial_phase_q <= '0;
      partial_last_q  <= 1'b0;
    end else begin
      {ab_carry_q, ab_sum_q} <= carry_save_product(13'(operand_a_q), operand_b_q, 24'd0);
      {cd_carry_q, cd_sum_q} <= carry_save_product(operand_c_q, operand_d_q, ROUNDING);
      {s_carry_q, s_sum_q}   <= carry_save_product(13'(operand_s_q), operand_s_copy_q, square_bias);
      partial_phase_q        <= start_copy_q ? 4'd0 : operand_phase_q;
      partial_last_q         <= operand_last_q;
    end
  end

  logic [23:0] product_ab;
  logic [23:0] product_cd;
  logic [22:0] product_s;

  assign product_ab = ab_sum_q + ab_carry_q;
  assign product_cd = cd_sum_q + cd_carry_q;
  assign product_s  = 23'(s_sum_q + s_carry_q);

  logic signed [23:0] product_ab_q;
  logic signed [23:0] product_cd_q;
  logic        [22:0] product_s_q;
  logic        [3:0]  product_phase_q;
  logic               product_last_q;

  always_ff @(posedge pipeline_clk) begin
    if (!core_rst_n) begin
      product_ab_q    <= '0;
      product_cd_q    <= '0;
      product_s_q     <= '0;
      product_phase_q <= '0;
      product_last_q  <= 1'b0;
    end else begin
      product_ab_q    <= product_ab;
      product_cd_q    <= product_cd;
      product_s_q     <= product_s;
      product_phase_q <= start_copy_q ? 4'd0 : partial_phase_q;
      product_last_q  <= partial_last_q;
    end
  end

  // ==========================================================================
  // Terms
  // ==========================================================================
  logic signed [24:0] term_sum;
  logic signed [16:0] term_q;
  logic        [24:0] square_sum_q;
  logic        [16:0] power_term_q;
  logic        [3:0]  term_phase_q;
  logic               term_last_q;

  assign term_sum = 25'(product_ab_q) + 25'(product_cd_q);

  // The square sum adds product_s_q in every cycle, also between pilots, so
  // it stays on the free clock.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      square_sum_q <= '0;
    end else begin
      if (product_phase_q[0]) begin
        square_sum_q <= {2'd0, product_s_q};
      end else begin
        square_sum_q <= square_sum_q + {2'd0, product_s_q};
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (!core_rst_n) begin
      term_q       <= '0;
      power_term_q <= '0;
      term_phase_q <= '0;
      term_last_q  <= 1'b0;
    end else begin
      term_q       <= 17'(term_sum >>> 8);
      term_phase_q <= start_copy_q ? 4'd0 : product_phase_q;
      term_last_q  <= product_last_q;
      if (product_phase_q[3]) begin
        power_term_q <= 17'((square_sum_q + {2'd0, product_s_q}) >> 8);
      end
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================
  // Each sum has its own adder, enabled by the one-hot phase of its term.
  logic signed [25:0] r1_real_q;
  logic signed [25:0] r1_imag_q;
  logic signed [25:0] r2_real_q;
  logic signed [25:0] r2_imag_q;
  logic        [25:0] p1_q;
  logic               sums_valid_q;

  // Sum gate
  logic sums_clock_enable;
  logic sums_clk;

  assign sums_clock_enable = !core_rst_n || start_copy_q || (|term_phase_q) || sums_valid_q;

  clock_gate u_gate_sums (
    .clk         (clk),
    .enable      (sums_clock_enable),
    .test_enable (test_mode),
    .gclk        (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    if (!core_rst_n) begin
      r1_real_q    <= '0;
      r1_imag_q    <= '0;
      r2_real_q    <= '0;
      r2_imag_q    <= '0;
      p1_q         <= '0;
      sums_valid_q <= 1'b0;
    end else if (start_copy_q) begin
      r1_real_q    <= '0;
      r1_imag_q    <= '0;
      r2_real_q    <= '0;
      r2_imag_q    <= '0;
      p1_q         <= '0;
      sums_valid_q <= 1'b0;
    end else begin
      sums_valid_q <= term_phase_q[3] && term_last_q;
      if (term_phase_q[0]) begin
        r1_real_q <= r1_real_q + 26'(term_q);
      end
      if (term_phase_q[1]) begin
        r1_imag_q <= r1_imag_q + 26'(term_q);
      end
      if (term_phase_q[2]) begin
        r2_real_q <= r2_real_q + 26'(term_q);
      end
      if (term_phase_q[3]) begin
        r2_imag_q <= r2_imag_q + 26'(term_q);
        p1_q      <= p1_q + {9'd0, power_term_q};
      end
    end
  end

  assign r1_real    = r1_real_q;
  assign r1_imag    = r1_imag_q;
  assign r2_real    = r2_real_q;
  assign r2_imag    = r2_imag_q;
  assign p1_power   = p1_q;
  assign sums_valid = sums_valid_q;

endmodule
