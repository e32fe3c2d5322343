// ============================================================================
// sram_256x128.sv : fakeram_256x128 macro with BIST collar
// ============================================================================

module sram_256x128 (
  input  logic         clk,

  input  logic         func_ce,
  input  logic         func_we,
  input  logic [7:0]   func_addr,
  input  logic [127:0] func_wdata,
  output logic [127:0] rdata,

  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wdata,
  output logic         bist_all0,
  output logic         bist_all1
);

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;

  // Collar on the macro inputs
  assign ram_ce    = bist_sel ? bist_ce             : func_ce;
  assign ram_we    = bist_sel ? bist_we             : func_we;
  assign ram_addr  = bist_sel ? bist_addr           : func_addr;
  assign ram_wdata = bist_sel ? {128{bist_wdata}}   : func_wdata;

  // The compare taps rd_out beside the read path and leaves the functional
  // capture register on the bare macro output.
  assign bist_all0 = ~|rdata;
  assign bist_all1 = &rdata;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

endmodule
