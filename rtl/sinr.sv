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
  input  logic                    core_rst_n,

  input  logic                    bist_busy,
  input  logic                    pass_start,
  input  logic [31:0]             pass_noise,
  input  logic [15:0]             pass_ici_ratio,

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

  localparam int APL = ANTENNAS / LANES;

  // ==========================================================================
  // Channel power per antenna
  // ==========================================================================
  logic                         square_valid;
  logic                         square_phase;
  logic [LANES-1:0][30:0]       square_re;
  logic [LANES-1:0][30:0]       square_im;
  logic                         power_valid;
  logic                         power_phase;
  logic [LANES-1:0][31:0]       power;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      square_valid <= 1'b0;
      square_phase <= 1'b0;
      power_valid  <= 1'b0;
      power_phase  <= 1'b0;
    end else begin
      square_valid <= g_valid;
      square_phase <= g_phase;
      power_valid  <= square_valid;
      power_phase  <= square_phase;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic signed [15:0] lane_re;
    logic signed [15:0] lane_im;

    assign lane_re = g_re[j];
    assign lane_im = g_im[j];

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        square_re[j] <= '0;
        square_im[j] <= '0;
        power[j]     <= '0;
      end else begin
        if (g_valid) begin
          square_re[j] <= square(lane_re);
          square_im[j] <= square(lane_im);
        end
        if (square_valid) begin
          power[j] <= 32'(square_re[j]) + 32'(square_im[j]);
        end
      end
    end
  end

  // ==========================================================================
  // Antenna combine
  // ==========================================================================
  // With two antennas per lane the first antenna's power waits one cycle in
  // held_power and joins the second antenna's.
  logic [LANES-1:0][31:0] held_power;
  logic                   combine;
  logic [33:0]            combined;
  logic                   signal_valid;
  logic [33:0]            signal;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held_power <= '0;
    end else if (power_valid && !power_phase) begin
      held_power <= power;
    end
  end

  assign combine = power_valid && ((APL == 1) || power_phase);

  always_comb begin
    combined = '0;
    for (int j = 0; j < LANES; j++) begin
      combined = combined + 34'(power[j]);
      if (APL > 1) begin
        combined = combined + 34'(held_power[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      signal_valid <= 1'b0;
      signal       <= '0;
    end else begin
      signal_valid <= combine;
      if (combine) begin
        signal <= combined;
      end
    end
  end

  // ==========================================================================
  // ICI term and disturbance
  // ==========================================================================
  // S * ratio is taken as two 34x8 halves. D = NP + ((S * ratio) >> 16) is
  // then one sum, because NP << 16 leaves the low 16 bits untouched.
  logic        ici_valid;
  logic [41:0] ici_high;
  logic [41:0] ici_low;
  logic [33:0] ici_signal;
  logic        disturbance_valid;
  logic [33:0] disturbance;
  logic [33:0] level_signal;
  logic [49:0] disturbance_sum;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ici_valid  <= 1'b0;
      ici_high   <= '0;
      ici_low    <= '0;
      ici_signal <= '0;
    end else begin
      ici_valid <= signal_valid;
      if (signal_valid) begin
        ici_high   <= signal * pass_ici_ratio[15:8];
        ici_low    <= signal * pass_ici_ratio[7:0];
        ici_signal <= signal;
      end
    end
  end

  assign disturbance_sum = {2'b0, pass_noise, 16'b0} + {ici_high, 8'b0} + 50'(ici_low);

  // D = 0 needs no special case, because L(0) and L(1) are both 0.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      disturbance_valid <= 1'b0;
      disturbance       <= '0;
      level_signal      <= '0;
    end else begin
      disturbance_valid <= ici_valid;
      if (ici_valid) begin
        disturbance  <= 34'(disturbance_sum >> 16);
        level_signal <= ici_signal;
      end
    end
  end

  // ==========================================================================
  // Logarithm
  // ==========================================================================
  // L(x) = 64 * e + LOG2T[mant], e the top set bit and mant the six bits
  // below it. LOG2T never exceeds 63, so L(x) is the concatenation {e, LOG2T}.
  logic        exponent_valid;
  logic [5:0]  signal_exponent;
  logic [5:0]  noise_exponent;
  logic [33:0] signal_value;
  logic [33:0] noise_value;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      exponent_valid  <= 1'b0;
      signal_exponent <= '0;
      noise_exponent  <= '0;
      signal_value    <= '0;
      noise_value     <= '0;
    end else begin
      exponent_valid <= disturbance_valid;
      if (disturbance_valid) begin
        signal_exponent <= top_bit(level_signal);
        noise_exponent  <= top_bit(disturbance);
        signal_value    <= level_signal;
        noise_value     <= disturbance;
      end
    end
  end

  logic        log_valid;
  logic [11:0] signal_log;
  logic [11:0] noise_log;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      log_valid  <= 1'b0;
      signal_log <= '0;
      noise_log  <= '0;
    end else begin
      log_valid <= exponent_valid;
      if (exponent_valid) begin
        signal_log <= {signal_exponent, log2_table(mantissa(signal_value, signal_exponent))};
        noise_log  <= {noise_exponent, log2_table(mantissa(noise_value, noise_exponent))};
      end
    end
  end

  // ==========================================================================
  // Decibels and difference
  // ==========================================================================
  logic        db_valid;
  logic [10:0] signal_db;
  logic [10:0] noise_db;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      db_valid  <= 1'b0;
      signal_db <= '0;
      noise_db  <= '0;
    end else begin
      db_valid <= log_valid;
      if (log_valid) begin
        signal_db <= decibel(signal_log);
        noise_db  <= decibel(noise_log);
      end
    end
  end

  logic signed [12:0] difference;
  logic               first_output;

  assign difference = 13'(signal_db) - 13'(noise_db);

  // ==========================================================================
  // Output register
  // ==========================================================================
  // The RE index is counted here. The pipeline keeps RE order and has no gap,
  // so the count matches the read order of the pass.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sinr_valid   <= 1'b0;
      sinr_db      <= '0;
      sinr_symbol  <= '0;
      sinr_re      <= '0;
      first_output <= 1'b0;
    end else begin
      sinr_valid <= db_valid && !bist_busy;
      if (pass_start) begin
        first_output <= 1'b1;
      end else if (db_valid) begin
        first_output <= 1'b0;
      end
      if (db_valid) begin
        sinr_db <= clamp(difference);
        if (first_output) begin
          sinr_symbol <= '0;
          sinr_re     <= '0;
        end else if (sinr_re == 12'(SUBCARRIERS - 1)) begin
          sinr_symbol <= sinr_symbol + 4'd1;
          sinr_re     <= '0;
        end else begin
          sinr_re <= sinr_re + 12'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Functions
  // ==========================================================================
  // Squares use the one's complement c = x ^ sign, so x * x = c * c + sign *
  // (2c + 1). Each cross product c[i] * c[j] is taken once at weight
  // 2^(i+j+1), which halves the partial products of a general multiplier.
  function automatic logic [30:0] square(input logic signed [15:0] value);
    logic [14:0] folded;
    logic [30:0] total;

    folded = value[14:0] ^ {15{value[15]}};
    total  = value[15] ? {15'b0, folded, 1'b1} : '0;
    for (int i = 0; i < 15; i++) begin
      if (folded[i]) begin
        total = total + ((31'(folded) >> (i + 1)) << (2 * i + 2)) + (31'(1) << (2 * i));
      end
    end
    return total;
  endfunction

  function automatic logic [5:0] top_bit(input logic [33:0] value);
    logic [5:0] index;

    index = '0;
    for (int i = 1; i < 34; i++) begin
      if (value[i]) begin
        index = 6'(i);
      end
    end
    return index;
  endfunction

  // Bits e-1 .. e-6 of the value, zero-filled below bit 0
  function automatic logic [5:0] mantissa(input logic [33:0] value, input logic [5:0] exponent);
    return 6'({value, 6'b0} >> exponent);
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
