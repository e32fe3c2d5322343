// ============================================================================
// reset_x_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/100fs

module reset_x_tb;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES  = 6;
  localparam int WATCH_CYCLES      = 32;
  localparam int OUTPUTS           = 12;

  // ==========================================================================
  // Ports
  // ==========================================================================
  reg          clk = 1'b0;
  reg          rst_n = 1'b1;
  reg          axi_rst_n = 1'b1;
  reg          clk_div_phase = 1'b0;
  wire         fft_ready;
  wire         sinr_valid;
  wire [11:0]  sinr_db;
  wire [3:0]   sinr_symbol;
  wire [11:0]  sinr_re;
  wire         rlm_valid;
  wire         rlm_in_sync;
  wire         rlm_out_of_sync;
  wire [15:0]  rlm_bler;
  wire [1:0]   rlm_class;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;
  wire         mbist_done;
  wire         mbist_fail;
  wire [11:0]  scan_out;

  ancud_ce dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .clk_div_phase   (clk_div_phase),
    .test_mode       (1'b0),
    .fft_valid       (1'b0),
    .fft_ready       (fft_ready),
    .fft_data        (96'b0),
    .fft_first       (1'b0),
    .fft_symbol      (4'b0),
    .fft_slot        (5'b0),
    .fft_strobe      (1'b0),
    .sinr_valid      (sinr_valid),
    .sinr_db         (sinr_db),
    .sinr_symbol     (sinr_symbol),
    .sinr_re         (sinr_re),
    .rlm_valid       (rlm_valid),
    .rlm_in_sync     (rlm_in_sync),
    .rlm_out_of_sync (rlm_out_of_sync),
    .rlm_bler        (rlm_bler),
    .rlm_class       (rlm_class),
    .axi_awvalid     (1'b0),
    .axi_awready     (axi_awready),
    .axi_awaddr      (16'b0),
    .axi_wvalid      (1'b0),
    .axi_wready      (axi_wready),
    .axi_wdata       (32'b0),
    .axi_wstrb       (4'b0),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (1'b0),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (1'b0),
    .axi_arready     (axi_arready),
    .axi_araddr      (16'b0),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (1'b0),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .mbist_start     (1'b0),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .scan_en         (1'b0),
    .scan_in         (12'b0),
    .scan_out        (scan_out)
  );

  // Core clock, 941 ps
  always #0.4705 clk = ~clk;

  // The modem alternates the divider phase in every clk cycle
  always @(negedge clk) begin
    clk_div_phase <= ~clk_div_phase;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  wire [OUTPUTS-1:0] control = {fft_ready, sinr_valid, rlm_valid, rlm_in_sync, rlm_out_of_sync,
                                axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
                                mbist_done, mbist_fail};
  string names [OUTPUTS] = '{"fft_ready", "sinr_valid", "rlm_valid", "rlm_in_sync", "rlm_out_of_sync",
                             "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid",
                             "mbist_done", "mbist_fail"};

  // ==========================================================================
  // Reset orders
  // ==========================================================================
  // Every flop starts unknown. Each reset is held low for exactly its minimum
  // number of rising clk edges, and inputs change on the falling edge.
  string  order;
  integer unknown;
  integer first_unknown_cycle;

  task automatic hold(input bit core, input bit axi, input int edges);
    @(negedge clk);
    if (core) rst_n = 1'b0;
    if (axi) axi_rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    if (core) rst_n = 1'b1;
    if (axi) axi_rst_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("checked %s", names[i]);
    end

    if (order == "together") begin
      @(negedge clk);
      rst_n     = 1'b0;
      axi_rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(negedge clk);
      rst_n = 1'b1;
      repeat (AXI_RESET_CYCLES - CORE_RESET_CYCLES) @(negedge clk);
      axi_rst_n = 1'b1;
    end
    else if (order == "core_first") begin
      hold(1'b1, 1'b0, CORE_RESET_CYCLES);
      hold(1'b0, 1'b1, AXI_RESET_CYCLES);
    end
    else if (order == "axi_first") begin
      hold(1'b0, 1'b1, AXI_RESET_CYCLES);
      hold(1'b1, 1'b0, CORE_RESET_CYCLES);
    end
    else begin
      $display("RESET X FAIL: unknown order %s", order);
      $finish;
    end

    // ========================================================================
    // Watch
    // ========================================================================
    unknown             = 0;
    first_unknown_cycle = -1;
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (control[OUTPUTS-1-i] !== 1'b0 && control[OUTPUTS-1-i] !== 1'b1) begin
          if (unknown < 16) begin
            $display("cycle %0d after release: %s is %b", cycle, names[i], control[OUTPUTS-1-i]);
          end
          unknown++;
          if (first_unknown_cycle < 0) begin
            first_unknown_cycle = cycle;
          end
        end
      end
      @(negedge clk);
    end

    if (^{rlm_bler, rlm_class} === 1'bx) begin
      $display("note: held rlm_bler or rlm_class still unknown");
    end
    if (unknown == 0) begin
      $display("RESET X PASS: order %s, %0d control outputs known in each of %0d cycles after release",
               order, OUTPUTS, WATCH_CYCLES);
    end
    else begin
      $display("RESET X FAIL: order %s, %0d unknown samples, the first at cycle %0d after release", order,
               unknown, first_unknown_cycle);
    end
    $finish;
  end

endmodule
