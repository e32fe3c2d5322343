// ============================================================================
// ici_ls.sv : ICI cancellation, LS estimates, words and noise
// ============================================================================

module ici_ls
  import ancud_ce_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   test_mode,
  input  logic                                   core_rst_n,

  // Symbol context
  input  logic                                   symbol_start,
  input  logic [1:0]                             write_slot,
  input  logic [7:0]                             shadow_ici_coef,

  // Pilots from ingest
  input  logic                                   pilot_valid,
  input  logic [9:0]                             pilot_index,
  input  logic [95:0]                            pilot_data,
  input  logic [103:0]                           neighbour_diff,

  // Descrambler
  input  logic [1:0]                             pilot_sign,
  output logic                                   sign_advance,

  // History write port
  output logic                                   hist_wr_en,
  output logic [1:0]                             hist_wr_slot,
  output logic [7:0]                             hist_wr_addr,
  output logic [ANTENNAS-1:0][HISTORY_BITS-1:0]  hist_wr_data,
  output logic                                   hist_sym_start,
  output logic                                   hist_sym_done,

  // Lag read port
  output logic                                   lag_rd_en,
  output logic [7:0]                             lag_rd_addr,

  // Correlator timing, words come from hist_wr_data
  output logic                                   estimate_stored,
  output logic [2:0]                             estimate_field,
  output logic                                   estimate_last,

  output logic [31:0]                            noise_power
);

  localparam int FIELD_BITS = ESTIMATE_BITS;

  // ==========================================================================
  // Pipeline clock
  // ==========================================================================
  // The stages load in every cycle but change only while pilots flow. After
  // a pilot_valid the other three antennas follow, and eleven stages later
  // total_last_q has fallen, so the gate stays open for 14 cycles after each
  // pilot_valid or symbol_start. The count starts full out of reset, because
  // read_word_q moves in the first cycle after it.
  localparam int DRAIN_CYCLES = 14;

  logic [3:0] drain_count_q;
  logic       pilot_window;
  logic       pipeline_clock_enable;
  logic       pipeline_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drain_count_q <= 4'(DRAIN_CYCLES);
    end else if (pilot_valid || symbol_start) begin
      drain_count_q <= 4'(DRAIN_CYCLES);
    end else if (drain_count_q != 4'd0) begin
      drain_count_q <= drain_count_q - 4'd1;
    end
  end

  assign pilot_window          = pilot_valid || symbol_start || drain_count_q != 4'd0;
  assign pipeline_clock_enable = !core_rst_n || pilot_window;

  clock_gate u_gate_pipeline (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (test_mode),
    .gclk        (pipeline_clk)
  );

  // ==========================================================================
  // Antenna select
  // ==========================================================================
  // A pilot holds in the ingest registers for four cycles, one per antenna.
  // pilot_valid selects antenna 0, and a shift register selects the others.
  logic [ANTENNAS-1:1] follow_q;
  logic [ANTENNAS-1:0] select;
  logic                select_valid;
  logic [1:0]          select_antenna;
  logic [23:0]         select_sample;
  logic [25:0]         select_diff;

  assign select         = {follow_q, pilot_valid};
  assign select_valid   = (|select) && !symbol_start;
  assign select_antenna = {select[3] || select[2], select[3] || select[1]};

  always_comb begin
    select_sample = '0;
    select_diff   = '0;
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      select_sample = select_sample | ({24{select[antenna]}} & pilot_data[24*antenna +: 24]);
      select_diff   = select_diff   | ({26{select[antenna]}} & neighbour_diff[26*antenna +: 26]);
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (!core_rst_n) begin
      follow_q <= '0;
    end else if (symbol_start) begin
      follow_q <= '0;
    end else begin
      follow_q <= {follow_q[ANTENNAS-2:1], pilot_valid};
    end
  end

  logic        pick_valid_q;
  logic [1:0]  pick_antenna_q;
  logic [9:0]  pick_index_q;
  logic [23:0] pick_sample_q;
  logic [25:0] pick_diff_q;

  always_ff @(posedge pipeline_clk) begin
    if (!core_rst_n) begin
      pick_valid_q   <= 1'b0;
      pick_antenna_q <= '0;
      pick_index_q   <= '0;
      pick_sample_q  <= '0;
      pick_diff_q    <= '0;
    end else begin
      pick_valid_q   <= select_valid;
      pick_antenna_q <= select_antenna;
      pick_index_q   <= pilot_index;
      pick_sample_q  <= select_sample;
      pick_diff_q    <= select_diff;
    end
  end

  // ==========================================================================
  // ICI term
  // ==========================================================================
  // The coefficient is constant through a symbol, so a local copy for each
  // component is taken a cycle after ingest latches it. The products leave
  // this stage in carry-save form.
  localparam int ROWS = 16;

  function automatic logic [41:0] carry_save_leak(input logic signed [12:0] difference,
                                                  input logic signed [7:0]  coefficient);
    logic [ROWS-1:0][20:0] rows;
    logic [20:0]           extended;
    logic [20:0]           sum_first;
    logic [20:0]           carry_first;
    logic [20:0]           sum_second;
    logic [20:0]           carry_second;

    // Rows, with the sign row negated
    extended = 21'(difference);
    rows     = '0;
    for (int index = 0; index < 7; index++) begin
      rows[index] = coefficient[index] ? extended << index : 21'd0;
    end
    rows[7] = coefficient[7] ? ~extended << 7 : 21'd0;
    rows[8] = coefficient[7] ? 21'd1 << 7 : 21'd0;

    // 16 to 8 to 4 to 2 rows
    for (int count = ROWS; count > 2; count = count / 2) begin
      for (int group = 0; group < count / 4; group++) begin
        sum_first       = rows[4*group] ^ rows[4*group+1] ^ rows[4*group+2];
        carry_first     = ((rows[4*group] & rows[4*group+1]) | (rows[4*group] & rows[4*group+2])
                        | (rows[4*group+1] & rows[4*group+2])) << 1;
        sum_second      = sum_first ^ carry_first ^ rows[4*group+3];
        carry_second    = ((sum_first & carry_first) | (sum_first & rows[4*group+3])
                        | (carry_first & rows[4*group+3])) << 1;
        rows[2*group]   = sum_second;
        rows[2*group+1] = carry_second;
      end
    end
    return {rows[1], rows[0]};
  endfunction

  logic [7:0] coefficient_real_copy_q;
  logic [7:0] coefficient_imag_copy_q;

  always_ff @(posedge pipeline_clk) begin
    if (!core_rst_n) begin
      coefficient_real_copy_q <= '0;
      coefficient_imag_copy_q <= '0;
    end else begin
      coefficient_real_copy_q <= shadow_ici_coef;
      coefficient_imag_copy_q <= shadow_ici_coef;
    end
  end

  logic        leak_valid_q;
  logic [1:0]  leak_antenna_q;
  logic [9:0]  leak_index_q;
  logic [23:0] leak_sample_q;
  logic [20:0] leak_real_sum_q;
  logic [20:0] leak_real_carry_q;
  logic [20:0] leak_imag_sum_q;
  logic [20:0] leak_imag_carry_q;

  always_ff @(posedge pipeline_clk) begin
    if (!core_rst_n) begin
      leak_valid_q      <= 1'b0;
      leak_antenna_q    <= '0;
      leak_index_q      <= '0;
      leak_sample_q     <= '0;
      leak_real_sum_q   <= '0;
      leak_real_carry_q <= '0;
      leak_imag_sum_q   <= '0;
      leak_imag_carry_q <= '0;
    end else begin
      leak_valid_q   <= pick_valid_q && !symbol_start;
      leak_antenna_q <= pick_antenna_q;
      leak_index_q   <= pick_index_q;
      leak_sample_q  <= pick_sample_q;
      {leak_real_carry_q, leak_real_sum_q} <= carry_save_leak(pick_diff_q[25:13], coefficient_real_copy_q);
      {leak_imag_carry_q, leak_imag_sum_q} <= carry_save_leak(pick_diff_q[12:0], coefficient_imag_copy_q);
    end
  end

  logic signed [20:0] leak_real;
  logic signed [20:0] leak_imag;

  assign leak_real = leak_real_sum_q + leak_real_carry_q;
  assign leak_imag = leak_imag_sum_q + leak_imag_carry_q;

  logic               ici_valid_q;
  logic [1:0]         ici_antenna_q;
  logic [9:0]         ici_index_q;
  logic signed [11:0] ici_y_real_q;
  logic signed [11:0] ici_y_imag_q;
  logic signed [13:0] ici_q_real_q;
  logic signed [13:0] ici_q_imag_q;

  always_ff @(posedge pipeline_clk) begin
    if (!core_rst_n) begin
      ici_valid_q   <= 1'b0;
      ici_antenna_q <= '0;
      ici_index_q   <= '0;
      ici_y_real_q  <= '0;
      ici_y_imag_q  <= '0;
      ici_q_real_q  <= '0;
      ici_q_imag_q  <= '0;
    end else begin
      ici_valid_q   <= leak_valid_q && !symbol_start;
      ici_antenna_q <= leak_antenna_q;
      ici_index_q   <= leak_index_q;
      ici_y_real_q  <= leak_sample_q[23:12];
      ici_y_imag_q  <= leak_sample_q[11:0];
      ici_q_real_q  <= 14'(leak_real >>> 7);
      ici_q_imag_q  <= 14'(leak_imag >>> 7);
    end
  end

  // ==========================================================================
  // Cancellation
  // ==========================================================================
  logic               cancel_valid_q;
  logic [1:0]         cancel_antenna_q;
  logic [9:0]         cancel_index_q;
  logic signed [14:0] cancel_real_q;
  logic signed [14:0] cancel_imag_q;

  always_ff @(posedge pipeline_clk) begin
    if (!core_rst_n) begin
      cancel_valid_q   <= 1'b0;
      cancel_antenna_q <= '0;
      cancel_index_q   <= '0;
      cancel_real_q    <= '0;
      cancel_imag_q    <= '0;
    end else begin
      cancel_valid_q   <= ici_valid_q && !symbol_start;
      cancel_antenna_q <= ici_antenna_q;
      cancel_index_q   <= ici_index_q;
      cancel_real_q    <= 15'(ici_y_real_q) - 15'(ici_q_real_q);
      cancel_imag_q    <= 15'(ici_y_imag_q) - 15'(ici_q_imag_q);
    end
  end

  // ==========================================================================
  // QPSK removal
  // ==========================================================================
  // The sign of the pilot is read while its four antennas pass this stage,
  // and the descrambler steps on the last antenna.
  assign sign_advance = cancel_valid_q && cancel_antenna_q == 2'd3;

  logic               term_valid_q;
  logic [1:0]         term_antenna_q;
  logic [9:0]         term_index_q;
  logic signed [15:0] term_real_real_q;
  logic signed [15:0] term_real_imag_q;
  logic signed [15:0] term_imag_imag_q;
  logic signed [15:0] term_imag_real_q;

  always_ff @(posedge pipeline_clk) begin
    if (!core_rst_n) begin
      term_valid_q     <= 1'b0;
      term_antenna_q   <= '0;
      term_index_q     <= '0;
      term_real_real_q <= '0;
      term_real_imag_q <= '0;
      term_imag_imag_q <= '0;
      term_imag_real_q <= '0;
    end else begin
      term_valid_q     <= cancel_valid_q && !symbol_start;
      term_antenna_q   <= cancel_antenna_q;
      term_index_q     <= cancel_index_q;
      term_real_real_q <= pilot_sign[0] ? -16'(cancel_real_q) : 16'(cancel_real_q);
      term_real_imag_q <= pilot_sign[1] ? -16'(cancel_imag_q) : 16'(cancel_imag_q);
      term_imag_imag_q <= pilot_sign[0] ? -16'(cancel_imag_q) : 16'(cancel_imag_q);
      term_imag_real_q <= pilot_sign[1] ? 16'(cancel_real_q) : -16'(cancel_real_q);
    end
  end

  // ==========================================================================
  // LS estimate
  // ==========================================================================
  logic signed [16:0] real_sum;
  logic signed [16:0] imag_sum;
  logic signed [15:0] real_half;
  logic signed [15:0] imag_half;
  logic        [11:0] estimate_real;
  logic        [11:0] estimate_imag;

  assign real_sum  = 17'(term_real_real_q) + 17'(term_real_imag_q);
  assign imag_sum  = 17'(term_imag_imag_q) + 17'(term_imag_real_q);
  assign real_half = 16'(real_sum >>> 1);
  assign imag_half = 16'(imag_sum >>> 1);

  always_comb begin
    if (real_half > 16'sd2047) begin
      estimate_real = 12'h7FF;
    end else if (real_half < -16'sd2048) begin
      estimate_real = 12'h800;
    end else begin
      estimate_real = real_half[11:0];
    end
    if (imag_half > 16'sd2047) begin
      estimate_imag = 12'h7FF;
    end else if (imag_half < -16'sd2048) begin
      estimate_imag = 12'h800;
    end else begin
      estimate_imag = imag_half[11:0];
    end
  end

  logic                  ls_valid_q;
  logic [1:0]            ls_antenna_q;
  logic [9:0]            ls_index_q;
  logic [FIELD_BITS-1:0] ls_estimate_q;

  always_ff @(posedge pipeline_clk) begin
    if (!core_rst_n) begin
      ls_valid_q    <= 1'b0;
      ls_antenna_q  <= '0;
      ls_index_q    <= '0;
      ls_estimate_q <= '0;
    end else begin
      ls_valid_q    <= term_valid_q && !symbol_start;
      ls_antenna_q  <= term_antenna_q;
      ls_index_q    <= term_index_q;
      ls_estimate_q <= {estimate_real, estimate_imag};
    end
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================
  // The words sit beside the history macros of their antenna, so each antenna
  // registers its own copy of the estimate and of the write controls. A field
  // written in the cycle of symbol_start is rewritten before its word is
  // stored, so the writes need no kill.
  logic pilot_done;
  logic last_pilot;

  assign pilot_done = ls_valid_q && ls_antenna_q == 2'd3;
  assign last_pilot = ls_index_q == 10'(LAST_PILOT);

  logic [ANTENNAS-1:0][FIELDS_PER_WORD-1:0][FIELD_BITS-1:0] words_q;

  for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_antenna
    logic [FIELD_BITS-1:0]      estimate_copy_q;
    logic                       write_copy_q;
    logic                       last_copy_q;
    logic [FIELDS_PER_WORD-1:0] field_copy_q;
    logic                       copy_clock_enable;
    logic                       copy_clk;

    assign copy_clock_enable = !core_rst_n || pilot_window;

    clock_gate u_gate_copy (
      .clk         (clk),
      .enable      (copy_clock_enable),
      .test_enable (test_mode),
      .gclk        (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (!core_rst_n) begin
        estimate_copy_q <= '0;
        write_copy_q    <= 1'b0;
        last_copy_q     <= 1'b0;
      end else begin
        estimate_copy_q <= {estimate_real, estimate_imag};
        write_copy_q    <= term_valid_q && !symbol_start && term_antenna_q == 2'(antenna);
        last_copy_q     <= term_index_q == 10'(LAST_PILOT);
      end
    end

    // One-hot field, stepped like field_q
    always_ff @(posedge copy_clk) begin
      if (!core_rst_n) begin
        field_copy_q <= FIELDS_PER_WORD'(1);
      end else if (symbol_start) begin
        field_copy_q <= FIELDS_PER_WORD'(1);
      end else if (pilot_done) begin
        field_copy_q <= {field_copy_q[FIELDS_PER_WORD-2:0], field_copy_q[FIELDS_PER_WORD-1]};
      end
    end

    // Word 163 has four pilots, and its fifth field repeats pilot 818.
    for (genvar field = 0; field < FIELDS_PER_WORD; field++) begin : g_field
      logic write_field;
      logic word_field_clock_enable;
      logic word_field_clk;

      if (field == FIELDS_PER_WORD - 1) begin : g_copy_field
        assign write_field = write_copy_q && (field_copy_q[field] || last_copy_q);
      end else begin : g_pilot_field
        assign write_field = write_copy_q && field_copy_q[field];
      end

      assign word_field_clock_enable = !core_rst_n || write_field;

      clock_gate u_gate_word_field (
        .clk         (clk),
        .enable      (word_field_clock_enable),
        .test_enable (test_mode),
        .gclk        (word_field_clk)
      );

      always_ff @(posedge word_field_clk) begin
        if (!core_rst_n) begin
          words_q[antenna][field] <= '0;
        end else begin
          words_q[antenna][field] <= estimate_copy_q;
        end
      end
    end
  end

  logic [2:0] field_q;
  logic [7:0] word_q;

  always_ff @(posedge pipeline_clk) begin
    if (!core_rst_n) begin
      field_q <= '0;
      word_q  <= '0;
    end else if (symbol_start) begin
      field_q <= '0;
      word_q  <= '0;
    end else begin
      if (pilot_done) begin
        if (field_q == 3'(FIELDS_PER_WORD - 1)) begin
          field_q <= '0;
          word_q  <= word_q + 8'd1;
        end else begin
          field_q <= field_q + 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      hist_wr_data[antenna] = {8'd0, words_q[antenna]};
    end
  end

  // ==========================================================================
  // History write and lag read
  // ==========================================================================
  // Every control toward the history macros leaves a register, because it
  // reaches the address and enable muxes of all sixteen macros.
  logic       stored_q;
  logic [2:0] stored_field_q;
  logic [7:0] stored_word_q;
  logic       stored_last_q;
  logic       write_q;
  logic       sym_done_q;
  logic [1:0] read_delay_q;
  logic       read_q;
  logic [7:0] read_word_q;

  always_ff @(posedge pipeline_clk) begin
    if (!core_rst_n) begin
      stored_q       <= 1'b0;
      stored_field_q <= '0;
      stored_word_q  <= '0;
      stored_last_q  <= 1'b0;
      write_q        <= 1'b0;
      sym_done_q     <= 1'b0;
      read_delay_q   <= '0;
    end else if (symbol_start) begin
      stored_q     <= 1'b0;
      write_q      <= 1'b0;
      sym_done_q   <= 1'b0;
      read_delay_q <= '0;
    end else begin
      stored_q     <= pilot_done;
      write_q      <= pilot_done && (field_q == 3'(FIELDS_PER_WORD - 1) || last_pilot);
      sym_done_q   <= write_q && stored_last_q;
      read_delay_q <= {read_delay_q[0], stored_q && stored_field_q == 3'(FIELDS_PER_WORD - 1) && !stored_last_q};
      if (pilot_done) begin
        stored_field_q <= field_q;
        stored_word_q  <= word_q;
        stored_last_q  <= last_pilot;
      end
    end
  end

  // The partners of word 0 are read in the cycle after symbol_start, and
  // those of word w + 1 three cycles after the last pilot of word w is
  // stored. The correlators have registered that pilot's fields by then, and
  // the held macro output serves the five pilots of the next word.
  always_ff @(posedge pipeline_clk) begin
    if (!core_rst_n) begin
      read_q      <= 1'b0;
      read_word_q <= '0;
    end else begin
      read_q      <= symbol_start || read_delay_q[1];
      read_word_q <= symbol_start ? 8'd0 : stored_word_q + 8'd1;
    end
  end

  assign hist_wr_en      = write_q;
  assign hist_wr_slot    = write_slot;
  assign hist_wr_addr    = stored_word_q;
  assign hist_sym_start  = symbol_start;
  assign hist_sym_done   = sym_done_q;

  assign lag_rd_en       = read_q;
  assign lag_rd_addr     = read_word_q;

  assign estimate_stored = stored_q;
  assign estimate_field  = stored_field_q;
  assign estimate_last   = stored_last_q;

  // ==========================================================================
  // Noise power
  // ==========================================================================
  // The four-deep shift register returns the same antenna's previous pilot,
  // because antennas always enter in the order 0 to 3.
  logic [ANTENNAS-1:0][FIELD_BITS-1:0] previous_q;
  logic signed [12:0] delta_real;
  logic signed [12:0] delta_imag;

  assign delta_real = 13'(signed'(ls_estimate_q[23:12])) - 13'(signed'(previous_q[0][23:12]));
  assign delta_imag = 13'(signed'(ls_estimate_q[11:0]))  - 13'(signed'(previous_q[0][11:0]));

  logic               delta_valid_q;
  logic               delta_last_q;
  logic signed [12:0] delta_real_q;
  logic signed [12:0] delta_imag_q;
  logic signed [12:0] delta_real_copy_q;
  logic signed [12:0] delta_imag_copy_q;

  logic previous_clock_enable;
  logic previous_clk;

  assign previous_clock_enable = !core_rst_n || ls_valid_q;

  clock_gate u_gate_previous (
    .clk         (clk),
    .enable      (previous_clock_enable),
    .test_enable (test_mode),
    .gclk        (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (!core_rst_n) begin
      previous_q <= '0;
    end else begin
      previous_q <= {ls_estimate_q, previous_q[ANTENNAS-1:1]};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (!core_rst_n) begin
      delta_valid_q     <= 1'b0;
      delta_last_q      <= 1'b0;
      delta_real_q      <= '0;
      delta_imag_q      <= '0;
      delta_real_copy_q <= '0;
      delta_imag_copy_q <= '0;
    end else begin
      delta_valid_q <= ls_valid_q && ls_index_q != 10'd0 && !symbol_start;
      delta_last_q  <= pilot_done && last_pilot && !symbol_start;
      delta_real_q      <= delta_real;
      delta_imag_q      <= delta_imag;
      delta_real_copy_q <= delta_real;
      delta_imag_copy_q <= delta_imag;
    end
  end

  // Squares in carry-save form
  // Every square is below 2^24, so the rows are kept modulo 2^24. The
  // difference enters twice, once from a copy that selects the rows, to split
  // its load.
  function automatic logic [47:0] carry_save_square(input logic signed [12:0] difference,
                                                    input logic signed [12:0] selector);
    logic [ROWS-1:0][23:0] rows;
    logic [23:0]           extended;
    logic [23:0]           sum_first;
    logic [23:0]           carry_first;
    logic [23:0]           sum_second;
    logic [23:0]           carry_second;

    // Rows, with the sign row negated
    extended = 24'(difference);
    rows     = '0;
    for (int index = 0; index < 12; index++) begin
      rows[index] = selector[index] ? extended << index : 24'd0;
    end
    rows[12] = selector[12] ? ~extended << 12 : 24'd0;
    rows[13] = selector[12] ? 24'd1 << 12 : 24'd0;

    // 16 to 8 to 4 to 2 rows
    for (int count = ROWS; count > 2; count = count / 2) begin
      for (int group = 0; group < count / 4; group++) begin
        sum_first       = rows[4*group] ^ rows[4*group+1] ^ rows[4*group+2];
        carry_first     = ((rows[4*group] & rows[4*group+1]) | (rows[4*group] & rows[4*group+2])
                        | (rows[4*group+1] & rows[4*group+2])) << 1;
        sum_second      = sum_first ^ carry_first ^ rows[4*group+3];
        carry_second    = ((sum_first & carry_first) | (sum_first & rows[4*group+3])
                        | (carry_first & rows[4*group+3])) << 1;
        rows[2*group]   = sum_second;
        rows[2*group+1] = carry_second;
      end
    end
    return {rows[1], rows[0]};
  endfunction

  logic        partial_valid_q;
  logic        partial_last_q;
  logic [23:0] partial_real_sum_q;
  logic [23:0] partial_real_carry_q;
  logic [23:0] partial_imag_sum_q;
  logic [23:0] partial_imag_carry_q;

  always_ff @(posedge pipeline_clk) begin
    if (!core_rst_n) begin
      partial_valid_q      <= 1'b0;
      partial_last_q       <= 1'b0;
      partial_real_sum_q   <= '0;
      partial_real_carry_q <= '0;
      partial_imag_sum_q   <= '0;
      partial_imag_carry_q <= '0;
    end else begin
      partial_valid_q <= delta_valid_q && !symbol_start;
      partial_last_q  <= delta_last_q && !symbol_start;
      {partial_real_carry_q, partial_real_sum_q} <= carry_save_square(delta_real_q, delta_real_copy_q);
      {partial_imag_carry_q, partial_imag_sum_q} <= carry_save_square(delta_imag_q, delta_imag_copy_q);
    end
  end

  logic        square_valid_q;
  logic        square_last_q;
  logic [23:0] square_real_q;
  logic [23:0] square_imag_q;

  always_ff @(posedge pipeline_clk) begin
    if (!core_rst_n) begin
      square_valid_q <= 1'b0;
      square_last_q  <= 1'b0;
      square_real_q  <= '0;
      square_imag_q  <= '0;
    end else begin
      square_valid_q <= partial_valid_q && !symbol_start;
      square_last_q  <= partial_last_q && !symbol_start;
      square_real_q  <= partial_real_sum_q + partial_real_carry_q;
      square_imag_q  <= partial_imag_sum_q + partial_imag_carry_q;
    end
  end

  // Symbol sum
  logic        pair_valid_q;
  logic        pair_last_q;
  logic [24:0] pair_q;
  logic        total_last_q;
  logic [37:0] total_q;
  logic [31:0] noise_q;

  always_ff @(posedge pipeline_clk) begin
    if (!core_rst_n) begin
      pair_valid_q <= 1'b0;
      pair_last_q  <= 1'b0;
      pair_q       <= '0;
      total_last_q <= 1'b0;
    end else begin
      pair_valid_q <= square_valid_q && !symbol_start;
      pair_last_q  <= square_last_q && !symbol_start;
      pair_q       <= 25'(square_real_q) + 25'(square_imag_q);
      total_last_q <= pair_last_q && !symbol_start;
    end
  end

  logic total_clock_enable;
  logic noise_clock_enable;
  logic total_clk;
  logic noise_clk;

  assign total_clock_enable = !core_rst_n || symbol_start || pair_valid_q;
  assign noise_clock_enable = !core_rst_n || total_last_q;

  clock_gate u_gate_total (
    .clk         (clk),
    .enable      (total_clock_enable),
    .test_enable (test_mode),
    .gclk        (total_clk)
  );

  clock_gate u_gate_noise (
    .clk         (clk),
    .enable      (noise_clock_enable),
    .test_enable (test_mode),
    .gclk        (noise_clk)
  );

  always_ff @(posedge total_clk) begin
    if (!core_rst_n) begin
      total_q <= '0;
    end else if (symbol_start) begin
      total_q <= '0;
    end else begin
      total_q <= total_q + 38'(pair_q);
    end
  end

  always_ff @(posedge noise_clk) begin
    if (!core_rst_n) begin
      noise_q <= '0;
    end else begin
      noise_q <= 32'(total_q >> 13);
    end
  end

  assign noise_power = noise_q;

endmodule
