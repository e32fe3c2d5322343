// ============================================================================
// lcu_map.v : Kogge-Stone carry unit in ASAP7 cells
// ============================================================================

// Carry units of 8 bits and more are built from AO21 and AND2 cells before
// ABC runs, so that its area recovery cannot turn them back into ripple
// chains. Narrower units fall through to the generic map.
(* techmap_celltype = "$lcu" *)
module _70_lcu_asap7 (P, G, CI, CO);
  parameter WIDTH = 2;
  parameter _TECHMAP_CONSTMSK_CI_ = 0;
  parameter _TECHMAP_CONSTVAL_CI_ = 0;

  (* force_downto *)
  input  [WIDTH-1:0] P;
  (* force_downto *)
  input  [WIDTH-1:0] G;
  input              CI;
  (* force_downto *)
  output [WIDTH-1:0] CO;

  localparam LEVELS = $clog2(WIDTH);

  wire _TECHMAP_FAIL_ = WIDTH < 8;

  generate
    if (WIDTH >= 8) begin : g_wide
      // Generate and propagate terms after each level, level-major
      wire [(LEVELS+1)*WIDTH-1:0] gen;
      wire [(LEVELS+1)*WIDTH-1:0] prop;

      // Carry in
      if (_TECHMAP_CONSTMSK_CI_ && !_TECHMAP_CONSTVAL_CI_) begin : g_ci_zero
        assign gen[0] = G[0];
      end else if (_TECHMAP_CONSTMSK_CI_) begin : g_ci_one
        OR2x2_ASAP7_75t_L u_ci (.A(G[0]), .B(P[0]), .Y(gen[0]));
      end else begin : g_ci
        AO21x1_ASAP7_75t_L u_ci (.A1(P[0]), .A2(CI), .B(G[0]), .Y(gen[0]));
      end
      assign gen[WIDTH-1:1] = G[WIDTH-1:1];
      assign prop[WIDTH-1:0] = P;

      // Prefix levels
      genvar level, bit;
      for (level = 0; level < LEVELS; level = level + 1) begin : g_level
        for (bit = 0; bit < WIDTH; bit = bit + 1) begin : g_bit
          if (bit < (1 << level)) begin : g_pass
            assign gen[(level + 1) * WIDTH + bit]  = gen[level * WIDTH + bit];
            assign prop[(level + 1) * WIDTH + bit] = prop[level * WIDTH + bit];
          end else begin : g_merge
            AO21x1_ASAP7_75t_L u_gen (
              .A1 (prop[level * WIDTH + bit]),
              .A2 (gen[level * WIDTH + bit - (1 << level)]),
              .B  (gen[level * WIDTH + bit]),
              .Y  (gen[(level + 1) * WIDTH + bit])
            );
            if (bit >= (2 << level) && level + 1 < LEVELS) begin : g_prop
              AND2x2_ASAP7_75t_L u_prop (
                .A (prop[level * WIDTH + bit]),
                .B (prop[level * WIDTH + bit - (1 << level)]),
                .Y (prop[(level + 1) * WIDTH + bit])
              );
            end else begin : g_prop_unused
              assign prop[(level + 1) * WIDTH + bit] = 1'b0;
            end
          end
        end
      end

      assign CO = gen[LEVELS * WIDTH +: WIDTH];
    end
  endgenerate
endmodule
