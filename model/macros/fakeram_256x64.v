// Simulation model of the kit's 256x64 single-port SRAM.

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];

  // A write replaces the word, where the kit's own model ORs it into the old one.
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  // READ, OLD WORD ON A WRITE CYCLE
  always @(posedge clk) begin
    if (ce_in)
      rd_out <= memory[addr_in];
  end

endmodule
