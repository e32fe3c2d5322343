// ============================================================================
// bist_fault_tb.sv : March C- run through the AXI port
// ============================================================================

module bist_fault_tb;

  import ancud_ce_pkg::*;

  localparam int          RUN_LIMIT   = 3000;
  localparam int          WAIT_LIMIT  = 10000;
  localparam logic [1:0]  OKAY        = 2'b00;
  localparam int          CLK_PERIOD  = 1000;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         clk_div_phase;
  logic         test_mode;

  logic         fft_valid;
  logic         fft_ready;
  logic [95:0]  fft_data;
  logic         fft_first;
  logic [3:0]   fft_symbol;
  logic [4:0]   fft_slot;
  logic         fft_strobe;

  logic         sinr_valid;
  logic [11:0]  sinr_db;
  logic [3:0]   sinr_symbol;
  logic [11:0]  sinr_re;

  logic         rlm_valid;
  logic         rlm_in_sync;
  logic         rlm_out_of_sync;
  logic [15:0]  rlm_bler;
  logic [1:0]   rlm_class;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [15:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         mbist_start;
  logic         mbist_done;
  logic         mbist_fail;

  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  ancud_ce u_dut (.*);

  // ==========================================================================
  // Clock, divider phase and AXI edge
  // ==========================================================================
  // The divider rule is repeated here from the port behaviour. At each
  // falling clk edge the bench then knows whether the next rising edge is
  // also an axi_clk edge. Handshakes are sampled there and drives change at the
  // falling edge after it.
  logic divider_q;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2) clk = ~clk;
    end
  end

  initial begin
    divider_q = 1'b0;
  end

  always @(posedge clk) begin
    divider_q <= clk_div_phase & ~divider_q;
  end

  always @(negedge clk) begin
    clk_div_phase <= ~clk_div_phase;
  end

  // Called at a falling edge, which may itself be the sample point
  task automatic wait_axi_sample();
    while (!divider_q) begin
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // AXI master
  // ==========================================================================
  // write_time is the falling edge after the axi_clk edge that completed the
  // address and data handshakes of the last write.
  time write_time;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    logic address_done;
    logic data_done;
    logic address_fire;
    logic data_fire;
    logic response_fire;

    @(negedge clk);
    axi_awvalid  = 1'b1;
    axi_awaddr   = address;
    axi_wvalid   = 1'b1;
    axi_wdata    = data;
    axi_wstrb    = 4'hF;
    address_done = 1'b0;
    data_done    = 1'b0;

    for (int cycle = 0; !(address_done && data_done); cycle++) begin
      if (cycle > WAIT_LIMIT) begin
        $fatal(1, "AXI write to %h not accepted", address);
      end
      wait_axi_sample();
      address_fire = axi_awvalid && axi_awready;
      data_fire    = axi_wvalid && axi_wready;
      @(negedge clk);
      if (address_fire) begin
        axi_awvalid  = 1'b0;
        address_done = 1'b1;
      end
      if (data_fire) begin
        axi_wvalid = 1'b0;
        data_done  = 1'b1;
      end
    end
    write_time = $time;

    axi_bready    = 1'b1;
    response_fire = 1'b0;
    for (int cycle = 0; !response_fire; cycle++) begin
      if (cycle > WAIT_LIMIT) begin
        $fatal(1, "AXI write to %h got no response", address);
      end
      wait_axi_sample();
      response_fire = axi_bvalid;
      response      = axi_bresp;
      @(negedge clk);
    end
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    logic address_fire;
    logic data_fire;

    @(negedge clk);
    axi_arvalid  = 1'b1;
    axi_araddr   = address;
    address_fire = 1'b0;

    for (int cycle = 0; !address_fire; cycle++) begin
      if (cycle > WAIT_LIMIT) begin
        $fatal(1, "AXI read of %h not accepted", address);
      end
      wait_axi_sample();
      address_fire = axi_arready;
      @(negedge clk);
    end
    axi_arvalid = 1'b0;

    axi_rready = 1'b1;
    data_fire  = 1'b0;
    for (int cycle = 0; !data_fire; cycle++) begin
      if (cycle > WAIT_LIMIT) begin
        $fatal(1, "AXI read of %h got no data", address);
      end
      wait_axi_sample();
      data_fire = axi_rvalid;
      data      = axi_rdata;
      response  = axi_rresp;
      @(negedge clk);
    end
    axi_rready = 1'b0;
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, inout int errors);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response != OKAY || data != expected) begin
      $display("MISMATCH read %h: got %h resp %0d, expected %h resp 0", address, data, response, expected);
      errors++;
    end
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================
  int          expect_macro;
  int          expect_address;
  int          errors;
  int          run_cycles;
  logic [1:0]  response;
  logic [31:0] data;
  logic [31:0] expected_flags;
  logic [31:0] expected_entry;

  initial begin
    if (!$value$plusargs("expect_macro=%d", expect_macro)) begin
      expect_macro = -1;
    end
    if (!$value$plusargs("expect_addr=%d", expect_address)) begin
      expect_address = 0;
    end
    errors = 0;

    // Quiet ports
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    clk_div_phase = 1'b0;
    test_mode     = 1'b0;
    fft_valid     = 1'b0;
    fft_data      = '0;
    fft_first     = 1'b0;
    fft_symbol    = '0;
    fft_slot      = '0;
    fft_strobe    = 1'b0;
    axi_awvalid   = 1'b0;
    axi_awaddr    = '0;
    axi_wvalid    = 1'b0;
    axi_wdata     = '0;
    axi_wstrb     = '0;
    axi_bready    = 1'b0;
    axi_arvalid   = 1'b0;
    axi_araddr    = '0;
    axi_rready    = 1'b0;
    mbist_start   = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    // Reset
    repeat (10) begin
      @(negedge clk);
    end
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (10) begin
      @(negedge clk);
    end

    read_expect(ADDR_ID, BLOCK_ID, errors);
    read_expect(ADDR_MBIST_STATUS, 32'd0, errors);

    // Start through MBIST_CTRL and count clk cycles to mbist_done
    $display("IDLE fft_ready %b before the start", fft_ready);
    axi_write(ADDR_MBIST_CTRL, 32'd1, response);
    if (response != OKAY) begin
      $display("MISMATCH MBIST_CTRL write response %0d", response);
      errors++;
    end
    // The start reaches the controller two cycles after the write, and the
    // datapath outputs must stay low from then to mbist_done.
    while (!mbist_done) begin
      @(negedge clk);
      if ($time - write_time > time'(RUN_LIMIT * CLK_PERIOD)) begin
        $fatal(1, "mbist_done not reached within %0d cycles", RUN_LIMIT);
      end
      if ($time - write_time > time'(2 * CLK_PERIOD) && (fft_ready || sinr_valid || rlm_valid)) begin
        $display("MISMATCH fft_ready %b sinr_valid %b rlm_valid %b during the run", fft_ready, sinr_valid, rlm_valid);
        errors++;
      end
    end
    run_cycles = int'(($time - write_time) / time'(CLK_PERIOD));
    $display("RUN cycles %0d from the MBIST_CTRL write to mbist_done", run_cycles);

    // Results
    expected_flags = (expect_macro >= 0) ? (32'd1 << expect_macro) : 32'd0;
    if (mbist_fail != (expect_macro >= 0)) begin
      $display("MISMATCH mbist_fail %b", mbist_fail);
      errors++;
    end
    read_expect(ADDR_MBIST_STATUS, {29'd0, expect_macro >= 0, 2'b10}, errors);
    read_expect(ADDR_MBIST_FAIL, expected_flags, errors);

    axi_read(ADDR_MBIST_FAIL, data, response);
    $display("RESULT MBIST_FAIL %h", data);
    for (int i = 0; i < MACROS; i++) begin
      expected_entry = (i == expect_macro) ? {23'd0, 1'b1, 8'(expect_address)} : 32'd0;
      axi_read(ADDR_MBIST_ADDR + 16'(4 * i), data, response);
      if (data != 32'd0) begin
        $display("RESULT MBIST_ADDR_%0d fail %0d address %0d", i, data[8], data[7:0]);
      end
      if (response != OKAY || data != expected_entry) begin
        $display("MISMATCH MBIST_ADDR_%0d: got %h resp %0d, expected %h", i, data, response, expected_entry);
        errors++;
      end
    end

    if (errors != 0) begin
      $fatal(1, "BIST CHECK FAIL with %0d mismatches", errors);
    end
    $display("BIST CHECK PASS");
    $finish;
  end

endmodule
