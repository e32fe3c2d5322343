// ============================================================================
// axi_regs.sv : AXI4-Lite slave, registers and table windows
// ============================================================================

module axi_regs
  import ancud_ce_pkg::*;
(
  input  logic                   clk,
  input  logic                   test_mode,
  input  logic                   core_rst_n,
  input  logic                   axi_clk,
  input  logic                   axi_rst_sync_n,
  input  logic                   axi_port_rst_n,

  // AXI4-Lite slave
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [15:0]            axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [15:0]            axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,

  // Configuration
  output logic                   cfg_run,
  output logic [9:0]             cfg_n_id,
  output logic [1:0]             cfg_k0,
  output logic [3:0]             cfg_tap_split,
  output logic [15:0]            cfg_loop_gain,
  output logic [15:0]            cfg_lock_thresh,
  output logic [15:0]            cfg_unlock_thresh,
  output logic [3:0]             cfg_lock_count,
  output logic [31:0]            cfg_class_thresh,
  output logic [31:0]            cfg_ici_coef,
  output logic [1:0][31:0]       cfg_ici_ratio,
  output logic [11:0]            cfg_eesm_offset,
  output logic [1:0][31:0]       cfg_qin,
  output logic [1:0][31:0]       cfg_qout,

  // Core status
  input  logic                   pass_busy,
  input  logic                   ingest_busy,
  input  logic                   pass_overrun,
  input  logic [3:0]             hist_valid,
  input  logic [1:0]             hist_ptr,
  input  logic [5:0]             doppler_bin,
  input  logic [1:0]             doppler_class,
  input  logic [1:0]             lock_state,
  input  logic [15:0]            theta,
  input  logic [31:0]            noise_power,
  input  logic [15:0]            rlm_bler,
  input  logic [5:0]             rlm_eff_index,
  input  logic                   rlm_in_sync,
  input  logic                   rlm_out_of_sync,
  input  logic [1:0]             rlm_class,
  output logic                   tables_lost,

  // BIST
  output logic                   bist_start,
  input  logic                   bist_busy,
  input  logic                   bist_done,
  input  logic                   bist_fail,
  input  logic                   bist_accepted,
  input  logic                   bist_refused,
  input  logic [MACROS-1:0]      bist_fail_flag,
  input  logic [7:0]             bist_fail_address [MACROS],

  // Table windows
  output logic                   tbl_req,
  output logic                   tbl_we,
  output logic [1:0]             tbl_sel,
  output logic [9:0]             tbl_addr,
  output logic [COEF_BITS-1:0]   tbl_wdata,
  input  logic [COEF_BITS-1:0]   tbl_coef_rdata,
  input  logic [MAP_BITS-1:0]    tbl_map_rdata,
  output logic                   table_busy
);

  localparam logic [1:0]  RESP_OKAY         = 2'b00;
  localparam logic [1:0]  RESP_SLVERR       = 2'b10;
  localparam logic [15:0] COEF_WINDOW_BYTES = 16'h2000;
  localparam logic [15:0] MAP_WINDOW_BYTES  = 16'h0400;
  localparam logic [31:0] STATUS_RESET      = 32'h0000_3008;
  localparam logic [31:0] DOPPLER_RESET     = 32'h0000_0020;

  typedef struct packed {
    logic       hit;
    logic [1:0] sel;
    logic [9:0] index;
    logic       upper;
  } window_t;

  // ==========================================================================
  // Decode helpers
  // ==========================================================================
  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] data,
                                        input logic [3:0]  strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  function automatic window_t window_decode(input logic [15:0] address);
    window_t window;
    window = '0;
    if (address >= ADDR_EESM_WINDOW && address < ADDR_EESM_WINDOW + MAP_WINDOW_BYTES) begin
      window.hit   = 1'b1;
      window.sel   = TABLE_EESM;
      window.index = 10'((address - ADDR_EESM_WINDOW) >> 2);
    end
    else if (address >= ADDR_BLER_WINDOW && address < ADDR_BLER_WINDOW + MAP_WINDOW_BYTES) begin
      window.hit   = 1'b1;
      window.sel   = TABLE_BLER;
      window.index = 10'((address - ADDR_BLER_WINDOW) >> 2);
    end
    else if (address >= ADDR_COEF_WINDOW && address < ADDR_COEF_WINDOW + COEF_WINDOW_BYTES) begin
      window.hit   = 1'b1;
      window.sel   = TABLE_COEF;
      window.index = 10'((address - ADDR_COEF_WINDOW) >> 3);
      window.upper = address[2];
    end
    return window;
  endfunction

  function automatic logic register_mapped(input logic [13:0] word);
    return word <= ADDR_MBIST_FAIL[15:2]
        || (word >= ADDR_MBIST_ADDR[15:2] && word < ADDR_MBIST_ADDR[15:2] + 14'(MACROS));
  endfunction

  // ==========================================================================
  // Configuration registers (axi_clk)
  // ==========================================================================
  logic        run_q;
  logic [9:0]  n_id_q;
  logic [1:0]  k0_q;
  logic [3:0]  tap_split_q;
  logic [15:0] loop_gain_q;
  logic [15:0] lock_thresh_q;
  logic [15:0] unlock_thresh_q;
  logic [3:0]  lock_count_q;
  logic [31:0] class_thresh_q;
  logic [31:0] ici_coef_q;
  logic [31:0] ici_ratio01_q;
  logic [31:0] ici_ratio23_q;
  logic [11:0] eesm_offset_q;
  logic [31:0] qin01_q;
  logic [31:0] qin23_q;
  logic [31:0] qout01_q;
  logic [31:0] qout23_q;
  logic [31:0] staging_q;

  // ==========================================================================
  // Write channel (axi_clk)
  // ==========================================================================
  logic        aw_full_q;
  logic [15:0] aw_addr_q;
  logic        w_full_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;

  logic        ready_to_write;
  logic        register_write;
  logic [13:0] write_word;
  window_t     write_window;
  logic        write_strobe_full;
  logic        write_needs_window;

  logic        tables_ready_write_q;
  logic        overrun_clear_write_q;
  logic        refused_clear_write_q;
  logic        start_write_q;

  // ==========================================================================
  // Read channel (axi_clk)
  // ==========================================================================
  logic        ar_full_q;
  logic [15:0] ar_addr_q;
  logic        r_valid_q;
  logic [31:0] r_data_q;
  logic [1:0]  r_resp_q;

  logic        ready_to_read;
  logic        register_read;
  window_t     read_window;
  logic        read_needs_window;
  logic [31:0] read_value;
  logic        read_core;
  logic [31:0] read_reset_value;
  logic [4:0]  read_macro;

  // ==========================================================================
  // Window request (axi_clk) and access (clk)
  // ==========================================================================
  logic        window_req_q;
  logic        window_for_write_q;
  logic        window_we_q;
  logic [1:0]  window_sel_q;
  logic [9:0]  window_index_q;
  logic        window_upper_q;
  logic        window_macro_q;
  logic        window_in_reset_q;
  logic        window_idle;
  logic        window_done;
  logic        window_abort;
  logic        grant_write;
  logic        grant_read;

  typedef enum logic [1:0] {
    ACCESS_IDLE    = 2'd0,
    ACCESS_ISSUE   = 2'd1,
    ACCESS_CAPTURE = 2'd2,
    ACCESS_ACK     = 2'd3
  } access_t;

  access_t     access_q;
  logic        armed_q;
  logic        ack_q;
  logic        access_error_q;
  logic [31:0] access_data_q;
  logic        tbl_req_q;
  logic        access_allowed;
  logic        access_data_clock_enable;
  logic        access_data_clk;

  // ==========================================================================
  // Core status (clk)
  // ==========================================================================
  logic        tables_lost_q;
  logic        overrun_q;
  logic        refused_q;
  logic        tables_ready_previous_q;
  logic        overrun_clear_previous_q;
  logic        refused_clear_previous_q;
  logic        start_previous_q;
  logic        tables_ready_pulse;
  logic        overrun_clear_pulse;
  logic        refused_clear_pulse;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  assign write_word         = aw_addr_q[15:2];
  assign write_window       = window_decode(aw_addr_q);
  assign write_strobe_full  = w_strb_q == 4'hF;
  assign ready_to_write     = aw_full_q && w_full_q && !b_valid_q;
  assign register_write     = ready_to_write && !write_window.hit;
  assign write_needs_window = ready_to_write && write_window.hit && write_strobe_full
                              && !(window_req_q && window_for_write_q);

  assign read_window        = window_decode(ar_addr_q);
  assign ready_to_read      = ar_full_q && !r_valid_q;
  assign register_read      = ready_to_read && !read_window.hit;
  assign read_needs_window  = ready_to_read && read_window.hit
                              && !(window_req_q && !window_for_write_q);

  // --------------------------------------------------------------------------
  // Channel handshakes
  // --------------------------------------------------------------------------
  // Every ready and valid is masked by the synchronizer's port gate, because
  // the flops behind them clear only at the next axi_clk edge. The gate is an
  // axi_clk flop and agrees with axi_rst_sync_n at every axi_clk edge.
  assign axi_awready = axi_port_rst_n && !aw_full_q;
  assign axi_wready  = axi_port_rst_n && !w_full_q;
  assign axi_arready = axi_port_rst_n && !ar_full_q;
  assign axi_bvalid  = axi_port_rst_n && b_valid_q;
  assign axi_bresp   = b_resp_q;
  assign axi_rvalid  = axi_port_rst_n && r_valid_q;
  assign axi_rdata   = r_data_q;
  assign axi_rresp   = r_resp_q;

  // Window grant, writes first
  assign window_idle  = !window_req_q && !ack_q;
  assign grant_write  = window_idle && write_needs_window;
  assign grant_read   = window_idle && read_needs_window && !write_needs_window;
  // A request raised while the core is in reset is refused at the next edge.
  // The core side never serves it, because it arms only after a low request.
  assign window_abort = window_req_q && (!core_rst_n || window_in_reset_q);
  assign window_done  = window_req_q && ack_q && core_rst_n;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_sync_n) begin
      aw_full_q <= 1'b0;
      aw_addr_q <= '0;
      w_full_q  <= 1'b0;
      w_data_q  <= '0;
      w_strb_q  <= '0;
      b_valid_q <= 1'b0;
      b_resp_q  <= RESP_OKAY;
    end
    else begin
      if (axi_awvalid && axi_awready) begin
        aw_full_q <= 1'b1;
        aw_addr_q <= axi_awaddr;
      end

      if (axi_wvalid && axi_wready) begin
        w_full_q <= 1'b1;
        w_data_q <= axi_wdata;
        w_strb_q <= axi_wstrb;
      end

      if (register_write) begin
        b_valid_q <= 1'b1;
        b_resp_q  <= register_mapped(aw_addr_q[15:2]) ? RESP_OKAY : RESP_SLVERR;
      end
      else if (ready_to_write && write_window.hit && !write_strobe_full) begin
        b_valid_q <= 1'b1;
        b_resp_q  <= RESP_SLVERR;
      end
      else if ((window_done || window_abort) && window_for_write_q) begin
        b_valid_q <= 1'b1;
        b_resp_q  <= (window_abort || access_error_q) ? RESP_SLVERR : RESP_OKAY;
      end

      if (axi_bready && b_valid_q) begin
        b_valid_q <= 1'b0;
        aw_full_q <= 1'b0;
        w_full_q  <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_sync_n) begin
      ar_full_q <= 1'b0;
      ar_addr_q <= '0;
      r_valid_q <= 1'b0;
      r_data_q  <= '0;
      r_resp_q  <= RESP_OKAY;
    end
    else begin
      if (axi_arvalid && axi_arready) begin
        ar_full_q <= 1'b1;
        ar_addr_q <= axi_araddr;
      end

      if (register_read) begin
        r_valid_q <= 1'b1;
        r_data_q  <= read_value;
        r_resp_q  <= register_mapped(ar_addr_q[15:2]) ? RESP_OKAY : RESP_SLVERR;
      end
      else if ((window_done || window_abort) && !window_for_write_q) begin
        r_valid_q <= 1'b1;
        r_data_q  <= (window_abort || access_error_q) ? 32'd0 : access_data_q;
        r_resp_q  <= (window_abort || access_error_q) ? RESP_SLVERR : RESP_OKAY;
      end

      if (axi_rready && r_valid_q) begin
        r_valid_q <= 1'b0;
        ar_full_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_sync_n) begin
      run_q                 <= 1'b0;
      n_id_q                <= '0;
      k0_q                  <= RESET_K0;
      tap_split_q           <= RESET_TAP_SPLIT;
      loop_gain_q           <= RESET_LOOP_GAIN;
      lock_thresh_q         <= RESET_LOCK_THRESH;
      unlock_thresh_q       <= RESET_UNLOCK;
      lock_count_q          <= RESET_LOCK_COUNT;
      class_thresh_q        <= RESET_CLASS;
      ici_coef_q            <= '0;
      ici_ratio01_q         <= '0;
      ici_ratio23_q         <= '0;
      eesm_offset_q         <= RESET_EESM_OFFSET;
      qin01_q               <= {RESET_QIN, RESET_QIN};
      qin23_q               <= {RESET_QIN, RESET_QIN};
      qout01_q              <= {RESET_QOUT, RESET_QOUT};
      qout23_q              <= {RESET_QOUT, RESET_QOUT};
      tables_ready_write_q  <= 1'b0;
      overrun_clear_write_q <= 1'b0;
      refused_clear_write_q <= 1'b0;
      start_write_q         <= 1'b0;
    end
    else begin
      tables_ready_write_q  <= 1'b0;
      overrun_clear_write_q <= 1'b0;
      refused_clear_write_q <= 1'b0;
      start_write_q         <= 1'b0;

      if (register_write) begin
        case (write_word)
          ADDR_CTRL[15:2]: begin
            if (w_strb_q[0]) begin
              run_q                <= w_data_q[0];
              tables_ready_write_q <= w_data_q[1];
            end
          end

          ADDR_STATUS[15:2]: begin
            overrun_clear_write_q <= w_strb_q[0] && w_data_q[4];
            refused_clear_write_q <= w_strb_q[0] && w_data_q[5];
          end

          ADDR_SCRAMBLE[15:2]: begin
            if (w_strb_q[0]) begin
              n_id_q[7:0] <= w_data_q[7:0];
            end
            if (w_strb_q[1]) begin
              n_id_q[9:8] <= w_data_q[9:8];
            end
          end

          ADDR_LAYOUT[15:2]: begin
            if (w_strb_q[0]) begin
              k0_q        <= w_data_q[1:0];
              tap_split_q <= w_data_q[7:4];
            end
          end

          ADDR_LOOP_GAIN[15:2]: begin
            if (w_strb_q[0]) begin
              loop_gain_q[7:0] <= w_data_q[7:0];
            end
            if (w_strb_q[1]) begin
              loop_gain_q[15:8] <= w_data_q[15:8];
            end
          end

          ADDR_LOCK[15:2]: begin
            {unlock_thresh_q, lock_thresh_q} <= merge({unlock_thresh_q, lock_thresh_q}, w_data_q, w_strb_q);
          end

          ADDR_LOCK_COUNT[15:2]: begin
            if (w_strb_q[0]) begin
              lock_count_q <= w_data_q[3:0];
            end
          end

          ADDR_CLASS_THRESH[15:2]: begin
            class_thresh_q <= merge(class_thresh_q, w_data_q, w_strb_q);
          end

          ADDR_ICI_COEF[15:2]: begin
            ici_coef_q <= merge(ici_coef_q, w_data_q, w_strb_q);
          end

          ADDR_ICI_RATIO01[15:2]: begin
            ici_ratio01_q <= merge(ici_ratio01_q, w_data_q, w_strb_q);
          end

          ADDR_ICI_RATIO23[15:2]: begin
            ici_ratio23_q <= merge(ici_ratio23_q, w_data_q, w_strb_q);
          end

          ADDR_EESM_OFFSET[15:2]: begin
            if (w_strb_q[0]) begin
              eesm_offset_q[7:0] <= w_data_q[7:0];
            end
            if (w_strb_q[1]) begin
              eesm_offset_q[11:8] <= w_data_q[11:8];
            end
          end

          ADDR_QIN01[15:2]: begin
            qin01_q <= merge(qin01_q, w_data_q, w_strb_q);
          end

          ADDR_QIN23[15:2]: begin
            qin23_q <= merge(qin23_q, w_data_q, w_strb_q);
          end

          ADDR_QOUT01[15:2]: begin
            qout01_q <= merge(qout01_q, w_data_q, w_strb_q);
          end

          ADDR_QOUT23[15:2]: begin
            qout23_q <= merge(qout23_q, w_data_q, w_strb_q);
          end

          ADDR_MBIST_CTRL[15:2]: begin
            start_write_q <= w_strb_q[0] && w_data_q[0];
          end

          ADDR_MBIST_STATUS[15:2]: begin
            refused_clear_write_q <= w_strb_q[0] && w_data_q[3];
          end

          default: begin
          end
        endcase
      end
    end
  end

  assign cfg_run           = run_q;
  assign cfg_n_id          = n_id_q;
  assign cfg_k0            = k0_q;
  assign cfg_tap_split     = tap_split_q;
  assign cfg_loop_gain     = loop_gain_q;
  assign cfg_lock_thresh   = lock_thresh_q;
  assign cfg_unlock_thresh = unlock_thresh_q;
  assign cfg_lock_count    = lock_count_q;
  assign cfg_class_thresh  = class_thresh_q;
  assign cfg_ici_coef      = ici_coef_q;
  assign cfg_ici_ratio     = {ici_ratio23_q, ici_ratio01_q};
  assign cfg_eesm_offset   = eesm_offset_q;
  assign cfg_qin           = {qin23_q, qin01_q};
  assign cfg_qout          = {qout23_q, qout01_q};

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------
  assign read_macro = 5'(ar_addr_q[15:2] - ADDR_MBIST_ADDR[15:2]);

  always_comb begin
    read_value       = 32'd0;
    read_core        = 1'b0;
    read_reset_value = 32'd0;

    case (ar_addr_q[15:2])
      ADDR_ID[15:2]: begin
        read_value = BLOCK_ID;
      end

      ADDR_CTRL[15:2]: begin
        read_value = {31'd0, run_q};
      end

      ADDR_STATUS[15:2]: begin
        read_core        = 1'b1;
        read_reset_value = STATUS_RESET;
        read_value       = {18'd0, hist_ptr, hist_valid, 2'd0, refused_q, overrun_q,
                            tables_lost_q, bist_busy, ingest_busy, pass_busy};
      end

      ADDR_SCRAMBLE[15:2]: begin
        read_value = {22'd0, n_id_q};
      end

      ADDR_LAYOUT[15:2]: begin
        read_value = {24'd0, tap_split_q, 2'd0, k0_q};
      end

      ADDR_LOOP_GAIN[15:2]: begin
        read_value = {16'd0, loop_gain_q};
      end

      ADDR_LOCK[15:2]: begin
        read_value = {unlock_thresh_q, lock_thresh_q};
      end

      ADDR_LOCK_COUNT[15:2]: begin
        read_value = {28'd0, lock_count_q};
      end

      ADDR_CLASS_THRESH[15:2]: begin
        read_value = class_thresh_q;
      end

      ADDR_ICI_COEF[15:2]: begin
        read_value = ici_coef_q;
      end

      ADDR_ICI_RATIO01[15:2]: begin
        read_value = ici_ratio01_q;
      end

      ADDR_ICI_RATIO23[15:2]: begin
        read_value = ici_ratio23_q;
      end

      ADDR_EESM_OFFSET[15:2]: begin
        read_value = {20'd0, eesm_offset_q};
      end

      ADDR_QIN01[15:2]: begin
        read_value = qin01_q;
      end

      ADDR_QIN23[15:2]: begin
        read_value = qin23_q;
      end

      ADDR_QOUT01[15:2]: begin
        read_value = qout01_q;
      end

      ADDR_QOUT23[15:2]: begin
        read_value = qout23_q;
      end

      ADDR_DOPPLER[15:2]: begin
        read_core        = 1'b1;
        read_reset_value = DOPPLER_RESET;
        read_value       = {theta, 2'd0, lock_state, 2'd0, doppler_class, 2'd0, doppler_bin};
      end

      ADDR_NOISE[15:2]: begin
        read_core  = 1'b1;
        read_value = noise_power;
      end

      ADDR_RLM[15:2]: begin
        read_core  = 1'b1;
        read_value = {4'd0, rlm_class, rlm_out_of_sync, rlm_in_sync, 2'd0, rlm_eff_index, rlm_bler};
      end

      ADDR_MBIST_STATUS[15:2]: begin
        read_core  = 1'b1;
        read_value = {28'd0, refused_q, bist_fail, bist_done, bist_busy};
      end

      ADDR_MBIST_FAIL[15:2]: begin
        read_core  = 1'b1;
        read_value = 32'(bist_fail_flag);
      end

      default: begin
        if (register_mapped(ar_addr_q[15:2]) && ar_addr_q[15:2] >= ADDR_MBIST_ADDR[15:2]) begin
          read_core  = 1'b1;
          read_value = {23'd0, bist_fail_flag[read_macro], bist_fail_address[read_macro]};
        end
      end
    endcase

    // Core registers read their reset values from the moment rst_n is
    // asserted, before the first clk edge has cleared them.
    if (read_core && !core_rst_n) begin
      read_value = read_reset_value;
    end
  end

  // --------------------------------------------------------------------------
  // Window request
  // --------------------------------------------------------------------------
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_sync_n) begin
      window_req_q       <= 1'b0;
      window_for_write_q <= 1'b0;
      window_we_q        <= 1'b0;
      window_sel_q       <= TABLE_COEF;
      window_index_q     <= '0;
      window_upper_q     <= 1'b0;
      window_macro_q     <= 1'b0;
      window_in_reset_q  <= 1'b0;
      staging_q          <= '0;
    end
    else begin
      if (grant_write) begin
        window_req_q       <= 1'b1;
        window_for_write_q <= 1'b1;
        window_we_q        <= 1'b1;
        window_sel_q       <= write_window.sel;
        window_index_q     <= write_window.index;
        window_upper_q     <= write_window.upper;
        window_macro_q     <= write_window.sel != TABLE_COEF || write_window.upper;
        window_in_reset_q  <= !core_rst_n;
      end
      else if (grant_read) begin
        window_req_q       <= 1'b1;
        window_for_write_q <= 1'b0;
        window_we_q        <= 1'b0;
        window_sel_q       <= read_window.sel;
        window_index_q     <= read_window.index;
        window_upper_q     <= read_window.upper;
        window_macro_q     <= 1'b1;
        window_in_reset_q  <= !core_rst_n;
      end
      else if (window_done || window_abort) begin
        window_req_q <= 1'b0;
      end

      // The lower coefficient half is staged only after the core accepts the
      // access. A refused write leaves the staged value unchanged.
      if (window_done && window_for_write_q && !window_macro_q && !access_error_q) begin
        staging_q <= w_data_q;
      end
    end
  end

  assign tbl_we    = window_we_q;
  assign tbl_sel   = window_sel_q;
  assign tbl_addr  = window_index_q;
  assign tbl_wdata = (window_sel_q == TABLE_COEF) ? {w_data_q, staging_q} : {32'd0, w_data_q};

  // The issue pulse is masked by the request. An AXI reset can drop the
  // request in the issue cycle, and the cleared fields must not reach the
  // tables.
  assign tbl_req = tbl_req_q && window_req_q;

  // --------------------------------------------------------------------------
  // Window access (clk)
  // --------------------------------------------------------------------------
  // A request is taken only after the request line has been seen low. A
  // request that spans a core reset is then never executed after it.
  assign access_allowed = !run_q && !pass_busy && !bist_busy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      access_q       <= ACCESS_IDLE;
      armed_q        <= 1'b0;
      ack_q          <= 1'b0;
      access_error_q <= 1'b0;
      tbl_req_q      <= 1'b0;
    end
    else begin
      case (access_q)
        ACCESS_IDLE: begin
          if (!window_req_q) begin
            armed_q <= 1'b1;
          end
          else if (armed_q) begin
            armed_q        <= 1'b0;
            access_error_q <= !access_allowed;
            if (access_allowed && window_macro_q) begin
              tbl_req_q <= 1'b1;
              access_q  <= ACCESS_ISSUE;
            end
            else begin
              ack_q    <= 1'b1;
              access_q <= ACCESS_ACK;
            end
          end
        end

        ACCESS_ISSUE: begin
          tbl_req_q <= 1'b0;
          access_q  <= ACCESS_CAPTURE;
        end

        ACCESS_CAPTURE: begin
          ack_q    <= 1'b1;
          access_q <= ACCESS_ACK;
        end

        default: begin
          if (!window_req_q) begin
            ack_q    <= 1'b0;
            access_q <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Read data capture
  assign access_data_clock_enable = !core_rst_n || access_q == ACCESS_CAPTURE;

  clock_gate u_gate_access_data (
    .clk         (clk),
    .enable      (access_data_clock_enable),
    .test_enable (test_mode),
    .gclk        (access_data_clk)
  );

  always_ff @(posedge access_data_clk) begin
    if (!core_rst_n) begin
      access_data_q <= '0;
    end
    else if (window_sel_q != TABLE_COEF) begin
      access_data_q <= tbl_map_rdata;
    end
    else if (window_upper_q) begin
      access_data_q <= tbl_coef_rdata[63:32];
    end
    else begin
      access_data_q <= tbl_coef_rdata[31:0];
    end
  end

  // An accepted access is in progress until its request drops. A refused one
  // reaches no macro and holds off nothing.
  assign table_busy = access_q != ACCESS_IDLE && !access_error_q;

  // --------------------------------------------------------------------------
  // Core status bits (clk)
  // --------------------------------------------------------------------------
  // Write pulses from axi_clk last a whole axi_clk period, and only their
  // rising edge acts. The previous values reset to 1 to drop a write that
  // meets a core reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tables_ready_previous_q  <= 1'b1;
      overrun_clear_previous_q <= 1'b1;
      refused_clear_previous_q <= 1'b1;
      start_previous_q         <= 1'b1;
    end
    else begin
      tables_ready_previous_q  <= tables_ready_write_q;
      overrun_clear_previous_q <= overrun_clear_write_q;
      refused_clear_previous_q <= refused_clear_write_q;
      start_previous_q         <= start_write_q;
    end
  end

  assign tables_ready_pulse  = tables_ready_write_q && !tables_ready_previous_q;
  assign overrun_clear_pulse = overrun_clear_write_q && !overrun_clear_previous_q;
  assign refused_clear_pulse = refused_clear_write_q && !refused_clear_previous_q;
  assign bist_start          = start_write_q && !start_previous_q;

  // Setting wins over clearing in every sticky bit
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tables_lost_q <= 1'b1;
      overrun_q     <= 1'b0;
      refused_q     <= 1'b0;
    end
    else begin
      if (bist_accepted) begin
        tables_lost_q <= 1'b1;
      end
      else if (tables_ready_pulse && !bist_busy) begin
        tables_lost_q <= 1'b0;
      end

      if (pass_overrun) begin
        overrun_q <= 1'b1;
      end
      else if (overrun_clear_pulse) begin
        overrun_q <= 1'b0;
      end

      if (bist_refused) begin
        refused_q <= 1'b1;
      end
      else if (refused_clear_pulse) begin
        refused_q <= 1'b0;
      end
    end
  end

  assign tables_lost = tables_lost_q;

endmodule
