// ============================================================================
// time_interp.sv : two-tap complex time interpolation
// ============================================================================

module time_interp
  import ancud_ce_pkg::*;
(
  input  logic                      clk,
  input  logic                      test_mode,
  input  logic                      core_rst_n,

  input  logic                      coef_load,
  input  logic                      h_valid,
  input  logic [ESTIMATE_BITS-1:0]  h_old,
  input  logic [ESTIMATE_BITS-1:0]  h_new,
  input  logic [COEF_BITS-1:0]      coef_word,

  output logic                      t_valid,
  output logic [15:0]               t_re,
  output logic [15:0]               t_im
);

  localparam int WEIGHTS    = 4;
  localparam int DIGITS     = 8;
  localparam int ROWS       = WEIGHTS * DIGITS + 1;
  localparam int WIDTH      = 31;
  localparam int SAVED_ROWS = 5;
  localparam int COMPONENTS = 2;

  // Row i carries its sign as an inverted top bit, which adds 2^(12+2i). The
  // constant takes back 4096 x 21845 (4096 x the sum of 4^i) for each of the
  // four products and adds the rounding half.
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(8192) - WIDTH'(WEIGHTS * 4096 * 21845);

  // ==========================================================================
  // Weight digits
  // ==========================================================================
  // The weights hold for a symbol, so every lane recodes its own copy of the
  // word into radix-4 Booth digits. The copy lags coef_word by one cycle, and
  // the pass loads coef_word one cycle ahead of the first estimate to match.
  // Weight order: w_old re, w_old im, w_new re, w_new im.
  logic [WEIGHTS-1:0][DIGITS-1:0] one_copy;
  logic [WEIGHTS-1:0][DIGITS-1:0] two_copy;
  logic [WEIGHTS-1:0][DIGITS-1:0] minus_copy;
  logic [1:0][DIGITS-1:0]         plus_copy;

  logic [WEIGHTS-1:0][DIGITS-1:0][2:0] triplets;

  always_comb begin
    for (int w = 0; w < WEIGHTS; w++) begin
      for (int i = 0; i < DIGITS; i++) begin
        triplets[w][i] = 3'({coef_word[16 * (WEIGHTS - 1 - w) +: 16], 1'b0} >> (2 * i));
      end
    end
  end

  // coef_word changes only at the edge after coef_load, and the copies one
  // edge later, so their gate opens on a registered coef_load.
  logic coef_loaded_q;
  logic weights_clock_enable;
  logic weights_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      coef_loaded_q <= 1'b0;
    end else begin
      coef_loaded_q <= coef_load;
    end
  end

  assign weights_clock_enable = coef_loaded_q || !core_rst_n;

  clock_gate u_gate_weights (
    .clk         (clk),
    .enable      (weights_clock_enable),
    .test_enable (test_mode),
    .gclk        (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    if (!core_rst_n) begin
      one_copy   <= '0;
      two_copy   <= '0;
      minus_copy <= '0;
      plus_copy  <= '0;
    end else begin
      for (int w = 0; w < WEIGHTS; w++) begin
        for (int i = 0; i < DIGITS; i++) begin
          one_copy[w][i]   <= triplets[w][i][1] ^ triplets[w][i][0];
          two_copy[w][i]   <= (triplets[w][i] == 3'b100) || (triplets[w][i] == 3'b011);
          minus_copy[w][i] <= (triplets[w][i] == 3'b100) || (triplets[w][i] == 3'b101) || (triplets[w][i] == 3'b110);
        end
      end
      for (int i = 0; i < DIGITS; i++) begin
        plus_copy[0][i] <= (triplets[1][i] == 3'b001) || (triplets[1][i] == 3'b010) || (triplets[1][i] == 3'b011);
        plus_copy[1][i] <= (triplets[3][i] == 3'b001) || (triplets[3][i] == 3'b010) || (triplets[3][i] == 3'b011);
      end
    end
  end

  // ==========================================================================
  // Product operands
  // ==========================================================================
  // Product p of either component uses weight p. The real part subtracts the
  // imaginary-weight products, which negates their digits.
  logic [11:0] old_re;
  logic [11:0] old_im;
  logic [11:0] new_re;
  logic [11:0] new_im;

  assign old_re = h_old[23:12];
  assign old_im = h_old[11:0];
  assign new_re = h_new[23:12];
  assign new_im = h_new[11:0];

  logic [COMPONENTS-1:0][WEIGHTS-1:0][11:0]        factor;
  logic [COMPONENTS-1:0][WEIGHTS-1:0][DIGITS-1:0]  negate;

  assign factor[0] = {new_im, new_re, old_im, old_re};
  assign factor[1] = {new_re, new_im, old_re, old_im};
  assign negate[0] = {plus_copy[1], minus_copy[2], plus_copy[0], minus_copy[0]};
  assign negate[1] = minus_copy;

  // ==========================================================================
  // Stage 1: partial products and carry-save rows
  // ==========================================================================
  // Row i of a product starts at bit 2i. The +1 of a negated row sits in the
  // free bit 2i of the next row, and that of the top row in bit 14 of row 0.
  logic [COMPONENTS-1:0][ROWS-1:0][WIDTH-1:0]        rows;
  logic [COMPONENTS-1:0][21:0][WIDTH-1:0]            level1;
  logic [COMPONENTS-1:0][14:0][WIDTH-1:0]            level2;
  logic [COMPONENTS-1:0][9:0][WIDTH-1:0]             level3;
  logic [COMPONENTS-1:0][6:0][WIDTH-1:0]             level4;
  logic [COMPONENTS-1:0][SAVED_ROWS-1:0][WIDTH-1:0]  level5;

  always_comb begin
    for (int c = 0; c < COMPONENTS; c++) begin
      for (int i = 0; i < DIGITS; i++) begin
        for (int p = 0; p < WEIGHTS; p++) begin
          rows[c][WEIGHTS * i + p] = WIDTH'(booth_row(factor[c][p], one_copy[p][i], two_copy[p][i], negate[c][p][i])) << (2 * i);
          if (i == 0) begin
            rows[c][p][14] = negate[c][p][DIGITS-1];
          end else begin
            rows[c][WEIGHTS * i + p][2 * i - 2] = negate[c][p][i-1];
          end
        end
      end
      rows[c][ROWS-1] = BIAS;

      for (int g = 0; g < 11; g++) begin
        level1[c][2*g +: 2] = add3(rows[c][3*g], rows[c][3*g+1], rows[c][3*g+2]);
      end

      for (int g = 0; g < 7; g++) begin
        level2[c][2*g +: 2] = add3(level1[c][3*g], level1[c][3*g+1], level1[c][3*g+2]);
      end
      level2[c][14] = level1[c][21];

      for (int g = 0; g < 5; g++) begin
        level3[c][2*g +: 2] = add3(level2[c][3*g], level2[c][3*g+1], level2[c][3*g+2]);
      end

      for (int g = 0; g < 3; g++) begin
        level4[c][2*g +: 2] = add3(level3[c][3*g], level3[c][3*g+1], level3[c][3*g+2]);
      end
      level4[c][6] = level3[c][9];

      for (int g = 0; g < 2; g++) begin
        level5[c][2*g +: 2] = add3(level4[c][3*g], level4[c][3*g+1], level4[c][3*g+2]);
      end
      level5[c][4] = level4[c][6];
    end
  end

  logic                                              stage1_valid;
  logic [COMPONENTS-1:0][SAVED_ROWS-1:0][WIDTH-1:0]  saved_rows;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
      saved_rows   <= '0;
    end else begin
      stage1_valid <= h_valid;
      saved_rows   <= level5;
    end
  end

  // ==========================================================================
  // Stage 2: sum and rounding
  // ==========================================================================
  logic [COMPONENTS-1:0][3:0][WIDTH-1:0]  level6;
  logic [COMPONENTS-1:0][2:0][WIDTH-1:0]  level7;
  logic [COMPONENTS-1:0][1:0][WIDTH-1:0]  level8;
  logic [COMPONENTS-1:0][WIDTH-1:0]       total;

  always_comb begin
    for (int c = 0; c < COMPONENTS; c++) begin
      level6[c][1:0] = add3(saved_rows[c][0], saved_rows[c][1], saved_rows[c][2]);
      level6[c][3:2] = saved_rows[c][4:3];
      level7[c][1:0] = add3(level6[c][0], level6[c][1], level6[c][2]);
      level7[c][2]   = level6[c][3];
      level8[c]      = add3(level7[c][0], level7[c][1], level7[c][2]);
      total[c]       = level8[c][0] + level8[c][1];
    end
  end

  // Every weight and estimate is at most 2^15 and 2^11 in magnitude, so the
  // sum stays within 2^28 and t fits 16 bits without the sat16 clamp.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      t_valid <= 1'b0;
      t_re    <= '0;
      t_im    <= '0;
    end else begin
      t_valid <= stage1_valid;
      if (stage1_valid) begin
        t_re <= total[0][29:14];
        t_im <= total[1][29:14];
      end
    end
  end

  // ==========================================================================
  // Functions
  // ==========================================================================
  // Digit times the estimate, one's complement when negated, sign inverted
  function automatic logic [12:0] booth_row(input logic [11:0] estimate,
                                            input logic        one,
                                            input logic        two,
                                            input logic        negated);
    logic [12:0] magnitude;
    logic [12:0] value;

    magnitude = ({13{one}} & {estimate[11], estimate}) | ({13{two}} & {estimate, 1'b0});
    value     = magnitude ^ {13{negated}};
    return {~value[12], value[11:0]};
  endfunction

  function automatic logic [1:0][WIDTH-1:0] add3(input logic [WIDTH-1:0] a,
                                                 input logic [WIDTH-1:0] b,
                                                 input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] carry;

    carry = (a & b) | (a & c) | (b & c);
    return {carry << 1, a ^ b ^ c};
  endfunction

endmodule
