// APB4 slave on pclk with the pclk half of the channel-access crossing.

module qm_apb_slave (
  input  wire         pclk,
  input  wire         preset_n,        // synchronized, asserted asynchronously

  // APB4
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [15:2]  paddr,          // word address
  input  wire [31:0]  pwdata,
  input  wire [3:0]   pstrb,
  output wire [31:0]  prdata,
  output wire         pready,
  output wire         pslverr,

  // STATUS FROM CLK
  input  wire         status_open,
  input  wire         status_busy,
  input  wire         status_done,
  input  wire         status_fail,

  // CROSSING TO CLK
  output wire         cross_req,
  output wire         cross_write,
  output wire         cross_word,      // 0 CONFIG, 1 STATE
  output wire [10:0]  cross_chan,
  output wire [31:0]  cross_wdata,
  input  wire         cross_ack,
  input  wire         cross_busy,
  input  wire [31:0]  cross_rdata      // held while cross_ack is high
);

  localparam [31:0] ID_VALUE = 32'h514D_0100;

  localparam [1:0] IDLE      = 2'd0;
  localparam [1:0] WAIT_FREE = 2'd1;
  localparam [1:0] WAIT_ACK  = 2'd2;

  // SYNCHRONIZERS
  wire        ack_sync;
  wire        busy_sync;
  wire        open_sync;
  wire        bist_busy_sync;
  wire        bist_done_sync;
  wire        bist_fail_sync;

  qm_sync u_ack_sync (
    .clk (pclk),
    .d   (cross_ack),
    .q   (ack_sync)
  );

  qm_sync u_busy_sync (
    .clk (pclk),
    .d   (cross_busy),
    .q   (busy_sync)
  );

  qm_sync u_open_sync (
    .clk (pclk),
    .d   (status_open),
    .q   (open_sync)
  );

  qm_sync u_bist_busy_sync (
    .clk (pclk),
    .d   (status_busy),
    .q   (bist_busy_sync)
  );

  qm_sync u_bist_done_sync (
    .clk (pclk),
    .d   (status_done),
    .q   (bist_done_sync)
  );

  qm_sync u_bist_fail_sync (
    .clk (pclk),
    .d   (status_fail),
    .q   (bist_fail_sync)
  );

  // DECODE
  reg         pready_q;
  // An access phase with no answer pending also starts an access, because its setup phase can fall
  // in the two edges while preset_n is still held by the synchronizer.
  wire        setup = psel & (!penable | !pready_q);
  wire        select_id = (paddr[15:2] == 14'd0);
  wire        select_status = (paddr[15:2] == 14'd1);
  wire        select_channel = (paddr[15:14] == 2'b01);
  wire        select_state = select_channel & paddr[2];
  wire [3:0]  write_size = pwdata[4:1];
  wire [10:0] write_base = pwdata[15:5];
  wire [10:0] size_mask = ~(11'h7FF << write_size);
  wire        bad_size = (write_size > 4'd11);
  wire        bad_base = ((write_base & size_mask) != 11'd0);
  wire        bad_config = pwdata[0] & (bad_size | bad_base);
  wire        read_only = select_id | select_status | select_state;
  wire        decode_error = !(select_id | select_status | select_channel) | (pwrite & read_only) | (pwrite & select_channel & !paddr[2] & ((pstrb != 4'hF) | bad_config));
  wire [31:0] status_word = {28'd0, bist_fail_sync, bist_done_sync, bist_busy_sync, open_sync};
  wire [31:0] fast_data = (decode_error | pwrite) ? 32'd0 : select_id ? ID_VALUE : status_word;
  wire        channel_access = setup & select_channel & !decode_error;
  wire        crossing_free = !ack_sync & !busy_sync;

  // ACCESS CONTROL
  reg  [1:0]  state;
  reg         req_q;
  reg         pslverr_q;
  reg  [31:0] prdata_q;
  reg         write_q;
  reg         word_q;
  reg  [10:0] chan_q;
  reg  [31:0] wdata_q;

  always @(posedge pclk) begin
    if (!preset_n) begin
      state <= IDLE;
      req_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;

      case (state)
        IDLE: begin
          if (channel_access) begin
            if (crossing_free) begin
              req_q <= 1'b1;
              state <= WAIT_ACK;
            end else begin
              state <= WAIT_FREE;
            end
          end else if (setup) begin
            pready_q <= 1'b1;
            pslverr_q <= decode_error;
          end
        end

        WAIT_FREE: begin
          if (crossing_free) begin
            req_q <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        default: begin
          if (ack_sync) begin
            req_q <= 1'b0;
            pready_q <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // READ DATA
  always @(posedge pclk) begin
    if (!preset_n)
      prdata_q <= 32'd0;
    else if ((state == IDLE) & setup & !channel_access)
      prdata_q <= fast_data;
    else if ((state == WAIT_ACK) & ack_sync)
      prdata_q <= write_q ? 32'd0 : cross_rdata;
  end

  // CROSSING DATA
  // Loaded only in the setup phase of an access, while the clk side has no request of ours.
  always @(posedge pclk) begin
    if ((state == IDLE) & channel_access) begin
      write_q <= pwrite;
      word_q <= paddr[2];
      chan_q <= paddr[13:3];
      wdata_q <= pwdata;
    end
  end

  assign cross_req = req_q;
  assign cross_write = write_q;
  assign cross_word = word_q;
  assign cross_chan = chan_q;
  assign cross_wdata = wdata_q;

  assign prdata = prdata_q;
  assign pready = pready_q & preset_n;
  assign pslverr = pslverr_q & preset_n;

endmodule
