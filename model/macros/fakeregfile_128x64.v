// Simulation model of the kit's 128x64 register file with one read and one write port.

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // WRITE UNDER THE BIT MASK
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read at the edge of a write to the same row returns the old word.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
