// Memory BIST engine of one slice, for its eight token macros and four state macros.

module qm_slice_mbist (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire         abort,
  output wire         busy,
  output wire         done,
  output wire         fail,

  // TOKEN MACROS, ONE BROADCAST COMMAND
  output wire         sp_ce,
  output wire         sp_we,
  output wire [7:0]   sp_addr,
  output wire [63:0]  sp_wdata,
  input  wire [511:0] sp_rdata,

  // STATE MACROS
  output wire         rf_ren,
  output wire [6:0]   rf_raddr,
  output wire         rf_wen,
  output wire [6:0]   rf_waddr,
  output wire [63:0]  rf_wdata,
  input  wire [255:0] rf_rdata
);

  wire        token_active;
  wire        token_read;
  wire        token_write;
  wire        token_compare;
  wire [7:0]  token_mismatch;

  wire        state_active;
  wire        state_read;
  wire        state_write;
  wire [6:0]  state_address;
  wire        state_compare;
  wire [3:0]  state_mismatch;

  reg         busy_q;
  reg         done_q;
  reg         fail_q;

  // TOKEN MARCH
  qm_mbist_march #(
    .ADDRESS_WIDTH (8)
  ) u_token_march (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .abort          (abort),
    .active         (token_active),
    .read           (token_read),
    .write          (token_write),
    .address        (sp_addr),
    .write_data     (sp_wdata),
    .compare        (token_compare)
  );

  assign sp_ce = token_read | token_write;
  assign sp_we = token_write;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_token_compare
      qm_mbist_compare u_compare (
        .clk            (clk),
        .compare        (token_compare),
        .write_data     (sp_wdata),
        .read_data      (sp_rdata[64*k +: 64]),
        .mismatch       (token_mismatch[k])
      );
    end
  endgenerate

  // STATE MARCH
  // The write port writes and the read port reads, never both in one cycle.
  qm_mbist_march #(
    .ADDRESS_WIDTH (7)
  ) u_state_march (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .abort          (abort),
    .active         (state_active),
    .read           (state_read),
    .write          (state_write),
    .address        (state_address),
    .write_data     (rf_wdata),
    .compare        (state_compare)
  );

  assign rf_ren   = state_read;
  assign rf_raddr = state_address;
  assign rf_wen   = state_write;
  assign rf_waddr = state_address;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_state_compare
      qm_mbist_compare u_compare (
        .clk            (clk),
        .compare        (state_compare),
        .write_data     (rf_wdata),
        .read_data      (rf_rdata[64*k +: 64]),
        .mismatch       (state_mismatch[k])
      );
    end
  endgenerate

  // STATUS
  // Busy stays high one cycle after both sequencers stop, until the last registered compare has reached fail.
  always @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      busy_q <= ~abort & (start | (busy_q & (token_active | state_active)));
      done_q <= ~start & (done_q | (busy_q & ~abort & ~token_active & ~state_active));
      fail_q <= ~start & (fail_q | (busy_q & (|token_mismatch | |state_mismatch)));
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign fail = fail_q;

endmodule
