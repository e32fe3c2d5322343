// ============================================================================
// mbist.sv : March C- controller for all macros
// ============================================================================

module mbist
  import ancud_ce_pkg::*;
(
  input  logic              clk,
  input  logic              test_mode,
  input  logic              rst_n,

  input  logic              start_level,
  input  logic              start_write,
  input  logic              pass_busy,
  input  logic              ingest_busy,
  input  logic              ingest_claim,
  input  logic              table_busy,

  output logic              bist_sel,
  output logic              bist_ce,
  output logic              bist_we,
  output logic [7:0]        bist_addr,
  output logic              bist_wdata,
  input  logic [MACROS-1:0] bist_all0,
  input  logic [MACROS-1:0] bist_all1,

  output logic              busy,
  output logic              busy_ingest,
  output logic              running,
  output logic              done,
  output logic              fail,
  output logic              accepted,
  output logic              refused,
  output logic [MACROS-1:0] fail_flag,
  output logic [7:0]        fail_address [MACROS]
);

  // Compare groups: one per antenna's history macros, the coefficient banks
  // and the map tables
  localparam int GROUP_COEF = ANTENNAS;
  localparam int GROUP_MAP  = ANTENNAS + 1;
  localparam int GROUPS     = ANTENNAS + 2;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    CLAIM = 2'd1,
    RUN   = 2'd2,
    DRAIN = 2'd3
  } state_t;

  state_t            state_q;
  logic              select_q;
  logic              busy_q;
  logic              busy_copy_q;
  logic              done_q;
  logic              fail_q;
  logic              accepted_q;
  logic              refused_q;
  logic              start_previous_q;
  logic              start_request;
  logic              datapath_idle;

  logic [2:0]        element_q;
  logic [7:0]        address_q;
  logic              second_q;
  logic [2:0]        drain_q;
  logic              single_op;
  logic              down;
  logic              last_address;
  logic              last_op;
  logic              write_op;
  logic              write_value;
  logic              read_value;
  logic              element_turns;

  logic              op_ce_q;
  logic              op_we_q;
  logic              op_data_q;
  logic [7:0]        op_addr_q;
  logic              op_expect_q;

  logic              check1_valid_q;
  logic              check1_expect_q;
  logic [7:0]        check1_addr_q;
  logic [GROUPS-1:0] check2_valid;
  logic [GROUPS-1:0] check2_expect;
  logic [7:0]        check2_addr_q;
  logic [7:0]        check3_addr_q;
  logic [MACROS-1:0] all0_q;
  logic [MACROS-1:0] all1_q;
  logic [MACROS-1:0] mismatch_q;
  logic [MACROS-1:0] fail_flag_q;
  logic [7:0]        fail_address_q [MACROS];

  logic              march_active;
  logic              control_clock_enable;
  logic              control_clk;
  logic              march_clock_enable;
  logic              march_clk;

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  // The march registers move only in RUN and DRAIN. DRAIN outlasts the
  // compare pipeline, so every one of them is back at its idle value when
  // the gate closes.
  assign march_active       = state_q == RUN || state_q == DRAIN;
  assign march_clock_enable = !rst_n || march_active;

  clock_gate u_gate_march (
    .clk         (clk),
    .enable      (march_clock_enable),
    .test_enable (test_mode),
    .gclk        (march_clk)
  );

  assign control_clock_enable = !rst_n || state_q != IDLE || refused_q || start_write
                                || start_level != start_previous_q;

  clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_clock_enable),
    .test_enable (test_mode),
    .gclk        (control_clk)
  );

  // ==========================================================================
  // Start request
  // ==========================================================================
  // The previous level resets to 1. A start pin held high through rst_n is
  // then not taken as a rising edge.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      start_previous_q <= 1'b1;
    end
    else begin
      start_previous_q <= start_level;
    end
  end

  assign start_request = (start_level & ~start_previous_q) | start_write;
  assign datapath_idle = ~pass_busy & ~ingest_busy & ~ingest_claim & ~table_busy;

  // ==========================================================================
  // March C- sequence
  // ==========================================================================
  // Elements 0..5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign single_op     = (element_q == 3'd0) || (element_q == 3'd5);
  assign down          = (element_q == 3'd3) || (element_q == 3'd4);
  assign last_address  = down ? (address_q == 8'd0) : (address_q == 8'd255);
  assign last_op       = single_op || second_q;
  assign write_op      = (element_q == 3'd0) || (second_q && element_q != 3'd5);
  assign write_value   = (element_q == 3'd1) || (element_q == 3'd3);
  assign read_value    = (element_q == 3'd2) || (element_q == 3'd4);

  // The address holds where the sweep direction turns (after elements 2
  // and 4). Each sweep then starts from the end the previous one reached.
  assign element_turns = (element_q == 3'd2) || (element_q == 3'd4);

  always_ff @(posedge march_clk) begin
    if (!rst_n || state_q != RUN) begin
      element_q <= 3'd0;
      address_q <= 8'd0;
      second_q  <= 1'b0;
    end
    else if (!last_op) begin
      second_q <= 1'b1;
    end
    else begin
      second_q <= 1'b0;
      if (last_address) begin
        element_q <= element_q + 3'd1;
      end
      if (!(last_address && element_turns)) begin
        address_q <= down ? address_q - 8'd1 : address_q + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Operation register
  // ==========================================================================
  always_ff @(posedge march_clk) begin
    if (!rst_n || state_q != RUN) begin
      op_ce_q     <= 1'b0;
      op_we_q     <= 1'b0;
      op_data_q   <= 1'b0;
      op_addr_q   <= 8'd0;
      op_expect_q <= 1'b0;
    end
    else begin
      op_ce_q     <= 1'b1;
      op_we_q     <= write_op;
      op_data_q   <= write_value;
      op_addr_q   <= address_q;
      op_expect_q <= read_value;
    end
  end

  assign bist_sel   = select_q;
  assign bist_ce    = op_ce_q;
  assign bist_we    = op_we_q;
  assign bist_addr  = op_addr_q;
  assign bist_wdata = op_data_q;

  // ==========================================================================
  // Compare pipeline
  // ==========================================================================
  // Read data arrives one cycle after the operation and is registered as the
  // wrappers' all-zero and all-one flags. The compare runs a cycle later and
  // is registered per macro before it reaches the results. The expected
  // value and the valid bit have one copy per macro group, because the
  // groups lie far apart.
  function automatic int macro_group(input int macro);
    if (macro < COEF_MACRO_BASE) begin
      return macro / HISTORY_SLOTS;
    end
    else if (macro < EESM_MACRO) begin
      return GROUP_COEF;
    end
    return GROUP_MAP;
  endfunction

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic valid_copy_q;
    logic expect_copy_q;

    always_ff @(posedge march_clk) begin
      if (!rst_n) begin
        valid_copy_q  <= 1'b0;
        expect_copy_q <= 1'b0;
      end
      else begin
        valid_copy_q  <= check1_valid_q;
        expect_copy_q <= check1_expect_q;
      end
    end

    assign check2_valid[g]  = valid_copy_q;
    assign check2_expect[g] = expect_copy_q;
  end

  // The read flags follow the macros' functional reads as well, so they
  // stay on the free-running clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all0_q <= '0;
      all1_q <= '0;
    end
    else begin
      all0_q <= bist_all0;
      all1_q <= bist_all1;
    end
  end

  always_ff @(posedge march_clk) begin
    if (!rst_n) begin
      check1_valid_q  <= 1'b0;
      check1_expect_q <= 1'b0;
      check1_addr_q   <= 8'd0;
      check2_addr_q   <= 8'd0;
      check3_addr_q   <= 8'd0;
      mismatch_q      <= '0;
    end
    else begin
      check1_valid_q  <= op_ce_q & ~op_we_q;
      check1_expect_q <= op_expect_q;
      check1_addr_q   <= op_addr_q;
      check2_addr_q   <= check1_addr_q;
      check3_addr_q   <= check2_addr_q;
      for (int i = 0; i < MACROS; i++) begin
        if (check2_expect[macro_group(i)]) begin
          mismatch_q[i] <= check2_valid[macro_group(i)] & ~all1_q[i];
        end
        else begin
          mismatch_q[i] <= check2_valid[macro_group(i)] & ~all0_q[i];
        end
      end
    end
  end

  // ==========================================================================
  // Results per macro
  // ==========================================================================
  always_ff @(posedge march_clk) begin
    if (!rst_n || accepted_q) begin
      fail_flag_q <= '0;
      for (int i = 0; i < MACROS; i++) begin
        fail_address_q[i] <= 8'd0;
      end
    end
    else begin
      for (int i = 0; i < MACROS; i++) begin
        if (mismatch_q[i] && !fail_flag_q[i]) begin
          fail_flag_q[i]    <= 1'b1;
          fail_address_q[i] <= check3_addr_q;
        end
      end
    end
  end

  assign fail_flag    = fail_flag_q;
  assign fail_address = fail_address_q;

  // ==========================================================================
  // Control
  // ==========================================================================
  // A start is taken in IDLE and checked again in CLAIM, with busy already
  // high. busy stops ingest and table accesses from the CLAIM cycle on, and
  // the second check catches a pass or table access that began in the start
  // cycle. fft_ready is still high at the IDLE decision, so a first RE taken
  // at that edge (ingest_claim) refuses the start there, and the symbol
  // streams on without a gap.
  // busy has a copy of its own for fft_ready, which leaves on the far west
  // edge.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      select_q    <= 1'b0;
      busy_q      <= 1'b0;
      busy_copy_q <= 1'b0;
      done_q      <= 1'b0;
      fail_q      <= 1'b0;
      accepted_q  <= 1'b0;
      refused_q   <= 1'b0;
      drain_q     <= 3'd0;
    end
    else begin
      accepted_q <= 1'b0;
      refused_q  <= 1'b0;

      case (state_q)
        IDLE: begin
          if (start_request && datapath_idle) begin
            state_q     <= CLAIM;
            busy_q      <= 1'b1;
            busy_copy_q <= 1'b1;
          end
          else if (start_request) begin
            refused_q <= 1'b1;
          end
        end

        CLAIM: begin
          if (start_request) begin
            refused_q <= 1'b1;
          end
          if (datapath_idle) begin
            state_q    <= RUN;
            select_q   <= 1'b1;
            done_q     <= 1'b0;
            fail_q     <= 1'b0;
            accepted_q <= 1'b1;
          end
          else begin
            state_q     <= IDLE;
            busy_q      <= 1'b0;
            busy_copy_q <= 1'b0;
            refused_q   <= 1'b1;
          end
        end

        RUN: begin
          if (start_request) begin
            refused_q <= 1'b1;
          end
          if (last_op && last_address && element_q == 3'd5) begin
            state_q <= DRAIN;
            drain_q <= 3'd0;
          end
        end

        default: begin
          if (start_request) begin
            refused_q <= 1'b1;
          end
          drain_q <= drain_q + 3'd1;
          if (drain_q == 3'd4) begin
            state_q     <= IDLE;
            select_q    <= 1'b0;
            busy_q      <= 1'b0;
            busy_copy_q <= 1'b0;
            done_q      <= 1'b1;
            fail_q      <= |fail_flag_q;
          end
        end
      endcase
    end
  end

  assign busy        = busy_q;
  assign busy_ingest = busy_copy_q;
  assign running     = march_active;
  assign done        = done_q;
  assign fail        = fail_q;
  assign accepted    = accepted_q;
  assign refused     = refused_q;

endmodule
