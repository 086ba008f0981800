// Token SRAM wrapper, 256 words of 64 bits, single port, with the BIST multiplexer.

module qm_sram_sp_256x64 (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata,

  // MEMORY BIST
  input  wire        bist_en,
  input  wire        bist_ce,
  input  wire        bist_we,
  input  wire [7:0]  bist_addr,
  input  wire [63:0] bist_wdata
);

  wire        macro_ce;
  wire        macro_we;
  wire [7:0]  macro_addr;
  wire [63:0] macro_wdata;

  // BIST MULTIPLEXER
  assign macro_ce    = bist_en ? bist_ce    : ce;
  assign macro_we    = bist_en ? bist_we    : we;
  assign macro_addr  = bist_en ? bist_addr  : addr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;

  // MACRO
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
