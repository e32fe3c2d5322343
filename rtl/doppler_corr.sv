// ============================================================================
// doppler_corr.sv : lag-1 and lag-2 pilot correlation, one antenna
// ============================================================================

module doppler_corr
  import ancud_ce_pkg::*;
(
  input  logic                    clk,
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
  // Phase schedule
  // ==========================================================================
  // Pilots arrive at least four cycles apart, so three multipliers cover the
  // twelve products of a pilot in four phases:
  //   phase 0  hr*g1r  hi*g1i  hr*hr    -> R1 real
  //   phase 1  hi*g1r  hr*g1i  hi*hi    -> R1 imaginary
  //   phase 2  hr*g2r  hi*g2i  g1r*g1r  -> R2 real
  //   phase 3  hi*g2r  hr*g2i  g1i*g1i  -> R2 imaginary, P1
  logic       active_q;
  logic [1:0] phase_q;
  logic       last_q;
  logic       phase_valid;
  logic [1:0] phase;

  assign phase_valid = (estimate_stored || active_q) && !symbol_start;
  assign phase       = estimate_stored ? 2'd0 : phase_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      active_q <= 1'b0;
      phase_q  <= '0;
      last_q   <= 1'b0;
    end else if (symbol_start) begin
      active_q <= 1'b0;
      phase_q  <= '0;
    end else if (phase_valid) begin
      active_q <= phase != 2'd3;
      phase_q  <= phase + 2'd1;
      if (estimate_stored) begin
        last_q <= estimate_last;
      end
    end
  end

  // ==========================================================================
  // Operand select
  // ==========================================================================
  logic [23:0] estimate;
  logic [23:0] partner1;
  logic [23:0] partner2;

  always_comb begin
    case (estimate_field)
      3'd0:    estimate = estimate_word[23:0];
      3'd1:    estimate = estimate_word[47:24];
      3'd2:    estimate = estimate_word[71:48];
      3'd3:    estimate = estimate_word[95:72];
      default: estimate = estimate_word[119:96];
    endcase
  end

  // Invalid partners enter as zero, so unwritten macro words never reach the
  // sums.
  always_comb begin
    case (estimate_field)
      3'd0:    partner1 = lag1_word[23:0];
      3'd1:    partner1 = lag1_word[47:24];
      3'd2:    partner1 = lag1_word[71:48];
      3'd3:    partner1 = lag1_word[95:72];
      default: partner1 = lag1_word[119:96];
    endcase
    case (estimate_field)
      3'd0:    partner2 = lag2_word[23:0];
      3'd1:    partner2 = lag2_word[47:24];
      3'd2:    partner2 = lag2_word[71:48];
      3'd3:    partner2 = lag2_word[95:72];
      default: partner2 = lag2_word[119:96];
    endcase
    if (!lag1_valid) begin
      partner1 = '0;
    end
    if (!lag2_valid) begin
      partner2 = '0;
    end
  end

  logic [11:0] cross_left;
  logic [11:0] cross_right;
  logic [11:0] cross_other_left;
  logic [11:0] cross_other_right;
  logic [11:0] square;

  always_comb begin
    case (phase)
      2'd0: begin
        cross_left        = estimate[23:12];
        cross_right       = partner1[23:12];
        cross_other_left  = estimate[11:0];
        cross_other_right = partner1[11:0];
        square            = estimate[23:12];
      end
      2'd1: begin
        cross_left        = estimate[11:0];
        cross_right       = partner1[23:12];
        cross_other_left  = estimate[23:12];
        cross_other_right = partner1[11:0];
        square            = estimate[11:0];
      end
      2'd2: begin
        cross_left        = estimate[23:12];
        cross_right       = partner2[23:12];
        cross_other_left  = estimate[11:0];
        cross_other_right = partner2[11:0];
        square            = partner1[23:12];
      end
      default: begin
        cross_left        = estimate[11:0];
        cross_right       = partner2[23:12];
        cross_other_left  = estimate[23:12];
        cross_other_right = partner2[11:0];
        square            = partner1[11:0];
      end
    endcase
  end

  // ==========================================================================
  // Operand, product and term registers
  // ==========================================================================
  logic signed [11:0] operand_a_q;
  logic signed [11:0] operand_b_q;
  logic signed [11:0] operand_c_q;
  logic signed [11:0] operand_d_q;
  logic signed [11:0] operand_s_q;
  logic               operand_valid_q;
  logic        [1:0]  operand_phase_q;
  logic               operand_last_q;

  logic signed [23:0] product_ab_q;
  logic signed [23:0] product_cd_q;
  logic        [22:0] product_s_q;
  logic               product_valid_q;
  logic        [1:0]  product_phase_q;
  logic               product_last_q;

  logic signed [24:0] term_sum;
  logic signed [16:0] term_q;
  logic        [24:0] square_sum_q;
  logic        [16:0] power_term_q;
  logic               term_valid_q;
  logic        [1:0]  term_phase_q;
  logic               term_last_q;

  assign term_sum = product_phase_q[0] ? 25'(product_ab_q) - 25'(product_cd_q)
                                       : 25'(product_ab_q) + 25'(product_cd_q);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      operand_a_q     <= '0;
      operand_b_q     <= '0;
      operand_c_q     <= '0;
      operand_d_q     <= '0;
      operand_s_q     <= '0;
      operand_valid_q <= '0;
      operand_phase_q <= '0;
      operand_last_q  <= 1'b0;
      product_ab_q    <= '0;
      product_cd_q    <= '0;
      product_s_q     <= '0;
      product_valid_q <= 1'b0;
      product_phase_q <= '0;
      product_last_q  <= 1'b0;
      term_q          <= '0;
      square_sum_q    <= '0;
      power_term_q    <= '0;
      term_valid_q    <= 1'b0;
      term_phase_q    <= '0;
      term_last_q     <= 1'b0;
    end else begin
      operand_a_q     <= cross_left;
      operand_b_q     <= cross_right;
      operand_c_q     <= cross_other_left;
      operand_d_q     <= cross_other_right;
      operand_s_q     <= square;
      operand_valid_q <= phase_valid;
      operand_phase_q <= phase;
      operand_last_q  <= estimate_stored ? estimate_last : last_q;

      product_ab_q    <= operand_a_q * operand_b_q;
      product_cd_q    <= operand_c_q * operand_d_q;
      product_s_q     <= 23'(operand_s_q * operand_s_q);
      product_valid_q <= operand_valid_q && !symbol_start;
      product_phase_q <= operand_phase_q;
      product_last_q  <= operand_last_q;

      term_q          <= 17'(term_sum >>> 8);
      term_valid_q    <= product_valid_q && !symbol_start;
      term_phase_q    <= product_phase_q;
      term_last_q     <= product_last_q;
      if (product_phase_q == 2'd0) begin
        square_sum_q <= {2'd0, product_s_q};
      end else begin
        square_sum_q <= square_sum_q + {2'd0, product_s_q};
      end
      if (product_phase_q == 2'd3) begin
        power_term_q <= 17'((square_sum_q + {2'd0, product_s_q}) >> 8);
      end
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================
  logic signed [25:0] r1_real_q;
  logic signed [25:0] r1_imag_q;
  logic signed [25:0] r2_real_q;
  logic signed [25:0] r2_imag_q;
  logic        [25:0] p1_q;
  logic               sums_valid_q;
  logic signed [25:0] accumulator;
  logic signed [25:0] accumulator_next;

  // One adder serves the four correlation sums, one per phase
  always_comb begin
    case (term_phase_q)
      2'd0:    accumulator = r1_real_q;
      2'd1:    accumulator = r1_imag_q;
      2'd2:    accumulator = r2_real_q;
      default: accumulator = r2_imag_q;
    endcase
  end

  assign accumulator_next = accumulator + 26'(term_q);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      r1_real_q    <= '0;
      r1_imag_q    <= '0;
      r2_real_q    <= '0;
      r2_imag_q    <= '0;
      p1_q         <= '0;
      sums_valid_q <= 1'b0;
    end else if (symbol_start) begin
      r1_real_q    <= '0;
      r1_imag_q    <= '0;
      r2_real_q    <= '0;
      r2_imag_q    <= '0;
      p1_q         <= '0;
      sums_valid_q <= 1'b0;
    end else begin
      sums_valid_q <= term_valid_q && term_phase_q == 2'd3 && term_last_q;
      if (term_valid_q) begin
        case (term_phase_q)
          2'd0: r1_real_q <= accumulator_next;
          2'd1: r1_imag_q <= accumulator_next;
          2'd2: r2_real_q <= accumulator_next;
          default: begin
            r2_imag_q <= accumulator_next;
            p1_q      <= p1_q + {9'd0, power_term_q};
          end
        endcase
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
