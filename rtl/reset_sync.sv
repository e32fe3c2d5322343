// ============================================================================
// reset_sync.sv : reset synchronizer with release copies
// ============================================================================

module reset_sync #(
  parameter int COPIES = 1
)
(
  input  logic              clk,
  input  logic              port_clk,
  input  logic              rst_in_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_out_n,
  output logic              port_rst_n
);

  logic meta_q;
  logic sync_q;
  logic port_copy_q;

  // Only these flops clear asynchronously, to assert the reset without a
  // clock edge.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end
    else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Release copies
  // A third stage is built once for each group of loads, because a single
  // flop needs a buffer tree deeper than a clock period to reach the whole
  // domain. The copies follow the second stage, so each chain keeps one
  // first stage and all copies release at the same edge. Each copy is a
  // one-bit register of its own, because synthesis folds equal bits of a
  // vector register into one.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    logic release_copy_q;

    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        release_copy_q <= 1'b0;
      end
      else begin
        release_copy_q <= sync_q;
      end
    end

    // Scan bypass
    assign rst_out_n[i] = test_mode ? rst_in_n : release_copy_q;
  end

  // Port gate
  // This copy masks the domain's ready and valid ports and runs on the
  // ports' own clock. It changes only at that clock's edges, which keeps the
  // port timing a register-to-port path, and agrees with the release copies
  // at each of those edges.
  always_ff @(posedge port_clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      port_copy_q <= 1'b0;
    end
    else begin
      port_copy_q <= sync_q;
    end
  end

  assign port_rst_n = test_mode ? rst_in_n : port_copy_q;

endmodule
