// ============================================================================
// descrambler.sv : NR Gold sequence for TRS pilot signs
// ============================================================================

module descrambler
  import ancud_ce_pkg::*;
(
  input  logic       clk,
  input  logic       test_mode,
  input  logic       core_rst_n,

  input  logic       symbol_start,
  input  logic [9:0] shadow_n_id,
  input  logic [4:0] tag_slot,
  input  logic [3:0] tag_symbol,

  // Sign bits of the current pilot, {b1, b0}
  input  logic       sign_advance,
  output logic [1:0] pilot_sign
);

  // ==========================================================================
  // Sequence offset
  // ==========================================================================
  // Both registers start 1600 chips ahead. The x1 state is a constant, and
  // the x2 state is a GF(2) matrix of the initial value, built here column by
  // column from unit vectors so that no state is ever stepped 1600 times.
  localparam int REGISTER_BITS = 31;
  localparam int OFFSET        = 1600;

  typedef logic [REGISTER_BITS-1:0] lfsr_t;

  function automatic lfsr_t step_x1(lfsr_t state);
    return {state[3] ^ state[0], state[REGISTER_BITS-1:1]};
  endfunction

  function automatic lfsr_t step_x2(lfsr_t state);
    return {state[3] ^ state[2] ^ state[1] ^ state[0], state[REGISTER_BITS-1:1]};
  endfunction

  function automatic lfsr_t x1_after_offset();
    lfsr_t state;
    state = lfsr_t'(1);
    for (int n = 0; n < OFFSET; n++) begin
      state = step_x1(state);
    end
    return state;
  endfunction

  function automatic logic [REGISTER_BITS*REGISTER_BITS-1:0] x2_jump_columns();
    logic [REGISTER_BITS*REGISTER_BITS-1:0] columns;
    lfsr_t state;
    for (int bit_index = 0; bit_index < REGISTER_BITS; bit_index++) begin
      state = lfsr_t'(1) << bit_index;
      for (int n = 0; n < OFFSET; n++) begin
        state = step_x2(state);
      end
      columns[REGISTER_BITS*bit_index +: REGISTER_BITS] = state;
    end
    return columns;
  endfunction

  localparam lfsr_t                                  X1_START = x1_after_offset();
  localparam logic [REGISTER_BITS*REGISTER_BITS-1:0] X2_JUMP  = x2_jump_columns();

  // ==========================================================================
  // c_init
  // ==========================================================================
  // The product stays below 2^20, so n_id is appended below it instead of
  // added. The product is formed in carry-save form in one stage and summed
  // in the next.
  localparam int ROWS = 16;

  function automatic logic [39:0] carry_save_product(input logic [10:0] identity,
                                                     input logic [8:0]  symbol);
    logic [ROWS-1:0][19:0] rows;
    logic [19:0]           sum_first;
    logic [19:0]           carry_first;
    logic [19:0]           sum_second;
    logic [19:0]           carry_second;

    rows = '0;
    for (int index = 0; index < 9; index++) begin
      rows[index] = symbol[index] ? 20'(identity) << index : 20'd0;
    end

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

  logic        multiply_q;
  logic        sum_q;
  logic        load_q;
  logic [8:0]  symbol_number_q;
  logic [10:0] identity_factor_q;
  logic [19:0] product_sum_q;
  logic [19:0] product_carry_q;
  lfsr_t       c_init_q;
  logic [19:0] product;

  assign product = product_sum_q + product_carry_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      multiply_q <= 1'b0;
      sum_q      <= 1'b0;
      load_q     <= 1'b0;
    end else begin
      multiply_q <= symbol_start;
      sum_q      <= multiply_q;
      load_q     <= sum_q;
    end
  end

  // Stage clocks
  logic factor_clock_enable;
  logic product_clock_enable;
  logic c_init_clock_enable;
  logic factor_clk;
  logic product_clk;
  logic c_init_clk;

  assign factor_clock_enable  = !core_rst_n || symbol_start;
  assign product_clock_enable = !core_rst_n || multiply_q;
  assign c_init_clock_enable  = !core_rst_n || sum_q;

  clock_gate u_gate_factor (
    .clk         (clk),
    .enable      (factor_clock_enable),
    .test_enable (test_mode),
    .gclk        (factor_clk)
  );

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (product_clock_enable),
    .test_enable (test_mode),
    .gclk        (product_clk)
  );

  clock_gate u_gate_c_init (
    .clk         (clk),
    .enable      (c_init_clock_enable),
    .test_enable (test_mode),
    .gclk        (c_init_clk)
  );

  always_ff @(posedge factor_clk) begin
    if (!core_rst_n) begin
      symbol_number_q   <= '0;
      identity_factor_q <= '0;
    end else begin
      symbol_number_q   <= 9'(tag_slot) * 9'd14 + 9'(tag_symbol) + 9'd1;
      identity_factor_q <= {shadow_n_id, 1'b1};
    end
  end

  always_ff @(posedge product_clk) begin
    if (!core_rst_n) begin
      product_sum_q   <= '0;
      product_carry_q <= '0;
    end else begin
      {product_carry_q, product_sum_q} <= carry_save_product(identity_factor_q, symbol_number_q);
    end
  end

  always_ff @(posedge c_init_clk) begin
    if (!core_rst_n) begin
      c_init_q <= '0;
    end else begin
      c_init_q <= {1'b0, product, identity_factor_q[10:1]};
    end
  end

  // ==========================================================================
  // Generators
  // ==========================================================================
  lfsr_t x1_q;
  lfsr_t x2_q;
  lfsr_t x2_start;

  always_comb begin
    x2_start = '0;
    for (int bit_index = 0; bit_index < REGISTER_BITS; bit_index++) begin
      if (c_init_q[bit_index]) begin
        x2_start = x2_start ^ X2_JUMP[REGISTER_BITS*bit_index +: REGISTER_BITS];
      end
    end
  end

  logic generator_clock_enable;
  logic generator_clk;

  assign generator_clock_enable = !core_rst_n || load_q || sign_advance;

  clock_gate u_gate_generator (
    .clk         (clk),
    .enable      (generator_clock_enable),
    .test_enable (test_mode),
    .gclk        (generator_clk)
  );

  // Two chips per pilot
  always_ff @(posedge generator_clk) begin
    if (!core_rst_n) begin
      x1_q <= '0;
      x2_q <= '0;
    end else if (load_q) begin
      x1_q <= X1_START;
      x2_q <= x2_start;
    end else begin
      x1_q <= step_x1(step_x1(x1_q));
      x2_q <= step_x2(step_x2(x2_q));
    end
  end

  assign pilot_sign = x1_q[1:0] ^ x2_q[1:0];

  // The datapath reaches its first sign no earlier than the cycle after the
  // load, so an advance must never meet the c_init pipeline.
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(sign_advance && (multiply_q || sum_q || load_q)));
    end
  end

endmodule
