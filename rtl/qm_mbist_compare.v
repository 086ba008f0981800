// Registered comparator of one macro's read data.

module qm_mbist_compare (
  input  wire        clk,
  input  wire        compare,
  input  wire [63:0] write_data,
  input  wire [63:0] read_data,
  output wire        mismatch
);

  reg mismatch_q;

  // In a compare cycle the write data bus holds the inverse of the word that the read must return.
  always @(posedge clk) begin
    mismatch_q <= compare & ~&(read_data ^ write_data);
  end

  assign mismatch = mismatch_q;

endmodule
