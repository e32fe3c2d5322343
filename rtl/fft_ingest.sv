// ============================================================================
// fft_ingest.sv : FFT port, symbol tracking and pilot capture
// ============================================================================

module fft_ingest
  import ancud_ce_pkg::*;
(
  input  logic         clk,
  input  logic         test_mode,
  input  logic         core_rst_n,

  // FFT port
  input  logic         fft_valid,
  output logic         fft_ready,
  input  logic [95:0]  fft_data,
  input  logic         fft_first,
  input  logic [3:0]   fft_symbol,
  input  logic [4:0]   fft_slot,
  input  logic         fft_strobe,

  // Core state
  input  logic         pass_active,
  input  logic         bist_busy,
  input  logic [3:0]   hist_valid,
  input  logic [1:0]   hist_ptr,
  input  logic [19:0]  hist_slot_tag,
  input  logic [15:0]  hist_symbol_tag,
  input  logic         loop_done,
  input  logic [1:0]   doppler_class,

  // Raw configuration
  input  logic [9:0]   n_id,
  input  logic [1:0]   k0,
  input  logic [31:0]  ici_coef,

  // Symbol context, latched at the first RE
  output logic         symbol_start,
  output logic [1:0]   write_slot,
  output logic [1:0]   lag1_slot,
  output logic [1:0]   lag2_slot,
  output logic         lag1_valid,
  output logic         lag2_valid,
  output logic [3:0]   tag_symbol,
  output logic [4:0]   tag_slot,
  output logic [9:0]   shadow_n_id,
  output logic [7:0]   shadow_ici_coef,

  // Pilots, held for four cycles from pilot_valid
  output logic         pilot_valid,
  output logic [9:0]   pilot_index,
  output logic [95:0]  pilot_data,
  output logic [103:0] neighbour_diff,

  // Status
  output logic         ingest_busy,
  output logic         ingest_claim
);

  // ==========================================================================
  // Handshake and symbol state
  // ==========================================================================
  // A symbol is receiving from its first RE to its last RE and draining from
  // there until the loop has used it. The next first RE waits while a symbol
  // drains, so every symbol sees the pointer, valid flags and class that the
  // previous symbol left behind.
  logic        ready_q;
  logic        receiving_q;
  logic        draining_q;
  logic        accept;
  logic        accept_first;
  logic        accept_symbol;
  logic        last_re;
  logic        receiving_next;
  logic        draining_next;

  logic [11:0] re_count_q;
  logic [12:0] offset_q;

  assign fft_ready     = ready_q && !bist_busy && core_rst_n;
  assign accept        = fft_valid && fft_ready;
  assign accept_first  = accept && fft_first;
  assign accept_symbol = accept && (fft_first || receiving_q);

  // The first RE has index 0, so it is never the last one.
  assign last_re = accept && receiving_q && !fft_first && re_count_q == 12'(SUBCARRIERS - 1);

  assign receiving_next = accept_first || (receiving_q && !last_re);
  assign draining_next  = last_re || (draining_q && !loop_done);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_q     <= 1'b0;
      receiving_q <= 1'b0;
      draining_q  <= 1'b0;
    end else begin
      ready_q     <= !bist_busy && (receiving_next || (!draining_next && !pass_active && !fft_strobe));
      receiving_q <= receiving_next;
      draining_q  <= draining_next;
    end
  end

  // Symbol clock
  // Every load of the RE counters and of the symbol context needs fft_ready,
  // so ready_q opens the gate without the fft_ port on the enable path.
  logic symbol_clock_enable;
  logic symbol_clk;

  assign symbol_clock_enable = !core_rst_n || ready_q;

  clock_gate u_gate_symbol (
    .clk         (clk),
    .enable      (symbol_clock_enable),
    .test_enable (test_mode),
    .gclk        (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    if (!core_rst_n) begin
      re_count_q <= '0;
      offset_q   <= '0;
    end else if (accept_symbol) begin
      re_count_q <= fft_first ? 12'd1 : re_count_q + 12'd1;
      offset_q   <= fft_first ? 13'd1 - 13'(k0) : offset_q + 13'd1;
    end
  end

  assign ingest_busy  = receiving_q || draining_q;
  assign ingest_claim = accept_first;

  // ==========================================================================
  // Symbol context
  // ==========================================================================
  // The partners' flags and tags are taken with the first RE, and the lag
  // checks are made from those registers in the next cycle, off the fft_
  // port paths. No pilot reaches the correlators that early.
  logic       symbol_start_q;
  logic [1:0] write_slot_q;
  logic [1:0] lag1_slot_q;
  logic [1:0] lag2_slot_q;
  logic       lag1_valid_q;
  logic       lag2_valid_q;
  logic [3:0] tag_symbol_q;
  logic [4:0] tag_slot_q;
  logic [9:0] n_id_q;
  logic [7:0] ici_coef_q;

  logic       partner1_valid_q;
  logic [4:0] partner1_slot_q;
  logic [3:0] partner1_symbol_q;
  logic       partner2_valid_q;
  logic [4:0] partner2_slot_q;
  logic [3:0] partner2_symbol_q;
  logic [1:0] second_partner;

  assign second_partner = hist_ptr - 2'd1;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      symbol_start_q <= 1'b0;
    end else begin
      symbol_start_q <= accept_first;
    end
  end

  always_ff @(posedge symbol_clk) begin
    if (!core_rst_n) begin
      write_slot_q      <= 2'd0;
      lag1_slot_q       <= 2'd3;
      lag2_slot_q       <= 2'd2;
      tag_symbol_q      <= '0;
      tag_slot_q        <= '0;
      n_id_q            <= '0;
      ici_coef_q        <= '0;
      partner1_valid_q  <= 1'b0;
      partner1_slot_q   <= '0;
      partner1_symbol_q <= '0;
      partner2_valid_q  <= 1'b0;
      partner2_slot_q   <= '0;
      partner2_symbol_q <= '0;
    end else if (accept_first) begin
      write_slot_q      <= hist_ptr + 2'd1;
      lag1_slot_q       <= hist_ptr;
      lag2_slot_q       <= hist_ptr - 2'd1;
      tag_symbol_q      <= fft_symbol;
      tag_slot_q        <= fft_slot;
      n_id_q            <= n_id;
      ici_coef_q        <= ici_coef[8*doppler_class +: 8];
      partner1_valid_q  <= hist_valid[hist_ptr];
      partner1_slot_q   <= hist_slot_tag[5*hist_ptr +: 5];
      partner1_symbol_q <= hist_symbol_tag[4*hist_ptr +: 4];
      partner2_valid_q  <= hist_valid[hist_ptr - 2'd1];
      partner2_slot_q   <= hist_slot_tag[5*second_partner +: 5];
      partner2_symbol_q <= hist_symbol_tag[4*second_partner +: 4];
    end
  end

  // Lag checks
  logic [4:0] previous_slot;
  logic       in_slot;
  logic       one_slot;

  assign previous_slot = (tag_slot_q == 5'd0) ? 5'(SLOTS_PER_FRAME - 1) : tag_slot_q - 5'd1;
  assign in_slot       = partner1_valid_q && (partner1_slot_q == tag_slot_q)
                      && (5'(partner1_symbol_q) + 5'(TRS_SPACING) == 5'(tag_symbol_q));
  assign one_slot      = in_slot && partner2_valid_q && (partner2_slot_q == previous_slot)
                      && (partner2_symbol_q == tag_symbol_q);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lag1_valid_q <= 1'b0;
      lag2_valid_q <= 1'b0;
    end else if (symbol_start_q) begin
      lag1_valid_q <= in_slot;
      lag2_valid_q <= one_slot;
    end
  end

  assign symbol_start    = symbol_start_q;
  assign write_slot      = write_slot_q;
  assign lag1_slot       = lag1_slot_q;
  assign lag2_slot       = lag2_slot_q;
  assign lag1_valid      = lag1_valid_q;
  assign lag2_valid      = lag2_valid_q;
  assign tag_symbol      = tag_symbol_q;
  assign tag_slot        = tag_slot_q;
  assign shadow_n_id     = n_id_q;
  assign shadow_ici_coef = ici_coef_q;

  // ==========================================================================
  // RE classification
  // ==========================================================================
  // The offset counts REs from the pilot comb, so phase 3 is a lower
  // neighbour, phase 0 a pilot and phase 1 the upper neighbour that completes
  // it. With k0 = 3 the last pilot sits on the last subcarrier and is sent
  // one cycle after it with a zero upper neighbour.
  logic [1:0] phase;
  logic       in_span;
  logic       capture_lower;
  logic       capture_centre;
  logic       complete_pilot;
  logic       last_centre;

  assign phase          = fft_first ? 2'(3'd4 - 3'(k0)) : offset_q[1:0];
  assign in_span        = fft_first ? k0 == 2'd0 : !offset_q[12];
  assign capture_lower  = accept_symbol && phase == 2'd3;
  assign capture_centre = accept_symbol && phase == 2'd0 && in_span;
  assign complete_pilot = accept_symbol && phase == 2'd1 && in_span;
  assign last_centre    = last_re && phase == 2'd0;

  // ==========================================================================
  // Input register
  // ==========================================================================
  // The RE is registered at the port, and every wide capture works from this
  // register. Each antenna and the pilot counter register their own copy of
  // the RE class, so no flag drives more than one group of loads.
  logic [95:0] data_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      data_q <= '0;
    end else begin
      data_q <= fft_data;
    end
  end

  // ==========================================================================
  // Pilot and neighbour capture
  // ==========================================================================
  // Pilot 0 has no lower neighbour when k0 = 0. The flag is set with the first
  // RE and cleared by the first pilot sent.
  logic [ANTENNAS-1:0][23:0] pilot_data_q;
  logic [ANTENNAS-1:0][25:0] neighbour_diff_q;

  for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_antenna
    logic        lower_copy_q;
    logic        centre_copy_q;
    logic        complete_copy_q;
    logic        last_copy_q;
    logic        pending_copy_q;
    logic        missing_copy_q;
    logic [23:0] lower_q;
    logic [23:0] centre_q;
    logic        send;
    logic [23:0] sample;
    logic [23:0] upper;
    logic [23:0] lower;
    logic [12:0] difference_real;
    logic [12:0] difference_imag;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        lower_copy_q    <= 1'b0;
        centre_copy_q   <= 1'b0;
        complete_copy_q <= 1'b0;
        last_copy_q     <= 1'b0;
        pending_copy_q  <= 1'b0;
        missing_copy_q  <= RESET_K0 == 2'd0;
      end else begin
        lower_copy_q    <= capture_lower;
        centre_copy_q   <= capture_centre;
        complete_copy_q <= complete_pilot;
        last_copy_q     <= last_centre;
        pending_copy_q  <= last_copy_q;
        if (accept_first) begin
          missing_copy_q <= k0 == 2'd0;
        end else if (send) begin
          missing_copy_q <= 1'b0;
        end
      end
    end

    assign send            = complete_copy_q || pending_copy_q;
    assign sample          = data_q[24*antenna +: 24];
    assign upper           = pending_copy_q ? 24'd0 : sample;
    assign lower           = missing_copy_q ? 24'd0 : lower_q;
    assign difference_real = 13'(signed'(upper[23:12])) - 13'(signed'(lower[23:12]));
    assign difference_imag = 13'(signed'(upper[11:0]))  - 13'(signed'(lower[11:0]));

    // Capture clocks
    logic lower_clock_enable;
    logic centre_clock_enable;
    logic pilot_clock_enable;
    logic lower_clk;
    logic centre_clk;
    logic pilot_clk;

    assign lower_clock_enable  = !core_rst_n || lower_copy_q;
    assign centre_clock_enable = !core_rst_n || centre_copy_q;
    assign pilot_clock_enable  = !core_rst_n || send;

    clock_gate u_gate_lower (
      .clk         (clk),
      .enable      (lower_clock_enable),
      .test_enable (test_mode),
      .gclk        (lower_clk)
    );

    clock_gate u_gate_centre (
      .clk         (clk),
      .enable      (centre_clock_enable),
      .test_enable (test_mode),
      .gclk        (centre_clk)
    );

    clock_gate u_gate_pilot (
      .clk         (clk),
      .enable      (pilot_clock_enable),
      .test_enable (test_mode),
      .gclk        (pilot_clk)
    );

    always_ff @(posedge lower_clk) begin
      if (!core_rst_n) begin
        lower_q <= '0;
      end else begin
        lower_q <= sample;
      end
    end

    always_ff @(posedge centre_clk) begin
      if (!core_rst_n) begin
        centre_q <= '0;
      end else begin
        centre_q <= sample;
      end
    end

    always_ff @(posedge pilot_clk) begin
      if (!core_rst_n) begin
        pilot_data_q[antenna]     <= '0;
        neighbour_diff_q[antenna] <= '0;
      end else begin
        pilot_data_q[antenna]     <= centre_q;
        neighbour_diff_q[antenna] <= {difference_real, difference_imag};
      end
    end
  end

  // ==========================================================================
  // Pilot counter
  // ==========================================================================
  logic       counter_complete_copy_q;
  logic       counter_last_copy_q;
  logic       counter_pending_copy_q;
  logic       counter_send;
  logic       pilot_valid_q;
  logic [9:0] pilot_index_q;
  logic [9:0] pilot_count_q;

  assign counter_send = counter_complete_copy_q || counter_pending_copy_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      counter_complete_copy_q <= 1'b0;
      counter_last_copy_q     <= 1'b0;
      counter_pending_copy_q  <= 1'b0;
      pilot_valid_q           <= 1'b0;
    end else begin
      counter_complete_copy_q <= complete_pilot;
      counter_last_copy_q     <= last_centre;
      counter_pending_copy_q  <= counter_last_copy_q;
      pilot_valid_q           <= counter_send;
    end
  end

  // The last pilot can be sent after ready_q has fallen.
  logic count_clock_enable;
  logic count_clk;

  assign count_clock_enable = !core_rst_n || ready_q || counter_send;

  clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_clock_enable),
    .test_enable (test_mode),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!core_rst_n) begin
      pilot_count_q <= '0;
      pilot_index_q <= '0;
    end else begin
      if (counter_send) begin
        pilot_index_q <= pilot_count_q;
        pilot_count_q <= pilot_count_q + 10'd1;
      end
      if (accept_first) begin
        pilot_count_q <= '0;
      end
    end
  end

  assign pilot_valid    = pilot_valid_q;
  assign pilot_index    = pilot_index_q;
  assign pilot_data     = pilot_data_q;
  assign neighbour_diff = neighbour_diff_q;

endmodule
