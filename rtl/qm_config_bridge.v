// Clk half of the channel-access crossing, issuing configuration operations to the slices.

module qm_config_bridge (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          open,

  // CROSSING FROM PCLK
  input  wire          cross_req,
  input  wire          cross_write,
  input  wire          cross_word,
  input  wire [10:0]   cross_chan,
  input  wire [31:0]   cross_wdata,
  output wire          cross_ack,
  output wire          cross_busy,
  output wire [31:0]   cross_rdata,

  // SLICE CONFIGURATION PORTS
  output wire [3:0]    cfg_valid,
  output wire          cfg_write,
  output wire          cfg_word,
  output wire [8:0]    cfg_chan,
  output wire [31:0]   cfg_wdata,
  input  wire [3:0]    cfg_done,       // of each slice
  input  wire [26:0]   cfg_rdata,      // of the slice that is done

  output wire          active          // an operation is with a slice
);

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] ISSUE = 2'd1;
  localparam [1:0] ACK   = 2'd2;

  wire        req_sync;

  qm_sync u_req_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (req_sync)
  );

  reg  [1:0]  state;
  reg  [3:0]  valid_q;
  reg  [1:0]  slice_q;
  reg         ack_q;
  reg         busy_q;
  reg         write_q;
  reg         word_q;
  reg  [8:0]  chan_q;
  reg  [31:0] wdata_q;
  reg  [31:0] rdata_q;

  // LANDING REGISTERS
  // Done and read data land together, one edge after they arrive from the slices and the stage. The
  // slice takes nothing new until cfg_valid is low, so holding it one edge longer is harmless.
  reg  [3:0]   done_q;
  reg  [26:0]  rdata_land;

  always @(posedge clk) begin
    if (!rst_n)
      done_q <= 4'd0;
    else
      done_q <= cfg_done;
  end

  always @(posedge clk) begin
    rdata_land <= cfg_rdata;
  end

  wire        start = (state == IDLE) & req_sync & open;
  wire        finish = (state == ISSUE) & done_q[slice_q];

  // HANDSHAKE
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      valid_q <= 4'd0;
      ack_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            valid_q <= 4'd1 << cross_chan[1:0];
            busy_q <= 1'b1;
            state <= ISSUE;
          end
        end

        ISSUE: begin
          if (finish) begin
            valid_q <= 4'd0;
            ack_q <= 1'b1;
            state <= ACK;
          end
        end

        default: begin
          if (!req_sync) begin
            ack_q <= 1'b0;
            busy_q <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST AND RESULT
  // The pclk side holds its fields from before cross_req rises, so they are stable when taken here.
  // The result register has no reset, so a reset of clk never changes it under a pending read.
  always @(posedge clk) begin
    if (start) begin
      slice_q <= cross_chan[1:0];
      write_q <= cross_write;
      word_q <= cross_word;
      chan_q <= cross_chan[10:2];
      wdata_q <= cross_wdata;
    end

    if (finish)
      rdata_q <= {5'd0, rdata_land};
  end

  assign cfg_valid = valid_q;
  assign cfg_write = write_q;
  assign cfg_word = word_q;
  assign cfg_chan = chan_q;
  assign cfg_wdata = wdata_q;

  assign cross_ack = ack_q;
  assign cross_busy = busy_q;
  assign cross_rdata = rdata_q;

  assign active = (state == ISSUE);

endmodule
