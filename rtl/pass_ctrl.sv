// ============================================================================
// pass_ctrl.sv : slot pass start, shadows and RE sequencing
// ============================================================================

module pass_ctrl
  import ancud_ce_pkg::*;
#(
  parameter int LANES = 2
)
(
  input  logic                      clk,
  input  logic                      test_mode,
  input  logic                      core_rst_n,

  // Start conditions
  input  logic                      fft_strobe,
  input  logic                      ctrl_run,
  input  logic                      tables_lost,
  input  logic                      bist_running,
  input  logic                      ingest_busy,
  input  logic [HISTORY_SLOTS-1:0]  hist_valid,
  input  logic [1:0]                hist_ptr,
  input  logic [19:0]               hist_slot_tag,
  input  logic [15:0]               hist_symbol_tag,

  // Values taken at pass start
  input  logic [5:0]                doppler_bin,
  input  logic [1:0]                doppler_class,
  input  logic [31:0]               noise_power,
  input  logic [1:0]                cfg_k0,
  input  logic [3:0]                cfg_tap_split,
  input  logic [1:0][31:0]          cfg_ici_ratio,
  input  logic [11:0]               cfg_eesm_offset,
  input  logic [1:0][31:0]          cfg_qin,
  input  logic [1:0][31:0]          cfg_qout,

  // Pass state
  output logic                      pass_busy,
  output logic                      pass_active,
  output logic                      pass_overrun,
  output logic                      pass_start,
  input  logic                      rlm_finish,

  // Shadows for the datapath
  output logic [5:0]                pass_bin,
  output logic [1:0]                pass_class,
  output logic [31:0]               pass_noise,
  output logic [15:0]               pass_ici_ratio,
  output logic [1:0]                pass_k0,
  output logic [11:0]               pass_eesm_offset,
  output logic [15:0]               pass_qin,
  output logic [15:0]               pass_qout,

  // History reads
  output logic [LANES-1:0]          pass_rd_en,
  output logic [LANES-1:0]          pass_rd_ant,
  output logic [LANES-1:0][7:0]     pass_rd_addr,
  output logic [LANES-1:0][2:0]     pass_rd_field,
  output logic [1:0]                pass_old_slot,
  output logic [1:0]                pass_new_slot,

  // Weight fetch
  output logic                      coef_fetch,
  output logic [3:0]                coef_entry,
  output logic                      coef_mirror,
  output logic                      coef_load,

  // Frequency interpolation controls, one copy per lane
  output logic [LANES-1:0]          interp_phase,
  output logic [LANES-1:0][1:0]     interp_fraction,
  output logic [LANES-1:0]          interp_edge,
  output logic [LANES-1:0]          interp_advance,

  // Port observation for the latency check
  input  logic                      sinr_valid,
  input  logic [3:0]                sinr_symbol,
  input  logic [11:0]               sinr_re
);

  localparam int APL        = ANTENNAS / LANES;
  localparam int LAST_RE    = SUBCARRIERS - 1;
  localparam int TAIL_RE    = 4 * LAST_PILOT;
  localparam int LAST_WORD  = LAST_PILOT / FIELDS_PER_WORD;
  localparam int LAST_FIELD = LAST_PILOT % FIELDS_PER_WORD;
  localparam int INTERP_LAG = 3;
  localparam int PORT_LIMIT = 16;

  // ==========================================================================
  // Strobe and start
  // ==========================================================================
  logic pending_q;
  logic running_q;
  logic evaluate;
  logic start;

  // The history checks are registered from the history state, which is
  // still for many cycles before any start decision: it changes at a
  // symbol's last write, and the decision waits for the loop after it.
  logic [HISTORY_SLOTS-1:0][4:0] slot_tag;
  logic [HISTORY_SLOTS-1:0][3:0] symbol_tag;
  logic [1:0]                    newest;
  logic [1:0]                    partner;
  logic [1:0]                    previous;
  logic [4:0]                    previous_slot;
  logic                          pair_ok_q;
  logic                          older_ok_q;
  logic [3:0]                    mirror_base_q;

  assign slot_tag      = hist_slot_tag;
  assign symbol_tag    = hist_symbol_tag;
  assign newest        = hist_ptr;
  assign partner       = hist_ptr - 2'd1;
  assign previous      = hist_ptr - 2'd2;
  assign previous_slot = (slot_tag[newest] == 5'd0) ? 5'(SLOTS_PER_FRAME - 1) : slot_tag[newest] - 5'd1;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pair_ok_q     <= 1'b0;
      older_ok_q    <= 1'b0;
      mirror_base_q <= '0;
    end else begin
      pair_ok_q     <= hist_valid[newest] && hist_valid[partner]
                    && (slot_tag[partner] == slot_tag[newest])
                    && (5'(symbol_tag[partner]) + 5'(TRS_SPACING) == 5'(symbol_tag[newest]))
                    && (symbol_tag[partner] <= 4'(LAST_PAIR_START));
      older_ok_q    <= hist_valid[previous] && (slot_tag[previous] == previous_slot)
                    && (symbol_tag[previous] == symbol_tag[newest]);
      mirror_base_q <= symbol_tag[newest] + symbol_tag[partner];
    end
  end

  assign evaluate  = pending_q && !ingest_busy;
  assign start     = evaluate && !bist_running && ctrl_run && !tables_lost && pair_ok_q;

  // A strobe that meets a running or pending pass is dropped with an overrun.
  // A pending strobe that finds the pass conditions false is dropped quietly,
  // and so is a strobe during a BIST run, even one that meets the pending
  // pass of a strobe at the edge that accepted the run. That pass is dropped
  // at the next edge.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending_q    <= 1'b0;
      pass_overrun <= 1'b0;
    end else begin
      pass_overrun <= fft_strobe && !bist_running && (pending_q || running_q);
      if (evaluate) begin
        pending_q <= 1'b0;
      end else if (fft_strobe && !running_q && !bist_running) begin
        pending_q <= 1'b1;
      end
    end
  end

  // pass_start_copy leaves for the SINR and RLM units, and start_copy
  // restarts the sequencer beside it.
  logic pass_start_copy;
  logic start_copy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      running_q       <= 1'b0;
      pass_start_copy <= 1'b0;
      start_copy      <= 1'b0;
    end else begin
      pass_start_copy <= start;
      start_copy      <= start;
      if (start) begin
        running_q <= 1'b1;
      end else if (rlm_finish) begin
        running_q <= 1'b0;
      end
    end
  end

  assign pass_start  = pass_start_copy;
  assign pass_busy   = running_q || pending_q;
  assign pass_active = running_q;

  // ==========================================================================
  // Pass shadows
  // ==========================================================================
  logic [1:0]               k0_q;
  logic [3:0]               tap_split_q;
  logic [1:0]               newest_q;
  logic                     older_q;
  logic [3:0]               base_q;
  logic                     shadow_clock_enable;
  logic                     shadow_clk;

  assign shadow_clock_enable = start || !core_rst_n;

  clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (shadow_clock_enable),
    .test_enable (test_mode),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!core_rst_n) begin
      k0_q             <= RESET_K0;
      tap_split_q      <= RESET_TAP_SPLIT;
      newest_q         <= 2'd3;
      older_q          <= 1'b0;
      base_q           <= '0;
      pass_bin         <= 6'd32;
      pass_class       <= '0;
      pass_noise       <= '0;
      pass_ici_ratio   <= '0;
      pass_eesm_offset <= RESET_EESM_OFFSET;
      pass_qin         <= RESET_QIN;
      pass_qout        <= RESET_QOUT;
    end else begin
      k0_q             <= cfg_k0;
      tap_split_q      <= cfg_tap_split;
      newest_q         <= hist_ptr;
      older_q          <= older_ok_q;
      base_q           <= mirror_base_q;
      pass_bin         <= doppler_bin;
      pass_class       <= doppler_class;
      pass_noise       <= noise_power;
      pass_ici_ratio   <= cfg_ici_ratio[doppler_class[1]][16 * doppler_class[0] +: 16];
      pass_eesm_offset <= cfg_eesm_offset;
      pass_qin         <= cfg_qin[doppler_class[1]][16 * doppler_class[0] +: 16];
      pass_qout        <= cfg_qout[doppler_class[1]][16 * doppler_class[0] +: 16];
    end
  end

  assign pass_k0 = k0_q;

  // ==========================================================================
  // RE sequencer
  // ==========================================================================
  logic        issue_q;
  logic [3:0]  symbol_q;
  logic [11:0] re_q;
  logic        phase_q;
  logic [7:0]  word_q;
  logic [2:0]  field_q;
  logic [1:0]  fraction_q;
  logic        advance_q;
  logic        re_done;
  logic        symbol_done;
  logic        pass_done;
  logic [11:0] next_re;
  logic [1:0]  next_fraction;
  logic        next_inside;
  logic        at_last_pilot;
  logic        step_pilot;
  logic        head;
  logic        tail;
  logic        sequencer_clock_enable;
  logic        sequencer_clk;

  assign re_done     = (APL == 1) || phase_q;
  assign symbol_done = re_done && (re_q == 12'(LAST_RE));
  assign pass_done   = symbol_done && (symbol_q == 4'(SYMBOLS - 1));

  // Pilot index r = clamp(ceil((k - k0) / 4), 0, 818) advances on the RE one
  // past each pilot, and stops at the last pilot.
  assign next_re       = re_q + 12'd1;
  assign next_fraction = fraction_q + 2'd1;
  assign next_inside   = (next_re > 12'(k0_q));
  assign at_last_pilot = (word_q == 8'(LAST_WORD)) && (field_q == 3'(LAST_FIELD));
  assign step_pilot    = next_inside && (next_fraction == 2'd1) && !at_last_pilot;

  // Band edges: k <= k0 and k >= k0 + 3272
  assign head = (re_q < 12'd4) && (re_q[1:0] <= k0_q);
  assign tail = (re_q >= 12'(TAIL_RE)) && (re_q[1:0] >= k0_q);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      issue_q <= 1'b0;
      phase_q <= 1'b0;
    end else if (start_copy) begin
      issue_q <= 1'b1;
      phase_q <= 1'b0;
    end else if (issue_q) begin
      phase_q <= !re_done;
      if (pass_done) begin
        issue_q <= 1'b0;
      end
    end
  end

  // Position and taps
  // The gate opens on a start and at the end of every RE. The position
  // moves in each of these cycles but the last of the pass, and the taps
  // only on a start or at the end of a symbol.
  assign sequencer_clock_enable = start_copy || (issue_q && re_done) || !core_rst_n;

  clock_gate u_gate_sequencer (
    .clk         (clk),
    .enable      (sequencer_clock_enable),
    .test_enable (test_mode),
    .gclk        (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk) begin
    if (!core_rst_n) begin
      symbol_q   <= '0;
      re_q       <= '0;
      word_q     <= '0;
      field_q    <= '0;
      fraction_q <= '0;
      advance_q  <= 1'b0;
    end else if (start_copy) begin
      symbol_q   <= '0;
      re_q       <= '0;
      word_q     <= '0;
      field_q    <= '0;
      fraction_q <= 2'd0 - k0_q;
      advance_q  <= 1'b1;
    end else if (!pass_done) begin
      if (symbol_done) begin
        symbol_q   <= symbol_q + 4'd1;
        re_q       <= '0;
        word_q     <= '0;
        field_q    <= '0;
        fraction_q <= 2'd0 - k0_q;
        advance_q  <= 1'b1;
      end else begin
        re_q       <= next_re;
        fraction_q <= next_fraction;
        advance_q  <= step_pilot;
        if (step_pilot && (field_q == 3'(FIELDS_PER_WORD - 1))) begin
          word_q  <= word_q + 8'd1;
          field_q <= '0;
        end else if (step_pilot) begin
          field_q <= field_q + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Tap selection
  // ==========================================================================
  // The taps change only between symbols, so they are worked out when the
  // sequencer enters a symbol and wait in registers for its reads. Without
  // a usable age 2 the early symbols take the slot's own pair in swapped
  // order, age 0 as the older input.
  logic [1:0] age0;
  logic [1:0] age1;
  logic [1:0] age2;
  logic [3:0] entered_symbol;
  logic       entering;
  logic       early;
  logic [1:0] tap_old_q;
  logic [1:0] tap_new_q;
  logic       first_issue_q;

  assign age0           = newest_q;
  assign age1           = newest_q - 2'd1;
  assign age2           = newest_q - 2'd2;
  assign entering       = start_copy || (issue_q && symbol_done && !pass_done);
  assign entered_symbol = start_copy ? 4'd0 : symbol_q + 4'd1;
  assign early          = entered_symbol < tap_split_q;

  // first_issue_q is high while the sequencer issues a symbol's first read
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      first_issue_q <= 1'b0;
    end else begin
      first_issue_q <= entering;
    end
  end

  always_ff @(posedge sequencer_clk) begin
    if (!core_rst_n) begin
      tap_old_q <= '0;
      tap_new_q <= '0;
    end else begin
      if (entering && early && older_q) begin
        tap_old_q <= age2;
        tap_new_q <= age1;
      end else if (entering && early) begin
        tap_old_q <= age0;
        tap_new_q <= age1;
      end else if (entering) begin
        tap_old_q <= age1;
        tap_new_q <= age0;
      end
    end
  end

  // ==========================================================================
  // History read registers
  // ==========================================================================
  // One copy per lane, so each antenna channel pair gets its own driver.
  //
  // The sequencer and the taps move only on start_copy or at the end of an
  // RE, and both leave issue_q high and phase_q low for the next cycle. The
  // address, field, fraction, advance and tap copies follow in that cycle,
  // so their gate opens only then.
  logic [1:0] read_fraction;
  logic       read_edge;
  logic       read_advance;
  logic       read_clock_enable;
  logic       read_clk;

  assign read_clock_enable = (issue_q && !phase_q) || !core_rst_n;

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (test_mode),
    .gclk        (read_clk)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_read
    logic       en_copy;
    logic       ant_copy;
    logic [7:0] addr_copy;
    logic [2:0] field_copy;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        en_copy  <= 1'b0;
        ant_copy <= 1'b0;
      end else begin
        en_copy  <= issue_q;
        ant_copy <= phase_q;
      end
    end

    always_ff @(posedge read_clk) begin
      if (!core_rst_n) begin
        addr_copy  <= '0;
        field_copy <= '0;
      end else begin
        addr_copy  <= word_q;
        field_copy <= field_q;
      end
    end

    assign pass_rd_en[j]    = en_copy;
    assign pass_rd_ant[j]   = ant_copy;
    assign pass_rd_addr[j]  = addr_copy;
    assign pass_rd_field[j] = field_copy;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_edge <= 1'b0;
    end else begin
      read_edge <= head || tail;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!core_rst_n) begin
      pass_old_slot <= '0;
      pass_new_slot <= '0;
      read_fraction <= '0;
      read_advance  <= 1'b0;
    end else begin
      pass_old_slot <= tap_old_q;
      pass_new_slot <= tap_new_q;
      read_fraction <= fraction_q;
      read_advance  <= advance_q;
    end
  end

  // ==========================================================================
  // Weight fetch and load
  // ==========================================================================
  // Symbol 0 is fetched right after the start. Every later symbol is fetched
  // in the cycle after the previous word moves into the weight register.
  // The word moves one cycle before the symbol's first estimate leaves the
  // history, because each lane registers its own copy of it. A mirrored
  // symbol l fetches word p1 + p0 - l, and its flag travels with the word.
  // Symbol 0 takes the start's own values, which the shadows latch then.
  logic [3:0] coef_symbol;
  logic [3:0] next_symbol;
  logic       first_mirror;
  logic       next_mirror;
  logic       fetch_next;
  logic       fetch_clock_enable;
  logic       fetch_clk;

  assign next_symbol  = coef_symbol + 4'd1;
  assign first_mirror = (cfg_tap_split != 4'd0) && !older_ok_q;
  assign next_mirror  = (next_symbol < tap_split_q) && !older_q;

  assign fetch_next         = start || (coef_load && (coef_symbol != 4'(SYMBOLS - 1)));
  assign fetch_clock_enable = fetch_next || !core_rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      coef_fetch <= 1'b0;
      coef_load  <= 1'b0;
    end else begin
      coef_fetch <= fetch_next;
      coef_load  <= first_issue_q;
    end
  end

  clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (fetch_clock_enable),
    .test_enable (test_mode),
    .gclk        (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (!core_rst_n) begin
      coef_symbol <= '0;
      coef_entry  <= '0;
      coef_mirror <= 1'b0;
    end else if (start) begin
      coef_symbol <= '0;
      coef_entry  <= first_mirror ? mirror_base_q : 4'd0;
      coef_mirror <= first_mirror;
    end else begin
      coef_symbol <= next_symbol;
      coef_entry  <= next_mirror ? base_q - next_symbol : next_symbol;
      coef_mirror <= next_mirror;
    end
  end

  // ==========================================================================
  // Interpolation controls
  // ==========================================================================
  // The controls wait out the history read and the two time interpolation
  // stages less one cycle. They reach the frequency interpolator one cycle
  // ahead of each estimate and are registered there. The last stage here has
  // one copy per lane.
  logic [INTERP_LAG-2:0]       phase_delay;
  logic [INTERP_LAG-2:0][1:0]  fraction_delay;
  logic [INTERP_LAG-2:0]       edge_delay;
  logic [INTERP_LAG-2:0]       advance_delay;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase_delay    <= '0;
      fraction_delay <= '0;
      edge_delay     <= '0;
      advance_delay  <= '0;
    end else begin
      phase_delay[0]    <= pass_rd_ant[0];
      fraction_delay[0] <= read_fraction;
      edge_delay[0]     <= read_edge;
      advance_delay[0]  <= read_advance;
      for (int stage = 1; stage < INTERP_LAG - 1; stage++) begin
        phase_delay[stage]    <= phase_delay[stage - 1];
        fraction_delay[stage] <= fraction_delay[stage - 1];
        edge_delay[stage]     <= edge_delay[stage - 1];
        advance_delay[stage]  <= advance_delay[stage - 1];
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_interp
    logic       phase_copy;
    logic [1:0] fraction_copy;
    logic       edge_copy;
    logic       advance_copy;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        phase_copy    <= 1'b0;
        fraction_copy <= '0;
        edge_copy     <= 1'b0;
        advance_copy  <= 1'b0;
      end else begin
        phase_copy    <= phase_delay[INTERP_LAG-2];
        fraction_copy <= fraction_delay[INTERP_LAG-2];
        edge_copy     <= edge_delay[INTERP_LAG-2];
        advance_copy  <= advance_delay[INTERP_LAG-2];
      end
    end

    assign interp_phase[j]    = phase_copy;
    assign interp_fraction[j] = fraction_copy;
    assign interp_edge[j]     = edge_copy;
    assign interp_advance[j]  = advance_copy;
  end

  // ==========================================================================
  // Read to port latency check
  // ==========================================================================
  // Every RE read must show at the sinr_ port within 16 cycles of its first
  // history read. The port count leads the count of reads 16 cycles old,
  // and the port order is checked against an own symbol and RE count.
  logic [PORT_LIMIT-1:0] read_window;
  logic signed [7:0]     port_lead;
  logic signed [7:0]     port_lead_next;
  logic [3:0]            expect_symbol;
  logic [11:0]           expect_re;

  assign port_lead_next = port_lead + 8'(sinr_valid) - 8'(read_window[PORT_LIMIT-1]);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_window   <= '0;
      port_lead     <= '0;
      expect_symbol <= '0;
      expect_re     <= '0;
    end else begin
      read_window <= {read_window[PORT_LIMIT-2:0], pass_rd_en[0] && !pass_rd_ant[0]};
      port_lead   <= port_lead_next;
      if (pass_start) begin
        expect_symbol <= '0;
        expect_re     <= '0;
      end else if (sinr_valid && (expect_re == 12'(LAST_RE))) begin
        expect_symbol <= expect_symbol + 4'd1;
        expect_re     <= '0;
      end else if (sinr_valid) begin
        expect_re <= expect_re + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      read_reaches_port: assert (port_lead_next >= 0);
      port_in_order:     assert (!sinr_valid || ((sinr_symbol == expect_symbol) && (sinr_re == expect_re)));
      read_copies_held:  assert (read_clock_enable || ((pass_rd_addr == {LANES{word_q}}) && (pass_rd_field == {LANES{field_q}})
                                                      && (read_fraction == fraction_q) && (read_advance == advance_q)
                                                      && (pass_old_slot == tap_old_q) && (pass_new_slot == tap_new_q)));
    end
  end

endmodule
