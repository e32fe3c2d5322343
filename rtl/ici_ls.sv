// ============================================================================
// ici_ls.sv : ICI cancellation, LS estimates, words and noise
// ============================================================================

module ici_ls
  import ancud_ce_pkg::*;
(
  input  logic                                   clk,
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
  // Antenna sequencing
  // ==========================================================================
  // A pilot holds in the ingest registers for four cycles, one per antenna.
  logic       running_q;
  logic [1:0] antenna_q;
  logic       select_valid;
  logic [1:0] select_antenna;

  assign select_valid   = (pilot_valid || running_q) && !symbol_start;
  assign select_antenna = pilot_valid ? 2'd0 : antenna_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      running_q <= 1'b0;
      antenna_q <= '0;
    end else if (symbol_start) begin
      running_q <= 1'b0;
      antenna_q <= '0;
    end else if (select_valid) begin
      running_q <= select_antenna != 2'd3;
      antenna_q <= select_antenna + 2'd1;
    end
  end

  // ==========================================================================
  // ICI term
  // ==========================================================================
  logic signed [7:0]  coefficient;
  logic signed [12:0] diff_real;
  logic signed [12:0] diff_imag;
  logic signed [20:0] leak_real;
  logic signed [20:0] leak_imag;

  assign coefficient = shadow_ici_coef;
  assign diff_real   = neighbour_diff[26*select_antenna+13 +: 13];
  assign diff_imag   = neighbour_diff[26*select_antenna    +: 13];
  assign leak_real   = coefficient * diff_real;
  assign leak_imag   = coefficient * diff_imag;

  logic               ici_valid_q;
  logic [1:0]         ici_antenna_q;
  logic [9:0]         ici_index_q;
  logic signed [11:0] ici_y_real_q;
  logic signed [11:0] ici_y_imag_q;
  logic signed [13:0] ici_q_real_q;
  logic signed [13:0] ici_q_imag_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ici_valid_q   <= 1'b0;
      ici_antenna_q <= '0;
      ici_index_q   <= '0;
      ici_y_real_q  <= '0;
      ici_y_imag_q  <= '0;
      ici_q_real_q  <= '0;
      ici_q_imag_q  <= '0;
    end else begin
      ici_valid_q   <= select_valid;
      ici_antenna_q <= select_antenna;
      ici_index_q   <= pilot_index;
      ici_y_real_q  <= pilot_data[24*select_antenna+12 +: 12];
      ici_y_imag_q  <= pilot_data[24*select_antenna    +: 12];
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

  always_ff @(posedge clk) begin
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
  // LS with QPSK removal
  // ==========================================================================
  logic signed [16:0] real_term;
  logic signed [16:0] imag_term;
  logic signed [16:0] real_sum;
  logic signed [16:0] imag_sum;
  logic signed [15:0] real_half;
  logic signed [15:0] imag_half;
  logic        [11:0] estimate_real;
  logic        [11:0] estimate_imag;

  assign real_term = pilot_sign[0] ? -17'(cancel_real_q) : 17'(cancel_real_q);
  assign imag_term = pilot_sign[1] ? -17'(cancel_imag_q) : 17'(cancel_imag_q);
  assign real_sum  = real_term + imag_term;
  assign imag_sum  = (pilot_sign[0] ? -17'(cancel_imag_q) : 17'(cancel_imag_q))
                   - (pilot_sign[1] ? -17'(cancel_real_q) : 17'(cancel_real_q));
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

  assign sign_advance = cancel_valid_q && cancel_antenna_q == 2'd3;

  logic                  ls_valid_q;
  logic [1:0]            ls_antenna_q;
  logic [9:0]            ls_index_q;
  logic [FIELD_BITS-1:0] ls_estimate_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ls_valid_q    <= 1'b0;
      ls_antenna_q  <= '0;
      ls_index_q    <= '0;
      ls_estimate_q <= '0;
    end else begin
      ls_valid_q    <= cancel_valid_q && !symbol_start;
      ls_antenna_q  <= cancel_antenna_q;
      ls_index_q    <= cancel_index_q;
      ls_estimate_q <= {estimate_real, estimate_imag};
    end
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================
  logic [ANTENNAS-1:0][FIELDS_PER_WORD-1:0][FIELD_BITS-1:0] words_q;
  logic [2:0] field_q;
  logic [7:0] word_q;
  logic       pilot_done;
  logic       last_pilot;

  assign pilot_done = ls_valid_q && ls_antenna_q == 2'd3;
  assign last_pilot = ls_index_q == 10'(LAST_PILOT);

  // Word 163 has four pilots, and its fifth field repeats pilot 818.
  for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_antenna
    for (genvar field = 0; field < FIELDS_PER_WORD; field++) begin : g_field
      logic write_field;

      assign write_field = ls_valid_q && ls_antenna_q == 2'(antenna)
                        && (field_q == 3'(field) || (last_pilot && field == FIELDS_PER_WORD - 1));

      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          words_q[antenna][field] <= '0;
        end else if (write_field && !symbol_start) begin
          words_q[antenna][field] <= ls_estimate_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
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
  logic       stored_q;
  logic [2:0] stored_field_q;
  logic [7:0] stored_word_q;
  logic       stored_last_q;
  logic       sym_done_q;
  logic [2:0] read_delay_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stored_q       <= 1'b0;
      stored_field_q <= '0;
      stored_word_q  <= '0;
      stored_last_q  <= 1'b0;
      sym_done_q     <= 1'b0;
      read_delay_q   <= '0;
    end else if (symbol_start) begin
      stored_q     <= 1'b0;
      sym_done_q   <= 1'b0;
      read_delay_q <= '0;
    end else begin
      stored_q     <= pilot_done;
      sym_done_q   <= hist_wr_en && stored_last_q;
      read_delay_q <= {read_delay_q[1:0], stored_q && stored_field_q == 3'(FIELDS_PER_WORD - 1) && !stored_last_q};
      if (pilot_done) begin
        stored_field_q <= field_q;
        stored_word_q  <= word_q;
        stored_last_q  <= last_pilot;
      end
    end
  end

  assign hist_wr_en      = stored_q && (stored_field_q == 3'(FIELDS_PER_WORD - 1) || stored_last_q);
  assign hist_wr_slot    = write_slot;
  assign hist_wr_addr    = stored_word_q;
  assign hist_sym_start  = symbol_start;
  assign hist_sym_done   = sym_done_q;

  // The partners of word w are read at the start of the symbol (w = 0) or in
  // the last phase of the correlator's use of word w - 1, so the held macro
  // output serves the five pilots of each word.
  assign lag_rd_en       = symbol_start || read_delay_q[2];
  assign lag_rd_addr     = symbol_start ? 8'd0 : stored_word_q + 8'd1;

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
  logic               square_valid_q;
  logic               square_last_q;
  logic        [23:0] square_real_q;
  logic        [23:0] square_imag_q;
  logic               total_last_q;
  logic        [37:0] total_q;
  logic        [31:0] noise_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      previous_q     <= '0;
      delta_valid_q  <= 1'b0;
      delta_last_q   <= 1'b0;
      delta_real_q   <= '0;
      delta_imag_q   <= '0;
      square_valid_q <= 1'b0;
      square_last_q  <= 1'b0;
      square_real_q  <= '0;
      square_imag_q  <= '0;
      total_last_q   <= 1'b0;
      total_q        <= '0;
      noise_q        <= '0;
    end else begin
      if (ls_valid_q) begin
        previous_q <= {ls_estimate_q, previous_q[ANTENNAS-1:1]};
      end
      delta_valid_q  <= ls_valid_q && ls_index_q != 10'd0 && !symbol_start;
      delta_last_q   <= pilot_done && last_pilot && !symbol_start;
      delta_real_q   <= delta_real;
      delta_imag_q   <= delta_imag;

      square_valid_q <= delta_valid_q && !symbol_start;
      square_last_q  <= delta_last_q && !symbol_start;
      square_real_q  <= 24'(delta_real_q * delta_real_q);
      square_imag_q  <= 24'(delta_imag_q * delta_imag_q);

      total_last_q   <= square_last_q && !symbol_start;
      if (symbol_start) begin
        total_q <= '0;
      end else if (square_valid_q) begin
        total_q <= total_q + 38'(square_real_q) + 38'(square_imag_q);
      end

      if (total_last_q) begin
        noise_q <= 32'(total_q >> 13);
      end
    end
  end

  assign noise_power = noise_q;

endmodule
