// ============================================================================
// fft_ingest.sv : FFT port, symbol tracking and pilot capture
// ============================================================================

module fft_ingest
  import ancud_ce_pkg::*;
(
  input  logic         clk,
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
  logic [9:0]  pilot_count_q;
  logic [1:0]  k0_q;
  logic        last_pending_q;

  logic [11:0] re_index;
  logic [12:0] offset;

  assign fft_ready     = ready_q && !bist_busy && core_rst_n;
  assign accept        = fft_valid && fft_ready;
  assign accept_first  = accept && fft_first;
  assign accept_symbol = accept && (fft_first || receiving_q);

  assign re_index = accept_first ? 12'd0 : re_count_q;
  assign offset   = accept_first ? 13'd0 - 13'(k0) : offset_q;
  assign last_re  = accept_symbol && re_index == 12'(SUBCARRIERS - 1);

  assign receiving_next = accept_first || (receiving_q && !last_re);
  assign draining_next  = last_re || (draining_q && !loop_done);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_q     <= 1'b0;
      receiving_q <= 1'b0;
      draining_q  <= 1'b0;
      re_count_q  <= '0;
      offset_q    <= '0;
    end else begin
      ready_q     <= !bist_busy && (receiving_next || (!draining_next && !pass_active && !fft_strobe));
      receiving_q <= receiving_next;
      draining_q  <= draining_next;
      if (accept_symbol) begin
        re_count_q <= re_index + 12'd1;
        offset_q   <= offset + 13'd1;
      end
    end
  end

  assign ingest_busy  = receiving_q || draining_q;
  assign ingest_claim = accept_first;

  // ==========================================================================
  // Symbol context
  // ==========================================================================
  logic       symbol_start_q;
  logic [1:0] write_slot_q;
  logic       lag1_valid_q;
  logic       lag2_valid_q;
  logic [3:0] tag_symbol_q;
  logic [4:0] tag_slot_q;
  logic [9:0] n_id_q;
  logic [7:0] ici_coef_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      symbol_start_q <= 1'b0;
      write_slot_q   <= 2'd0;
      lag1_valid_q   <= 1'b0;
      lag2_valid_q   <= 1'b0;
      tag_symbol_q   <= '0;
      tag_slot_q     <= '0;
      n_id_q         <= '0;
      k0_q           <= RESET_K0;
      ici_coef_q     <= '0;
    end else begin
      symbol_start_q <= accept_first;
      if (accept_first) begin
        write_slot_q <= hist_ptr + 2'd1;
        lag1_valid_q <= hist_valid[hist_ptr];
        lag2_valid_q <= hist_valid[hist_ptr - 2'd1];
        tag_symbol_q <= fft_symbol;
        tag_slot_q   <= fft_slot;
        n_id_q       <= n_id;
        k0_q         <= k0;
        ici_coef_q   <= ici_coef[8*doppler_class +: 8];
      end
    end
  end

  assign symbol_start    = symbol_start_q;
  assign write_slot      = write_slot_q;
  assign lag1_slot       = write_slot_q - 2'd1;
  assign lag2_slot       = write_slot_q - 2'd2;
  assign lag1_valid      = lag1_valid_q;
  assign lag2_valid      = lag2_valid_q;
  assign tag_symbol      = tag_symbol_q;
  assign tag_slot        = tag_slot_q;
  assign shadow_n_id     = n_id_q;
  assign shadow_ici_coef = ici_coef_q;

  // ==========================================================================
  // Pilot and neighbour capture
  // ==========================================================================
  // The offset counts REs from the pilot comb, so phase 3 is a lower
  // neighbour, phase 0 a pilot and phase 1 the upper neighbour that completes
  // it. With k0 = 3 the last pilot sits on the last subcarrier and is sent
  // one cycle after it with a zero upper neighbour.
  logic [95:0]  lower_q;
  logic [95:0]  centre_q;
  logic         capture_lower;
  logic         capture_centre;
  logic         complete_pilot;
  logic         send_pilot;
  logic         lower_missing;
  logic [95:0]  upper;
  logic [95:0]  lower;
  logic [103:0] difference;

  assign capture_lower  = accept_symbol && offset[1:0] == 2'd3;
  assign capture_centre = accept_symbol && offset[1:0] == 2'd0 && !offset[12];
  assign complete_pilot = accept_symbol && offset[1:0] == 2'd1 && !offset[12];
  assign send_pilot     = complete_pilot || last_pending_q;
  assign lower_missing  = k0_q == 2'd0 && pilot_count_q == 10'd0;
  assign upper          = last_pending_q ? 96'd0 : fft_data;
  assign lower          = lower_missing ? 96'd0 : lower_q;

  always_comb begin
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      difference[26*antenna+13 +: 13] = 13'(signed'(upper[24*antenna+12 +: 12])) - 13'(signed'(lower[24*antenna+12 +: 12]));
      difference[26*antenna    +: 13] = 13'(signed'(upper[24*antenna    +: 12])) - 13'(signed'(lower[24*antenna    +: 12]));
    end
  end

  logic         pilot_valid_q;
  logic [9:0]   pilot_index_q;
  logic [95:0]  pilot_data_q;
  logic [103:0] neighbour_diff_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lower_q          <= '0;
      centre_q         <= '0;
      pilot_count_q    <= '0;
      last_pending_q   <= 1'b0;
      pilot_valid_q    <= 1'b0;
      pilot_index_q    <= '0;
      pilot_data_q     <= '0;
      neighbour_diff_q <= '0;
    end else begin
      if (capture_lower) begin
        lower_q <= fft_data;
      end
      if (capture_centre) begin
        centre_q <= fft_data;
      end
      last_pending_q <= last_re && offset[1:0] == 2'd0;
      pilot_valid_q  <= send_pilot;
      if (send_pilot) begin
        pilot_index_q    <= pilot_count_q;
        pilot_data_q     <= centre_q;
        neighbour_diff_q <= difference;
        pilot_count_q    <= pilot_count_q + 10'd1;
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
