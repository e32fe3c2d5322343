// ============================================================================
// ancud_ce_tb.sv : self-checking top-level testbench of ancud_ce
// ============================================================================

module ancud_ce_tb;

  import ancud_ce_pkg::*;

  // ==========================================================================
  // Bench limits
  // ==========================================================================
  localparam int MAX_SYMBOLS    = 80;
  localparam int MAX_PASSES     = 8;
  localparam int MAX_INIT       = 4096;
  localparam int MAX_RES        = MAX_SYMBOLS * SUBCARRIERS;
  localparam int MAX_OUTPUTS    = MAX_PASSES * RES_PER_SLOT;
  localparam int COEF_WORDS     = 1024;
  localparam int MAP_ENTRIES    = 256;
  localparam int CORE_RESET_MIN = 4;
  localparam int AXI_RESET_MIN  = 6;
  localparam int BIST_LIMIT     = 3000;
  localparam int AXI_TIMEOUT    = 256;

  // A BIST request passes the pin flops or the register write before it is
  // decided within 3 cycles, so fft_ready is judged only after this delay.
  localparam int START_DECISION = 6;
  localparam int REPORT_LIMIT   = 12;

  // DOPPLER and NOISE are read this many cycles after a symbol's last RE,
  // which leaves the loop time to update and is well inside the 3,276
  // cycles before the next symbol can end.
  localparam int UPDATE_WAIT    = 1000;

  // The core reset cuts its marked symbol after this many REs
  localparam int PARTIAL_RES    = 2001;

  localparam logic [1:0]  OKAY          = 2'b00;
  localparam logic [1:0]  SLVERR        = 2'b10;
  localparam logic [47:0] INIT_END      = 48'hFFFF_0000_0000;
  localparam logic [31:0] STATUS_RESET  = 32'h0000_3008;
  localparam logic [31:0] DOPPLER_RESET = 32'h0000_0020;
  localparam logic [31:0] CTRL_RUN      = 32'h0000_0001;
  localparam logic [31:0] CTRL_READY    = 32'h0000_0002;

  localparam int PASS_BUSY      = 0;
  localparam int INGEST_BUSY    = 1;
  localparam int BIST_BUSY      = 2;
  localparam int TABLES_LOST    = 3;
  localparam int PASS_OVERRUN   = 4;
  localparam int BIST_REFUSED   = 5;

  localparam int MBIST_BUSY     = 0;
  localparam int MBIST_DONE     = 1;
  localparam int MBIST_FAILED   = 2;
  localparam int MBIST_REFUSED  = 3;

  localparam int PHASE_TOGGLE   = 0;
  localparam int PHASE_HIGH     = 1;
  localparam int PHASE_LOW      = 2;

  localparam int RESET_CORE     = 0;
  localparam int RESET_AXI      = 1;
  localparam int RESET_BOTH     = 2;

  // ==========================================================================
  // Configuration registers with reset values and writable bits
  // ==========================================================================
  localparam int CONFIG_REGS = 14;

  localparam logic [15:0] CONFIG_ADDR [CONFIG_REGS] = '{
    ADDR_SCRAMBLE,     ADDR_LAYOUT,       ADDR_LOOP_GAIN,    ADDR_LOCK,
    ADDR_LOCK_COUNT,   ADDR_CLASS_THRESH, ADDR_ICI_COEF,     ADDR_ICI_RATIO01,
    ADDR_ICI_RATIO23,  ADDR_EESM_OFFSET,  ADDR_QIN01,        ADDR_QIN23,
    ADDR_QOUT01,       ADDR_QOUT23
  };

  localparam logic [31:0] CONFIG_RESET [CONFIG_REGS] = '{
    32'h0000_0000,     32'h0000_0050,     32'h0000_5231,     32'h1000_0400,
    32'h0000_0004,     32'h088C_B4C8,     32'h0000_0000,     32'h0000_0000,
    32'h0000_0000,     32'h0000_0F60,     32'h199A_199A,     32'h199A_199A,
    32'h6666_6666,     32'h6666_6666
  };

  localparam logic [31:0] CONFIG_MASK [CONFIG_REGS] = '{
    32'h0000_03FF,     32'h0000_00F3,     32'h0000_FFFF,     32'hFFFF_FFFF,
    32'h0000_000F,     32'hFFFF_FFFF,     32'hFFFF_FFFF,     32'hFFFF_FFFF,
    32'hFFFF_FFFF,     32'h0000_0FFF,     32'hFFFF_FFFF,     32'hFFFF_FFFF,
    32'hFFFF_FFFF,     32'hFFFF_FFFF
  };

  // ==========================================================================
  // Block ports
  // ==========================================================================
  logic          clk;
  logic          rst_n;
  logic          axi_rst_n;
  logic          clk_div_phase;
  logic          test_mode;

  logic          fft_valid;
  logic          fft_ready;
  logic [95:0]   fft_data;
  logic          fft_first;
  logic [3:0]    fft_symbol;
  logic [4:0]    fft_slot;
  logic          fft_strobe;

  logic          sinr_valid;
  logic [11:0]   sinr_db;
  logic [3:0]    sinr_symbol;
  logic [11:0]   sinr_re;

  logic          rlm_valid;
  logic          rlm_in_sync;
  logic          rlm_out_of_sync;
  logic [15:0]   rlm_bler;
  logic [1:0]    rlm_class;

  logic          axi_awvalid;
  logic          axi_awready;
  logic [15:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [15:0]   axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;

  logic          mbist_start;
  logic          mbist_done;
  logic          mbist_fail;

  logic          scan_en;
  logic [11:0]   scan_in;
  logic [11:0]   scan_out;

  ancud_ce dut (.*);

  // ==========================================================================
  // Bench state
  // ==========================================================================
  real           period_ns;
  longint        cycle;
  longint        watchdog_limit;
  int            errors;
  int            report_limit;
  int            reports;
  int            phase_mode;

  logic          divider_mirror;
  logic          axi_edge_next;
  logic          axi_edge_passed;

  int            core_release_edges;
  int            axi_release_edges;
  int            core_low_edges;
  int            axi_low_edges;
  int            core_resets;
  int            axi_resets;
  bit            core_known;
  bit            axi_known;
  bit            axi_stall_allowed;

  event          drive_point;
  event          sample_point;
  event          symbol_end;
  event          pass_end;

  // Case data
  string         case_name;
  logic [47:0]   init_memory    [MAX_INIT];
  logic [15:0]   tag_memory     [MAX_SYMBOLS];
  logic [95:0]   fft_memory     [MAX_RES];
  logic [7:0]    sched_memory   [MAX_SYMBOLS];
  logic [11:0]   sinr_memory    [MAX_OUTPUTS];
  logic [31:0]   rlm_memory     [MAX_PASSES];
  logic [31:0]   rlm_reg_memory [MAX_PASSES];
  logic [31:0]   doppler_memory [MAX_SYMBOLS];
  logic [31:0]   noise_memory   [MAX_SYMBOLS];
  logic [31:0]   count_memory   [2];
  int            case_symbols;
  int            case_passes;

  // Table images from the AXI writes that completed
  logic [63:0]   coef_image     [COEF_WORDS];
  logic [31:0]   eesm_image     [MAP_ENTRIES];
  logic [31:0]   bler_image     [MAP_ENTRIES];
  logic [31:0]   staged_lower;

  // FFT driver
  bit            fft_gaps;
  bit            zero_data;
  int            lone_subcarrier;
  bit            tag_override;
  logic [4:0]    override_slot;
  logic [3:0]    override_symbol;
  longint        last_re_cycle;
  int            symbol_gap_max;
  int            current_symbol;
  int            ended_symbol;
  int            symbols_done;
  int            strobe_passes;
  bit            strobe_waiting;
  int            strobes_sent;

  // Output monitor
  bit            pass_open;
  int            pass_index;
  int            passes_allowed;
  int            pass_data      [MAX_PASSES];
  int            passes_done;
  int            passes_aborted;
  int            re_index;
  int            ended_pass;
  longint        pass_first_cycle;
  longint        pass_last_cycle;
  longint        output_spacing;
  int            figure_pass;
  int            sinr_mismatches;
  bit            rlm_known;
  logic [31:0]   rlm_held;
  bit            register_checks;
  logic [31:0]   doppler_seen   [MAX_SYMBOLS];

  // axi_clk phase and the divider phase during resets
  logic [40:0]   axi_outputs_seen;
  logic          axi_rst_n_seen;
  int            axi_output_changes;
  logic          phase_at_edge;
  int            reset_axi_edges;
  bit            reset_open;
  int            resets_checked;

  // AXI master
  bit            axi_write_lock;
  bit            axi_read_lock;
  bit            axi_skew;
  longint        write_accept_cycle;
  realtime       axi_free_time;

  // ==========================================================================
  // Error report and verdict
  // ==========================================================================
  function automatic void report_error(input string text);
    errors++;
    reports++;
    if (reports <= report_limit) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void check_value(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      report_error($sformatf("%s: expected %08h, got %08h", what, expected, got));
    end
  endfunction

  function automatic void note_step(input string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    repeat (8) @(drive_point);
    $display("axi_clk phase: %0d AXI output changes, all at axi_clk edges; clk_div_phase alternating in %0d resets",
             axi_output_changes, resets_checked);
    if (axi_output_changes == 0) begin
      report_error("no AXI output changed; the axi_clk phase check proves nothing");
    end
    $display("cycles %0d, errors %0d, sinr mismatches %0d", cycle, errors, sinr_mismatches);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Clock, divider mirror and bench timing points
  // ==========================================================================
  // Inputs change at drive_point (falling clk edge) and outputs are judged at
  // sample_point, a quarter period later, so that both are settled for the
  // next rising edge. The mirror repeats the block's divider flop
  // (next = clk_div_phase & ~itself) to know which rising edges of clk are
  // also axi_clk edges.
  initial begin : clock
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk                = 1'b0;
    clk_div_phase      = 1'b0;
    phase_mode         = PHASE_TOGGLE;
    divider_mirror     = 1'b0;
    axi_edge_next      = 1'b0;
    axi_edge_passed    = 1'b0;
    cycle              = 0;
    core_release_edges = 0;
    axi_release_edges  = 0;
    core_low_edges     = 0;
    axi_low_edges      = 0;
    phase_at_edge      = 1'b1;
    reset_axi_edges    = 0;
    reset_open         = 1'b0;
    resets_checked     = 0;

    forever begin
      #(period_ns / 4.0);
      -> sample_point;
      #(period_ns / 4.0);
      clk = 1'b1;
      cycle++;

      // Divider phase during resets
      // The phase must alternate at every edge of a reset, so that axi_clk
      // runs and the AXI side sees the core in reset. A table request left
      // over a stopped axi_clk would otherwise never be answered.
      if (!rst_n || !axi_rst_n) begin
        if (clk_div_phase === phase_at_edge) begin
          report_error("clk_div_phase did not alternate during a reset");
        end
        reset_axi_edges += int'(axi_edge_next);
        reset_open       = 1'b1;
      end
      else if (reset_open) begin
        if (reset_axi_edges == 0) begin
          report_error("axi_clk had no edge during a reset");
        end
        resets_checked++;
        reset_axi_edges = 0;
        reset_open      = 1'b0;
      end
      phase_at_edge = clk_div_phase;
      #(period_ns / 2.0);
      clk = 1'b0;

      // Divider mirror
      axi_edge_passed = axi_edge_next;
      divider_mirror  = clk_div_phase & ~divider_mirror;
      axi_edge_next   = divider_mirror;

      // Synchronizer mirror
      core_release_edges = rst_n     ? (core_release_edges < 8 ? core_release_edges + 1 : 8) : 0;
      axi_release_edges  = axi_rst_n ? (axi_release_edges  < 8 ? axi_release_edges  + 1 : 8) : 0;
      core_low_edges     = rst_n     ? 0 : core_low_edges + 1;
      axi_low_edges      = axi_rst_n ? 0 : axi_low_edges + int'(axi_edge_passed);

      case (phase_mode)
        PHASE_TOGGLE: clk_div_phase = ~clk_div_phase;
        PHASE_HIGH:   clk_div_phase = 1'b1;
        default:      clk_div_phase = 1'b0;
      endcase

      if (cycle >= watchdog_limit) begin
        $display("ERROR cycle %0d: watchdog expired", cycle);
        $display("BENCH FAIL (watchdog)");
        $finish;
      end

      -> drive_point;
    end
  end

  function automatic bit core_in_reset();
    return !rst_n || core_release_edges < 2;
  endfunction

  function automatic bit axi_in_reset();
    return !axi_rst_n || axi_release_edges < 2;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(drive_point);
  endtask

  task automatic wait_axi_drive();
    int waited;
    waited = 0;
    do begin
      @(drive_point);
      waited++;
    end while (!axi_edge_passed && (waited < 64 || axi_stall_allowed));
    if (!axi_edge_passed) begin
      report_error("axi_clk has stopped");
    end
  endtask

  task automatic wait_axi_sample();
    int waited;
    waited = 0;
    do begin
      @(sample_point);
      waited++;
    end while (!axi_edge_next && (waited < 64 || axi_stall_allowed));
  endtask

  // ==========================================================================
  // Idle inputs
  // ==========================================================================
  task automatic drive_idle();
    test_mode   = 1'b0;
    fft_valid   = 1'b0;
    fft_data    = '0;
    fft_first   = 1'b0;
    fft_symbol  = '0;
    fft_slot    = '0;
    fft_strobe  = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;
    mbist_start = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
  endtask

  task automatic axi_pins_idle();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic assert_reset(input int kind);
    if (kind != RESET_AXI) begin
      rst_n = 1'b0;
      core_resets++;
      core_known = 1'b1;
    end
    if (kind != RESET_CORE) begin
      axi_rst_n = 1'b0;
      axi_resets++;
      axi_known = 1'b1;
      axi_pins_idle();
    end
  endtask

  // Asserted at the current drive point; each pin is released after its own
  // number of rising clk edges.
  task automatic hold_reset(input int kind, input int core_cycles, input int axi_cycles);
    int edges;
    assert_reset(kind);
    edges = 0;
    while (!rst_n || !axi_rst_n) begin
      @(drive_point);
      edges++;
      if (edges >= core_cycles) begin
        rst_n = 1'b1;
      end
      if (edges >= axi_cycles) begin
        axi_rst_n = 1'b1;
      end
    end
  endtask

  task automatic pulse_reset(input int kind);
    @(drive_point);
    hold_reset(kind, CORE_RESET_MIN, AXI_RESET_MIN);
  endtask

  task automatic reset_block();
    @(drive_point);
    hold_reset(RESET_BOTH, 8, 8);
    wait_cycles(4);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // Valids are driven at the falling clk edge after an axi_clk edge and held
  // for the whole axi_clk period. A transfer is dropped when axi_rst_n falls,
  // as the master shares that reset. With now set the caller is already at
  // the drive point of an axi_clk edge. A transfer called in the time step in
  // which the last one ended starts at once, because every transfer ends at
  // such a drive point.
  function automatic int response_limit(input logic [15:0] addr);
    return table_of(addr) < 0 ? 2 : 8;
  endfunction

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, output bit done, input bit now);
    int waited;
    int aw_delay;
    int w_delay;
    int b_delay;
    int response_wait;
    bit aw_done;
    bit w_done;

    while (axi_write_lock) begin
      @(drive_point);
    end
    axi_write_lock = 1'b1;
    aw_delay = axi_skew ? $urandom_range(0, 2) : 0;
    w_delay  = axi_skew ? $urandom_range(0, 2) : 0;
    b_delay  = axi_skew ? $urandom_range(0, 2) : 0;
    resp     = 2'b11;
    done     = 1'b0;
    aw_done  = 1'b0;
    w_done   = 1'b0;
    waited   = 0;
    response_wait = 0;
    if (!now && $realtime != axi_free_time) begin
      wait_axi_drive();
    end

    while (!done && axi_rst_n && waited <= AXI_TIMEOUT) begin
      axi_awvalid = !aw_done && waited >= aw_delay;
      axi_awaddr  = addr;
      axi_wvalid  = !w_done && waited >= w_delay;
      axi_wdata   = data;
      axi_wstrb   = strobe;
      axi_bready  = waited >= b_delay;
      wait_axi_sample();

      // Response and ready rules
      if (axi_bvalid && !(aw_done && w_done) && axi_rst_n) begin
        report_error($sformatf("bvalid before the address and data of the write to %04h", addr));
      end
      if ((aw_done && axi_awready) || (w_done && axi_wready)) begin
        report_error($sformatf("awready or wready high again before the response to %04h", addr));
      end
      if (aw_done && w_done && !axi_bvalid) begin
        response_wait++;
      end
      if (axi_bvalid && aw_done && w_done && response_wait > response_limit(addr)) begin
        report_error($sformatf("write to %04h answered after %0d axi_clk cycles", addr, response_wait));
        response_wait = 0;
      end
      if (axi_bvalid && axi_bready && aw_done && w_done) begin
        resp = axi_bresp;
        done = 1'b1;
      end

      // Handshakes
      if (axi_awvalid && axi_awready) begin
        aw_done = 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        w_done = 1'b1;
      end
      if (aw_done && w_done && write_accept_cycle < 0) begin
        write_accept_cycle = cycle + 1;
      end
      waited++;
      wait_axi_drive();
    end

    if (!done && axi_rst_n) begin
      report_error($sformatf("no response to the write to %04h", addr));
    end
    axi_awvalid    = 1'b0;
    axi_wvalid     = 1'b0;
    axi_bready     = 1'b0;
    axi_write_lock = 1'b0;
    axi_free_time  = $realtime;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit done, input bit now);
    int waited;
    int r_delay;
    int response_wait;
    bit ar_done;

    while (axi_read_lock) begin
      @(drive_point);
    end
    axi_read_lock = 1'b1;
    r_delay = axi_skew ? $urandom_range(0, 2) : 0;
    resp    = 2'b11;
    data    = 32'hDEAD_BEEF;
    done    = 1'b0;
    ar_done = 1'b0;
    waited  = 0;
    response_wait = 0;
    if (!now && $realtime != axi_free_time) begin
      wait_axi_drive();
    end

    while (!done && axi_rst_n && waited <= AXI_TIMEOUT) begin
      axi_arvalid = !ar_done;
      axi_araddr  = addr;
      axi_rready  = waited >= r_delay;
      wait_axi_sample();

      if (axi_rvalid && !ar_done && axi_rst_n) begin
        report_error($sformatf("rvalid before the address of the read of %04h", addr));
      end
      if (ar_done && axi_arready) begin
        report_error($sformatf("arready high again before the data of the read of %04h", addr));
      end
      if (ar_done && !axi_rvalid) begin
        response_wait++;
      end
      if (axi_rvalid && ar_done && response_wait > response_limit(addr)) begin
        report_error($sformatf("read of %04h answered after %0d axi_clk cycles", addr, response_wait));
        response_wait = 0;
      end
      if (axi_rvalid && axi_rready && ar_done) begin
        data = axi_rdata;
        resp = axi_rresp;
        done = 1'b1;
      end
      if (axi_arvalid && axi_arready) begin
        ar_done = 1'b1;
      end
      waited++;
      wait_axi_drive();
    end

    if (!done && axi_rst_n) begin
      report_error($sformatf("no response to the read of %04h", addr));
    end
    axi_arvalid   = 1'b0;
    axi_rready    = 1'b0;
    axi_read_lock = 1'b0;
    axi_free_time = $realtime;
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] resp;
    bit         done;
    axi_write(addr, data, strobe, resp, done, 1'b0);
    if (done && resp !== expected) begin
      report_error($sformatf("write %08h to %04h: response %0d, expected %0d", data, addr, resp, expected));
    end
    if (done && resp == OKAY) begin
      note_table_write(addr, data);
    end
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    write_expect(addr, data, 4'hF, OKAY);
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    axi_read(addr, data, resp, done, 1'b0);
    if (done && resp !== expected_resp) begin
      report_error($sformatf("read of %04h: response %0d, expected %0d", addr, resp, expected_resp));
    end
    if (done && (data & mask) !== (expected & mask)) begin
      report_error($sformatf("read of %04h: expected %08h (mask %08h), got %08h", addr, expected, mask, data));
    end
  endtask

  task automatic check_reg(input logic [15:0] addr, input logic [31:0] expected);
    read_expect(addr, expected, 32'hFFFF_FFFF, OKAY);
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit         done;
    axi_read(addr, data, resp, done, 1'b0);
    if (done && resp !== OKAY) begin
      report_error($sformatf("read of %04h: response %0d", addr, resp));
    end
  endtask

  // ==========================================================================
  // Table windows
  // ==========================================================================
  function automatic int table_of(input logic [15:0] addr);
    if (addr >= ADDR_COEF_WINDOW && addr < ADDR_COEF_WINDOW + 16'h2000) begin
      return int'(TABLE_COEF);
    end
    if (addr >= ADDR_EESM_WINDOW && addr < ADDR_EESM_WINDOW + 16'h0400) begin
      return int'(TABLE_EESM);
    end
    if (addr >= ADDR_BLER_WINDOW && addr < ADDR_BLER_WINDOW + 16'h0400) begin
      return int'(TABLE_BLER);
    end
    return -1;
  endfunction

  function automatic void note_table_write(input logic [15:0] addr, input logic [31:0] data);
    case (table_of(addr))
      int'(TABLE_COEF): begin
        if (!addr[2]) begin
          staged_lower = data;
        end
        else begin
          coef_image[10'((addr - ADDR_COEF_WINDOW) >> 3)] = {data, staged_lower};
        end
      end
      int'(TABLE_EESM): eesm_image[8'((addr - ADDR_EESM_WINDOW) >> 2)] = data;
      int'(TABLE_BLER): bler_image[8'((addr - ADDR_BLER_WINDOW) >> 2)] = data;
      default:    ;
    endcase
  endfunction

  function automatic logic [15:0] coef_addr(input int word);
    return ADDR_COEF_WINDOW + 16'(8 * word);
  endfunction

  function automatic logic [15:0] eesm_addr(input int entry);
    return ADDR_EESM_WINDOW + 16'(4 * entry);
  endfunction

  function automatic logic [15:0] bler_addr(input int entry);
    return ADDR_BLER_WINDOW + 16'(4 * entry);
  endfunction

  task automatic check_coef_word(input int word, input logic [63:0] expected);
    read_expect(coef_addr(word),     expected[31:0],  32'hFFFF_FFFF, OKAY);
    read_expect(coef_addr(word) + 4, expected[63:32], 32'hFFFF_FFFF, OKAY);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < MAX_INIT; i++) begin
      init_memory[i] = INIT_END;
    end
    count_memory[0] = 0;
    count_memory[1] = 0;
    $readmemh({folder, "axi_init.hex"}, init_memory);
    $readmemh({folder, "tags.hex"},     tag_memory);
    $readmemh({folder, "fft.hex"},      fft_memory);
    $readmemh({folder, "sched.hex"},    sched_memory);
    $readmemh({folder, "sinr.hex"},     sinr_memory);
    $readmemh({folder, "rlm.hex"},      rlm_memory);
    $readmemh({folder, "rlm_reg.hex"},  rlm_reg_memory);
    $readmemh({folder, "doppler.hex"},  doppler_memory);
    $readmemh({folder, "noise.hex"},    noise_memory);
    $readmemh({folder, "counts.hex"},   count_memory);
    case_name    = name;
    case_symbols = int'(count_memory[0]);
    case_passes  = int'(count_memory[1]);
    if (case_symbols < 1 || case_symbols > MAX_SYMBOLS || case_passes > MAX_PASSES) begin
      report_error($sformatf("case %s: %0d symbols and %0d passes do not fit the bench", name, case_symbols,
                             case_passes));
      finish_run();
    end
    $display("case %s: %0d symbols, %0d passes", name, case_symbols, case_passes);

    // Monitor restart
    pass_open      = 1'b0;
    pass_index     = 0;
    passes_allowed = case_passes;
    for (int i = 0; i < MAX_PASSES; i++) begin
      pass_data[i] = i;
    end
    passes_done    = 0;
    passes_aborted = 0;
    re_index       = 0;
    rlm_known      = 1'b0;
    symbols_done   = 0;
    current_symbol = -1;
    strobe_waiting = 1'b0;
    symbol_gap_max = 0;
  endtask

  function automatic logic [31:0] init_value(input logic [15:0] addr, input logic [31:0] otherwise);
    logic [31:0] value;
    value = otherwise;
    for (int i = 0; i < MAX_INIT && init_memory[i] !== INIT_END; i++) begin
      if (init_memory[i][47:32] == addr) begin
        value = init_memory[i][31:0];
      end
    end
    return value;
  endfunction

  // After an AXI reset only the register lines are played. The line that
  // sets tables_ready can be held back.
  task automatic replay_init(input bit registers_only, input bit hold_tables_ready);
    logic [15:0] addr;
    logic [31:0] data;
    int          i;
    for (i = 0; i < MAX_INIT && init_memory[i] !== INIT_END; i++) begin
      addr = init_memory[i][47:32];
      data = init_memory[i][31:0];
      if (registers_only && addr >= 16'h1000) begin
        continue;
      end
      if (hold_tables_ready && addr == ADDR_CTRL && data[1]) begin
        continue;
      end
      write_reg(addr, data);
    end
    if (i == MAX_INIT) begin
      report_error("axi_init.hex has no end line");
    end
  endtask

  function automatic int marked_symbol(input int bit_index);
    for (int i = 0; i < case_symbols; i++) begin
      if (sched_memory[i][bit_index]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // FFT driver
  // ==========================================================================
  function automatic logic [95:0] random_data();
    return {$urandom, $urandom, $urandom};
  endfunction

  // Offers one TRS symbol. A core reset during the transfer restarts it from
  // its first RE, as the block discards a partial symbol.
  task automatic send_symbol(input int symbol);
    int re;
    int resets_seen;
    re             = 0;
    resets_seen    = core_resets;
    current_symbol = symbol;
    while (re < SUBCARRIERS) begin
      @(drive_point);
      fft_strobe = 1'b0;
      if (core_resets != resets_seen) begin
        re          = 0;
        resets_seen = core_resets;
      end
      if (re > 0 && fft_gaps && $urandom_range(0, 7) == 0) begin
        fft_valid = 1'b0;
        fft_first = 1'($urandom_range(0, 1));
        fft_data  = random_data();
      end
      else begin
        fft_valid = 1'b1;
        fft_first = re == 0;
        fft_data  = zero_data ? 96'd0 : fft_memory[symbol * SUBCARRIERS + re];
        if (re == lone_subcarrier) begin
          fft_data = {4{24'h400_000}};
        end
      end

      // Tags only count with fft_first
      if (fft_valid && fft_first && tag_override) begin
        fft_slot   = override_slot;
        fft_symbol = override_symbol;
      end
      else if (fft_valid && fft_first) begin
        fft_slot   = tag_memory[symbol][12:8];
        fft_symbol = tag_memory[symbol][3:0];
      end
      else begin
        fft_slot   = 5'($urandom);
        fft_symbol = 4'($urandom);
      end

      @(sample_point);
      if (fft_valid && fft_ready) begin
        if (re == 0 && symbols_done > 0 && !strobe_waiting) begin
          symbol_gap_max = int'(cycle - last_re_cycle) > symbol_gap_max ? int'(cycle - last_re_cycle) : symbol_gap_max;
        end
        if (re == SUBCARRIERS - 1) begin
          last_re_cycle = cycle;
        end
        if (re == 0) begin
          $display("cycle %0d: symbol %0d starts", cycle + 1, symbol);
          if (strobe_waiting && passes_done + passes_aborted == strobe_passes) begin
            report_error($sformatf("symbol %0d started before the pass of the last strobe ended", symbol));
          end
          strobe_waiting = 1'b0;
        end
        re++;
      end
    end
    ended_symbol = symbol;
    symbols_done++;
    -> symbol_end;
  endtask

  task automatic pulse_strobe();
    @(drive_point);
    fft_valid  = 1'b0;
    fft_first  = 1'b0;
    fft_strobe = 1'b1;
    @(sample_point);
    $display("cycle %0d: strobe", cycle + 1);
    strobe_passes  = passes_done + passes_aborted;
    strobe_waiting = 1'b1;
  endtask

  task automatic fft_idle();
    @(drive_point);
    fft_valid  = 1'b0;
    fft_first  = 1'b0;
    fft_strobe = 1'b0;
  endtask

  task automatic play_symbols(input int first, input int last);
    for (int i = first; i <= last; i++) begin
      send_symbol(i);
      if (sched_memory[i][0]) begin
        pulse_strobe();
      end
    end
    fft_idle();
  endtask

  // REs before any fft_first are dropped, and a second fft_first restarts
  // the symbol, so this junk leaves the case's results unchanged.
  task automatic send_junk_prefix();
    for (int i = 0; i < 40; i++) begin
      @(drive_point);
      fft_valid  = 1'b1;
      fft_first  = i == 12;
      fft_data   = random_data();
      fft_slot   = 5'($urandom);
      fft_symbol = 4'($urandom);
      @(sample_point);
    end
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================
  task automatic check_output();
    int          symbol;
    int          subcarrier;
    logic [11:0] expected;
    if (pass_index >= passes_allowed) begin
      report_error($sformatf("sinr_valid outside any expected pass (%0d passes so far)", pass_index));
      return;
    end
    if (!pass_open) begin
      pass_open        = 1'b1;
      re_index         = 0;
      pass_first_cycle = cycle;
      output_spacing   = 0;
    end
    else if (output_spacing == 0) begin
      output_spacing = cycle - pass_last_cycle;
    end
    else if (cycle - pass_last_cycle != output_spacing) begin
      report_error($sformatf("pass %0d: output %0d came %0d cycles after the previous one, not %0d", pass_index,
                             re_index, cycle - pass_last_cycle, output_spacing));
    end
    if (re_index >= RES_PER_SLOT) begin
      report_error($sformatf("pass %0d: more than %0d outputs", pass_index, RES_PER_SLOT));
      return;
    end
    symbol     = re_index / SUBCARRIERS;
    subcarrier = re_index % SUBCARRIERS;
    expected   = sinr_memory[pass_data[pass_index] * RES_PER_SLOT + re_index];
    if (sinr_db !== expected || sinr_symbol != 4'(symbol) || sinr_re != 12'(subcarrier)) begin
      sinr_mismatches++;
      errors++;
      if (sinr_mismatches <= 8) begin
        $display("ERROR cycle %0d: pass %0d RE (%0d, %0d): expected sinr_db %03h, got %03h at (%0d, %0d)", cycle,
                 pass_index, symbol, subcarrier, expected, sinr_db, sinr_symbol, sinr_re);
      end
    end
    re_index++;
    pass_last_cycle = cycle;
  endtask

  task automatic check_result();
    logic [31:0] got;
    got = {12'b0, rlm_class, rlm_out_of_sync, rlm_in_sync, rlm_bler};
    if (!pass_open || re_index != RES_PER_SLOT) begin
      report_error($sformatf("rlm_valid after %0d outputs of pass %0d", re_index, pass_index));
    end
    if (pass_index < passes_allowed) begin
      check_value($sformatf("pass %0d rlm outputs", pass_index), got, rlm_memory[pass_data[pass_index]]);
    end

    // Noise alone at the FFT port is a lost link, whatever the tables
    if (case_name == "link_loss" && (rlm_out_of_sync !== 1'b1 || rlm_in_sync !== 1'b0)) begin
      report_error($sformatf("pass %0d of link_loss: noise alone gives rlm_out_of_sync %b, rlm_in_sync %b",
                             pass_index, rlm_out_of_sync, rlm_in_sync));
    end
    $display("pass %0d: %0d outputs in %0d cycles, %0d SINR mismatches so far, rlm %08h", pass_index, re_index,
             pass_last_cycle - pass_first_cycle + 1, sinr_mismatches, got);
    if (pass_index == figure_pass) begin
      $display("FIGURE slot_cycles %0d", pass_last_cycle - pass_first_cycle + 1);
    end
    rlm_held   = got;
    rlm_known  = 1'b1;
    ended_pass = pass_index;
    pass_index++;
    passes_done++;
    pass_open  = 1'b0;
    re_index   = 0;
    -> pass_end;
  endtask

  always @(sample_point) begin
    // Ports behind a reset
    if (core_known && core_in_reset()) begin
      if (fft_ready) begin
        report_error($sformatf("fft_ready high while the core is in reset (rst_n %b, %0d edges low, %0d edges after)",
                               rst_n, core_low_edges, core_release_edges));
      end
      if ((rst_n || core_low_edges >= 1) && (sinr_valid || rlm_valid)) begin
        report_error("sinr_valid or rlm_valid high while the core is in reset");
      end
      if ((rst_n || core_low_edges >= 1) && (mbist_done || mbist_fail || sinr_db != 0 || sinr_symbol != 0 || sinr_re != 0 ||
                                  rlm_in_sync || rlm_out_of_sync || rlm_bler != 0 || rlm_class != 0)) begin
        report_error("sinr_, rlm_ or mbist_ outputs not at their reset values after a core reset edge");
      end
      if (pass_open) begin
        $display("pass %0d aborted by the core reset after %0d outputs", pass_index, re_index);
        pass_open = 1'b0;
        re_index  = 0;
        pass_index++;
        passes_aborted++;
      end
      rlm_known = 1'b1;
      rlm_held  = 32'h0;
    end
    if (axi_known && axi_in_reset()) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        report_error($sformatf("AXI handshake outputs %b%b%b%b%b while the AXI side is in reset",
                               axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
      if (axi_low_edges >= 1 && (axi_rdata != 0 || axi_rresp != 0 || axi_bresp != 0)) begin
        report_error("axi_rdata, axi_rresp or axi_bresp not 0 during the AXI reset");
      end
    end

    // Outputs
    if (core_known && !core_in_reset()) begin
      if (pass_open && fft_valid && fft_first && fft_ready) begin
        report_error("a TRS symbol was accepted while a pass runs");
      end
      if (sinr_valid) begin
        check_output();
      end
      if (rlm_valid) begin
        check_result();
      end
      else if (rlm_known && {12'b0, rlm_class, rlm_out_of_sync, rlm_in_sync, rlm_bler} !== rlm_held) begin
        report_error("held rlm_ outputs changed between rlm_valid pulses");
        rlm_held = {12'b0, rlm_class, rlm_out_of_sync, rlm_in_sync, rlm_bler};
      end
    end
  end

  // axi_clk phase
  // The AXI outputs leave axi_clk flops, so they change only at a clk edge
  // that the divider mirror marks as an axi_clk edge. The port gate also
  // drops the readies and valids as soon as axi_rst_n falls. The mirror
  // agrees with the block from the second edge, whatever the start state.
  always @(sample_point) begin : phase_monitor
    logic [40:0] outputs;
    logic [4:0]  raised;
    outputs = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_bresp, axi_rresp, axi_rdata};
    raised  = outputs[40:36] & ~axi_outputs_seen[40:36];
    if (cycle >= 2 && outputs !== axi_outputs_seen) begin
      if (axi_edge_passed) begin
        axi_output_changes++;
      end
      else if (!(axi_rst_n_seen && !axi_rst_n && raised == 0 && outputs[35:0] === axi_outputs_seen[35:0])) begin
        report_error($sformatf("AXI outputs changed from %011h to %011h at a clk edge that is no axi_clk edge",
                               axi_outputs_seen, outputs));
      end
    end
    axi_outputs_seen = outputs;
    axi_rst_n_seen   = axi_rst_n;
  end

  // ==========================================================================
  // Register checks after symbols and passes
  // ==========================================================================
  initial begin : symbol_registers
    int          symbol;
    logic [31:0] value;
    forever begin
      @(symbol_end);
      symbol = ended_symbol;
      wait_cycles(UPDATE_WAIT);
      if (register_checks) begin
        read_reg(ADDR_DOPPLER, value);
        doppler_seen[symbol] = value;
        check_value($sformatf("DOPPLER after symbol %0d", symbol), value, doppler_memory[symbol]);
        read_reg(ADDR_NOISE, value);
        check_value($sformatf("NOISE after symbol %0d", symbol), value, noise_memory[symbol]);
      end
    end
  end

  initial begin : pass_registers
    int          pass;
    logic [31:0] value;
    forever begin
      @(pass_end);
      pass = ended_pass;
      if (register_checks) begin
        read_reg(ADDR_RLM, value);
        check_value($sformatf("RLM after pass %0d", pass), value, rlm_reg_memory[pass_data[pass]]);
      end
    end
  end

  task automatic wait_passes(input int count, input int limit);
    int waited;
    waited = 0;
    while (pass_index < count && waited < limit) begin
      @(drive_point);
      waited++;
    end
    if (pass_index < count) begin
      report_error($sformatf("%0d of %0d passes seen after %0d cycles", pass_index, count, waited));
    end
  endtask

  task automatic wait_outputs(input int count);
    int waited;
    int limit;
    waited = 0;
    limit  = 4 * count + 4000;
    while (!(pass_open && re_index >= count) && waited < limit) begin
      @(drive_point);
      waited++;
    end
    if (!(pass_open && re_index >= count)) begin
      report_error($sformatf("no pass reached %0d outputs within %0d cycles", count, limit));
    end
  endtask

  // Case load, reset and configuration
  task automatic start_case(input string name, input bit hold_tables_ready);
    load_case(name);
    reset_block();
    replay_init(1'b0, hold_tables_ready);
    register_checks = 1'b1;
  endtask

  task automatic finish_case();
    wait_passes(case_passes, 200000);
    wait_cycles(UPDATE_WAIT + 200);
    if (passes_done + passes_aborted != case_passes) begin
      report_error($sformatf("case %s: %0d passes and %0d aborted, expected %0d", case_name, passes_done,
                             passes_aborted, case_passes));
    end
  endtask

  // ==========================================================================
  // Register groups
  // ==========================================================================
  task automatic check_config_reset();
    check_reg(ADDR_ID,   BLOCK_ID);
    check_reg(ADDR_CTRL, 32'h0);
    for (int i = 0; i < CONFIG_REGS; i++) begin
      check_reg(CONFIG_ADDR[i], CONFIG_RESET[i]);
    end
  endtask

  task automatic check_core_reset();
    check_reg(ADDR_STATUS,       STATUS_RESET);
    check_reg(ADDR_DOPPLER,      DOPPLER_RESET);
    check_reg(ADDR_NOISE,        32'h0);
    check_reg(ADDR_RLM,          32'h0);
    check_reg(ADDR_MBIST_STATUS, 32'h0);
    check_reg(ADDR_MBIST_FAIL,   32'h0);
    for (int i = 0; i < MACROS; i++) begin
      check_reg(ADDR_MBIST_ADDR + 16'(4 * i), 32'h0);
    end
  endtask

  // Every configuration register takes ones, zeros and a pattern, honours
  // byte strobes and is left at its reset value.
  task automatic sweep_config();
    logic [31:0] pattern;
    for (int i = 0; i < CONFIG_REGS; i++) begin
      pattern = $urandom;
      write_reg(CONFIG_ADDR[i], 32'hFFFF_FFFF);
      check_reg(CONFIG_ADDR[i], CONFIG_MASK[i]);
      write_expect(CONFIG_ADDR[i], 32'h0000_0000, 4'b0101, OKAY);
      check_reg(CONFIG_ADDR[i], CONFIG_MASK[i] & 32'hFF00_FF00);
      write_reg(CONFIG_ADDR[i], pattern);
      check_reg(CONFIG_ADDR[i], CONFIG_MASK[i] & pattern);
      write_expect(CONFIG_ADDR[i], ~pattern, 4'b1010, OKAY);
      check_reg(CONFIG_ADDR[i], CONFIG_MASK[i] & {~pattern[31:24], pattern[23:16], ~pattern[15:8], pattern[7:0]});
      write_reg(CONFIG_ADDR[i], CONFIG_RESET[i]);
    end
    write_reg(ADDR_CTRL, 32'hFFFF_FFFC);
    check_reg(ADDR_CTRL, 32'h0);
    write_reg(ADDR_CTRL, CTRL_RUN);
    check_reg(ADDR_CTRL, CTRL_RUN);
    write_reg(ADDR_CTRL, 32'h0);
    check_reg(ADDR_CTRL, 32'h0);
  endtask

  task automatic check_unmapped();
    read_expect(16'h005C, 32'h0, 32'hFFFF_FFFF, SLVERR);
    read_expect(16'h00D8, 32'h0, 32'hFFFF_FFFF, SLVERR);
    read_expect(16'h0800, 32'h0, 32'hFFFF_FFFF, SLVERR);
    read_expect(16'h2800, 32'h0, 32'hFFFF_FFFF, SLVERR);
    read_expect(16'hFFFC, 32'h0, 32'hFFFF_FFFF, SLVERR);
    write_expect(16'h005C, 32'h1234_5678, 4'hF, SLVERR);
    write_expect(16'h3000, 32'h1234_5678, 4'hF, SLVERR);
  endtask

  // Needs CTRL.run = 0 and an idle core
  task automatic check_tables_work();
    logic [31:0] value;
    int          word;
    int          entry;
    word  = $urandom_range(0, COEF_WORDS - 1);
    entry = $urandom_range(0, MAP_ENTRIES - 1);

    // EESM and BLER entries
    value = $urandom;
    write_expect(eesm_addr(entry), value, 4'hF, OKAY);
    write_expect(bler_addr(entry), ~value, 4'hF, OKAY);
    read_expect(eesm_addr(entry), value, 32'hFFFF_FFFF, OKAY);
    read_expect(bler_addr(entry), ~value, 32'hFFFF_FFFF, OKAY);
    write_expect(eesm_addr(entry), ~value, 4'h7, SLVERR);
    read_expect(eesm_addr(entry), value, 32'hFFFF_FFFF, OKAY);

    // Coefficient word in two halves
    write_expect(coef_addr(word), value ^ 32'h5A5A_5A5A, 4'hF, OKAY);
    write_expect(coef_addr(word) + 4, ~value, 4'hF, OKAY);
    check_coef_word(word, coef_image[word]);
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================
  task automatic run_workload();
    watchdog_limit = 800000;
    fft_gaps = 1'b0;
    start_case("workload", 1'b0);
    figure_pass = case_passes / 2;
    play_symbols(0, case_symbols - 1);
    finish_case();
  endtask

  // ==========================================================================
  // Resets and divider phase
  // ==========================================================================
  // Each reset falls in the middle of the pass started by the last strobe
  // before its marked symbol, while that symbol waits at the FFT port.
  task automatic wait_pass_output(input int pass, input int count);
    int waited;
    waited = 0;
    while (!(pass_index == pass && pass_open && re_index >= count) && waited < 600000) begin
      @(drive_point);
      waited++;
    end
    if (waited >= 600000) begin
      report_error($sformatf("pass %0d never reached output %0d", pass, count));
    end
  endtask

  task automatic core_reset_mid_pass();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;

    // Core reset while the symbol waits for the pass
    @(drive_point);
    assert_reset(RESET_CORE);

    // Registers answer while the core is in reset
    check_reg(ADDR_STATUS,  STATUS_RESET);
    check_reg(ADDR_DOPPLER, DOPPLER_RESET);
    check_reg(ADDR_NOISE,   32'h0);
    check_reg(ADDR_RLM,     32'h0);
    check_reg(ADDR_LAYOUT,  init_value(ADDR_LAYOUT, 32'h50));
    check_reg(ADDR_CTRL,    CTRL_RUN);
    write_reg(ADDR_SCRAMBLE, init_value(ADDR_SCRAMBLE, 32'h0));
    read_expect(eesm_addr(1), 32'h0, 32'hFFFF_FFFF, SLVERR);

    // Status read in the first cycle after the reset
    wait_axi_drive();
    rst_n = 1'b1;
    axi_read(ADDR_STATUS, data, resp, done, 1'b1);
    if (!done || resp !== OKAY || (data & ~(32'h1 << INGEST_BUSY)) !== STATUS_RESET) begin
      report_error($sformatf("STATUS read in the first cycle after the core reset: %08h, response %0d", data, resp));
    end

    // Tables back, configuration kept
    write_reg(ADDR_CTRL, CTRL_RUN | CTRL_READY);
    read_expect(ADDR_STATUS, 32'h0, 32'h1 << TABLES_LOST, OKAY);
    check_reg(ADDR_CTRL, CTRL_RUN);
  endtask

  task automatic axi_reset_mid_pass(input int pass);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int          outputs;

    // AXI reset cutting a read
    fork
      axi_read(ADDR_ID, data, resp, done, 1'b0);
      begin
        wait_axi_drive();
        @(drive_point);
        assert_reset(RESET_AXI);
      end
    join
    outputs = re_index;
    wait_cycles(10);
    if (re_index <= outputs) begin
      report_error("the pass stopped during the AXI reset");
    end

    // Configuration read in the first cycle after the reset
    wait_axi_drive();
    axi_rst_n = 1'b1;
    axi_read(ADDR_LAYOUT, data, resp, done, 1'b1);
    if (!done || resp !== OKAY || data !== 32'h50) begin
      report_error($sformatf("LAYOUT read in the first cycle after the AXI reset: %08h, response %0d", data, resp));
    end
    check_reg(ADDR_CTRL,     32'h0);
    check_reg(ADDR_SCRAMBLE, 32'h0);

    // Configuration back before the waiting symbol starts
    replay_init(1'b1, 1'b0);
    check_reg(ADDR_CTRL, CTRL_RUN);
    if (pass_index != pass || !pass_open) begin
      report_error("the register replay ended after the pass");
    end
  endtask

  // rst_n falls once RE cut - 1 of the symbol has been taken, and the FFT goes
  // on with the rest of the symbol without fft_first. The block must drop the
  // partial symbol and take the rest as REs outside any symbol, so that no
  // flag, register or pass sees it. A core reset before the cut restarts the
  // symbol, as in send_symbol.
  task automatic cut_symbol(input int symbol, input int cut);
    int re;
    int rest;
    int resets_seen;
    int edges;

    re             = 0;
    resets_seen    = core_resets;
    current_symbol = symbol;
    while (re < cut) begin
      @(drive_point);
      fft_strobe = 1'b0;
      if (core_resets != resets_seen) begin
        re          = 0;
        resets_seen = core_resets;
      end
      fft_valid  = 1'b1;
      fft_first  = re == 0;
      fft_data   = fft_memory[symbol * SUBCARRIERS + re];
      fft_slot   = re == 0 ? tag_memory[symbol][12:8] : 5'($urandom);
      fft_symbol = re == 0 ? tag_memory[symbol][3:0]  : 4'($urandom);
      @(sample_point);
      if (fft_valid && fft_ready) begin
        re++;
      end
    end

    // Core reset with the rest of the symbol offered
    @(drive_point);
    $display("cycle %0d: resets: core reset after RE %0d of symbol %0d, rest of the symbol without fft_first", cycle,
             cut - 1, symbol);
    assert_reset(RESET_CORE);
    rest  = 0;
    edges = 0;
    while (re < SUBCARRIERS) begin
      fft_valid  = 1'b1;
      fft_first  = 1'b0;
      fft_data   = fft_memory[symbol * SUBCARRIERS + re];
      fft_slot   = 5'($urandom);
      fft_symbol = 4'($urandom);
      @(sample_point);
      if (fft_valid && fft_ready) begin
        re++;
        rest++;
      end
      @(drive_point);
      edges++;
      if (edges >= CORE_RESET_MIN) begin
        rst_n = 1'b1;
      end
    end
    fft_valid = 1'b0;
    if (rest != SUBCARRIERS - cut) begin
      report_error($sformatf("%0d REs of the rest of symbol %0d taken, not %0d", rest, symbol, SUBCARRIERS - cut));
    end

    // Nothing of the partial symbol left
    write_reg(ADDR_CTRL, CTRL_RUN | CTRL_READY);
    check_reg(ADDR_STATUS,  32'h0000_3000);
    check_reg(ADDR_DOPPLER, DOPPLER_RESET);
    check_reg(ADDR_NOISE,   32'h0);

    // A strobe finds no valid symbol
    @(drive_point);
    fft_strobe = 1'b1;
    @(drive_point);
    fft_strobe = 1'b0;
    wait_cycles(100);
    check_reg(ADDR_STATUS, 32'h0000_3000);
    if (pass_open) begin
      report_error($sformatf("a pass started on the partial symbol %0d", symbol));
    end
    $display("cycle %0d: resets: partial symbol %0d dropped, sending it again", cycle, symbol);
  endtask

  // A table read is started, axi_clk is stopped offset cycles later, and the
  // phase comes back for a core reset of minimum length. The read must still
  // be answered, with its entry or with SLVERR, because axi_clk runs during
  // the reset and the AXI side sees the core in reset.
  task automatic read_over_stop(input int offset, input int entry, output bit refused);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;

    wait_axi_drive();
    axi_stall_allowed = 1'b1;
    fork
      axi_read(eesm_addr(entry), data, resp, done, 1'b1);
      begin
        repeat (offset) @(drive_point);
        phase_mode = PHASE_LOW;
        wait_cycles(24);
        phase_mode = PHASE_TOGGLE;
        @(drive_point);
        hold_reset(RESET_CORE, CORE_RESET_MIN, AXI_RESET_MIN);
      end
    join
    axi_stall_allowed = 1'b0;

    $display("cycle %0d: table read with axi_clk stopped %0d cycles after its start: response %0d, data %08h", cycle,
             offset, resp, data);
    refused = done && resp === SLVERR;
    if (!done || !((resp === OKAY && data === eesm_image[entry]) || (resp === SLVERR && data === 32'h0))) begin
      report_error($sformatf("table read over a stopped axi_clk and a core reset at %0d: %08h, response %0d", offset,
                             data, resp));
    end
  endtask

  // Runs in the pass given, after its first 2,000 outputs
  task automatic divider_phase_in_pass(input int pass);
    logic [31:0] data;
    logic [31:0] scramble;
    logic [1:0]  read_resp;
    logic [1:0]  write_resp;
    bit          read_done;
    bit          write_done;
    logic [40:0] frozen;
    int          outputs;

    wait_pass_output(pass, 2000);
    note_step($sformatf("divider phase stuck high, then low, in pass %0d", pass));
    scramble = init_value(ADDR_SCRAMBLE, 32'h0);

    // Phase stuck high keeps axi_clk at half rate
    phase_mode = PHASE_HIGH;
    wait_cycles(8);
    check_reg(ADDR_ID, BLOCK_ID);
    write_reg(ADDR_ICI_RATIO23, 32'h1234_5678);
    check_reg(ADDR_ICI_RATIO23, 32'h1234_5678);
    write_reg(ADDR_ICI_RATIO23, init_value(ADDR_ICI_RATIO23, 32'h0));
    check_reg(ADDR_SCRAMBLE, scramble);

    // Phase stuck low stops axi_clk, not the core
    wait_axi_drive();
    phase_mode = PHASE_LOW;
    wait_cycles(4);
    if (axi_edge_next) begin
      report_error("bench divider mirror still expects axi_clk edges");
    end
    axi_stall_allowed = 1'b1;
    outputs = re_index;
    frozen  = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_bresp, axi_rresp, axi_rdata};
    fork
      axi_read(ADDR_ID, data, read_resp, read_done, 1'b1);
      axi_write(ADDR_SCRAMBLE, scramble ^ 32'h155, 4'hF, write_resp, write_done, 1'b1);
      begin
        repeat (300) begin
          @(sample_point);
          if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_bresp, axi_rresp, axi_rdata}
              !== frozen) begin
            report_error("AXI outputs changed while axi_clk was stopped");
            frozen = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_bresp, axi_rresp, axi_rdata};
          end
          if (read_done || write_done) begin
            report_error("AXI answered while axi_clk was stopped");
          end
        end
        if (re_index < outputs + 100) begin
          report_error($sformatf("%0d outputs in 300 cycles with axi_clk stopped", re_index - outputs));
        end

        // Phase back to normal
        @(drive_point);
        phase_mode = PHASE_TOGGLE;
      end
    join
    axi_stall_allowed = 1'b0;
    if (!read_done || read_resp !== OKAY || data !== BLOCK_ID) begin
      report_error($sformatf("read held over the stopped axi_clk: %08h, response %0d", data, read_resp));
    end
    if (!write_done || write_resp !== OKAY) begin
      report_error($sformatf("write held over the stopped axi_clk: response %0d", write_resp));
    end
    check_reg(ADDR_SCRAMBLE, scramble ^ 32'h155);
    write_reg(ADDR_SCRAMBLE, scramble);
    if (pass_index != pass || !pass_open) begin
      report_error($sformatf("pass %0d ended before the divider checks were done", pass));
    end
  endtask

  // Needs an idle core
  task automatic reads_over_stopped_clock();
    int refusals;
    bit refused;

    note_step("table reads over a stopped axi_clk, then a core reset");
    write_reg(ADDR_CTRL, 32'h0);
    read_expect(ADDR_STATUS, 32'h0, 32'h1 << PASS_BUSY, OKAY);
    refusals = 0;
    for (int offset = 0; offset < 12; offset++) begin
      read_over_stop(offset, 5 * offset, refused);
      refusals += int'(refused);
    end
    if (refusals == 0) begin
      report_error("no table read met the core reset; the stopped axi_clk check proves nothing");
    end
    read_expect(eesm_addr(60), eesm_image[60], 32'hFFFF_FFFF, OKAY);
  endtask

  function automatic int pass_before(input int symbol);
    int pass;
    pass = -1;
    for (int i = 0; i < symbol; i++) begin
      pass += int'(sched_memory[i][0]);
    end
    return pass;
  endfunction

  // The workload stimulus with a core reset in its first pass and an AXI
  // reset two passes later. The AXI reset leaves the expected results
  // unchanged, so both fit in one case. The last pass runs with the divider
  // phase stuck high and then low, and the idle block ends with table reads
  // over a stopped axi_clk.
  task automatic run_resets();
    int core_symbol;
    int axi_symbol;
    int core_pass;
    int axi_pass;
    watchdog_limit = 800000;
    fft_gaps = 1'b0;
    start_case("resets", 1'b0);
    figure_pass = -1;
    core_symbol = marked_symbol(1);
    axi_symbol  = marked_symbol(2);
    core_pass   = pass_before(core_symbol);
    axi_pass    = pass_before(axi_symbol);
    if (core_pass < 0 || axi_pass <= core_pass || axi_pass >= case_passes - 1) begin
      report_error($sformatf("case resets marks the core reset at symbol %0d and the AXI reset at %0d", core_symbol,
                             axi_symbol));
      finish_run();
    end
    fork
      begin
        play_symbols(0, core_symbol - 1);
        cut_symbol(core_symbol, PARTIAL_RES);
        play_symbols(core_symbol, case_symbols - 1);
      end
      begin
        wait_pass_output(core_pass, RES_PER_SLOT / 2);
        $display("cycle %0d: core reset at output %0d of pass %0d, before symbol %0d", cycle, re_index, core_pass,
                 core_symbol);
        core_reset_mid_pass();
        wait_pass_output(axi_pass, RES_PER_SLOT / 2);
        $display("cycle %0d: AXI reset at output %0d of pass %0d, before symbol %0d", cycle, re_index, axi_pass,
                 axi_symbol);
        axi_reset_mid_pass(axi_pass);
        divider_phase_in_pass(case_passes - 1);
      end
    join
    finish_case();
    reads_over_stopped_clock();
  endtask

  // ==========================================================================
  // rst_min
  // ==========================================================================
  task automatic random_inputs(input int count, input bit core_too, input bit axi_too);
    repeat (count) begin
      @(drive_point);
      if (core_too) begin
        fft_valid   = 1'($urandom);
        fft_first   = 1'($urandom);
        fft_data    = random_data();
        fft_slot    = 5'($urandom);
        fft_symbol  = 4'($urandom);
        fft_strobe  = 1'($urandom);
        mbist_start = 1'($urandom);
      end
      if (axi_too) begin
        {axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready} = 5'($urandom);
        axi_awaddr = $urandom_range(0, 1) != 0 ? CONFIG_ADDR[$urandom_range(0, CONFIG_REGS - 1)] : 16'($urandom);
        axi_araddr = 16'($urandom);
        axi_wdata  = $urandom;
        axi_wstrb  = 4'($urandom);
      end
    end
  endtask

  task automatic fft_pins_idle();
    fft_valid   = 1'b0;
    fft_first   = 1'b0;
    fft_strobe  = 1'b0;
    mbist_start = 1'b0;
  endtask

  // The FFT port must not take REs during the reset, so it is offered random
  // ones until the reset ends.
  task automatic reset_with_traffic(input int kind);
    bit finished;
    finished = 1'b0;
    fork
      begin
        pulse_reset(kind);
        finished = 1'b1;
      end
      begin
        while (!finished) begin
          @(drive_point);
          fft_valid = !finished && kind != RESET_AXI && 1'($urandom);
          fft_first = 1'($urandom);
          fft_data  = random_data();
        end
        fft_pins_idle();
      end
    join
  endtask

  task automatic check_core_pins();
    int waited;
    waited = 0;
    while (!fft_ready && waited < 8) begin
      @(sample_point);
      waited++;
    end
    if (!fft_ready) begin
      report_error("fft_ready stays low after the core reset");
    end
    if (mbist_done || sinr_valid || rlm_valid) begin
      report_error("mbist_done, sinr_valid or rlm_valid high after the core reset");
    end
  endtask

  // Core reset aborting a BIST run
  task automatic core_reset_during_bist();
    wait_cycles(2);
    mbist_start = 1'b1;
    wait_cycles(200);
    mbist_start = 1'b0;
    read_expect(ADDR_MBIST_STATUS, 32'h1 << MBIST_BUSY, 32'h1 << MBIST_BUSY, OKAY);
    reset_with_traffic(RESET_CORE);
    check_core_pins();
    check_core_reset();
  endtask

  task automatic cut_transfer(input int kind, input int access, input int offset, input int entry);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] scramble;
    logic [1:0]  resp;
    bit          done;

    old_value = $urandom;
    new_value = ~old_value;
    scramble  = 32'($urandom_range(1, 1023));
    write_expect(eesm_addr(entry), old_value, 4'hF, OKAY);
    write_reg(ADDR_SCRAMBLE, scramble);

    // Transfer and reset from one drive point
    wait_axi_drive();
    fork
      case (access)
        0:       axi_write(ADDR_SCRAMBLE, new_value & 32'h3FF, 4'hF, resp, done, 1'b1);
        1:       axi_read(ADDR_SCRAMBLE, data, resp, done, 1'b1);
        2:       axi_write(eesm_addr(entry), new_value, 4'hF, resp, done, 1'b1);
        default: axi_read(eesm_addr(entry), data, resp, done, 1'b1);
      endcase
      begin
        repeat (offset) @(drive_point);
        hold_reset(kind, CORE_RESET_MIN, AXI_RESET_MIN);
      end
    join

    // Outcome of the cut transfer
    if (kind == RESET_CORE && !done) begin
      report_error($sformatf("access %0d cut by the core reset at cycle %0d got no response", access, offset));
    end
    if (done) begin
      case (access)
        0: if (resp !== OKAY) report_error($sformatf("register write cut at %0d: response %0d", offset, resp));
        1: if (resp !== OKAY || data !== scramble) begin
             report_error($sformatf("register read cut at %0d: %08h, response %0d", offset, data, resp));
           end
        2: if (resp !== OKAY && resp !== SLVERR) begin
             report_error($sformatf("table write cut at %0d: response %0d", offset, resp));
           end
        default: if (!(resp === OKAY && data === old_value) && !(resp === SLVERR && data === 32'h0)) begin
             report_error($sformatf("table read cut at %0d: %08h, response %0d", offset, data, resp));
           end
      endcase
    end

    // State after the reset
    if (kind == RESET_CORE) begin
      check_reg(ADDR_SCRAMBLE, access == 0 ? new_value & 32'h3FF : scramble);
    end
    else begin
      check_reg(ADDR_SCRAMBLE, 32'h0);
    end
    read_reg(eesm_addr(entry), data);
    if (access == 2 && done && resp === OKAY) begin
      check_value("table word after an accepted write", data, new_value);
    end
    else if (data !== old_value && !(access == 2 && data === new_value)) begin
      report_error($sformatf("table word %08h after a cut access %0d at %0d", data, access, offset));
    end
    if (kind != RESET_AXI) begin
      check_reg(ADDR_STATUS, STATUS_RESET);
    end
    write_expect(eesm_addr(entry), new_value ^ 32'h0F0F_0F0F, 4'hF, OKAY);
    read_expect(eesm_addr(entry), new_value ^ 32'h0F0F_0F0F, 32'hFFFF_FFFF, OKAY);
  endtask

  // The core reset falls first and the table access starts offset cycles
  // later, at an axi_clk drive point.
  // A lower coefficient half written during a core reset. A refused write
  // must leave the staged half unchanged, so the next upper write completes
  // the word with the half staged before the reset.
  task automatic staged_in_core_reset(input int offset, input int word);
    logic [31:0] staged;
    logic [31:0] replaced;
    logic [31:0] upper;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;

    staged   = $urandom;
    replaced = ~staged;
    upper    = $urandom;
    write_expect(coef_addr(word), staged, 4'hF, OKAY);

    wait_axi_drive();
    repeat (offset % 2) @(drive_point);
    fork
      hold_reset(RESET_CORE, CORE_RESET_MIN, AXI_RESET_MIN);
      begin
        repeat (offset) @(drive_point);
        axi_write(coef_addr(word), replaced, 4'hF, resp, done, 1'b1);
      end
    join

    if (!done) begin
      report_error($sformatf("staged write started %0d cycles into the core reset got no response", offset));
    end
    write_expect(coef_addr(word) + 4, upper, 4'hF, OKAY);
    read_reg(coef_addr(word), data);
    if (resp === SLVERR) begin
      check_value("lower half after a staged write refused in the core reset", data, staged);
    end
    else begin
      check_value("lower half after a staged write accepted across the core reset", data, replaced);
    end
  endtask

  task automatic access_in_core_reset(input int access, input int offset, input int entry);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;

    old_value = $urandom;
    new_value = ~old_value;
    if (access == 2) begin
      staged_in_core_reset(offset, entry);
      return;
    end
    write_expect(eesm_addr(entry), old_value, 4'hF, OKAY);

    wait_axi_drive();
    repeat (offset % 2) @(drive_point);
    fork
      hold_reset(RESET_CORE, CORE_RESET_MIN, AXI_RESET_MIN);
      begin
        repeat (offset) @(drive_point);
        if (access == 0) begin
          axi_write(eesm_addr(entry), new_value, 4'hF, resp, done, 1'b1);
        end
        else begin
          axi_read(eesm_addr(entry), data, resp, done, 1'b1);
        end
      end
    join

    // Outcome of the access
    if (!done) begin
      report_error($sformatf("table access %0d started %0d cycles into the core reset got no response", access,
                             offset));
    end
    else if (access == 0 && resp !== OKAY && resp !== SLVERR) begin
      report_error($sformatf("table write started %0d cycles into the core reset: response %0d", offset, resp));
    end
    else if (access == 1 && !(resp === OKAY && data === old_value) && !(resp === SLVERR && data === 32'h0)) begin
      report_error($sformatf("table read started %0d cycles into the core reset: %08h, response %0d", offset, data,
                             resp));
    end

    // Entry afterwards
    read_reg(eesm_addr(entry), data);
    if (access == 0 && done && resp === OKAY) begin
      check_value("table word after a write accepted across the core reset", data, new_value);
    end
    else if (data !== old_value && !(access == 0 && data === new_value)) begin
      report_error($sformatf("table word %08h after access %0d started %0d cycles into the core reset", data,
                             access, offset));
    end
  endtask

  // A table write and a table read started together during a core reset.
  // The write can be refused at the release, and the read then follows it at
  // once. The read entry is never zero, because the map read data is zero in
  // a cycle without a macro read, and an OKAY read must carry its entry.
  task automatic pair_in_core_reset(input int offset, input int entry);
    logic [31:0] held;
    logic [31:0] expected;
    logic [31:0] data;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    bit          write_done;
    bit          read_done;
    int          other;

    other    = (entry + 1) % MAP_ENTRIES;
    held     = $urandom;
    expected = $urandom | 32'h1;
    write_expect(eesm_addr(other), expected, 4'hF, OKAY);
    write_expect(eesm_addr(entry), held, 4'hF, OKAY);

    wait_axi_drive();
    repeat (offset % 2) @(drive_point);
    fork
      hold_reset(RESET_CORE, CORE_RESET_MIN, AXI_RESET_MIN);
      begin
        repeat (offset) @(drive_point);
        fork
          axi_write(eesm_addr(entry), held, 4'hF, write_resp, write_done, 1'b1);
          axi_read(eesm_addr(other), data, read_resp, read_done, 1'b1);
        join
      end
    join

    if (!write_done || !read_done) begin
      report_error($sformatf("table pair started %0d cycles into the core reset got no response", offset));
    end
    else if (write_resp !== OKAY && write_resp !== SLVERR) begin
      report_error($sformatf("table write of a pair started %0d cycles into the core reset: response %0d", offset,
                             write_resp));
    end
    else if (!(read_resp === OKAY && data === expected) && !(read_resp === SLVERR && data === 32'h0)) begin
      report_error($sformatf("table read of a pair started %0d cycles into the core reset: %08h, response %0d",
                             offset, data, read_resp));
    end
    read_expect(eesm_addr(other), expected, 32'hFFFF_FFFF, OKAY);
    read_expect(eesm_addr(entry), held, 32'hFFFF_FFFF, OKAY);
  endtask

  task automatic run_reset_minimum();
    string       first;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    longint      start;
    int          span;
    int          entry;

    watchdog_limit = 200000;
    first = "both";
    void'($value$plusargs("first=%s", first));

    // Random start. The core reset is asserted into the random flops in every
    // variant, because the core's assertions hold only for states that a
    // reset has reached.
    $display("first reset: %s", first);
    case (first)
      "core": begin
        fork
          hold_reset(RESET_CORE, CORE_RESET_MIN, AXI_RESET_MIN);
          random_inputs(CORE_RESET_MIN, 1'b1, 1'b0);
        join
        fft_pins_idle();
        check_core_pins();
        reset_with_traffic(RESET_AXI);
        check_config_reset();
        check_core_reset();
      end
      "axi": begin
        core_resets++;
        core_known = 1'b1;
        random_inputs(8, 1'b1, 1'b1);
        axi_pins_idle();
        fork
          hold_reset(RESET_AXI, CORE_RESET_MIN, AXI_RESET_MIN);
          random_inputs(AXI_RESET_MIN, 1'b1, 1'b0);
        join
        fft_pins_idle();
        check_config_reset();
        check_core_reset();
        rst_n = 1'b1;
        check_core_pins();
        check_core_reset();
      end
      default: begin
        fork
          hold_reset(RESET_BOTH, CORE_RESET_MIN, AXI_RESET_MIN);
          random_inputs(AXI_RESET_MIN, 1'b1, 1'b0);
        join
        fft_pins_idle();
        check_core_pins();
        check_config_reset();
        check_core_reset();
      end
    endcase

    // Block works
    note_step("block works");
    axi_skew = 1'b1;
    sweep_config();
    check_unmapped();
    check_tables_work();

    // Core reset alone, aborting a BIST run
    note_step("core reset during BIST");
    core_reset_during_bist();
    check_tables_work();

    // AXI reset alone clears the staging register
    note_step("AXI reset after traffic");
    write_expect(coef_addr(7), 32'hCAFE_F00D, 4'hF, OKAY);
    random_inputs(24, 1'b0, 1'b1);
    axi_pins_idle();
    reset_with_traffic(RESET_AXI);
    check_config_reset();
    check_reg(ADDR_STATUS, STATUS_RESET);
    write_expect(coef_addr(7) + 4, 32'h1357_9BDF, 4'hF, OKAY);
    check_coef_word(7, 64'h1357_9BDF_0000_0000);

    // Both resets after random traffic
    note_step("both resets after traffic");
    random_inputs(24, 1'b1, 1'b1);
    axi_pins_idle();
    reset_with_traffic(RESET_BOTH);
    check_core_pins();
    check_config_reset();
    check_core_reset();
    check_tables_work();

    // Access in the first cycle after each reset
    note_step("first access after reset");
    entry = $urandom_range(0, MAP_ENTRIES - 1);
    write_expect(eesm_addr(entry), 32'h0BAD_CAFE, 4'hF, OKAY);
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      wait_axi_drive();
      hold_reset(kind, CORE_RESET_MIN, AXI_RESET_MIN);
      axi_read(eesm_addr(entry), data, resp, done, 1'b1);
      if (!done || !((resp === OKAY && data === 32'h0BAD_CAFE) || (resp === SLVERR && data === 32'h0))) begin
        report_error($sformatf("table read in the first cycle after reset %0d: %08h, response %0d", kind, data, resp));
      end

      wait_axi_drive();
      hold_reset(kind, CORE_RESET_MIN, AXI_RESET_MIN);
      axi_read(ADDR_LOOP_GAIN, data, resp, done, 1'b1);
      if (!done || resp !== OKAY || data !== 32'h5231) begin
        report_error($sformatf("register read in the first cycle after reset %0d: %08h, response %0d", kind, data,
                               resp));
      end

      wait_axi_drive();
      hold_reset(kind, CORE_RESET_MIN, AXI_RESET_MIN);
      axi_write(ADDR_SCRAMBLE, 32'h0000_02A5, 4'hF, resp, done, 1'b1);
      if (!done || resp !== OKAY) begin
        report_error($sformatf("register write in the first cycle after reset %0d: response %0d", kind, resp));
      end
      check_reg(ADDR_SCRAMBLE, 32'h0000_02A5);
      write_reg(ADDR_SCRAMBLE, 32'h0);
    end

    // Length of a table write, for the cuts below, which go on to 6 cycles
    // after its end
    axi_skew = 1'b0;
    write_accept_cycle = -1;
    start = cycle;
    write_expect(eesm_addr(entry), 32'h0, 4'hF, OKAY);
    span = int'(cycle - start) + 6;
    $display("table write takes %0d cycles, cuts span %0d cycles", int'(cycle - start), span);

    // Resets in each cycle of a register and a table transfer
    note_step("resets cutting transfers");
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      for (int access = 0; access < 4; access++) begin
        for (int offset = 0; offset < span; offset++) begin
          cut_transfer(kind, access, offset, (entry + offset) % MAP_ENTRIES);
        end
      end
    end
    check_tables_work();

    // Table accesses started during a core reset, on both clock phases. The
    // part runs only in the rst_min run that asks for it with +access_in_reset.
    if ($test$plusargs("access_in_reset")) begin
      note_step("table accesses started during a core reset");
      for (int access = 0; access < 3; access++) begin
        for (int offset = 0; offset < 12; offset++) begin
          access_in_core_reset(access, offset, (entry + 16 * access + offset) % MAP_ENTRIES);
        end
      end
      for (int offset = 0; offset < 12; offset++) begin
        pair_in_core_reset(offset, (entry + 2 * offset) % MAP_ENTRIES);
      end
      check_tables_work();
    end
  endtask

  // ==========================================================================
  // tables
  // ==========================================================================
  // One symbol with a strobe after each of two counts of taken REs, so both
  // strobes arrive while the symbol is in ingest
  task automatic send_symbol_strobed(input int symbol, input int first_strobe, input int second_strobe);
    int re;
    re             = 0;
    strobes_sent   = 0;
    current_symbol = symbol;
    while (re < SUBCARRIERS) begin
      @(drive_point);
      fft_strobe = (strobes_sent == 0 && re == first_strobe) || (strobes_sent == 1 && re == second_strobe);
      fft_valid  = 1'b1;
      fft_first  = re == 0;
      fft_data   = fft_memory[symbol * SUBCARRIERS + re];
      fft_slot   = re == 0 ? tag_memory[symbol][12:8] : 5'($urandom);
      fft_symbol = re == 0 ? tag_memory[symbol][3:0]  : 4'($urandom);
      @(sample_point);
      if (fft_strobe) begin
        $display("cycle %0d: tables: strobe after RE %0d of symbol %0d", cycle + 1, re - 1, symbol);
        strobes_sent++;
      end
      if (fft_valid && fft_ready) begin
        re++;
      end
    end
    ended_symbol = symbol;
    symbols_done++;
    -> symbol_end;
    fft_idle();
  endtask

  // A strobe in the cycle in which rlm_valid is high. The previous pass has
  // then ended, so the strobe makes a new pass pending without an overrun.
  task automatic strobe_with_result(input int limit);
    int waited;
    waited = 0;
    @(drive_point);
    while (!rlm_valid && waited < limit) begin
      @(drive_point);
      waited++;
    end
    if (!rlm_valid) begin
      report_error($sformatf("no rlm_valid within %0d cycles", limit));
      return;
    end
    fft_strobe = 1'b1;
    @(sample_point);
    $display("cycle %0d: tables: strobe in the cycle of rlm_valid", cycle + 1);
    if (!rlm_valid) begin
      report_error("rlm_valid fell before the strobe was sampled");
    end
    @(drive_point);
    fft_strobe = 1'b0;
  endtask

  task automatic run_tables();
    logic [31:0] doppler;
    int          base;
    logic [31:0] garbage;

    watchdog_limit = 400000;
    fft_gaps = 1'b0;
    start_case("workload", 1'b0);
    figure_pass    = -1;
    passes_allowed = 2;

    // Pass 0
    play_symbols(0, 1);
    wait_outputs(16);
    read_reg(ADDR_DOPPLER, doppler);
    base = int'(doppler[5:0]) * 16;
    $display("pass 0 runs with bin %0d", doppler[5:0]);

    // Window writes with run set during the pass
    read_expect(ADDR_STATUS, 32'h1, 32'h1 << PASS_BUSY, OKAY);
    for (int l = 0; l < 16; l++) begin
      write_expect(coef_addr(base + l),     ~coef_image[base + l][31:0],  4'hF, SLVERR);
      write_expect(coef_addr(base + l) + 4, ~coef_image[base + l][63:32], 4'hF, SLVERR);
    end
    for (int e = 0; e < MAP_ENTRIES; e++) begin
      write_expect(eesm_addr(e), ~eesm_image[e], 4'hF, SLVERR);
      write_expect(bler_addr(e), ~bler_image[e], 4'hF, SLVERR);
    end
    read_expect(coef_addr(base),     32'h0, 32'hFFFF_FFFF, SLVERR);
    read_expect(coef_addr(base) + 4, 32'h0, 32'hFFFF_FFFF, SLVERR);
    read_expect(eesm_addr(3),        32'h0, 32'hFFFF_FFFF, SLVERR);
    read_expect(bler_addr(200),      32'h0, 32'hFFFF_FFFF, SLVERR);

    // Strobe during the pass
    note_step("tables: strobe during pass 0");
    pulse_strobe();
    fft_idle();
    read_expect(ADDR_STATUS, 32'h1 | (32'h1 << PASS_OVERRUN), 32'h1 | (32'h1 << PASS_OVERRUN), OKAY);
    write_reg(ADDR_STATUS, 32'h1 << PASS_OVERRUN);
    read_expect(ADDR_STATUS, 32'h1, 32'h1 | (32'h1 << PASS_OVERRUN), OKAY);

    // Run cleared, pass still busy
    write_reg(ADDR_CTRL, 32'h0);
    read_expect(ADDR_STATUS, 32'h1, 32'h1 << PASS_BUSY, OKAY);
    for (int l = 0; l < 16; l++) begin
      write_expect(coef_addr(base + l),     ~coef_image[base + l][31:0],  4'hF, SLVERR);
      write_expect(coef_addr(base + l) + 4, ~coef_image[base + l][63:32], 4'hF, SLVERR);
    end
    for (int e = 0; e < MAP_ENTRIES; e += 17) begin
      write_expect(eesm_addr(e), ~eesm_image[e], 4'hF, SLVERR);
      write_expect(bler_addr(e), ~bler_image[e], 4'hF, SLVERR);
    end
    read_expect(eesm_addr(3), 32'h0, 32'hFFFF_FFFF, SLVERR);
    if (pass_index != 0 || !pass_open) begin
      report_error("pass 0 ended before the window writes were done; the check proves nothing");
    end

    // Strobe with the result of pass 0, dropped at the check as run is clear
    strobe_with_result(120000);
    wait_cycles(4);
    read_expect(ADDR_STATUS, 32'h0, (32'h1 << PASS_BUSY) | (32'h1 << PASS_OVERRUN), OKAY);

    // Tables unchanged after the pass
    wait_passes(1, 120000);
    read_expect(ADDR_STATUS, 32'h0, 32'h1 << PASS_BUSY, OKAY);
    for (int e = 0; e < MAP_ENTRIES; e++) begin
      read_expect(eesm_addr(e), eesm_image[e], 32'hFFFF_FFFF, OKAY);
      read_expect(bler_addr(e), bler_image[e], 32'hFFFF_FFFF, OKAY);
    end
    for (int l = 0; l < 16; l++) begin
      check_coef_word(base + l, coef_image[base + l]);
    end

    // Lower halves alone are only staged
    for (int w = 0; w < COEF_WORDS; w++) begin
      garbage = ~coef_image[w][31:0] ^ 32'(w);
      write_expect(coef_addr(w), garbage, 4'hF, OKAY);
    end
    for (int w = 0; w < COEF_WORDS; w += 37) begin
      check_coef_word(w, coef_image[w]);
    end
    for (int l = 0; l < 16; l++) begin
      check_coef_word(base + l, coef_image[base + l]);
    end

    // Pass 1 with a staged lower half pending
    // Its strobe comes during the ingest of symbol 3 and makes the pass
    // pending until the symbol ends. A second strobe finds it pending.
    write_expect(eesm_addr(0), eesm_image[0], 4'h3, SLVERR);
    write_reg(ADDR_CTRL, CTRL_RUN);
    play_symbols(2, 2);
    note_step("tables: two strobes during the ingest of symbol 3");
    fork
      send_symbol_strobed(3, 1000, 2000);
      begin
        wait (strobes_sent == 1);
        read_expect(ADDR_STATUS, (32'h1 << INGEST_BUSY) | (32'h1 << PASS_BUSY), 32'h3F, OKAY);
        wait (strobes_sent == 2);
        read_expect(ADDR_STATUS, (32'h1 << INGEST_BUSY) | (32'h1 << PASS_BUSY) | (32'h1 << PASS_OVERRUN), 32'h3F, OKAY);
        if (pass_open || pass_index != 1) begin
          report_error("pass 1 started before symbol 3 ended");
        end
      end
    join
    wait_outputs(16);
    write_reg(ADDR_STATUS, 32'h1 << PASS_OVERRUN);
    read_expect(ADDR_STATUS, 32'h1, (32'h1 << PASS_BUSY) | (32'h1 << PASS_OVERRUN), OKAY);

    // Strobe with the result of pass 1, with run set
    // The pass that follows runs on the same history, so it must repeat
    // pass 1. It is cut by a core reset after its first symbol.
    note_step("tables: strobe in the cycle of rlm_valid of pass 1, with run set");
    pass_data[2]   = 1;
    passes_allowed = 3;
    strobe_with_result(120000);
    wait_outputs(SUBCARRIERS);
    read_expect(ADDR_STATUS, 32'h1, (32'h1 << PASS_BUSY) | (32'h1 << PASS_OVERRUN), OKAY);
    if (pass_index != 2) begin
      report_error("no pass followed the strobe in the cycle of rlm_valid");
    end
    pulse_reset(RESET_CORE);

    // Upper half completes the word
    write_reg(ADDR_CTRL, 32'h0);
    read_expect(ADDR_STATUS, 32'h0, 32'h1 << PASS_BUSY, OKAY);
    write_expect(coef_addr(base) + 4, 32'h0123_4567, 4'hF, OKAY);
    check_coef_word(base, {32'h0123_4567, ~coef_image[COEF_WORDS - 1][31:0] ^ 32'(COEF_WORDS - 1)});
    write_expect(coef_addr(base + 1),     32'h89AB_CDEF, 4'hF, OKAY);
    check_coef_word(base + 1, coef_image[base + 1]);
    write_expect(coef_addr(base + 1) + 4, 32'h7654_3210, 4'hF, OKAY);
    check_coef_word(base + 1, 64'h7654_3210_89AB_CDEF);

    // Pending pass with run clear
    // A strobe during ingest sets pass_busy, and the windows refuse accesses
    // until the symbol ends and the start decision drops the pass.
    note_step("tables: strobe during ingest with CTRL.run clear");
    register_checks = 1'b0;
    fork
      send_symbol_strobed(0, 1500, -1);
      begin
        wait (strobes_sent == 1);
        read_expect(ADDR_STATUS, (32'h1 << INGEST_BUSY) | (32'h1 << PASS_BUSY) | (32'h1 << TABLES_LOST), 32'h3F, OKAY);
        read_expect(eesm_addr(5), 32'h0, 32'hFFFF_FFFF, SLVERR);
        write_expect(eesm_addr(5), ~eesm_image[5], 4'hF, SLVERR);
      end
    join
    wait_cycles(100);
    read_expect(ADDR_STATUS, 32'h1 << TABLES_LOST, 32'h3F, OKAY);
    read_expect(eesm_addr(5), eesm_image[5], 32'hFFFF_FFFF, OKAY);
    wait_cycles(UPDATE_WAIT + 200);
  endtask

  // ==========================================================================
  // bist
  // ==========================================================================
  // Offers non-first REs through the run: they must wait, and once the run
  // has ended they are dropped as REs outside any symbol.
  task automatic watch_bist(input longint start, input string how);
    longint done_cycle;
    done_cycle = -1;
    while (done_cycle < 0 && cycle - start < longint'(BIST_LIMIT) + 500) begin
      @(drive_point);
      fft_valid = 1'b1;
      fft_first = 1'b0;
      fft_data  = random_data();
      @(sample_point);
      if (mbist_done) begin
        done_cycle = cycle;
      end
      else begin
        if (fft_ready && cycle - start > longint'(START_DECISION)) begin
          report_error("fft_ready high during BIST");
        end
        if (sinr_valid || rlm_valid) begin
          report_error("sinr_valid or rlm_valid high during BIST");
        end
      end
    end
    fft_pins_idle();
    if (done_cycle < 0) begin
      report_error($sformatf("BIST started by %s did not finish", how));
    end
    else begin
      $display("BIST started by %s: %0d cycles to mbist_done", how, done_cycle - start);
      $display("FIGURE bist_cycles %0d", done_cycle - start);
      if (done_cycle - start > longint'(BIST_LIMIT)) begin
        report_error($sformatf("BIST took %0d cycles, more than %0d", done_cycle - start, BIST_LIMIT));
      end
    end
  endtask

  task automatic check_bist_results();
    if (!mbist_done || mbist_fail) begin
      report_error($sformatf("after BIST mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
    end
    read_expect(ADDR_MBIST_STATUS, 32'h1 << MBIST_DONE, (32'h1 << MBIST_BUSY) | (32'h1 << MBIST_DONE) |
                (32'h1 << MBIST_FAILED), OKAY);
    check_reg(ADDR_MBIST_FAIL, 32'h0);
    for (int i = 0; i < MACROS; i++) begin
      read_expect(ADDR_MBIST_ADDR + 16'(4 * i), 32'h0, 32'h100, OKAY);
    end
    read_expect(ADDR_STATUS, 32'h1 << TABLES_LOST, 32'h0F07 | (32'h1 << TABLES_LOST), OKAY);
  endtask

  // A rising edge on mbist_start, held for two cycles or until mbist_done
  // from an earlier run has fallen
  task automatic start_from_pin(output longint start);
    int waited;
    @(drive_point);
    mbist_start = 1'b1;
    start = cycle + 1;
    waited = 0;
    while ((mbist_done || waited < 2) && waited < 8) begin
      @(sample_point);
      waited++;
    end
    if (mbist_done) begin
      report_error("mbist_done stays high after an accepted start");
    end
    mbist_start = 1'b0;
  endtask

  // A rising edge on mbist_start, held for four cycles, with a strobe pulse
  // of length cycles whose first cycle is sampled offset cycles after q, the
  // first edge that samples the pin high
  task automatic start_with_strobe(input int offset, input int length, output longint start);
    @(drive_point);
    mbist_start = 1'b1;
    start = cycle + 1;
    fork
      wait_cycles(4);
      begin
        wait_cycles(offset);
        fft_strobe = 1'b1;
        wait_cycles(length);
        fft_strobe = 1'b0;
      end
    join
    mbist_start = 1'b0;
  endtask

  // A BIST start by pin or by MBIST_CTRL.start at an offset from a common
  // axi_clk edge, with a table read started 4 cycles after that edge. Until
  // the read is answered exactly one of the two wins. A start decided before
  // the read reaches the core runs and the read gets SLVERR, and a start that
  // meets the read in progress is refused with no run. Counts are kept of
  // both outcomes among the starts made before the answer.
  task automatic start_during_read(input bit by_register, input int offset, input int entry,
                                   inout int won, inout int refused);
    logic [31:0] pattern;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    longint      start;
    longint      answer;
    bit          accepted;
    bit          before_answer;
    string       how;
    string       outcome;

    how     = by_register ? "MBIST_CTRL.start" : "mbist_start";
    pattern = 32'hC0DE_0000 | 32'(offset);
    write_expect(eesm_addr(entry), pattern, 4'hF, OKAY);
    wait_axi_drive();
    start  = -1;
    answer = -1;
    fork
      begin
        wait_cycles(4);
        axi_read(eesm_addr(entry), data, resp, done, 1'b0);
      end
      begin
        wait_cycles(offset);
        if (by_register) begin
          write_accept_cycle = -1;
          write_reg(ADDR_MBIST_CTRL, 32'h1);
          start = write_accept_cycle;
        end
        else begin
          mbist_start = 1'b1;
          start = cycle + 1;
          wait_cycles(2);
          mbist_start = 1'b0;
        end
      end
      begin
        wait (axi_arvalid);
        while (!axi_rvalid) begin
          @(sample_point);
        end
        answer = cycle;
      end
    join
    wait_cycles(START_DECISION);
    accepted      = !mbist_done;
    before_answer = start < answer;
    outcome       = accepted ? "run" : "refused";
    $display("bist: start by %s at offset %0d, %0d cycles before the read's answer: %s, read response %0d",
             how, offset, answer - start, outcome, resp);

    if (accepted) begin
      while (!mbist_done && cycle - start < longint'(BIST_LIMIT) + 500) begin
        @(sample_point);
      end
      read_expect(ADDR_MBIST_STATUS, 32'h1 << MBIST_DONE, 32'hF, OKAY);
    end
    else begin
      read_expect(ADDR_MBIST_STATUS, (32'h1 << MBIST_DONE) | (32'h1 << MBIST_REFUSED), 32'hF, OKAY);
      write_reg(ADDR_MBIST_STATUS, 32'h1 << MBIST_REFUSED);
    end

    if (accepted && before_answer) begin
      won++;
      if (resp !== SLVERR || data !== 32'h0) begin
        report_error($sformatf("BIST start by %s at offset %0d ran while the table read was served (%08h, response %0d)",
                               how, offset, data, resp));
      end
    end
    else begin
      refused += int'(before_answer);
      if (resp !== OKAY || data !== pattern) begin
        report_error($sformatf("table read beside a BIST start by %s at offset %0d: %08h, response %0d, expected %08h",
                               how, offset, data, resp, pattern));
      end
    end
  endtask

  // A strobe pulse of length cycles in the middle of a run. A read issued
  // two cycles ahead of the pulse takes STATUS in the cycle after the edge
  // that samples the pulse's first cycle, and a second read takes it 40
  // cycles later.
  task automatic strobe_during_bist(input int strobe, input int length);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    longint      strobe_edge;

    wait_axi_drive();
    strobe_edge = cycle + 3;
    fork
      axi_read(ADDR_STATUS, data, resp, done, 1'b1);
      begin
        wait_cycles(2);
        fft_strobe = 1'b1;
        wait_cycles(length);
        fft_strobe = 1'b0;
      end
    join
    $display("bist: strobe %0d of %0d cycles at cycle %0d during the run, STATUS %08h in the cycle after", strobe,
             length, strobe_edge, data);
    check_value($sformatf("STATUS in the cycle after strobe %0d during BIST", strobe), data, 32'h0000_300C);
    wait_cycles(40);
    read_reg(ADDR_STATUS, data);
    check_value($sformatf("STATUS 40 cycles after strobe %0d during BIST", strobe), data, 32'h0000_300C);
  endtask

  function automatic string from_q(input longint offset);
    return offset < 0 ? $sformatf("q - %0d", -offset) : $sformatf("q + %0d", offset);
  endfunction

  // A BIST start and a symbol whose first RE is offered for the edge at an
  // offset from edge q, with one RE in every cycle after it. From the pin, q
  // is the first edge to sample mbist_start high. From the register, q comes
  // LEAD + 1 cycles after an axi_clk edge, and the edge at which the write's
  // handshakes complete is printed. The start and the first RE must not
  // share a decision. Either the start is refused and the REs follow without
  // a gap, or no RE is taken before the run. Offering stops after length
  // REs, and a core reset then cuts the symbol or the run short.
  task automatic start_beside_first_re(input bit by_register, input int offset, input int length,
                                       inout int refused, inout int ran);
    localparam int LEAD = 4;
    logic [31:0] status;
    longint      start_edge;
    longint      first_edge;
    longint      last_edge;
    int          taken;
    int          waited;
    bit          stop;
    string       how;
    string       at;

    at         = from_q(offset);
    how        = by_register ? "MBIST_CTRL.start" : "mbist_start";
    write_accept_cycle = -1;
    taken      = 0;
    stop       = 1'b0;
    first_edge = -1;
    last_edge  = -1;
    status     = '0;
    if (by_register) begin
      wait_axi_drive();
    end
    else begin
      @(drive_point);
    end
    start_edge = cycle + LEAD + 1;
    fork
      begin
        if (by_register) begin
          write_reg(ADDR_MBIST_CTRL, 32'h1);
        end
        else begin
          wait_cycles(LEAD);
          mbist_start = 1'b1;
          wait_cycles(4);
          mbist_start = 1'b0;
        end
      end

      begin
        wait_cycles(LEAD + offset);
        while (taken < length && !stop) begin
          fft_valid  = 1'b1;
          fft_first  = taken == 0;
          fft_data   = fft_memory[taken];
          fft_slot   = taken == 0 ? tag_memory[0][12:8] : 5'($urandom);
          fft_symbol = taken == 0 ? tag_memory[0][3:0]  : 4'($urandom);
          @(sample_point);
          if (fft_ready && !stop) begin
            first_edge = taken == 0 ? cycle + 1 : first_edge;
            last_edge  = cycle + 1;
            taken++;
          end
          @(drive_point);
        end
        fft_valid = 1'b0;
        fft_first = 1'b0;
      end

      begin
        wait_cycles(LEAD + START_DECISION + 8);
        read_reg(ADDR_MBIST_STATUS, status);
        if (status[MBIST_BUSY]) begin
          stop = 1'b1;
        end
      end
    join

    if (by_register) begin
      how = $sformatf("MBIST_CTRL.start (handshakes at %s)", from_q(write_accept_cycle - start_edge));
    end
    if (status[MBIST_BUSY]) begin
      $display("bist: %s, first RE offered for %s: run first, %0d REs taken", how, at, taken);
      ran++;
      if (taken != 0) begin
        report_error($sformatf("%s ran although a first RE offered for %s was taken at cycle %0d", how, at,
                               first_edge));
      end
    end
    else begin
      $display("bist: %s, first RE offered for %s: start refused, %0d REs in %0d cycles", how, at, taken,
               last_edge - first_edge + 1);
      refused++;
      if (!status[MBIST_REFUSED]) begin
        report_error($sformatf("%s beside a first RE offered for %s neither ran nor was refused", how, at));
      end
      if (taken != length || last_edge - first_edge + 1 != longint'(length)) begin
        report_error($sformatf("%s beside a first RE offered for %s: %0d REs in %0d cycles, not %0d in %0d", how,
                               at, taken, last_edge - first_edge + 1, length, length));
      end
    end

    if (status[MBIST_BUSY] || length < SUBCARRIERS) begin
      pulse_reset(RESET_CORE);
    end
    else begin
      write_reg(ADDR_MBIST_STATUS, 32'h1 << MBIST_REFUSED);
    end
    waited = 0;
    while (!fft_ready && waited < 400) begin
      @(sample_point);
      waited++;
    end
    if (!fft_ready) begin
      report_error("fft_ready stays low after a start beside a first RE");
    end
  endtask

  task automatic run_bist();
    longint      start;
    int          waited;
    logic [31:0] ici;
    int          won [2];
    int          refused [2];

    watchdog_limit = 400000;
    fft_gaps = 1'b0;
    load_case("workload");
    reset_block();
    figure_pass     = -1;
    passes_allowed  = 1;
    register_checks = 1'b1;

    // BIST over AXI
    write_accept_cycle = -1;
    fork
      write_reg(ADDR_MBIST_CTRL, 32'h1);
      begin
        wait (write_accept_cycle >= 0);
        start = write_accept_cycle;
        fork
          watch_bist(start, "MBIST_CTRL");
          begin
            wait_cycles(100);
            read_expect(ADDR_MBIST_STATUS, 32'h1 << MBIST_BUSY, 32'h3, OKAY);
            read_expect(ADDR_STATUS, 32'h1 << BIST_BUSY, 32'h1 << BIST_BUSY, OKAY);
            read_expect(eesm_addr(9), 32'h0, 32'hFFFF_FFFF, SLVERR);
            read_expect(ADDR_MBIST_CTRL, 32'h0, 32'hFFFF_FFFF, OKAY);
          end
        join
      end
    join
    check_bist_results();

    // Core reset in the middle of a run
    note_step("bist: core reset in the middle of a run");
    start_from_pin(start);
    wait_cycles(1200);
    read_expect(ADDR_MBIST_STATUS, 32'h1 << MBIST_BUSY, 32'h7, OKAY);
    pulse_reset(RESET_CORE);
    check_core_pins();
    check_core_reset();

    // Core reset in the cycle after mbist_done rises
    note_step("bist: core reset right after a run");
    start_from_pin(start);
    while (!mbist_done && cycle - start < longint'(BIST_LIMIT) + 500) begin
      @(sample_point);
    end
    if (!mbist_done) begin
      report_error("BIST before the core reset did not finish");
    end
    pulse_reset(RESET_CORE);
    check_core_pins();
    check_core_reset();

    // Strobes beside a start from the pin, CTRL.run clear
    // A strobe sampled at q or q + 1 is pending when the start is decided and
    // refuses it. The pass is then dropped, as the run bit is clear.
    note_step("bist: strobes beside a start from the pin");
    for (int offset = 0; offset <= 1; offset++) begin
      start_with_strobe(offset, 1, start);
      wait_cycles(START_DECISION);
      read_expect(ADDR_MBIST_STATUS, 32'h1 << MBIST_REFUSED, 32'hF, OKAY);
      read_expect(ADDR_STATUS, (32'h1 << TABLES_LOST) | (32'h1 << BIST_REFUSED), 32'h3F, OKAY);
      write_reg(ADDR_MBIST_STATUS, 32'h1 << MBIST_REFUSED);
    end

    // BIST from the pin, with a strobe at q + 2 that the run drops
    start_with_strobe(2, 1, start);
    watch_bist(start, "mbist_start");
    check_bist_results();

    // Starts in each cycle of a table read
    // The pin offsets run from two starts that win to one after the answer,
    // and the register offsets step by one axi_clk period over the same span.
    note_step("bist: starts by pin and register during a table read");
    won     = '{0, 0};
    refused = '{0, 0};
    for (int offset = 7; offset <= 13; offset++) begin
      start_during_read(1'b0, offset, offset, won[0], refused[0]);
    end
    for (int offset = 2; offset <= 10; offset += 2) begin
      start_during_read(1'b1, offset, 16 + offset, won[1], refused[1]);
    end
    for (int path = 0; path < 2; path++) begin
      if (won[path] == 0 || refused[path] < 2) begin
        report_error($sformatf("start path %0d: %0d starts won and %0d were refused before the answer, where the sweep needs both",
                               path, won[path], refused[path]));
      end
    end

    // Tables back, tables_ready held back
    replay_init(1'b0, 1'b1);
    read_expect(ADDR_STATUS, 32'h1 << TABLES_LOST, 32'h1 << TABLES_LOST, OKAY);

    // Start during ingest refused
    fork
      play_symbols(0, 1);
      begin
        wait (current_symbol == 0);
        wait_cycles(300);
        mbist_start = 1'b1;
        wait_cycles(4);
        read_expect(ADDR_MBIST_STATUS, 32'hA, 32'hB, OKAY);
        read_expect(ADDR_STATUS, 32'h1 << BIST_REFUSED, 32'h1 << BIST_REFUSED, OKAY);
        if (!mbist_done) begin
          report_error("mbist_done fell at a refused start");
        end
      end
    join

    // Strobe refused while tables are lost
    wait_cycles(2000);
    if (pass_index != 0 || pass_open) begin
      report_error("a pass ran while STATUS.tables_lost was set");
    end
    read_expect(ADDR_STATUS, 32'h1 << TABLES_LOST, (32'h1 << PASS_BUSY) | (32'h1 << TABLES_LOST) |
                (32'h1 << PASS_OVERRUN), OKAY);

    // Refused flags clear by writing ones
    write_reg(ADDR_MBIST_STATUS, 32'h1 << MBIST_REFUSED);
    write_reg(ADDR_STATUS, 32'h1 << BIST_REFUSED);
    read_expect(ADDR_MBIST_STATUS, 32'h2, 32'hF, OKAY);
    read_expect(ADDR_STATUS, 32'h0, 32'h1 << BIST_REFUSED, OKAY);
    mbist_start = 1'b0;

    // Strobe runs pass 0 once the tables are ready
    write_reg(ADDR_CTRL, CTRL_RUN | CTRL_READY);
    read_expect(ADDR_STATUS, 32'h0, 32'h1 << TABLES_LOST, OKAY);
    pulse_strobe();
    fft_idle();
    wait_outputs(1000);

    // Start during a pass refused, strobe during a pass dropped
    write_reg(ADDR_MBIST_CTRL, 32'h1);
    read_expect(ADDR_MBIST_STATUS, 32'hA, 32'hF, OKAY);
    read_expect(ADDR_STATUS, 32'h1 << BIST_REFUSED, 32'h1 << BIST_REFUSED, OKAY);
    write_reg(ADDR_MBIST_STATUS, 32'h1 << MBIST_REFUSED);
    wait_cycles(2);
    mbist_start = 1'b1;
    wait_cycles(4);
    mbist_start = 1'b0;
    read_expect(ADDR_MBIST_STATUS, 32'hA, 32'hF, OKAY);
    if (!mbist_done) begin
      report_error("mbist_done fell at a start refused during a pass");
    end
    pulse_strobe();
    fft_idle();
    read_expect(ADDR_STATUS, 32'h1 << PASS_OVERRUN, 32'h1 << PASS_OVERRUN, OKAY);
    write_reg(ADDR_STATUS, (32'h1 << PASS_OVERRUN) | (32'h1 << BIST_REFUSED));
    read_expect(ADDR_STATUS, 32'h1, (32'h1 << PASS_BUSY) | (32'h1 << PASS_OVERRUN) | (32'h1 << BIST_REFUSED), OKAY);
    if (pass_index != 0 || !pass_open) begin
      report_error("pass 0 ended before the refused starts were checked");
    end

    // No pass from the dropped strobe
    wait_passes(1, 120000);
    wait_cycles(3000);

    // BIST between two passes with CTRL.run set
    // No sinr_valid or rlm_valid may follow until CTRL.tables_ready is
    // written, and a write of it during the run is ignored. The history
    // still holds the pair of pass 0, so a strobe at q + 2 would start a
    // pass if the accepted run did not drop it. The strobe's second cycle,
    // at q + 3, is one during the run and must not overrun.
    note_step("bist: BIST between two passes with CTRL.run set");
    check_reg(ADDR_CTRL, CTRL_RUN);
    passes_allowed = pass_index;
    start_with_strobe(2, 2, start);
    fork
      watch_bist(start, "mbist_start with CTRL.run set");
      begin
        wait_cycles(100);
        write_reg(ADDR_CTRL, CTRL_RUN | CTRL_READY);
      end

      // Strobes during the run are dropped at once and never overrun
      begin
        wait_cycles(200);
        strobe_during_bist(1, 1);
        strobe_during_bist(2, 2);
      end
    join
    check_bist_results();
    check_reg(ADDR_CTRL,   CTRL_RUN);
    check_reg(ADDR_STATUS, STATUS_RESET);

    // Two symbols and a strobe with the tables lost
    // BIST keeps the loop state, so class 1 from pass 0 picks the ICI
    // coefficient at each first RE. Class 1 is given class 0's coefficient,
    // which the symbols had when they were first sent, and the model's pass 0
    // then holds again.
    note_step("bist: two symbols and a strobe with STATUS.tables_lost set");
    ici = init_value(ADDR_ICI_COEF, 32'h0);
    write_reg(ADDR_ICI_COEF, {ici[31:16], ici[7:0], ici[7:0]});
    register_checks = 1'b0;
    play_symbols(0, 0);
    wait_cycles(UPDATE_WAIT);
    check_reg(ADDR_DOPPLER, doppler_memory[1]);
    check_reg(ADDR_NOISE,   noise_memory[0]);
    play_symbols(1, 1);
    strobe_waiting = 1'b0;
    wait_cycles(UPDATE_WAIT);
    check_reg(ADDR_DOPPLER, doppler_memory[1]);
    check_reg(ADDR_NOISE,   noise_memory[1]);
    check_reg(ADDR_STATUS,  32'h0000_1308);
    if (pass_open || pass_index != passes_allowed) begin
      report_error("a pass started while STATUS.tables_lost was set after BIST");
    end

    // Tables rewritten, then pass 0 again
    note_step("bist: tables rewritten, pass 0 again against the model");
    write_reg(ADDR_CTRL, 32'h0);
    replay_init(1'b0, 1'b0);
    register_checks       = 1'b1;
    pass_data[pass_index] = 0;
    passes_allowed        = pass_index + 1;
    pulse_strobe();
    fft_idle();
    wait_passes(passes_allowed, 120000);
    wait_cycles(UPDATE_WAIT + 200);

    // Starts beside a symbol's first RE
    // From the pin the first RE steps from q - 2 to q + 4, and at q + 1 it
    // opens a whole symbol, which must take 3,276 cycles. From the register
    // it steps over the same span around the write. Both outcomes must occur
    // on each path.
    note_step("bist: starts beside a symbol's first RE");
    register_checks = 1'b0;
    won     = '{0, 0};
    refused = '{0, 0};
    for (int offset = -2; offset <= 4; offset++) begin
      start_beside_first_re(1'b0, offset, offset == 1 ? SUBCARRIERS : 64, refused[0], won[0]);
    end
    for (int offset = 0; offset <= 5; offset++) begin
      start_beside_first_re(1'b1, offset, 64, refused[1], won[1]);
    end
    for (int path = 0; path < 2; path++) begin
      if (refused[path] == 0 || won[path] == 0) begin
        report_error($sformatf("start path %0d beside a first RE: %0d refused and %0d ran first, where the sweep needs both",
                               path, refused[path], won[path]));
      end
    end
  endtask

  // ==========================================================================
  // bist_fault
  // ==========================================================================
  // The run's +mem_fault plusarg sticks one bit of one macro word, and
  // +expect_macro and +expect_addr name that macro index and word.
  task automatic check_bist_fault(input int macro, input int address);
    logic [31:0] expected;
    if (!mbist_done || !mbist_fail) begin
      report_error($sformatf("after BIST with a stuck bit mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
    end
    check_reg(ADDR_MBIST_STATUS, (32'h1 << MBIST_DONE) | (32'h1 << MBIST_FAILED));
    check_reg(ADDR_MBIST_FAIL, 32'h1 << macro);
    for (int i = 0; i < MACROS; i++) begin
      expected = i == macro ? 32'h100 | 32'(address) : 32'h0;
      check_reg(ADDR_MBIST_ADDR + 16'(4 * i), expected);
    end
  endtask

  task automatic run_bist_fault();
    int     macro;
    int     address;
    longint start;
    int     waited;

    watchdog_limit = 40000;
    if (!$value$plusargs("expect_macro=%d", macro) || !$value$plusargs("expect_addr=%d", address)) begin
      report_error("test bist_fault needs +expect_macro and +expect_addr");
      finish_run();
    end
    if (macro < 0 || macro >= MACROS || address < 0 || address > 255) begin
      report_error($sformatf("no macro %0d or word %0d", macro, address));
      finish_run();
    end
    $display("stuck bit expected in macro %0d, word %0d", macro, address);
    reset_block();

    // BIST over AXI
    write_accept_cycle = -1;
    fork
      write_reg(ADDR_MBIST_CTRL, 32'h1);
      begin
        wait (write_accept_cycle >= 0);
        watch_bist(write_accept_cycle, "MBIST_CTRL");
      end
    join
    check_bist_fault(macro, address);

    // BIST from the pin, results cleared at its start
    @(drive_point);
    mbist_start = 1'b1;
    start = cycle + 1;
    waited = 0;
    while (mbist_done && waited < 8) begin
      @(sample_point);
      waited++;
    end
    if (mbist_done) begin
      report_error("mbist_done stays high after an accepted start");
    end
    mbist_start = 1'b0;
    fork
      watch_bist(start, "mbist_start");
      begin
        wait_cycles(100);
        read_expect(ADDR_MBIST_STATUS, 32'h1 << MBIST_BUSY, 32'h7, OKAY);
        check_reg(ADDR_MBIST_FAIL, 32'h0);
        check_reg(ADDR_MBIST_ADDR + 16'(4 * macro), 32'h0);
      end
    join
    check_bist_fault(macro, address);
  endtask

  // ==========================================================================
  // edges
  // ==========================================================================
  task automatic run_edges();
    string names [3];
    names[0] = "link_loss";
    names[1] = "edge_k0_0";
    names[2] = "edge_k0_3";
    watchdog_limit = 900000;
    fft_gaps = 1'b1;
    for (int i = 0; i < 3; i++) begin
      start_case(names[i], 1'b0);
      figure_pass = -1;
      send_junk_prefix();
      play_symbols(0, case_symbols - 1);
      finish_case();
    end

    // edge_k0_3 repeats slot numbers 18 and 19 after a gap of 10 ms. Symbol 4
    // opens the second burst and must find no lag partner in the first.
    if (doppler_seen[4] !== doppler_seen[3] || doppler_seen[4] !== doppler_memory[4]) begin
      report_error($sformatf("DOPPLER moved across the burst gap: %08h after symbol 3, %08h after symbol 4",
                             doppler_seen[3], doppler_seen[4]));
    end
  endtask

  // ==========================================================================
  // doppler
  // ==========================================================================
  // The loop update after a symbol's last RE holds the next first RE off,
  // and the specification bounds that wait.
  localparam int UPDATE_CYCLES = 160;

  logic [31:0] step_memory [2];

  function automatic int settle_symbol(input logic [31:0] values [MAX_SYMBOLS], input int first, input int last);
    int settle;
    settle = last + 1;
    for (int i = last; i >= first && values[i][5:0] == values[last][5:0]; i--) begin
      settle = i;
    end
    return settle;
  endfunction

  // Sends case symbol index with other tags or zero data, and checks that
  // DOPPLER then reads as expected
  task automatic send_directed(input int index, input int slot, input int symbol, input bit zero,
                               input logic [31:0] expected, input string what);
    logic [31:0] value;
    tag_override    = 1'b1;
    override_slot   = 5'(slot);
    override_symbol = 4'(symbol);
    zero_data       = zero;
    send_symbol(index);
    fft_idle();
    tag_override    = 1'b0;
    zero_data       = 1'b0;
    wait_cycles(UPDATE_CYCLES);
    read_reg(ADDR_DOPPLER, value);
    check_value(what, value, expected);
  endtask

  task automatic run_doppler_step();
    int          first;
    int          last;
    int          model_settle;
    int          block_settle;
    logic [31:0] held;
    logic [31:0] status;

    watchdog_limit = 700000;
    fft_gaps = 1'b0;
    for (int i = 0; i < MAX_SYMBOLS; i++) begin
      doppler_seen[i] = 32'hFFFF_FFFF;
    end
    start_case("doppler_step", 1'b0);
    $readmemh("tests/cases/doppler_step/steps.hex", step_memory);
    figure_pass = -1;
    play_symbols(0, case_symbols - 1);
    finish_case();

    // Bin settling after each step, against the model
    for (int k = 0; k < 2; k++) begin
      first        = int'(step_memory[k]);
      last         = k == 0 ? int'(step_memory[1]) - 1 : case_symbols - 1;
      model_settle = settle_symbol(doppler_memory, first, last);
      block_settle = settle_symbol(doppler_seen, first, last);
      $display("step %0d at symbol %0d: bin %0d before, %0d after; model settles at symbol %0d, block at %0d", k,
               first, doppler_memory[first - 1][5:0], doppler_memory[last][5:0], model_settle, block_settle);
      if (doppler_memory[first - 1][5:0] == doppler_memory[last][5:0] || model_settle > last) begin
        report_error($sformatf("step %0d of the case does not settle; the check proves nothing", k));
      end
      if (doppler_seen[last][5:0] != doppler_memory[last][5:0] || block_settle != model_settle) begin
        report_error($sformatf("step %0d: bin settles at symbol %0d, model at %0d", k, block_settle, model_settle));
      end
      $display("FIGURE doppler_settle_symbols_%0d %0d", k, block_settle - first);
    end

    // Loop update time
    $display("FIGURE update_cycles %0d", symbol_gap_max);
    if (symbol_gap_max == 0 || symbol_gap_max > UPDATE_CYCLES) begin
      report_error($sformatf("first RE waited %0d cycles after the last RE, limit %0d", symbol_gap_max,
                             UPDATE_CYCLES));
    end

    // Directed symbols after the case, with their own expectations
    register_checks = 1'b0;
    last = case_symbols - 1;
    read_reg(ADDR_DOPPLER, held);
    check_value("DOPPLER at the end of the case", held, doppler_memory[last]);

    // A blank TRS pair (P1 = 0), then a pair whose second symbol is blank
    // (R1 = 0), hold the loop
    send_directed(last - 1, 2, 4, 1'b1, held, "DOPPLER after a blank first symbol");
    send_directed(last,     2, 8, 1'b1, held, "DOPPLER after a blank TRS pair");
    send_directed(last - 1, 3, 4, 1'b0, held, "DOPPLER after a first symbol");
    send_directed(last,     3, 8, 1'b1, held, "DOPPLER after a blank second symbol");

    // The gate at its largest value holds the loop on a good pair, and the
    // same pair moves it once the gate is back at its reset value
    write_reg(ADDR_CLASS_THRESH, 32'hFF8C_B4C8);
    send_directed(last - 1, tag_memory[last - 1][12:8], 4, 1'b0, held, "DOPPLER after a pair under the gate");
    send_directed(last,     tag_memory[last][12:8],     8, 1'b0, held, "DOPPLER after a pair under the gate");
    write_reg(ADDR_CLASS_THRESH, init_value(ADDR_CLASS_THRESH, 32'h0));
    send_directed(last - 1, tag_memory[last - 1][12:8], 4, 1'b0, held, "DOPPLER after a first symbol");
    tag_override    = 1'b1;
    override_slot   = tag_memory[last][12:8];
    override_symbol = 4'd8;
    send_symbol(last);
    fft_idle();
    tag_override = 1'b0;
    wait_cycles(UPDATE_CYCLES);
    read_reg(ADDR_DOPPLER, status);
    if (status == held) begin
      report_error("DOPPLER did not move on a good pair above the gate");
    end

    // A TRS pair on symbols 6 and 10 has no mirror word and starts no pass
    send_directed(last - 1, 4, 6, 1'b0, status, "DOPPLER after symbol 6");
    tag_override    = 1'b1;
    override_slot   = 5'd4;
    override_symbol = 4'd10;
    send_symbol(last);
    pulse_strobe();
    fft_idle();
    tag_override = 1'b0;
    wait_cycles(UPDATE_CYCLES + 100);
    read_reg(ADDR_STATUS, status);
    if (status[PASS_BUSY] || status[PASS_OVERRUN] || pass_index != case_passes) begin
      report_error($sformatf("a pair on symbols 6 and 10 was not dropped quietly: STATUS %08h, %0d passes", status,
                             pass_index));
    end
    strobe_waiting = 1'b0;

    // A pair whose only nonzero pilot is the last one (I = 1024 on every
    // antenna) has R1 = 8,192, P1 = 16,384 and mag1 x 256 = 1.054 x t1 x P1,
    // so the class falls from 3 to 0. A stale power term left in a
    // correlator from the previous symbol would push it to 1.
    lone_subcarrier = 4 * LAST_PILOT + int'(init_value(ADDR_LAYOUT, 32'h0) & 32'h3);
    read_reg(ADDR_DOPPLER, status);
    send_directed(last - 1, 5, 4, 1'b1, status, "DOPPLER after a lone first pilot");
    tag_override    = 1'b1;
    override_slot   = 5'd5;
    override_symbol = 4'd8;
    zero_data       = 1'b1;
    send_symbol(last);
    fft_idle();
    tag_override    = 1'b0;
    zero_data       = 1'b0;
    lone_subcarrier = -1;
    wait_cycles(UPDATE_CYCLES);
    read_reg(ADDR_DOPPLER, status);
    if (status[9:8] != 2'd0) begin
      report_error($sformatf("class %0d after a pair with one pilot, expected 0", status[9:8]));
    end
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================
  initial begin : main
    string test;
    errors             = 0;
    reports            = 0;
    report_limit       = REPORT_LIMIT;
    void'($value$plusargs("report_limit=%d", report_limit));
    sinr_mismatches    = 0;
    watchdog_limit     = 2000000;
    core_resets        = 0;
    axi_resets         = 0;
    core_known         = 1'b0;
    axi_known          = 1'b0;
    axi_stall_allowed  = 1'b0;
    axi_output_changes = 0;
    register_checks    = 1'b0;
    axi_write_lock     = 1'b0;
    axi_read_lock      = 1'b0;
    axi_skew           = 1'b0;
    axi_free_time      = -1.0;
    fft_gaps           = 1'b0;
    zero_data          = 1'b0;
    lone_subcarrier    = -1;
    tag_override       = 1'b0;
    figure_pass        = -1;
    passes_allowed     = 0;
    current_symbol     = -1;
    drive_idle();
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end

    // Resets fall 0.1 ns into the run, ahead of the first clk edge. A value
    // set at time zero makes no falling edge in Verilator, so the reset
    // synchronizers would keep their random start until that edge. The
    // rst_min run leaves the AXI reset to its own start sequence.
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    #0.1;
    rst_n     = 1'b0;
    axi_rst_n = test == "rst_min";
    $display("test %s, clk period %0.3f ns", test, period_ns);

    case (test)
      "workload":   run_workload();
      "resets":     run_resets();
      "rst_min":    run_reset_minimum();
      "tables":     run_tables();
      "bist":       run_bist();
      "bist_fault": run_bist_fault();
      "edges":      run_edges();
      "doppler":    run_doppler_step();
      default:      report_error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
