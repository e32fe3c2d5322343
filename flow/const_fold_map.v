// ============================================================================
// const_fold_map.v : constant inputs folded out of carry-unit cells
// ============================================================================

// The carry units of lcu_map.v are library cells, which neither opt nor ABC
// can see into. An adder with a constant operand leaves them with constant
// inputs. These maps remove such inputs and fail on cells that have none.

// ============================================================================
// AO21 (A1 & A2 | B)
// ============================================================================
(* techmap_celltype = "AO21x1_ASAP7_75t_L" *)
module _80_fold_ao21 (A1, A2, B, Y);
  parameter _TECHMAP_CONSTMSK_A1_ = 0;
  parameter _TECHMAP_CONSTVAL_A1_ = 0;
  parameter _TECHMAP_CONSTMSK_A2_ = 0;
  parameter _TECHMAP_CONSTVAL_A2_ = 0;
  parameter _TECHMAP_CONSTMSK_B_  = 0;
  parameter _TECHMAP_CONSTVAL_B_  = 0;

  input  A1, A2, B;
  output Y;

  localparam A1_ZERO = _TECHMAP_CONSTMSK_A1_ && _TECHMAP_CONSTVAL_A1_ === 1'b0;
  localparam A1_ONE  = _TECHMAP_CONSTMSK_A1_ && _TECHMAP_CONSTVAL_A1_ === 1'b1;
  localparam A2_ZERO = _TECHMAP_CONSTMSK_A2_ && _TECHMAP_CONSTVAL_A2_ === 1'b0;
  localparam A2_ONE  = _TECHMAP_CONSTMSK_A2_ && _TECHMAP_CONSTVAL_A2_ === 1'b1;
  localparam B_ZERO  = _TECHMAP_CONSTMSK_B_  && _TECHMAP_CONSTVAL_B_  === 1'b0;
  localparam B_ONE   = _TECHMAP_CONSTMSK_B_  && _TECHMAP_CONSTVAL_B_  === 1'b1;

  wire _TECHMAP_FAIL_ = !(A1_ZERO || A1_ONE || A2_ZERO || A2_ONE || B_ZERO || B_ONE);

  generate
    if (B_ONE || (A1_ONE && A2_ONE)) begin : g_one
      assign Y = 1'b1;
    end else if (A1_ZERO || A2_ZERO) begin : g_or_term
      assign Y = B;
    end else if (B_ZERO && A1_ONE) begin : g_a2
      assign Y = A2;
    end else if (B_ZERO && A2_ONE) begin : g_a1
      assign Y = A1;
    end else if (B_ZERO) begin : g_and
      AND2x2_ASAP7_75t_L u_and (.A(A1), .B(A2), .Y(Y));
    end else if (A1_ONE) begin : g_or_a2
      OR2x2_ASAP7_75t_L u_or (.A(A2), .B(B), .Y(Y));
    end else begin : g_or_a1
      OR2x2_ASAP7_75t_L u_or (.A(A1), .B(B), .Y(Y));
    end
  endgenerate
endmodule

// ============================================================================
// AND2
// ============================================================================
(* techmap_celltype = "AND2x2_ASAP7_75t_L" *)
module _80_fold_and2 (A, B, Y);
  parameter _TECHMAP_CONSTMSK_A_ = 0;
  parameter _TECHMAP_CONSTVAL_A_ = 0;
  parameter _TECHMAP_CONSTMSK_B_ = 0;
  parameter _TECHMAP_CONSTVAL_B_ = 0;

  input  A, B;
  output Y;

  localparam A_ZERO = _TECHMAP_CONSTMSK_A_ && _TECHMAP_CONSTVAL_A_ === 1'b0;
  localparam A_ONE  = _TECHMAP_CONSTMSK_A_ && _TECHMAP_CONSTVAL_A_ === 1'b1;
  localparam B_ZERO = _TECHMAP_CONSTMSK_B_ && _TECHMAP_CONSTVAL_B_ === 1'b0;
  localparam B_ONE  = _TECHMAP_CONSTMSK_B_ && _TECHMAP_CONSTVAL_B_ === 1'b1;

  wire _TECHMAP_FAIL_ = !(A_ZERO || A_ONE || B_ZERO || B_ONE);

  generate
    if (A_ZERO || B_ZERO) begin : g_zero
      assign Y = 1'b0;
    end else if (A_ONE) begin : g_b
      assign Y = B;
    end else begin : g_a
      assign Y = A;
    end
  endgenerate
endmodule

// ============================================================================
// OR2
// ============================================================================
(* techmap_celltype = "OR2x2_ASAP7_75t_L" *)
module _80_fold_or2 (A, B, Y);
  parameter _TECHMAP_CONSTMSK_A_ = 0;
  parameter _TECHMAP_CONSTVAL_A_ = 0;
  parameter _TECHMAP_CONSTMSK_B_ = 0;
  parameter _TECHMAP_CONSTVAL_B_ = 0;

  input  A, B;
  output Y;

  localparam A_ZERO = _TECHMAP_CONSTMSK_A_ && _TECHMAP_CONSTVAL_A_ === 1'b0;
  localparam A_ONE  = _TECHMAP_CONSTMSK_A_ && _TECHMAP_CONSTVAL_A_ === 1'b1;
  localparam B_ZERO = _TECHMAP_CONSTMSK_B_ && _TECHMAP_CONSTVAL_B_ === 1'b0;
  localparam B_ONE  = _TECHMAP_CONSTMSK_B_ && _TECHMAP_CONSTVAL_B_ === 1'b1;

  wire _TECHMAP_FAIL_ = !(A_ZERO || A_ONE || B_ZERO || B_ONE);

  generate
    if (A_ONE || B_ONE) begin : g_one
      assign Y = 1'b1;
    end else if (A_ZERO) begin : g_b
      assign Y = B;
    end else begin : g_a
      assign Y = A;
    end
  endgenerate
endmodule
