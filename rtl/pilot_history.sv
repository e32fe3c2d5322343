// ============================================================================
// pilot_history.sv : pilot history macros and lane read select
// ============================================================================

module pilot_history
  import ancud_ce_pkg::*;
#(
  parameter int LANES = 2
)
(
  input  logic                                   clk,
  input  logic                                   test_mode,
  input  logic                                   core_rst_n,

  // Write port
  input  logic                                   hist_wr_en,
  input  logic [1:0]                             hist_wr_slot,
  input  logic [7:0]                             hist_wr_addr,
  input  logic [ANTENNAS-1:0][HISTORY_BITS-1:0]  hist_wr_data,
  input  logic                                   hist_sym_start,
  input  logic                                   hist_sym_done,
  input  logic [4:0]                             tag_slot,
  input  logic [3:0]                             tag_symbol,

  // Lag read port
  input  logic                                   lag_rd_en,
  input  logic [7:0]                             lag_rd_addr,
  input  logic [1:0]                             lag1_slot,
  input  logic [1:0]                             lag2_slot,
  output logic [ANTENNAS-1:0][HISTORY_BITS-1:0]  lag1_data,
  output logic [ANTENNAS-1:0][HISTORY_BITS-1:0]  lag2_data,

  // Symbol state
  input  logic                                   bist_start,
  output logic [HISTORY_SLOTS-1:0]               hist_valid,
  output logic [1:0]                             hist_ptr,
  output logic [HISTORY_SLOTS-1:0][4:0]          hist_slot_tag,
  output logic [HISTORY_SLOTS-1:0][3:0]          hist_symbol_tag,

  // Pass read port
  input  logic [LANES-1:0]                       pass_rd_en,
  input  logic [LANES-1:0]                       pass_rd_ant,
  input  logic [LANES-1:0][7:0]                  pass_rd_addr,
  input  logic [LANES-1:0][2:0]                  pass_rd_field,
  input  logic [1:0]                             pass_old_slot,
  input  logic [1:0]                             pass_new_slot,
  output logic [LANES-1:0]                       h_valid,
  output logic [LANES-1:0][ESTIMATE_BITS-1:0]    h_old,
  output logic [LANES-1:0][ESTIMATE_BITS-1:0]    h_new,

  // BIST collars
  input  logic                                   bist_sel,
  input  logic                                   bist_ce,
  input  logic                                   bist_we,
  input  logic [7:0]                             bist_addr,
  input  logic                                   bist_wdata,
  output logic [HISTORY_MACROS-1:0]              bist_all0,
  output logic [HISTORY_MACROS-1:0]              bist_all1
);

  localparam int APL = ANTENNAS / LANES;

  // ==========================================================================
  // Slot pointer and valid flags
  // ==========================================================================
  logic [1:0] fill_slot;

  assign fill_slot = hist_ptr + 2'd1;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hist_ptr   <= 2'd3;
      hist_valid <= '0;
    end else if (bist_start) begin
      hist_ptr   <= 2'd3;
      hist_valid <= '0;
    end else if (hist_sym_done) begin
      hist_ptr              <= fill_slot;
      hist_valid[fill_slot] <= 1'b1;
    end else if (hist_sym_start) begin
      hist_valid[fill_slot] <= 1'b0;
    end
  end

  // Tags mean something only while the slot's valid flag is set
  logic tag_clock_enable;
  logic tag_clk;

  assign tag_clock_enable = !core_rst_n || hist_sym_start;

  clock_gate u_gate_tag (
    .clk         (clk),
    .enable      (tag_clock_enable),
    .test_enable (test_mode),
    .gclk        (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (!core_rst_n) begin
      hist_slot_tag   <= '0;
      hist_symbol_tag <= '0;
    end else begin
      hist_slot_tag[fill_slot]   <= tag_slot;
      hist_symbol_tag[fill_slot] <= tag_symbol;
    end
  end

  // ==========================================================================
  // Macro port arbitration
  // ==========================================================================
  // The write, lag and pass users never meet on one macro (see the access
  // rules at the end), so each macro input is a plain AND-OR of the three.
  logic [HISTORY_MACROS-1:0]                    macro_ce;
  logic [HISTORY_MACROS-1:0]                    macro_we;
  logic [HISTORY_MACROS-1:0][7:0]               macro_addr;
  logic [HISTORY_MACROS-1:0][HISTORY_BITS-1:0]  macro_rdata;
  logic [ANTENNAS-1:0]                          pass_pick;

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
    localparam int LANE = a / APL;

    if (APL == 1) begin : g_single
      assign pass_pick[a] = pass_rd_en[LANE];
    end else begin : g_shared
      assign pass_pick[a] = pass_rd_en[LANE] && (pass_rd_ant[LANE] == 1'(a % APL));
    end

    for (genvar s = 0; s < HISTORY_SLOTS; s++) begin : g_slot
      localparam int INDEX = HISTORY_SLOTS * a + s;

      logic write_hit;
      logic lag_hit;
      logic pass_hit;

      assign write_hit = hist_wr_en && (hist_wr_slot == 2'(s));
      assign lag_hit   = lag_rd_en && ((lag1_slot == 2'(s)) || (lag2_slot == 2'(s)));
      assign pass_hit  = pass_pick[a] && ((pass_old_slot == 2'(s)) || (pass_new_slot == 2'(s)));

      assign macro_ce[INDEX]   = write_hit || lag_hit || pass_hit;
      assign macro_we[INDEX]   = write_hit;
      assign macro_addr[INDEX] = ({8{write_hit}} & hist_wr_addr)
                               | ({8{lag_hit}} & lag_rd_addr)
                               | ({8{pass_hit}} & pass_rd_addr[LANE]);
    end
  end

  // ==========================================================================
  // History macros
  // ==========================================================================

  sram_256x128 u_hist_a0_s0 (
    .clk        (clk),
    .func_ce    (macro_ce[0]),
    .func_we    (macro_we[0]),
    .func_addr  (macro_addr[0]),
    .func_wdata (hist_wr_data[0]),
    .rdata      (macro_rdata[0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[0]),
    .bist_all1  (bist_all1[0])
  );

  sram_256x128 u_hist_a0_s1 (
    .clk        (clk),
    .func_ce    (macro_ce[1]),
    .func_we    (macro_we[1]),
    .func_addr  (macro_addr[1]),
    .func_wdata (hist_wr_data[0]),
    .rdata      (macro_rdata[1]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[1]),
    .bist_all1  (bist_all1[1])
  );

  sram_256x128 u_hist_a0_s2 (
    .clk        (clk),
    .func_ce    (macro_ce[2]),
    .func_we    (macro_we[2]),
    .func_addr  (macro_addr[2]),
    .func_wdata (hist_wr_data[0]),
    .rdata      (macro_rdata[2]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[2]),
    .bist_all1  (bist_all1[2])
  );

  sram_256x128 u_hist_a0_s3 (
    .clk        (clk),
    .func_ce    (macro_ce[3]),
    .func_we    (macro_we[3]),
    .func_addr  (macro_addr[3]),
    .func_wdata (hist_wr_data[0]),
    .rdata      (macro_rdata[3]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[3]),
    .bist_all1  (bist_all1[3])
  );

  sram_256x128 u_hist_a1_s0 (
    .clk        (clk),
    .func_ce    (macro_ce[4]),
    .func_we    (macro_we[4]),
    .func_addr  (macro_addr[4]),
    .func_wdata (hist_wr_data[1]),
    .rdata      (macro_rdata[4]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[4]),
    .bist_all1  (bist_all1[4])
  );

  sram_256x128 u_hist_a1_s1 (
    .clk        (clk),
    .func_ce    (macro_ce[5]),
    .func_we    (macro_we[5]),
    .func_addr  (macro_addr[5]),
    .func_wdata (hist_wr_data[1]),
    .rdata      (macro_rdata[5]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[5]),
    .bist_all1  (bist_all1[5])
  );

  sram_256x128 u_hist_a1_s2 (
    .clk        (clk),
    .func_ce    (macro_ce[6]),
    .func_we    (macro_we[6]),
    .func_addr  (macro_addr[6]),
    .func_wdata (hist_wr_data[1]),
    .rdata      (macro_rdata[6]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[6]),
    .bist_all1  (bist_all1[6])
  );

  sram_256x128 u_hist_a1_s3 (
    .clk        (clk),
    .func_ce    (macro_ce[7]),
    .func_we    (macro_we[7]),
    .func_addr  (macro_addr[7]),
    .func_wdata (hist_wr_data[1]),
    .rdata      (macro_rdata[7]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[7]),
    .bist_all1  (bist_all1[7])
  );

  sram_256x128 u_hist_a2_s0 (
    .clk        (clk),
    .func_ce    (macro_ce[8]),
    .func_we    (macro_we[8]),
    .func_addr  (macro_addr[8]),
    .func_wdata (hist_wr_data[2]),
    .rdata      (macro_rdata[8]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[8]),
    .bist_all1  (bist_all1[8])
  );

  sram_256x128 u_hist_a2_s1 (
    .clk        (clk),
    .func_ce    (macro_ce[9]),
    .func_we    (macro_we[9]),
    .func_addr  (macro_addr[9]),
    .func_wdata (hist_wr_data[2]),
    .rdata      (macro_rdata[9]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[9]),
    .bist_all1  (bist_all1[9])
  );

  sram_256x128 u_hist_a2_s2 (
    .clk        (clk),
    .func_ce    (macro_ce[10]),
    .func_we    (macro_we[10]),
    .func_addr  (macro_addr[10]),
    .func_wdata (hist_wr_data[2]),
    .rdata      (macro_rdata[10]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[10]),
    .bist_all1  (bist_all1[10])
  );

  sram_256x128 u_hist_a2_s3 (
    .clk        (clk),
    .func_ce    (macro_ce[11]),
    .func_we    (macro_we[11]),
    .func_addr  (macro_addr[11]),
    .func_wdata (hist_wr_data[2]),
    .rdata      (macro_rdata[11]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[11]),
    .bist_all1  (bist_all1[11])
  );

  sram_256x128 u_hist_a3_s0 (
    .clk        (clk),
    .func_ce    (macro_ce[12]),
    .func_we    (macro_we[12]),
    .func_addr  (macro_addr[12]),
    .func_wdata (hist_wr_data[3]),
    .rdata      (macro_rdata[12]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[12]),
    .bist_all1  (bist_all1[12])
  );

  sram_256x128 u_hist_a3_s1 (
    .clk        (clk),
    .func_ce    (macro_ce[13]),
    .func_we    (macro_we[13]),
    .func_addr  (macro_addr[13]),
    .func_wdata (hist_wr_data[3]),
    .rdata      (macro_rdata[13]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[13]),
    .bist_all1  (bist_all1[13])
  );

  sram_256x128 u_hist_a3_s2 (
    .clk        (clk),
    .func_ce    (macro_ce[14]),
    .func_we    (macro_we[14]),
    .func_addr  (macro_addr[14]),
    .func_wdata (hist_wr_data[3]),
    .rdata      (macro_rdata[14]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[14]),
    .bist_all1  (bist_all1[14])
  );

  sram_256x128 u_hist_a3_s3 (
    .clk        (clk),
    .func_ce    (macro_ce[15]),
    .func_we    (macro_we[15]),
    .func_addr  (macro_addr[15]),
    .func_wdata (hist_wr_data[3]),
    .rdata      (macro_rdata[15]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[15]),
    .bist_all1  (bist_all1[15])
  );

  // ==========================================================================
  // Lag read data
  // ==========================================================================
  // Every antenna channel keeps its own one-hot slot picks, which hold the
  // read word until the next lag read.
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_lag
    logic [HISTORY_SLOTS-1:0] lag1_pick_copy;
    logic [HISTORY_SLOTS-1:0] lag2_pick_copy;
    logic [HISTORY_BITS-1:0]  lag1_word;
    logic [HISTORY_BITS-1:0]  lag2_word;

    logic lag_pick_clock_enable;
    logic lag_pick_clk;

    assign lag_pick_clock_enable = !core_rst_n || lag_rd_en;

    clock_gate u_gate_lag_pick (
      .clk         (clk),
      .enable      (lag_pick_clock_enable),
      .test_enable (test_mode),
      .gclk        (lag_pick_clk)
    );

    always_ff @(posedge lag_pick_clk) begin
      if (!core_rst_n) begin
        lag1_pick_copy <= '0;
        lag2_pick_copy <= '0;
      end else begin
        for (int s = 0; s < HISTORY_SLOTS; s++) begin
          lag1_pick_copy[s] <= (lag1_slot == 2'(s));
          lag2_pick_copy[s] <= (lag2_slot == 2'(s));
        end
      end
    end

    always_comb begin
      lag1_word = '0;
      lag2_word = '0;
      for (int s = 0; s < HISTORY_SLOTS; s++) begin
        lag1_word |= {HISTORY_BITS{lag1_pick_copy[s]}} & macro_rdata[HISTORY_SLOTS * a + s];
        lag2_word |= {HISTORY_BITS{lag2_pick_copy[s]}} & macro_rdata[HISTORY_SLOTS * a + s];
      end
    end

    assign lag1_data[a] = lag1_word;
    assign lag2_data[a] = lag2_word;
  end

  // ==========================================================================
  // Pass read select
  // ==========================================================================
  // The 4:1 symbol select and the 5:1 word select are one 20-way AND-OR in
  // each antenna channel. Its picks are one-hot by slot and field and stay
  // zero unless the lane reads this antenna, so the lane register only ORs
  // its antennas, and it loads in every cycle with h_valid marking a read.
  // Each pick drives the 24 gates of one estimate.
  localparam int PICKS = HISTORY_SLOTS * FIELDS_PER_WORD;

  logic [ANTENNAS-1:0][ESTIMATE_BITS-1:0]  old_estimate;
  logic [ANTENNAS-1:0][ESTIMATE_BITS-1:0]  new_estimate;

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_channel
    localparam int LANE = a / APL;

    logic [FIELDS_PER_WORD-1:0] field_hit;
    logic [PICKS-1:0]           old_pick_copy;
    logic [PICKS-1:0]           new_pick_copy;
    logic [ESTIMATE_BITS-1:0]   old_channel;
    logic [ESTIMATE_BITS-1:0]   new_channel;

    // Field codes 5 to 7 never occur and select field 4
    for (genvar f = 0; f < FIELDS_PER_WORD; f++) begin : g_field
      if (f == FIELDS_PER_WORD - 1) begin : g_top
        assign field_hit[f] = (pass_rd_field[LANE] >= 3'(f));
      end else begin : g_low
        assign field_hit[f] = (pass_rd_field[LANE] == 3'(f));
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        old_pick_copy <= '0;
        new_pick_copy <= '0;
      end else begin
        for (int s = 0; s < HISTORY_SLOTS; s++) begin
          for (int f = 0; f < FIELDS_PER_WORD; f++) begin
            old_pick_copy[FIELDS_PER_WORD * s + f] <= pass_pick[a] && field_hit[f] && (pass_old_slot == 2'(s));
            new_pick_copy[FIELDS_PER_WORD * s + f] <= pass_pick[a] && field_hit[f] && (pass_new_slot == 2'(s));
          end
        end
      end
    end

    always_comb begin
      old_channel = '0;
      new_channel = '0;
      for (int s = 0; s < HISTORY_SLOTS; s++) begin
        for (int f = 0; f < FIELDS_PER_WORD; f++) begin
          old_channel |= {ESTIMATE_BITS{old_pick_copy[FIELDS_PER_WORD * s + f]}}
                         & macro_rdata[HISTORY_SLOTS * a + s][ESTIMATE_BITS * f +: ESTIMATE_BITS];
          new_channel |= {ESTIMATE_BITS{new_pick_copy[FIELDS_PER_WORD * s + f]}}
                         & macro_rdata[HISTORY_SLOTS * a + s][ESTIMATE_BITS * f +: ESTIMATE_BITS];
        end
      end
    end

    assign old_estimate[a] = old_channel;
    assign new_estimate[a] = new_channel;
  end

  // ==========================================================================
  // Interpolation registers
  // ==========================================================================
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic                      read_q;
    logic [ESTIMATE_BITS-1:0]  old_lane;
    logic [ESTIMATE_BITS-1:0]  new_lane;

    always_comb begin
      old_lane = '0;
      new_lane = '0;
      for (int a = APL * j; a < APL * (j + 1); a++) begin
        old_lane |= old_estimate[a];
        new_lane |= new_estimate[a];
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        read_q     <= 1'b0;
        h_valid[j] <= 1'b0;
        h_old[j]   <= '0;
        h_new[j]   <= '0;
      end else begin
        read_q     <= pass_rd_en[j];
        h_valid[j] <= read_q;
        h_old[j]   <= old_lane;
        h_new[j]   <= new_lane;
      end
    end
  end

  // ==========================================================================
  // Access rules
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      pass_apart_from_ingest: assert (!((|pass_rd_en) && (hist_wr_en || lag_rd_en)));
      lag_apart_from_fill:    assert (!(lag_rd_en && ((lag1_slot == fill_slot) || (lag2_slot == fill_slot))));
      write_to_fill_slot:     assert (!(hist_wr_en && (hist_wr_slot != fill_slot)));
      bist_only_when_idle:    assert (!(bist_sel && (hist_wr_en || lag_rd_en || (|pass_rd_en))));
    end
  end

endmodule
