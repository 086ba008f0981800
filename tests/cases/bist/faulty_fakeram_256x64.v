// Token macro model with one injectable fault, under the kit cell's name and pins.

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output wire [63:0] rd_out
);

  bist_fault_array #(
    .ROWS          (256),
    .ADDRESS_WIDTH (8)
  ) u_array (
    .read_clock    (clk),
    .read_enable   (ce_in & ~we_in),
    .read_address  (addr_in),
    .read_data     (rd_out),
    .write_clock   (clk),
    .write_enable  (ce_in & we_in),
    .write_address (addr_in),
    .write_data    (wd_in),
    .write_mask    ({64{1'b1}})
  );

endmodule
