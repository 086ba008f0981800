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

  // RESET
  // The reset input is registered once, so that its tree inside the slice gets a full cycle.
  reg          reset_n;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  genvar k;

  // INPUT QUEUES
  wire [7:0]    head_valid;
  wire [631:0]  head_entry;
  wire [31:0]   head_bank;
  wire [7:0]    pop;
  wire [7:0]    queue_empty;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_queue
      qm_input_queue #(
        .DEPTH (INPUT_QUEUE_DEPTH)
      ) u_queue (
        .clk        (clk),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .in_valid   (req_valid[k]),
        .in_op      (req_op[2*k +: 2]),
        .in_chan    (req_chan[9*k +: 9]),
        .in_token   (req_token[64*k +: 64]),
        .in_slot    (req_slot[4*k +: 4]),
        .head_valid (head_valid[k]),
        .head_entry (head_entry[79*k +: 79]),
        .head_bank  (head_bank[4*k +: 4]),
        .pop        (pop[k]),
        .credit     (credit_return[k]),
        .empty      (queue_empty[k])
      );
    end
  endgenerate

  // CONTROL
  wire          hold;
  wire          advance = !hold;
  wire          open;
  wire          sweep;
  wire [6:0]    sweep_row;
  wire          wake_room;
  wire          activity;
  wire          config_pending;
  wire          config_write;
  wire          config_word;
  wire [8:0]    config_chan;
  wire [31:0]   config_data;
  wire          config_taken;
  wire          config_result;
  wire [31:0]   config_result_data;
  wire          engine_start;
  wire          engine_abort;
  wire          engine_busy;
  wire          engine_done;
  wire          engine_fail;

  qm_slice_control u_control (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_word           (cfg_word),
    .cfg_chan           (cfg_chan),
    .cfg_wdata          (cfg_wdata),
    .cfg_done           (cfg_done),
    .cfg_rdata          (cfg_rdata),
    .config_pending     (config_pending),
    .config_write       (config_write),
    .config_word        (config_word),
    .config_chan        (config_chan),
    .config_data        (config_data),
    .config_taken       (config_taken),
    .config_result      (config_result),
    .config_result_data (config_result_data),
    .open               (open),
    .sweep              (sweep),
    .sweep_row          (sweep_row),
    .activity           (activity),
    .idle               (idle),
    .bist_run           (bist_run),
    .engine_start       (engine_start),
    .engine_abort       (engine_abort),
    .engine_busy        (engine_busy),
    .engine_done        (engine_done),
    .engine_fail        (engine_fail),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  assign ready = open;

  // ALLOCATOR
  wire          west_valid;
  wire          west_config;
  wire [1:0]    west_op;
  wire [1:0]    west_core;
  wire [3:0]    west_slot;
  wire [8:0]    west_chan;
  wire [63:0]   west_token;
  wire          east_valid;
  wire [1:0]    east_op;
  wire [1:0]    east_core;
  wire [3:0]    east_slot;
  wire [8:0]    east_chan;
  wire [63:0]   east_token;

  qm_allocator u_allocator (
    .clk            (clk),
    .rst_n          (reset_n),
    .enable         (open & wake_room & advance),
    .head_valid     (head_valid),
    .head_bank      (head_bank),
    .head_entry     (head_entry),
    .pop            (pop),
    .config_pending (config_pending),
    .config_write   (config_write),
    .config_word    (config_word),
    .config_chan    (config_chan),
    .config_data    (config_data),
    .config_taken   (config_taken),
    .west_valid     (west_valid),
    .west_config    (west_config),
    .west_op        (west_op),
    .west_core      (west_core),
    .west_slot      (west_slot),
    .west_chan      (west_chan),
    .west_token     (west_token),
    .east_valid     (east_valid),
    .east_op        (east_op),
    .east_core      (east_core),
    .east_slot      (east_slot),
    .east_chan      (east_chan),
    .east_token     (east_token)
  );

  // PIPELINES
  wire [1:0]    read_valid;
  wire [17:0]   read_chan;
  wire [3:0]    s1_bank;
  wire [127:0]  state_rdata;
  wire [1:0]    s2_valid;
  wire [17:0]   s2_chan;
  wire [1:0]    s3_valid;
  wire [17:0]   s3_chan;
  wire [121:0]  s3_update;
  wire [1:0]    s4_valid;
  wire [17:0]   s4_chan;
  wire [121:0]  s4_update;
  wire [121:0]  s5_update;
  wire [1:0]    next_token_access;
  wire [5:0]    next_token_bank;
  wire [1:0]    state_write;
  wire [127:0]  state_wdata;
  wire [1:0]    response;
  wire [1:0]    token_access;
  wire [1:0]    token_write;
  wire [21:0]   token_address;
  wire [127:0]  token_wdata;
  wire [1:0]    wake;
  wire [25:0]   wake_entry;
  wire [1:0]    pipe_config_result;
  wire [63:0]   pipe_config_rdata;
  wire [1:0]    inject;
  wire [5:0]    token_bank;
  wire [127:0]  token_rdata;
  wire [1:0]    pipe_busy;
  wire [1:0]    lane_valid;
  wire [3:0]    lane_core;
  wire [7:0]    lane_slot;
  wire [3:0]    lane_status;
  wire [127:0]  lane_token;

  wire [1:0]    issue_valid = {east_valid, west_valid};
  wire [1:0]    issue_config = {1'b0, west_config};
  wire [3:0]    issue_op = {east_op, west_op};
  wire [3:0]    issue_core = {east_core, west_core};
  wire [7:0]    issue_slot = {east_slot, west_slot};
  wire [17:0]   issue_chan = {east_chan, west_chan};
  wire [127:0]  issue_token = {east_token, west_token};

  generate
    for (k = 0; k < 2; k = k + 1) begin : g_pipe
      qm_pipeline #(
        .SIDE (k)
      ) u_pipe (
        .clk               (clk),
        .rst_n             (reset_n),
        .scan_en           (scan_en),
        .advance           (advance),
        .issue_valid       (issue_valid[k]),
        .issue_config      (issue_config[k]),
        .issue_op          (issue_op[2*k +: 2]),
        .issue_core        (issue_core[2*k +: 2]),
        .issue_slot        (issue_slot[4*k +: 4]),
        .issue_chan        (issue_chan[9*k +: 9]),
        .issue_token       (issue_token[64*k +: 64]),
        .read_valid        (read_valid[k]),
        .read_chan         (read_chan[9*k +: 9]),
        .s1_bank           (s1_bank[2*k +: 2]),
        .state_rdata       (state_rdata[64*k +: 64]),
        .s2_valid          (s2_valid[k]),
        .s2_chan           (s2_chan[9*k +: 9]),
        .s3_valid          (s3_valid[k]),
        .s3_chan           (s3_chan[9*k +: 9]),
        .s3_update         (s3_update[61*k +: 61]),
        .s4_valid          (s4_valid[k]),
        .s4_chan           (s4_chan[9*k +: 9]),
        .s4_update         (s4_update[61*k +: 61]),
        .s5_update         (s5_update[61*k +: 61]),
        .other_s2_valid    (s2_valid[1-k]),
        .other_s2_chan     (s2_chan[9*(1-k) +: 9]),
        .other_s3_valid    (s3_valid[1-k]),
        .other_s3_chan     (s3_chan[9*(1-k) +: 9]),
        .other_s3_update   (s3_update[61*(1-k) +: 61]),
        .other_s4_valid    (s4_valid[1-k]),
        .other_s4_chan     (s4_chan[9*(1-k) +: 9]),
        .other_s4_update   (s4_update[61*(1-k) +: 61]),
        .other_s5_update   (s5_update[61*(1-k) +: 61]),
        .next_token_access (next_token_access[k]),
        .next_token_bank   (next_token_bank[3*k +: 3]),
        .state_write       (state_write[k]),
        .state_wdata       (state_wdata[64*k +: 64]),
        .response          (response[k]),
        .token_access      (token_access[k]),
        .token_write       (token_write[k]),
        .token_address     (token_address[11*k +: 11]),
        .token_wdata       (token_wdata[64*k +: 64]),
        .wake              (wake[k]),
        .wake_entry        (wake_entry[13*k +: 13]),
        .config_result     (pipe_config_result[k]),
        .config_rdata      (pipe_config_rdata[32*k +: 32]),
        .inject            (inject[k]),
        .token_bank        (token_bank[3*k +: 3]),
        .token_rdata       (token_rdata[64*k +: 64]),
        .lane_valid        (lane_valid[k]),
        .lane_core         (lane_core[2*k +: 2]),
        .lane_slot         (lane_slot[4*k +: 4]),
        .lane_status       (lane_status[2*k +: 2]),
        .lane_token        (lane_token[64*k +: 64]),
        .busy              (pipe_busy[k])
      );
    end
  endgenerate

  assign config_result = pipe_config_result[0] & advance;
  assign config_result_data = pipe_config_rdata[31:0];

  // RESPONSE LANES
  assign rsp_west_valid = lane_valid[0];
  assign rsp_west_core = lane_core[1:0];
  assign rsp_west_slot = lane_slot[3:0];
  assign rsp_west_status = lane_status[1:0];
  assign rsp_west_token = lane_token[63:0];
  assign rsp_east_valid = lane_valid[1];
  assign rsp_east_core = lane_core[3:2];
  assign rsp_east_slot = lane_slot[7:4];
  assign rsp_east_status = lane_status[3:2];
  assign rsp_east_token = lane_token[127:64];

  // MEMORY BIST ENGINE
  wire          sp_ce;
  wire          sp_we;
  wire [7:0]    sp_addr;
  wire [63:0]   sp_wdata;
  wire [511:0]  sp_rdata;
  wire          rf_ren;
  wire [6:0]    rf_raddr;
  wire          rf_wen;
  wire [6:0]    rf_waddr;
  wire [63:0]   rf_wdata;
  wire [255:0]  rf_rdata;

  qm_slice_mbist u_mbist (
    .clk      (clk),
    .rst_n    (reset_n),
    .start    (engine_start),
    .abort    (engine_abort),
    .busy     (engine_busy),
    .done     (engine_done),
    .fail     (engine_fail),
    .sp_ce    (sp_ce),
    .sp_we    (sp_we),
    .sp_addr  (sp_addr),
    .sp_wdata (sp_wdata),
    .sp_rdata (sp_rdata),
    .rf_ren   (rf_ren),
    .rf_raddr (rf_raddr),
    .rf_wen   (rf_wen),
    .rf_waddr (rf_waddr),
    .rf_wdata (rf_wdata),
    .rf_rdata (rf_rdata)
  );

  // STATE BANKS
  reg  [3:0]    bank_ren;
  reg  [27:0]   bank_raddr;
  reg  [3:0]    bank_wen;
  reg  [27:0]   bank_waddr;
  reg  [255:0]  bank_wdata;
  reg           west_read;
  reg           west_write;
  reg           east_write;
  integer b;

  always @(*) begin
    for (b = 0; b < 4; b = b + 1) begin
      west_read = read_valid[0] & (read_chan[1:0] == b[1:0]);
      bank_ren[b] = west_read | (read_valid[1] & (read_chan[10:9] == b[1:0]));
      bank_raddr[7*b +: 7] = west_read ? read_chan[8:2] : read_chan[17:11];
      west_write = state_write[0] & (s3_chan[1:0] == b[1:0]);
      east_write = state_write[1] & (s3_chan[10:9] == b[1:0]);
      bank_wen[b] = sweep | west_write | east_write;
      bank_waddr[7*b +: 7] = sweep ? sweep_row : (west_write ? s3_chan[8:2] : s3_chan[17:11]);
      bank_wdata[64*b +: 64] = sweep ? 64'b0 : (west_write ? state_wdata[63:0] : state_wdata[127:64]);
    end
  end

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_state
      qm_sram_2p_128x64 u_state (
        .clk        (clk),
        .ren        (bank_ren[k]),
        .raddr      (bank_raddr[7*k +: 7]),
        .rdata      (rf_rdata[64*k +: 64]),
        .wen        (bank_wen[k]),
        .waddr      (bank_waddr[7*k +: 7]),
        .wdata      (bank_wdata[64*k +: 64]),
        .bist_en    (engine_busy),
        .bist_ren   (rf_ren),
        .bist_raddr (rf_raddr),
        .bist_wen   (rf_wen),
        .bist_waddr (rf_waddr),
        .bist_wdata (rf_wdata)
      );
    end
  endgenerate

  assign state_rdata[63:0] = rf_rdata[64*s1_bank[1:0] +: 64];
  assign state_rdata[127:64] = rf_rdata[64*s1_bank[3:2] +: 64];

  // TOKEN CROSSBAR AND BANKS
  wire [7:0]    token_ce;
  wire [7:0]    token_we;
  wire [63:0]   token_row;
  wire [511:0]  token_bank_wdata;

  qm_token_xbar u_token_xbar (
    .clk          (clk),
    .rst_n        (reset_n),
    .next_access  (next_token_access),
    .next_bank    (next_token_bank),
    .response     (response),
    .access       (token_access),
    .write        (token_write),
    .address      (token_address),
    .wdata        (token_wdata),
    .hold         (hold),
    .inject       (inject),
    .bank_ce      (token_ce),
    .bank_we      (token_we),
    .bank_address (token_row),
    .bank_wdata   (token_bank_wdata),
    .bank_rdata   (sp_rdata),
    .read_bank    (token_bank),
    .rdata        (token_rdata)
  );

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_token
      qm_sram_sp_256x64 u_token (
        .clk        (clk),
        .ce         (token_ce[k]),
        .we         (token_we[k]),
        .addr       (token_row[8*k +: 8]),
        .wdata      (token_bank_wdata[64*k +: 64]),
        .rdata      (sp_rdata[64*k +: 64]),
        .bist_en    (engine_busy),
        .bist_ce    (sp_ce),
        .bist_we    (sp_we),
        .bist_addr  (sp_addr),
        .bist_wdata (sp_wdata)
      );
    end
  endgenerate

  // WAKE QUEUE
  wire          wake_empty;
  wire [12:0]   wake_head;

  qm_wake_fifo u_wake_fifo (
    .clk         (clk),
    .rst_n       (reset_n),
    .write       (wake & {2{advance}}),
    .write_entry (wake_entry),
    .room        (wake_room),
    .out_valid   (wake_valid),
    .out_ready   (wake_ready),
    .out_entry   (wake_head),
    .empty       (wake_empty)
  );

  assign wake_core = wake_head[12:10];
  assign wake_chan = wake_head[9:1];
  assign wake_side = wake_head[0];

  // IDLE
  assign activity = !(&queue_empty) | (|pipe_busy) | !wake_empty;

  // SCAN
  // The flow stitches the chains, so the RTL leaves the outputs at 0.
  assign scan_out = 16'b0;

endmodule
