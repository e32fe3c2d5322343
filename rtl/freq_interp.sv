// ============================================================================
// freq_interp.sv : linear interpolation between pilots
// ============================================================================

module freq_interp
  import ancud_ce_pkg::*;
#(
  parameter int LANES = 2
)
(
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         t_valid,
  input  logic [15:0]  t_re,
  input  logic [15:0]  t_im,
  input  logic         interp_phase,
  input  logic [1:0]   interp_fraction,
  input  logic         interp_edge,
  input  logic         interp_advance,

  output logic         g_valid,
  output logic         g_phase,
  output logic [15:0]  g_re,
  output logic [15:0]  g_im
);

  localparam int APL = ANTENNAS / LANES;

  // ==========================================================================
  // Pilot memory per antenna
  // ==========================================================================
  // latest keeps t of the last RE, earlier keeps t of the previous distinct
  // pilot. On an advance the pilot of the last RE becomes the earlier one.
  logic [APL-1:0][15:0] latest_re;
  logic [APL-1:0][15:0] latest_im;
  logic [APL-1:0][15:0] earlier_re;
  logic [APL-1:0][15:0] earlier_im;
  logic                 slot;

  assign slot = (APL > 1) && interp_phase;

  for (genvar a = 0; a < APL; a++) begin : g_antenna
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        latest_re[a]  <= '0;
        latest_im[a]  <= '0;
        earlier_re[a] <= '0;
        earlier_im[a] <= '0;
      end else if (t_valid && (32'(slot) == a)) begin
        latest_re[a] <= t_re;
        latest_im[a] <= t_im;
        if (interp_advance) begin
          earlier_re[a] <= latest_re[a];
          earlier_im[a] <= latest_im[a];
        end
      end
    end
  end

  // ==========================================================================
  // Linear weights
  // ==========================================================================
  // Outside the pilot span the weight is forced to zero, so the RE takes the
  // nearest pilot alone.
  logic [1:0]         weight;
  logic signed [15:0] pilot_re;
  logic signed [15:0] pilot_im;
  logic signed [15:0] current_re;
  logic signed [15:0] current_im;

  assign weight     = interp_edge ? 2'd0 : interp_fraction;
  assign pilot_re   = interp_advance ? latest_re[32'(slot)] : earlier_re[32'(slot)];
  assign pilot_im   = interp_advance ? latest_im[32'(slot)] : earlier_im[32'(slot)];
  assign current_re = t_re;
  assign current_im = t_im;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      g_valid <= 1'b0;
      g_phase <= 1'b0;
      g_re    <= '0;
      g_im    <= '0;
    end else begin
      g_valid <= t_valid;
      g_phase <= interp_phase;
      if (t_valid) begin
        g_re <= blend(pilot_re, current_re, weight);
        g_im <= blend(pilot_im, current_im, weight);
      end
    end
  end

  // ((4 - f) * earlier + f * current) >>> 2
  function automatic logic [15:0] blend(input logic signed [15:0] earlier,
                                        input logic signed [15:0] current,
                                        input logic [1:0]         fraction);
    logic signed [18:0] total;

    case (fraction)
      2'd0:    total = 19'(current) <<< 2;
      2'd1:    total = (19'(earlier) <<< 1) + 19'(earlier) + 19'(current);
      2'd2:    total = (19'(earlier) <<< 1) + (19'(current) <<< 1);
      default: total = 19'(earlier) + (19'(current) <<< 1) + 19'(current);
    endcase
    return 16'(total >>> 2);
  endfunction

endmodule
