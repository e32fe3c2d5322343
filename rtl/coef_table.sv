// ============================================================================
// coef_table.sv : time weight banks and symbol prefetch
// ============================================================================

module coef_table
  import ancud_ce_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  core_rst_n,

  // Pass fetch
  input  logic [5:0]            pass_bin,
  input  logic                  coef_fetch,
  input  logic [3:0]            coef_entry,
  input  logic                  coef_mirror,
  input  logic                  coef_load,
  output logic [COEF_BITS-1:0]  coef_word,

  // Table window
  input  logic                  tbl_req,
  input  logic                  tbl_we,
  input  logic [1:0]            tbl_sel,
  input  logic [9:0]            tbl_addr,
  input  logic [COEF_BITS-1:0]  tbl_wdata,
  output logic [COEF_BITS-1:0]  tbl_rdata,

  // BIST collars
  input  logic                  bist_sel,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_wdata,
  output logic [3:0]            bist_all0,
  output logic [3:0]            bist_all1
);

  localparam int BANKS = 4;

  // ==========================================================================
  // Bank requests
  // ==========================================================================
  logic                             table_hit;
  logic [1:0]                       fetch_bank;
  logic [7:0]                       fetch_row;
  logic [BANKS-1:0]                 bank_ce;
  logic [BANKS-1:0]                 bank_we;
  logic [BANKS-1:0][7:0]            bank_addr;
  logic [BANKS-1:0][COEF_BITS-1:0]  bank_rdata;

  // Word address bin * 16 + entry splits into bank bin[5:4] and row
  // {bin[3:0], entry}
  assign table_hit  = tbl_req && (tbl_sel == TABLE_COEF);
  assign fetch_bank = pass_bin[5:4];
  assign fetch_row  = {pass_bin[3:0], coef_entry};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic table_pick;
    logic fetch_pick;

    assign table_pick = table_hit && (tbl_addr[9:8] == 2'(b));
    assign fetch_pick = coef_fetch && (fetch_bank == 2'(b));

    assign bank_ce[b]   = table_pick || fetch_pick;
    assign bank_we[b]   = table_pick && tbl_we;
    assign bank_addr[b] = table_pick ? tbl_addr[7:0] : fetch_row;
  end

  // ==========================================================================
  // Coefficient macros
  // ==========================================================================
  sram_256x64 u_coef_b0 (
    .clk        (clk),
    .func_ce    (bank_ce[0]),
    .func_we    (bank_we[0]),
    .func_addr  (bank_addr[0]),
    .func_wdata (tbl_wdata),
    .rdata      (bank_rdata[0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[0]),
    .bist_all1  (bist_all1[0])
  );

  sram_256x64 u_coef_b1 (
    .clk        (clk),
    .func_ce    (bank_ce[1]),
    .func_we    (bank_we[1]),
    .func_addr  (bank_addr[1]),
    .func_wdata (tbl_wdata),
    .rdata      (bank_rdata[1]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[1]),
    .bist_all1  (bist_all1[1])
  );

  sram_256x64 u_coef_b2 (
    .clk        (clk),
    .func_ce    (bank_ce[2]),
    .func_we    (bank_we[2]),
    .func_addr  (bank_addr[2]),
    .func_wdata (tbl_wdata),
    .rdata      (bank_rdata[2]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[2]),
    .bist_all1  (bist_all1[2])
  );

  sram_256x64 u_coef_b3 (
    .clk        (clk),
    .func_ce    (bank_ce[3]),
    .func_we    (bank_we[3]),
    .func_addr  (bank_addr[3]),
    .func_wdata (tbl_wdata),
    .rdata      (bank_rdata[3]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[3]),
    .bist_all1  (bist_all1[3])
  );

  // ==========================================================================
  // Bank read select
  // ==========================================================================
  // Fetches and table reads never meet, so one 4:1 bank select serves both.
  // The select is one-hot with a copy for each half word.
  localparam int HALF_BITS = COEF_BITS / 2;

  logic                  fetch_q;
  logic                  fetch_mirror_q;
  logic                  table_read_q;
  logic [1:0]            read_bank;
  logic [COEF_BITS-1:0]  read_word;

  assign read_bank = table_hit ? tbl_addr[9:8] : fetch_bank;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fetch_q        <= 1'b0;
      fetch_mirror_q <= 1'b0;
      table_read_q   <= 1'b0;
    end else begin
      fetch_q        <= coef_fetch;
      fetch_mirror_q <= coef_mirror;
      table_read_q   <= table_hit && !tbl_we;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [BANKS-1:0]     bank_pick_copy;
    logic [HALF_BITS-1:0] half_word;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        bank_pick_copy <= '0;
      end else begin
        for (int b = 0; b < BANKS; b++) begin
          bank_pick_copy[b] <= (read_bank == 2'(b));
        end
      end
    end

    always_comb begin
      half_word = '0;
      for (int b = 0; b < BANKS; b++) begin
        half_word |= {HALF_BITS{bank_pick_copy[b]}} & bank_rdata[b][HALF_BITS * half +: HALF_BITS];
      end
    end

    assign read_word[HALF_BITS * half +: HALF_BITS] = half_word;
  end

  // Read data is zero unless the previous request read this table, so the
  // table units' read data can be ORed at the top.
  assign tbl_rdata = table_read_q ? read_word : '0;

  // ==========================================================================
  // Prefetch and weight registers
  // ==========================================================================
  // The fetched word waits in next_word beside the banks. coef_load moves it
  // into coef_word at the symbol boundary, so the long wire to the lanes
  // starts at a register. Each lane registers its own copy of coef_word.
  // A mirrored word has its imaginary fields negated (modulo 2^16) on the
  // way from next_word, away from the macro read path.
  logic [COEF_BITS-1:0] next_word;
  logic                 next_mirror;
  logic [COEF_BITS-1:0] mirrored_word;
  logic                 next_word_clock_enable;
  logic                 next_word_clk;
  logic                 coef_word_clock_enable;
  logic                 coef_word_clk;

  assign next_word_clock_enable = fetch_q || !core_rst_n;

  clock_gate u_gate_next_word (
    .clk         (clk),
    .enable      (next_word_clock_enable),
    .test_enable (test_mode),
    .gclk        (next_word_clk)
  );

  always_ff @(posedge next_word_clk) begin
    if (!core_rst_n) begin
      next_word   <= '0;
      next_mirror <= 1'b0;
    end else begin
      next_word   <= read_word;
      next_mirror <= fetch_mirror_q;
    end
  end

  assign mirrored_word = {next_word[63:48], 16'd0 - next_word[47:32], next_word[31:16], 16'd0 - next_word[15:0]};

  assign coef_word_clock_enable = coef_load || !core_rst_n;

  clock_gate u_gate_coef_word (
    .clk         (clk),
    .enable      (coef_word_clock_enable),
    .test_enable (test_mode),
    .gclk        (coef_word_clk)
  );

  always_ff @(posedge coef_word_clk) begin
    if (!core_rst_n) begin
      coef_word <= '0;
    end else if (next_mirror) begin
      coef_word <= mirrored_word;
    end else begin
      coef_word <= next_word;
    end
  end

  // ==========================================================================
  // Access rules
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      fetch_apart_from_table: assert (!(coef_fetch && table_hit));
      bist_only_when_idle:    assert (!(bist_sel && (coef_fetch || table_hit)));
    end
  end

endmodule
