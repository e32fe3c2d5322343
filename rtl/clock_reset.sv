// ============================================================================
// clock_reset.sv : AXI clock divider and reset synchronizers
// ============================================================================

module clock_reset #(
  parameter int CORE_COPIES = 1
)
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   axi_rst_n,
  input  logic                   clk_div_phase,
  input  logic                   test_mode,
  output logic                   axi_clk,
  output logic [CORE_COPIES-1:0] core_rst_n,
  output logic                   core_port_rst_n,
  output logic                   axi_rst_sync_n,
  output logic                   axi_port_rst_n
);

  logic div_en_q;

  // ==========================================================================
  // Divider
  // ==========================================================================
  // The enable flop has no reset and keeps axi_clk running through both
  // resets. Feeding back its own value keeps axi_clk at half rate or slower
  // whatever the phase input does.
  always_ff @(posedge clk) begin
    div_en_q <= clk_div_phase & ~div_en_q;
  end

  clock_gate u_div_gate (
    .clk         (clk),
    .enable      (div_en_q),
    .test_enable (test_mode),
    .gclk        (axi_clk)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  reset_sync #(
    .COPIES (CORE_COPIES)
  ) u_core_reset (
    .clk        (clk),
    .port_clk   (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_n),
    .port_rst_n (core_port_rst_n)
  );

  reset_sync u_axi_reset (
    .clk        (clk),
    .port_clk   (axi_clk),
    .rst_in_n   (axi_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (axi_rst_sync_n),
    .port_rst_n (axi_port_rst_n)
  );

endmodule
