// State SRAM wrapper, 128 words of 64 bits, one read and one write port, with the BIST multiplexer.

module qm_sram_2p_128x64 (
  input  wire        clk,
  input  wire        ren,
  input  wire [6:0]  raddr,
  output wire [63:0] rdata,
  input  wire        wen,
  input  wire [6:0]  waddr,
  input  wire [63:0] wdata,

  // MEMORY BIST
  input  wire        bist_en,
  input  wire        bist_ren,
  input  wire [6:0]  bist_raddr,
  input  wire        bist_wen,
  input  wire [6:0]  bist_waddr,
  input  wire [63:0] bist_wdata
);

  wire        macro_ren;
  wire [6:0]  macro_raddr;
  wire        macro_wen;
  wire [6:0]  macro_waddr;
  wire [63:0] macro_wdata;

  // BIST MULTIPLEXER
  assign macro_ren   = bist_en ? bist_ren   : ren;
  assign macro_raddr = bist_en ? bist_raddr : raddr;
  assign macro_wen   = bist_en ? bist_wen   : wen;
  assign macro_waddr = bist_en ? bist_waddr : waddr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;

  // MACRO
  // Both ports run on clk and every write is a full word.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
