// ============================================================================
// scan_shift_tb.sv : flush test of every scan chain on a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 12;
  localparam int MAX_CYCLES = 16384;
  localparam int MAX_REPORT = 8;

  // ==========================================================================
  // Ports
  // ==========================================================================
  reg          clk = 1'b0;
  reg          clk_div_phase = 1'b0;
  reg  [11:0]  scan_in = '0;
  wire [11:0]  scan_out;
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

  ancud_ce dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .axi_rst_n       (1'b1),
    .clk_div_phase   (clk_div_phase),
    .test_mode       (1'b1),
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
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  always @(posedge clk) begin
    clk_div_phase <= ~clk_div_phase;
  end

  // ==========================================================================
  // Chain table
  // ==========================================================================
  // One word per chain from scan_chains.py: bit 16 is the parity of the
  // inversions from scan_in to scan_out, bits 15:0 the number of flops.
  reg [19:0] chain_words [0:CHAINS-1];
  integer    length   [0:CHAINS-1];
  reg        inverted [0:CHAINS-1];
  reg        pattern  [0:CHAINS-1][0:MAX_CYCLES-1];
  reg [15:0] lfsr;
  reg        expected;
  string     chain_file;
  integer    longest;
  integer    cycles;
  integer    compared;
  integer    mismatches;
  integer    chain_mismatches [0:CHAINS-1];

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN SHIFT FAIL: no +chains=<file>");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      chain_words[c] = 20'hxxxxx;
    end
    $readmemh(chain_file, chain_words);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (^chain_words[c] === 1'bx || chain_words[c][15:0] == 0) begin
        $display("SCAN SHIFT FAIL: chain %0d missing from %s", c, chain_file);
        $finish;
      end
      length[c]   = chain_words[c][15:0];
      inverted[c] = chain_words[c][16];
      if (length[c] > longest) begin
        longest = length[c];
      end
    end

    // Load a full pattern, then unload it while the next one goes in
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Pattern bits from a 16-bit LFSR seeded per chain
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 16'hace1 ^ (16'(c) << 4);
      for (int t = 0; t < cycles; t++) begin
        pattern[c][t] = lfsr[0];
        lfsr          = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
      end
    end

    // ========================================================================
    // Shift
    // ========================================================================
    // Outputs are sampled on the falling edge before the next bit is
    // applied. The bit applied before rising edge t reaches scan_out after
    // edge t + length - 1, so it is seen at sample t + length.
    compared   = 0;
    mismatches = 0;
    for (int c = 0; c < CHAINS; c++) begin
      chain_mismatches[c] = 0;
    end
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c]) begin
          expected = pattern[c][t - length[c]] ^ inverted[c];
          compared++;
          if (scan_out[c] !== expected) begin
            mismatches++;
            chain_mismatches[c]++;
            if (mismatches <= MAX_REPORT) begin
              $display("mismatch chain %0d cycle %0d: scan_out %b, expected %b", c, t, scan_out[c], expected);
            end
          end
        end
        scan_in[c] = pattern[c][t];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: %0d flops, %s, %0d mismatches", c, length[c],
               inverted[c] ? "inverting" : "non-inverting", chain_mismatches[c]);
    end
    if (mismatches == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits compared over %0d cycles", CHAINS, compared, cycles);
    end
    else begin
      $display("SCAN SHIFT FAIL: %0d of %0d bits differ", mismatches, compared);
    end
    $finish;
  end

endmodule
