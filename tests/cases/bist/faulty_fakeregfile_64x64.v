// Wake-queue macro model with one injectable fault, under the kit cell's name and pins.

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output wire [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  bist_fault_array #(
    .ROWS          (64),
    .ADDRESS_WIDTH (6)
  ) u_array (
    .read_clock    (rclk),
    .read_enable   (ren_in),
    .read_address  (raddr_in),
    .read_data     (rdata_out),
    .write_clock   (wclk),
    .write_enable  (wen_in),
    .write_address (waddr_in),
    .write_data    (wdata_in),
    .write_mask    (wmask_in)
  );

endmodule
