// ============================================================================
// doppler_loop.sv : second-order Doppler tracking loop
// ============================================================================

module doppler_loop
  import ancud_ce_pkg::*;
(
  input  logic        clk,
  input  logic        test_mode,
  input  logic        core_rst_n,

  // Estimator results
  input  logic        est_done,
  input  logic        phi_valid,
  input  logic        phi_refined,
  input  logic [16:0] phi,
  input  logic [33:0] mag1,
  input  logic [31:0] p1_sum,

  // Raw configuration, copied at each update
  input  logic [15:0] loop_gain,
  input  logic [15:0] lock_thresh,
  input  logic [15:0] unlock_thresh,
  input  logic [3:0]  lock_count,
  input  logic [31:0] class_thresh,

  // Loop state
  output logic [5:0]  doppler_bin,
  output logic [1:0]  doppler_class,
  output logic [1:0]  lock_state,
  output logic [15:0] theta,
  output logic        loop_done
);

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  // The class and gate products come first, because a gated update changes
  // nothing. The phase steps follow only for an update that passed the gate.
  typedef enum logic [2:0] {
    IDLE,
    CLASS,
    ERROR,
    SHIFT,
    OMEGA,
    THETA,
    FINISH,
    DONE
  } step_t;

  step_t       step_q;

  logic        update_q;
  logic        refined_q;
  logic [16:0] phi_q;
  logic [33:0] mag_q;
  logic [31:0] power_q;

  logic [15:0] gain_q;
  logic [15:0] lock_thresh_q;
  logic [15:0] unlock_thresh_q;
  logic [3:0]  lock_count_q;
  logic [31:0] class_thresh_q;

  logic [15:0] theta_q;
  logic [15:0] omega_q;
  logic        locked_q;
  logic        loaded_q;
  logic [3:0]  lock_cnt_q;
  logic [1:0]  class_q;
  logic [5:0]  bin_q;

  logic [17:0] error_q;
  logic [16:0] magnitude_q;
  logic [17:0] proportional_q;
  logic [17:0] integral_q;

  logic [1:0]  threshold_q;
  logic [3:0]  cycle_q;
  logic [7:0]  multiplier_q;
  logic [39:0] product_q;
  logic [1:0]  count_q;
  logic        gated_q;
  logic        compare;

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  // The copies load only on est_done in IDLE. Every other gated register
  // changes only outside IDLE or on est_done.
  logic copy_clock_enable;
  logic copy_clk;
  logic state_clock_enable;
  logic state_clk;

  assign copy_clock_enable  = !core_rst_n || (est_done && step_q == IDLE);
  assign state_clock_enable = !core_rst_n || est_done || step_q != IDLE;

  clock_gate u_gate_copy (
    .clk         (clk),
    .enable      (copy_clock_enable),
    .test_enable (test_mode),
    .gclk        (copy_clk)
  );

  clock_gate u_gate_state (
    .clk         (clk),
    .enable      (state_clock_enable),
    .test_enable (test_mode),
    .gclk        (state_clk)
  );

  // ==========================================================================
  // Input and parameter copies
  // ==========================================================================
  always_ff @(posedge copy_clk) begin
    if (!core_rst_n) begin
      update_q        <= 1'b0;
      refined_q       <= 1'b0;
      phi_q           <= '0;
      mag_q           <= '0;
      power_q         <= '0;
      gain_q          <= RESET_LOOP_GAIN;
      lock_thresh_q   <= RESET_LOCK_THRESH;
      unlock_thresh_q <= RESET_UNLOCK;
      lock_count_q    <= RESET_LOCK_COUNT;
      class_thresh_q  <= RESET_CLASS;
    end else begin
      update_q        <= phi_valid;
      refined_q       <= phi_refined;
      phi_q           <= phi;
      mag_q           <= mag1;
      power_q         <= p1_sum;
      gain_q          <= loop_gain;
      lock_thresh_q   <= lock_thresh;
      unlock_thresh_q <= unlock_thresh;
      lock_count_q    <= lock_count;
      class_thresh_q  <= class_thresh;
    end
  end

  always_ff @(posedge state_clk) begin
    if (!core_rst_n) begin
      step_q <= IDLE;
    end else begin
      case (step_q)
        IDLE: begin
          if (est_done && phi_valid) begin
            step_q <= CLASS;
          end else if (est_done) begin
            step_q <= FINISH;
          end
        end
        CLASS: begin
          if (threshold_q == 2'd3 && compare) begin
            step_q <= ERROR;
          end
        end
        ERROR: begin
          if (gated_q) begin
            step_q <= FINISH;
          end else begin
            step_q <= SHIFT;
          end
        end
        SHIFT:   step_q <= OMEGA;
        OMEGA:   step_q <= THETA;
        THETA:   step_q <= FINISH;
        FINISH:  step_q <= DONE;
        default: step_q <= IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Phase error and gains
  // ==========================================================================
  logic [3:0]  kp;
  logic [3:0]  ki;
  logic [17:0] theta_wide;
  logic [17:0] phi_wide;

  assign kp         = locked_q ? gain_q[11:8]  : gain_q[3:0];
  assign ki         = locked_q ? gain_q[15:12] : gain_q[7:4];
  assign theta_wide = 18'(signed'(theta_q));
  assign phi_wide   = 18'(signed'(phi_q));

  always_ff @(posedge state_clk) begin
    if (!core_rst_n) begin
      error_q        <= '0;
      magnitude_q    <= '0;
      proportional_q <= '0;
      integral_q     <= '0;
    end else begin
      if (step_q == ERROR) begin
        error_q <= phi_wide - theta_wide;
      end
      if (step_q == SHIFT) begin
        magnitude_q    <= 17'(error_q[17] ? 18'd0 - error_q : error_q);
        proportional_q <= $signed(error_q) >>> kp;
        integral_q     <= $signed(error_q) >>> ki;
      end
    end
  end

  // ==========================================================================
  // Frequency, phase and lock state
  // ==========================================================================
  // The first update after rst_n loads theta with phi and clears omega, so
  // the loop does not start from 0 Hz with an overshoot. A coarse-only
  // update leaves lock_cnt alone and unlocks only beyond twice the threshold.
  function automatic logic [15:0] saturate16(input logic [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
      return value[15:0];
    end
    return value[18] ? 16'h8000 : 16'h7FFF;
  endfunction

  logic [18:0] omega_sum;
  logic [18:0] theta_sum;
  logic [18:0] phi_sum;
  logic        below_lock;
  logic        above_unlock;
  logic        far_above_unlock;
  logic [3:0]  lock_cnt_next;

  assign omega_sum        = 19'(signed'(omega_q)) + 19'(signed'(integral_q));
  assign theta_sum        = 19'(signed'(theta_q)) + 19'(signed'(omega_q)) + 19'(signed'(proportional_q));
  assign phi_sum          = 19'(signed'(phi_q));
  assign below_lock       = magnitude_q < {1'b0, lock_thresh_q};
  assign above_unlock     = magnitude_q > {1'b0, unlock_thresh_q};
  assign far_above_unlock = magnitude_q > {unlock_thresh_q, 1'b0};

  always_comb begin
    if (!below_lock) begin
      lock_cnt_next = 4'd0;
    end else if (lock_cnt_q == 4'd15) begin
      lock_cnt_next = 4'd15;
    end else begin
      lock_cnt_next = lock_cnt_q + 4'd1;
    end
  end

  always_ff @(posedge state_clk) begin
    if (!core_rst_n) begin
      omega_q    <= '0;
      theta_q    <= '0;
      locked_q   <= 1'b0;
      loaded_q   <= 1'b0;
      lock_cnt_q <= '0;
    end else begin
      if (step_q == OMEGA && !loaded_q) begin
        omega_q <= '0;
      end else if (step_q == OMEGA) begin
        omega_q <= saturate16(omega_sum);
        if (!refined_q) begin
          if (locked_q && far_above_unlock) begin
            locked_q   <= 1'b0;
            lock_cnt_q <= 4'd0;
          end
        end else if (!locked_q) begin
          lock_cnt_q <= lock_cnt_next;
          if (lock_cnt_next >= lock_count_q) begin
            locked_q <= 1'b1;
          end
        end else if (above_unlock) begin
          locked_q   <= 1'b0;
          lock_cnt_q <= 4'd0;
        end
      end
      if (step_q == THETA) begin
        loaded_q <= 1'b1;
        theta_q  <= saturate16(loaded_q ? theta_sum : phi_sum);
      end
    end
  end

  // ==========================================================================
  // Spread class and quality gate
  // ==========================================================================
  // Each threshold product is formed by shift and add, MSB first, one
  // multiplier bit per cycle, and compared in a ninth cycle of its own. The
  // update runs once per TRS slot, so 36 cycles are affordable and no 32x8
  // array is needed. Thresholds 0 to 2 count the class, and threshold 3 is
  // the gate, which also holds for mag1 x 256 equal to its product. The
  // first multiplier comes from the raw register in the cycle that takes the
  // copies, which is the last cycle before CLASS.
  logic [39:0] product_next;
  logic [41:0] mag_scaled;
  logic        below_threshold;
  logic        at_or_below;
  logic [7:0]  next_threshold;

  assign compare         = cycle_q == 4'd8;
  assign product_next    = {product_q[38:0], 1'b0} + (multiplier_q[7] ? {8'd0, power_q} : 40'd0);
  assign mag_scaled      = {mag_q, 8'd0};
  assign below_threshold = mag_scaled < {2'd0, product_q};
  assign at_or_below     = below_threshold || (mag_scaled == {2'd0, product_q});

  always_comb begin
    case (threshold_q)
      2'd0:    next_threshold = class_thresh_q[15:8];
      2'd1:    next_threshold = class_thresh_q[23:16];
      default: next_threshold = class_thresh_q[31:24];
    endcase
  end

  always_ff @(posedge state_clk) begin
    if (!core_rst_n) begin
      threshold_q <= '0;
      cycle_q     <= '0;
      product_q   <= '0;
      class_q     <= '0;
    end else begin
      if (step_q == CLASS) begin
        if (compare) begin
          threshold_q <= threshold_q + 2'd1;
          cycle_q     <= '0;
          product_q   <= '0;
        end else begin
          cycle_q   <= cycle_q + 4'd1;
          product_q <= product_next;
        end
      end else begin
        threshold_q <= '0;
        cycle_q     <= '0;
        product_q   <= '0;
      end
      if (step_q == FINISH && update_q && !gated_q) begin
        class_q <= count_q;
      end
    end
  end

  // The multiplier follows the raw register outside CLASS, and the count and
  // the gate flag clear in every idle cycle, so these stay on the free clock.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      multiplier_q <= '0;
      count_q      <= '0;
      gated_q      <= 1'b0;
    end else begin
      if (step_q == CLASS) begin
        if (compare) begin
          multiplier_q <= next_threshold;
          if (threshold_q == 2'd3) begin
            gated_q <= at_or_below;
          end else if (below_threshold) begin
            count_q <= count_q + 2'd1;
          end
        end else begin
          multiplier_q <= {multiplier_q[6:0], 1'b0};
        end
      end else begin
        multiplier_q <= class_thresh[7:0];
      end
      if (step_q == IDLE) begin
        count_q <= '0;
        gated_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Registered outputs
  // ==========================================================================
  // bin = clamp((theta >>> 9) + 32, 0, 63)
  always_ff @(posedge state_clk) begin
    if (!core_rst_n) begin
      bin_q <= 6'd32;
    end else if (step_q == FINISH) begin
      if (theta_q[15] != theta_q[14]) begin
        bin_q <= theta_q[15] ? 6'd0 : 6'd63;
      end else begin
        bin_q <= {~theta_q[14], theta_q[13:9]};
      end
    end
  end

  assign doppler_bin   = bin_q;
  assign doppler_class = class_q;
  assign lock_state    = {1'b0, locked_q};
  assign theta         = theta_q;
  assign loop_done     = step_q == DONE;

endmodule
