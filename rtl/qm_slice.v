// One queue-manager slice: 512 channels, two issue pipelines, twelve SRAMs.

`include "qm_defines.vh"

module qm_slice #(
  parameter INPUT_QUEUE_DEPTH = `QM_INPUT_QUEUE_DEPTH
) (
  input  wire          clk,
  input  wire          rst_n,          // synchronous, from the top's reset synchronizer

  // REQUEST BUSES, core k in bits of slice k
  input  wire [7:0]    req_valid,
  input  wire [15:0]   req_op,
  input  wire [71:0]   req_chan,       // local channel, chan[10:2]
  input  wire [511:0]  req_token,
  input  wire [31:0]   req_slot,
  output wire [7:0]    credit_return,  // one pulse per queue entry issued

  // RESPONSE LANES
  output wire          rsp_west_valid,
  output wire [1:0]    rsp_west_core,  // core 0 to 3
  output wire [3:0]    rsp_west_slot,
  output wire [1:0]    rsp_west_status,
  output wire [63:0]   rsp_west_token,
  output wire          rsp_east_valid,
  output wire [1:0]    rsp_east_core,  // core 4 to 7, less 4
  output wire [3:0]    rsp_east_slot,
  output wire [1:0]    rsp_east_status,
  output wire [63:0]   rsp_east_token,

  // WAKE EVENTS
  output wire          wake_valid,
  input  wire          wake_ready,
  output wire [2:0]    wake_core,
  output wire [8:0]    wake_chan,      // local channel
  output wire          wake_side,      // 0 producer, 1 consumer

  // CONFIGURATION ACCESS
  input  wire          cfg_valid,      // held until cfg_done
  input  wire          cfg_write,
  input  wire          cfg_word,       // 0 CONFIG, 1 STATE
  input  wire [8:0]    cfg_chan,
  input  wire [31:0]   cfg_wdata,
  output wire          cfg_done,       // one-cycle pulse
  output wire [31:0]   cfg_rdata,

  // CONTROL AND MEMORY BIST
  output wire          ready,          // sweep done and no BIST
  output wire          idle,           // no operation or wake held
  input  wire          bist_run,
  output wire          bist_busy,
  output wire          bist_done,
  output wire          bist_fail,

  // SCAN
  input  wire          scan_en,
  input  wire          test_mode,
  input  wire [15:0]   scan_in,
  output wire [15:0]   scan_out
);

endmodule
