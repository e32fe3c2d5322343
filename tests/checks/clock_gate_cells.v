// ============================================================================
// clock_gate_cells.v : ASAP7 integrated clock gate models
// ============================================================================

// Yosys read_liberty skips the ICG cells, whose function is a statetable.
// The enable is latched while CLK is low, so a change of ENA or SE while CLK
// is high never clips a pulse.
`define ASAP7_CLOCK_GATE(name)         \
  module name (                        \
    input  wire CLK,                   \
    input  wire ENA,                   \
    input  wire SE,                    \
    output wire GCLK                   \
  );                                   \
    reg enable_latched;                \
    always @(CLK or ENA or SE)         \
      if (!CLK)                        \
        enable_latched = ENA | SE;     \
    assign GCLK = CLK & enable_latched; \
  endmodule

`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)
