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
  // Controls
  // ==========================================================================
  // The controls arrive one cycle ahead of their estimate and are registered
  // here, so the wire from the pass controller has a cycle of its own. The
  // weight is decoded to a one-hot select (the band edge forces weight 0),
  // with one copy for each component.
  logic            phase_q;
  logic [1:0][3:0] weight_copy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase_q     <= 1'b0;
      weight_copy <= '0;
    end else begin
      phase_q     <= interp_phase;
      weight_copy <= {2{4'(1) << (interp_edge ? 2'd0 : interp_fraction)}};
    end
  end

  // ==========================================================================
  // Pilot memory per antenna
  // ==========================================================================
  // latest keeps t of the last RE, earlier keeps t of the previous distinct
  // pilot, and an advance moves latest into earlier.
  //
  // Antennas arrive in a fixed rotation with no gap inside a pass, so the
  // memory is a shift line, and an antenna's entry leaves it one cycle
  // before that antenna's next estimate. The pilot is selected then and
  // registered, which keeps interp_advance off the blend path. This relies
  // on only edge REs (weight 0) following a gap, which is checked below.
  logic [15:0] pilot_re;
  logic [15:0] pilot_im;
  logic [15:0] next_latest_re;
  logic [15:0] next_latest_im;
  logic [15:0] next_earlier_re;
  logic [15:0] next_earlier_im;

  if (APL > 1) begin : g_line
    logic [APL-2:0][15:0] latest_re;
    logic [APL-2:0][15:0] latest_im;
    logic [APL-2:0][15:0] earlier_re;
    logic [APL-2:0][15:0] earlier_im;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        latest_re  <= '0;
        latest_im  <= '0;
        earlier_re <= '0;
        earlier_im <= '0;
      end else if (t_valid) begin
        latest_re[0]  <= t_re;
        latest_im[0]  <= t_im;
        earlier_re[0] <= pilot_re;
        earlier_im[0] <= pilot_im;
        for (int a = 1; a < APL - 1; a++) begin
          latest_re[a]  <= latest_re[a-1];
          latest_im[a]  <= latest_im[a-1];
          earlier_re[a] <= earlier_re[a-1];
          earlier_im[a] <= earlier_im[a-1];
        end
      end
    end

    assign next_latest_re  = latest_re[APL-2];
    assign next_latest_im  = latest_im[APL-2];
    assign next_earlier_re = earlier_re[APL-2];
    assign next_earlier_im = earlier_im[APL-2];
  end else begin : g_single
    assign next_latest_re  = t_re;
    assign next_latest_im  = t_im;
    assign next_earlier_re = pilot_re;
    assign next_earlier_im = pilot_im;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pilot_re <= '0;
      pilot_im <= '0;
    end else begin
      pilot_re <= interp_advance ? next_latest_re : next_earlier_re;
      pilot_im <= interp_advance ? next_latest_im : next_earlier_im;
    end
  end

  // ==========================================================================
  // Linear weights
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      g_valid <= 1'b0;
      g_phase <= 1'b0;
      g_re    <= '0;
      g_im    <= '0;
    end else begin
      g_valid <= t_valid;
      g_phase <= phase_q;
      if (t_valid) begin
        g_re <= blend(pilot_re, t_re, weight_copy[0]);
        g_im <= blend(pilot_im, t_im, weight_copy[1]);
      end
    end
  end

  // ==========================================================================
  // Antenna order and gap checks
  // ==========================================================================
  logic expected_phase;
  logic previous_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      expected_phase <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= t_valid;
      if (t_valid && (APL > 1)) begin
        expected_phase <= !expected_phase;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      antenna_rotation: assert (!t_valid || (APL == 1) || (phase_q == expected_phase));
      weight_after_gap: assert (!t_valid || previous_valid || weight_copy[0][0]);
    end
  end

  // ((4 - f) * earlier + f * current) >>> 2 as a carry-save sum of three
  // shifted operands, which needs no multiple of three:
  //   f = 0: 4c          f = 1: 2e + e + c
  //   f = 2: 2e + 2c     f = 3: 2c + e + c
  function automatic logic [15:0] blend(input logic signed [15:0] earlier,
                                        input logic signed [15:0] current,
                                        input logic [3:0]         select);
    logic signed [17:0] first;
    logic signed [17:0] second;
    logic signed [17:0] third;
    logic        [17:0] sum;
    logic        [17:0] carry;
    logic signed [17:0] total;

    first  = ((18'(current) <<< 2) & {18{select[0]}})
           | ((18'(earlier) <<< 1) & {18{select[1] | select[2]}})
           | ((18'(current) <<< 1) & {18{select[3]}});
    second = (18'(earlier) & {18{select[1] | select[3]}})
           | ((18'(current) <<< 1) & {18{select[2]}});
    third  = 18'(current) & {18{select[1] | select[3]}};
    sum    = first ^ second ^ third;
    carry  = ((first & second) | (first & third) | (second & third)) << 1;
    total  = sum + carry;
    return 16'(total >>> 2);
  endfunction

endmodule
