// Memory BIST engine of the top level, for the two wake-queue macros.

module qm_top_mbist (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire         abort,
  output wire         busy,
  output wire         done,
  output wire         fail,

  // WAKE-QUEUE MACROS
  output wire         rf_ren,
  output wire [5:0]   rf_raddr,
  output wire         rf_wen,
  output wire [5:0]   rf_waddr,
  output wire [63:0]  rf_wdata,
  input  wire [127:0] rf_rdata
);

  wire        march_active;
  wire        march_read;
  wire        march_write;
  wire [5:0]  march_address;
  wire        march_compare;
  wire [1:0]  mismatch;

  reg         busy_q;
  reg         done_q;
  reg         fail_q;

  // MARCH
  qm_mbist_march #(
    .ADDRESS_WIDTH (6)
  ) u_march (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .abort          (abort),
    .active         (march_active),
    .read           (march_read),
    .write          (march_write),
    .address        (march_address),
    .write_data     (rf_wdata),
    .compare        (march_compare)
  );

  assign rf_ren   = march_read;
  assign rf_raddr = march_address;
  assign rf_wen   = march_write;
  assign rf_waddr = march_address;

  genvar k;
  generate
    for (k = 0; k < 2; k = k + 1) begin : g_compare
      qm_mbist_compare u_compare (
        .clk            (clk),
        .compare        (march_compare),
        .write_data     (rf_wdata),
        .read_data      (rf_rdata[64*k +: 64]),
        .mismatch       (mismatch[k])
      );
    end
  endgenerate

  // STATUS
  always @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      busy_q <= ~abort & (start | (busy_q & march_active));
      done_q <= ~start & (done_q | (busy_q & ~abort & ~march_active));
      fail_q <= ~start & (fail_q | (busy_q & |mismatch));
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign fail = fail_q;

endmodule
