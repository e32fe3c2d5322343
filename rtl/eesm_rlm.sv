// ============================================================================
// eesm_rlm.sv : effective SINR, BLER lookup and sync indications
// ============================================================================

module eesm_rlm
  import ancud_ce_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  core_rst_n,

  input  logic                  bist_busy,
  input  logic                  pass_start,
  input  logic [1:0]            pass_class,
  input  logic [11:0]           pass_eesm_offset,
  input  logic [15:0]           pass_qin,
  input  logic [15:0]           pass_qout,

  // SINR port
  input  logic                  sinr_valid,
  input  logic [SINR_BITS-1:0]  sinr_db,
  input  logic [3:0]            sinr_symbol,
  input  logic [11:0]           sinr_re,

  // Link monitor results
  output logic                  rlm_finish,
  output logic                  rlm_valid,
  output logic                  rlm_in_sync,
  output logic                  rlm_out_of_sync,
  output logic [15:0]           rlm_bler,
  output logic [1:0]            rlm_class,
  output logic [5:0]            rlm_eff_index,

  // Table window
  input  logic                  tbl_req,
  input  logic                  tbl_we,
  input  logic [1:0]            tbl_sel,
  input  logic [7:0]            tbl_addr,
  input  logic [MAP_BITS-1:0]   tbl_wdata,
  output logic [MAP_BITS-1:0]   tbl_rdata,

  // BIST collars
  input  logic                  bist_sel,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_wdata,
  output logic [1:0]            bist_all0,
  output logic [1:0]            bist_all1
);

  localparam int          MAP_ENTRIES  = 64;
  localparam int          TREE_ROWS    = 8;
  localparam logic [15:0] SLOT_RES     = 16'(RES_PER_SLOT);
  localparam int          PRODUCT_ROWS = set_bits(SLOT_RES);

  typedef logic [63:0]      rows_t [TREE_ROWS];
  typedef logic [1:0][63:0] pair_t;

  // ==========================================================================
  // Pass constants
  // ==========================================================================
  // Local copies of the pass shadows. They follow pass_ctrl one cycle late,
  // which is safe because the first RE of a pass reaches this unit 17 cycles
  // after pass_start, and the last use of the class comes before rlm_finish
  // lets the next pass start. The shadows change only at the edge that
  // raises pass_start, so the copies are clocked only in that cycle.
  logic [1:0]  class_copy;
  logic [11:0] offset_copy;
  logic [15:0] qin_copy;
  logic [15:0] qout_copy;
  logic        pass_start_q;
  logic        constant_clock_enable;
  logic        constant_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pass_start_q <= 1'b0;
    end else begin
      pass_start_q <= pass_start;
    end
  end

  assign constant_clock_enable = pass_start || !core_rst_n;

  clock_gate u_gate_constant (
    .clk         (clk),
    .enable      (constant_clock_enable),
    .test_enable (test_mode),
    .gclk        (constant_clk)
  );

  always_ff @(posedge constant_clk) begin
    if (!core_rst_n) begin
      class_copy  <= '0;
      offset_copy <= RESET_EESM_OFFSET;
      qin_copy    <= RESET_QIN;
      qout_copy   <= RESET_QOUT;
    end else begin
      class_copy  <= pass_class;
      offset_copy <= pass_eesm_offset;
      qin_copy    <= pass_qin;
      qout_copy   <= pass_qout;
    end
  end

  // ==========================================================================
  // EESM index per RE
  // ==========================================================================
  // idx = clamp((sinr - eesm_offset) >>> 3, 0, 63), in 0.5 dB steps
  logic signed [12:0] offset_sinr;
  logic signed [9:0]  step;
  logic               index_valid;
  logic               index_last;
  logic [5:0]         index;

  assign offset_sinr = 13'($signed(sinr_db)) - 13'($signed(offset_copy));
  assign step        = 10'(offset_sinr >>> 3);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      index_valid <= 1'b0;
      index_last  <= 1'b0;
      index       <= '0;
    end else begin
      index_valid <= sinr_valid;
      index_last  <= sinr_valid && (sinr_symbol == 4'(SYMBOLS - 1)) && (sinr_re == 12'(SUBCARRIERS - 1));
      if (sinr_valid && (step < 0)) begin
        index <= '0;
      end else if (sinr_valid && (step > 10'sd63)) begin
        index <= 6'd63;
      end else if (sinr_valid) begin
        index <= step[5:0];
      end
    end
  end

  // ==========================================================================
  // Map reads
  // ==========================================================================
  // The scan starts only after the last RE has been accumulated, so it never
  // meets a per-RE read.
  logic                scan_read;
  logic [5:0]          scan_index;
  logic                eesm_ce;
  logic [7:0]          eesm_addr;
  logic                eesm_table_hit;
  logic [MAP_BITS-1:0] eesm_rdata;

  assign eesm_table_hit = tbl_req && (tbl_sel == TABLE_EESM);
  assign eesm_ce        = index_valid || scan_read || eesm_table_hit;

  always_comb begin
    if (eesm_table_hit) begin
      eesm_addr = tbl_addr;
    end else if (scan_read) begin
      eesm_addr = {class_copy, scan_index};
    end else begin
      eesm_addr = {class_copy, index};
    end
  end

  sram_256x32 u_eesm_map (
    .clk        (clk),
    .func_ce    (eesm_ce),
    .func_we    (eesm_table_hit && tbl_we),
    .func_addr  (eesm_addr),
    .func_wdata (tbl_wdata),
    .rdata      (eesm_rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[0]),
    .bist_all1  (bist_all1[0])
  );

  // ==========================================================================
  // Accumulation
  // ==========================================================================
  logic                map_re;
  logic                map_last;
  logic                map_scan;
  logic                map_scan_last;
  logic                value_re;
  logic                value_last;
  logic                value_scan;
  logic                value_scan_last;
  logic [MAP_BITS-1:0] value;
  logic [47:0]         accumulator;
  logic                value_clock_enable;
  logic                value_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      map_re          <= 1'b0;
      map_last        <= 1'b0;
      map_scan        <= 1'b0;
      map_scan_last   <= 1'b0;
      value_re        <= 1'b0;
      value_last      <= 1'b0;
      value_scan      <= 1'b0;
      value_scan_last <= 1'b0;
    end else begin
      map_re          <= index_valid;
      map_last        <= index_last;
      map_scan        <= scan_read;
      map_scan_last   <= scan_read && (scan_index == 6'(MAP_ENTRIES - 1));
      value_re        <= map_re;
      value_last      <= map_last;
      value_scan      <= map_scan;
      value_scan_last <= map_scan_last;
    end
  end

  assign value_clock_enable = map_re || map_scan || !core_rst_n;

  clock_gate u_gate_value (
    .clk         (clk),
    .enable      (value_clock_enable),
    .test_enable (test_mode),
    .gclk        (value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (!core_rst_n) begin
      value <= '0;
    end else begin
      value <= eesm_rdata;
    end
  end

  // The sum is split at bit 24. The carry out of the lower half joins the
  // upper half one cycle later, so the full sum is ready one cycle after the
  // last RE, long before the scan compares it. The upper half moves only
  // while a carry or upper bits are waiting, so it has a gate of its own.
  logic [23:0] accumulator_low;
  logic        low_carry;
  logic [7:0]  upper_value;
  logic [23:0] accumulator_high;
  logic [24:0] low_sum;
  logic        accumulator_low_clock_enable;
  logic        accumulator_low_clk;
  logic        accumulator_high_clock_enable;
  logic        accumulator_high_clk;

  assign low_sum = 25'(accumulator_low) + 25'(value[23:0]);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      low_carry   <= 1'b0;
      upper_value <= '0;
    end else if (pass_start_q) begin
      low_carry   <= 1'b0;
      upper_value <= '0;
    end else begin
      if (value_re) begin
        low_carry <= low_sum[24];
      end else begin
        low_carry <= 1'b0;
      end
      upper_value <= value_re ? value[31:24] : '0;
    end
  end

  assign accumulator_low_clock_enable = value_re || pass_start_q || !core_rst_n;

  clock_gate u_gate_accumulator_low (
    .clk         (clk),
    .enable      (accumulator_low_clock_enable),
    .test_enable (test_mode),
    .gclk        (accumulator_low_clk)
  );

  always_ff @(posedge accumulator_low_clk) begin
    if (!core_rst_n) begin
      accumulator_low <= '0;
    end else if (pass_start_q) begin
      accumulator_low <= '0;
    end else begin
      accumulator_low <= low_sum[23:0];
    end
  end

  assign accumulator_high_clock_enable = low_carry || (|upper_value) || pass_start_q || !core_rst_n;

  clock_gate u_gate_accumulator_high (
    .clk         (clk),
    .enable      (accumulator_high_clock_enable),
    .test_enable (test_mode),
    .gclk        (accumulator_high_clk)
  );

  always_ff @(posedge accumulator_high_clk) begin
    if (!core_rst_n) begin
      accumulator_high <= '0;
    end else if (pass_start_q) begin
      accumulator_high <= '0;
    end else begin
      accumulator_high <= accumulator_high + 24'(upper_value) + 24'(low_carry);
    end
  end

  assign accumulator = {accumulator_high, accumulator_low};

  // ==========================================================================
  // Effective index scan
  // ==========================================================================
  // eff counts the entries j with EESM[j] * 45864 > acc, which compares the
  // mean map value without a divider. The product is formed as carry-save
  // rows, summed, compared and counted in four stages.
  //
  // The scan runs for some 70 cycles a pass. Its control flops share one
  // gate, open from the last RE to the count, and at pass_start_q for the
  // clear of the count.
  rows_t            product_partial;
  pair_t            product_pair;
  logic             rows_valid;
  logic             rows_last;
  logic [1:0][47:0] product_rows;
  logic             product_valid;
  logic             product_last;
  logic [47:0]      product;
  logic             greater_valid;
  logic             greater_last;
  logic             greater;
  logic [6:0]       count;
  logic             count_done;
  logic             scan_clock_enable;
  logic             scan_clk;
  logic             product_rows_clock_enable;
  logic             product_rows_clk;
  logic             product_clock_enable;
  logic             product_clk;

  assign scan_clock_enable = value_last || scan_read || value_scan || rows_valid || product_valid
                          || greater_valid || count_done || pass_start_q || !core_rst_n;

  clock_gate u_gate_scan (
    .clk         (clk),
    .enable      (scan_clock_enable),
    .test_enable (test_mode),
    .gclk        (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    if (!core_rst_n) begin
      scan_read  <= 1'b0;
      scan_index <= '0;
    end else if (value_re && value_last) begin
      scan_read  <= 1'b1;
      scan_index <= '0;
    end else if (scan_read) begin
      scan_read  <= (scan_index != 6'(MAP_ENTRIES - 1));
      scan_index <= scan_index + 6'd1;
    end
  end

  always_comb begin
    product_partial = '{default: '0};
    for (int k = 0, r = 0; k < 16; k++) begin
      if (SLOT_RES[k]) begin
        product_partial[r] = 64'(value) << k;
        r++;
      end
    end
  end

  assign product_pair = reduce_rows(product_partial, PRODUCT_ROWS);

  always_ff @(posedge scan_clk) begin
    if (!core_rst_n) begin
      rows_valid    <= 1'b0;
      rows_last     <= 1'b0;
      product_valid <= 1'b0;
      product_last  <= 1'b0;
      greater_valid <= 1'b0;
      greater_last  <= 1'b0;
      greater       <= 1'b0;
    end else begin
      rows_valid    <= value_scan;
      rows_last     <= value_scan_last;
      product_valid <= rows_valid;
      product_last  <= rows_last;
      greater_valid <= product_valid;
      greater_last  <= product_last;
      if (product_valid) begin
        greater <= (product > accumulator);
      end
    end
  end

  assign product_rows_clock_enable = value_scan || !core_rst_n;

  clock_gate u_gate_product_rows (
    .clk         (clk),
    .enable      (product_rows_clock_enable),
    .test_enable (test_mode),
    .gclk        (product_rows_clk)
  );

  always_ff @(posedge product_rows_clk) begin
    if (!core_rst_n) begin
      product_rows <= '0;
    end else begin
      product_rows <= {product_pair[1][47:0], product_pair[0][47:0]};
    end
  end

  assign product_clock_enable = rows_valid || !core_rst_n;

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (product_clock_enable),
    .test_enable (test_mode),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (!core_rst_n) begin
      product <= '0;
    end else begin
      product <= product_rows[0] + product_rows[1];
    end
  end

  always_ff @(posedge scan_clk) begin
    if (!core_rst_n) begin
      count      <= '0;
      count_done <= 1'b0;
    end else begin
      count_done <= greater_valid && greater_last;
      if (pass_start_q) begin
        count <= '0;
      end else if (greater_valid && greater) begin
        count <= count + 7'd1;
      end
    end
  end

  // ==========================================================================
  // BLER lookup and indications
  // ==========================================================================
  logic [5:0]          effective;
  logic                bler_ce;
  logic [7:0]          bler_addr;
  logic                bler_table_hit;
  logic [MAP_BITS-1:0] bler_rdata;
  logic [15:0]         bler;

  assign effective      = count[6] ? 6'd63 : count[5:0];
  assign bler_table_hit = tbl_req && (tbl_sel == TABLE_BLER);
  assign bler_ce        = count_done || bler_table_hit;
  assign bler_addr      = bler_table_hit ? tbl_addr : {class_copy, effective};

  sram_256x32 u_bler_map (
    .clk        (clk),
    .func_ce    (bler_ce),
    .func_we    (bler_table_hit && tbl_we),
    .func_addr  (bler_addr),
    .func_wdata (tbl_wdata),
    .rdata      (bler_rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_all0  (bist_all0[1]),
    .bist_all1  (bist_all1[1])
  );

  // The BLER entry is registered before the threshold compares, so the
  // macro's read delay and the compares do not share a cycle. rlm_finish
  // marks the cycle of that register. The pass controller drops pass_busy on
  // it, so pass_busy falls as rlm_valid rises.
  logic bler_fetched;
  logic bler_clock_enable;
  logic bler_clk;
  logic result_clock_enable;
  logic result_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bler_fetched <= 1'b0;
      rlm_finish   <= 1'b0;
    end else begin
      bler_fetched <= count_done;
      rlm_finish   <= bler_fetched;
    end
  end

  assign bler_clock_enable = bler_fetched || !core_rst_n;

  clock_gate u_gate_bler (
    .clk         (clk),
    .enable      (bler_clock_enable),
    .test_enable (test_mode),
    .gclk        (bler_clk)
  );

  always_ff @(posedge bler_clk) begin
    if (!core_rst_n) begin
      bler <= '0;
    end else begin
      bler <= bler_rdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rlm_valid <= 1'b0;
    end else begin
      rlm_valid <= rlm_finish && !bist_busy;
    end
  end

  assign result_clock_enable = rlm_finish || !core_rst_n;

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_clock_enable),
    .test_enable (test_mode),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!core_rst_n) begin
      rlm_in_sync     <= 1'b0;
      rlm_out_of_sync <= 1'b0;
      rlm_bler        <= '0;
      rlm_class       <= '0;
      rlm_eff_index   <= '0;
    end else begin
      rlm_in_sync     <= (bler <= qin_copy);
      rlm_out_of_sync <= (bler >= qout_copy);
      rlm_bler        <= bler;
      rlm_class       <= class_copy;
      rlm_eff_index   <= effective;
    end
  end

  // ==========================================================================
  // Table read data
  // ==========================================================================
  // Zero unless the previous request read one of these maps, so the table
  // units' read data can be ORed at the top.
  logic eesm_read_q;
  logic bler_read_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      eesm_read_q <= 1'b0;
      bler_read_q <= 1'b0;
    end else begin
      eesm_read_q <= eesm_table_hit && !tbl_we;
      bler_read_q <= bler_table_hit && !tbl_we;
    end
  end

  always_comb begin
    if (eesm_read_q) begin
      tbl_rdata = eesm_rdata;
    end else if (bler_read_q) begin
      tbl_rdata = bler_rdata;
    end else begin
      tbl_rdata = '0;
    end
  end

  // ==========================================================================
  // Access rules
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      eesm_apart_from_table: assert (!((index_valid || scan_read) && eesm_table_hit));
      scan_apart_from_res:   assert (!(index_valid && scan_read));
      bler_apart_from_table: assert (!(count_done && bler_table_hit));
      bist_only_when_idle:   assert (!(bist_sel && (eesm_ce || bler_ce)));
      constants_held:        assert (constant_clock_enable || ((class_copy == pass_class) && (offset_copy == pass_eesm_offset)
                                                              && (qin_copy == pass_qin) && (qout_copy == pass_qout)));
    end
  end

  // ==========================================================================
  // Functions
  // ==========================================================================
  function automatic int set_bits(input logic [15:0] word);
    int total;

    total = 0;
    for (int i = 0; i < 16; i++) begin
      total = total + int'(word[i]);
    end
    return total;
  endfunction

  // Layers of 3:2 counters over the first used rows until two remain
  function automatic pair_t reduce_rows(input rows_t rows, input int used);
    rows_t level;
    rows_t next;
    int    remaining;
    int    groups;

    level     = rows;
    remaining = used;
    while (remaining > 2) begin
      groups = remaining / 3;
      next   = '{default: '0};
      for (int g = 0; g < groups; g++) begin
        next[2 * g]     = level[3 * g] ^ level[3 * g + 1] ^ level[3 * g + 2];
        next[2 * g + 1] = ((level[3 * g] & level[3 * g + 1]) | (level[3 * g] & level[3 * g + 2])
                          | (level[3 * g + 1] & level[3 * g + 2])) << 1;
      end
      for (int r = 3 * groups; r < remaining; r++) begin
        next[r - groups] = level[r];
      end
      level     = next;
      remaining = remaining - groups;
    end
    return {level[1], level[0]};
  endfunction

endmodule
