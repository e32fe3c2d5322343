// ============================================================================
// doppler_est.sv : CORDIC angles and per-slot phase of lag sums
// ============================================================================

module doppler_est
  import ancud_ce_pkg::*;
(
  input  logic                      clk,
  input  logic                      test_mode,
  input  logic                      core_rst_n,

  // Per-antenna correlator sums
  input  logic                      sums_valid,
  input  logic                      lag1_valid,
  input  logic                      lag2_valid,
  input  logic [ANTENNAS-1:0][25:0] r1_real,
  input  logic [ANTENNAS-1:0][25:0] r1_imag,
  input  logic [ANTENNAS-1:0][25:0] r2_real,
  input  logic [ANTENNAS-1:0][25:0] r2_imag,
  input  logic [ANTENNAS-1:0][25:0] p1_power,

  // Results for the loop, held until the next est_done
  output logic                      est_done,
  output logic                      phi_valid,
  output logic                      phi_refined,
  output logic [16:0]               phi,
  output logic [33:0]               mag1,
  output logic [31:0]               p1_sum
);

  // ==========================================================================
  // Arctangent table, 65536 per turn
  // ==========================================================================
  localparam int ITERATIONS = 15;

  function automatic logic [15:0] arctangent(logic [3:0] index);
    case (index)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      default: return 16'd1;
    endcase
  endfunction

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  // The in-slot lag runs first for its angle and magnitude, then the
  // one-slot lag for its angle if it is used, then the power sum, then the
  // coarse phase and its refinement. Every sum and every CORDIC iteration
  // takes two cycles: an operand cycle that registers the shifted addends and
  // an add cycle that accumulates them.
  typedef enum logic [3:0] {
    IDLE,
    SUM_LAG1,
    ROTATE_LAG1,
    VECTOR_LAG1,
    STORE_LAG1,
    SUM_LAG2,
    ROTATE_LAG2,
    VECTOR_LAG2,
    STORE_LAG2,
    SUM_POWER,
    STORE_POWER,
    COARSE,
    REFINE,
    DONE
  } step_t;

  step_t       step_q;
  step_t       step_after_run;
  logic        add_q;
  logic [3:0]  index_q;
  logic        last_index;
  logic        vectoring;
  logic        lag1_q;
  logic        lag2_q;

  assign vectoring  = step_q == VECTOR_LAG1 || step_q == VECTOR_LAG2;
  assign last_index = vectoring ? index_q == 4'(ITERATIONS - 1) : index_q == 4'(ANTENNAS - 1);

  always_comb begin
    case (step_q)
      SUM_LAG1:    step_after_run = ROTATE_LAG1;
      VECTOR_LAG1: step_after_run = STORE_LAG1;
      SUM_LAG2:    step_after_run = ROTATE_LAG2;
      VECTOR_LAG2: step_after_run = STORE_LAG2;
      default:     step_after_run = STORE_POWER;
    endcase
  end

  // Clock gate
  // x_q clears in the first idle cycle after DONE and the CORDIC addends
  // follow in the second, so the gate stays open for two cycles after DONE
  // and after reset.
  logic [1:0] settle_q;
  logic       estimator_clock_enable;
  logic       estimator_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle_q <= 2'b11;
    end else begin
      settle_q <= {settle_q[0], step_q == DONE};
    end
  end

  assign estimator_clock_enable = !core_rst_n || sums_valid || step_q != IDLE || (|settle_q);

  clock_gate u_gate_estimator (
    .clk         (clk),
    .enable      (estimator_clock_enable),
    .test_enable (test_mode),
    .gclk        (estimator_clk)
  );

  always_ff @(posedge estimator_clk) begin
    if (!core_rst_n) begin
      step_q  <= IDLE;
      add_q   <= 1'b0;
      index_q <= '0;
      lag1_q  <= 1'b0;
      lag2_q  <= 1'b0;
    end else begin
      case (step_q)
        IDLE: begin
          add_q   <= 1'b0;
          index_q <= '0;
          if (sums_valid) begin
            lag1_q <= lag1_valid;
            lag2_q <= lag2_valid;
            if (lag1_valid) begin
              step_q <= SUM_LAG1;
            end else begin
              step_q <= DONE;
            end
          end
        end
        SUM_LAG1, VECTOR_LAG1, SUM_LAG2, VECTOR_LAG2, SUM_POWER: begin
          add_q <= !add_q;
          if (add_q) begin
            if (last_index) begin
              index_q <= '0;
              step_q  <= step_after_run;
            end else begin
              index_q <= index_q + 4'd1;
            end
          end
        end
        ROTATE_LAG1: step_q <= VECTOR_LAG1;
        ROTATE_LAG2: step_q <= VECTOR_LAG2;
        STORE_LAG1: begin
          if (lag2_q) begin
            step_q <= SUM_LAG2;
          end else begin
            step_q <= SUM_POWER;
          end
        end
        STORE_LAG2:  step_q <= SUM_POWER;
        STORE_POWER: step_q <= COARSE;
        COARSE:      step_q <= REFINE;
        REFINE:      step_q <= DONE;
        default:     step_q <= IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Operand cycle
  // ==========================================================================
  // A subtraction is registered as the inverted operand and a carry, so the
  // add cycle holds a single adder with carry-in.
  logic signed [33:0] x_q;
  logic signed [33:0] y_q;
  logic        [15:0] z_q;
  logic signed [33:0] x_shifted;
  logic signed [33:0] y_shifted;
  logic               y_negative;
  logic        [1:0]  antenna;

  logic        [33:0] x_addend_q;
  logic        [33:0] y_addend_q;
  logic        [15:0] z_addend_q;
  logic               x_carry_q;
  logic               y_carry_q;

  assign x_shifted  = x_q >>> index_q;
  assign y_shifted  = y_q >>> index_q;
  assign y_negative = y_q[33];
  assign antenna    = index_q[1:0];

  always_ff @(posedge estimator_clk) begin
    if (!core_rst_n) begin
      x_addend_q <= '0;
      y_addend_q <= '0;
      z_addend_q <= '0;
      x_carry_q  <= 1'b0;
      y_carry_q  <= 1'b0;
    end else if (!add_q) begin
      x_carry_q <= 1'b0;
      y_carry_q <= 1'b0;
      case (step_q)
        SUM_LAG2: begin
          x_addend_q <= 34'(signed'(r2_real[antenna]));
          y_addend_q <= 34'(signed'(r2_imag[antenna]));
        end
        SUM_LAG1: begin
          x_addend_q <= 34'(signed'(r1_real[antenna]));
          y_addend_q <= 34'(signed'(r1_imag[antenna]));
        end
        SUM_POWER: begin
          x_addend_q <= {8'd0, p1_power[antenna]};
          y_addend_q <= '0;
        end
        default: begin
          if (y_negative) begin
            x_addend_q <= ~y_shifted;
            x_carry_q  <= 1'b1;
            y_addend_q <= x_shifted;
            z_addend_q <= 16'd0 - arctangent(index_q);
          end else begin
            x_addend_q <= y_shifted;
            y_addend_q <= ~x_shifted;
            y_carry_q  <= 1'b1;
            z_addend_q <= arctangent(index_q);
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Add cycle and CORDIC registers
  // ==========================================================================
  always_ff @(posedge estimator_clk) begin
    if (!core_rst_n) begin
      x_q <= '0;
      y_q <= '0;
      z_q <= '0;
    end else begin
      case (step_q)
        IDLE, STORE_LAG1, STORE_LAG2: begin
          x_q <= '0;
          y_q <= '0;
        end
        ROTATE_LAG1, ROTATE_LAG2: begin
          if (x_q[33]) begin
            x_q <= -x_q;
            y_q <= -y_q;
            z_q <= 16'h8000;
          end else begin
            z_q <= 16'h0000;
          end
        end
        SUM_LAG1, SUM_LAG2, SUM_POWER, VECTOR_LAG1, VECTOR_LAG2: begin
          if (add_q) begin
            x_q <= x_q + x_addend_q + 34'(x_carry_q);
            y_q <= y_q + y_addend_q + 34'(y_carry_q);
            if (vectoring) begin
              z_q <= z_q + z_addend_q;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Held results
  // ==========================================================================
  // A vectored magnitude is zero only for the input (0, 0), so an empty
  // one-slot sum leaves the coarse phase unrefined.
  logic [15:0] alpha_q;
  logic [33:0] mag_q;
  logic [13:0] beta_q;
  logic        refined_q;
  logic [31:0] power_q;

  always_ff @(posedge estimator_clk) begin
    if (!core_rst_n) begin
      alpha_q   <= '0;
      mag_q     <= '0;
      beta_q    <= '0;
      refined_q <= 1'b0;
      power_q   <= '0;
    end else begin
      if (step_q == IDLE && sums_valid) begin
        refined_q <= 1'b0;
      end
      if (step_q == STORE_LAG1) begin
        alpha_q <= z_q;
        mag_q   <= x_q;
      end
      if (step_q == STORE_LAG2) begin
        beta_q    <= z_q[15:2];
        refined_q <= x_q != 34'd0;
      end
      if (step_q == STORE_POWER) begin
        power_q <= x_q[31:0];
      end
    end
  end

  // ==========================================================================
  // Phase per slot
  // ==========================================================================
  // coarse = (7 alpha) >>> 3 as (8 alpha - alpha) >>> 3, then the one-slot
  // angle nearest to it, in two cycles of one adder each.
  logic signed [18:0] seven_alpha;
  logic        [13:0] offset;
  logic signed [15:0] coarse_q;
  logic signed [16:0] phi_q;

  assign seven_alpha = {alpha_q, 3'd0} - 19'(signed'(alpha_q));
  assign offset      = beta_q - coarse_q[13:0];

  always_ff @(posedge estimator_clk) begin
    if (!core_rst_n) begin
      coarse_q <= '0;
      phi_q    <= '0;
    end else begin
      if (step_q == COARSE) begin
        coarse_q <= seven_alpha[18:3];
      end
      if (step_q == REFINE) begin
        phi_q <= refined_q ? 17'(coarse_q) + 17'(signed'(offset)) : 17'(coarse_q);
      end
    end
  end

  assign est_done    = step_q == DONE;
  assign phi_valid   = lag1_q;
  assign phi_refined = refined_q;
  assign phi         = phi_q;
  assign mag1        = mag_q;
  assign p1_sum      = power_q;

endmodule
