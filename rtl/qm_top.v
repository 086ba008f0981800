// Jesi-QM stream-channel queue manager, top level with four slices.

module qm_top (
  // CLOCKS AND RESETS
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         preset_n,

  // CORE 0
  input  wire         core0_req_valid,
  output wire         core0_req_ready,
  input  wire [1:0]   core0_req_op,
  input  wire [10:0]  core0_req_chan,
  input  wire [63:0]  core0_req_token,
  output wire         core0_rsp_valid,
  input  wire         core0_rsp_ready,
  output wire [63:0]  core0_rsp_token,
  output wire [1:0]   core0_rsp_status,
  output wire         core0_wake_valid,
  input  wire         core0_wake_ready,
  output wire [10:0]  core0_wake_chan,
  output wire         core0_wake_side,

  // CORE 1
  input  wire         core1_req_valid,
  output wire         core1_req_ready,
  input  wire [1:0]   core1_req_op,
  input  wire [10:0]  core1_req_chan,
  input  wire [63:0]  core1_req_token,
  output wire         core1_rsp_valid,
  input  wire         core1_rsp_ready,
  output wire [63:0]  core1_rsp_token,
  output wire [1:0]   core1_rsp_status,
  output wire         core1_wake_valid,
  input  wire         core1_wake_ready,
  output wire [10:0]  core1_wake_chan,
  output wire         core1_wake_side,

  // CORE 2
  input  wire         core2_req_valid,
  output wire         core2_req_ready,
  input  wire [1:0]   core2_req_op,
  input  wire [10:0]  core2_req_chan,
  input  wire [63:0]  core2_req_token,
  output wire         core2_rsp_valid,
  input  wire         core2_rsp_ready,
  output wire [63:0]  core2_rsp_token,
  output wire [1:0]   core2_rsp_status,
  output wire         core2_wake_valid,
  input  wire         core2_wake_ready,
  output wire [10:0]  core2_wake_chan,
  output wire         core2_wake_side,

  // CORE 3
  input  wire         core3_req_valid,
  output wire         core3_req_ready,
  input  wire [1:0]   core3_req_op,
  input  wire [10:0]  core3_req_chan,
  input  wire [63:0]  core3_req_token,
  output wire         core3_rsp_valid,
  input  wire         core3_rsp_ready,
  output wire [63:0]  core3_rsp_token,
  output wire [1:0]   core3_rsp_status,
  output wire         core3_wake_valid,
  input  wire         core3_wake_ready,
  output wire [10:0]  core3_wake_chan,
  output wire         core3_wake_side,

  // CORE 4
  input  wire         core4_req_valid,
  output wire         core4_req_ready,
  input  wire [1:0]   core4_req_op,
  input  wire [10:0]  core4_req_chan,
  input  wire [63:0]  core4_req_token,
  output wire         core4_rsp_valid,
  input  wire         core4_rsp_ready,
  output wire [63:0]  core4_rsp_token,
  output wire [1:0]   core4_rsp_status,
  output wire         core4_wake_valid,
  input  wire         core4_wake_ready,
  output wire [10:0]  core4_wake_chan,
  output wire         core4_wake_side,

  // CORE 5
  input  wire         core5_req_valid,
  output wire         core5_req_ready,
  input  wire [1:0]   core5_req_op,
  input  wire [10:0]  core5_req_chan,
  input  wire [63:0]  core5_req_token,
  output wire         core5_rsp_valid,
  input  wire         core5_rsp_ready,
  output wire [63:0]  core5_rsp_token,
  output wire [1:0]   core5_rsp_status,
  output wire         core5_wake_valid,
  input  wire         core5_wake_ready,
  output wire [10:0]  core5_wake_chan,
  output wire         core5_wake_side,

  // CORE 6
  input  wire         core6_req_valid,
  output wire         core6_req_ready,
  input  wire [1:0]   core6_req_op,
  input  wire [10:0]  core6_req_chan,
  input  wire [63:0]  core6_req_token,
  output wire         core6_rsp_valid,
  input  wire         core6_rsp_ready,
  output wire [63:0]  core6_rsp_token,
  output wire [1:0]   core6_rsp_status,
  output wire         core6_wake_valid,
  input  wire         core6_wake_ready,
  output wire [10:0]  core6_wake_chan,
  output wire         core6_wake_side,

  // CORE 7
  input  wire         core7_req_valid,
  output wire         core7_req_ready,
  input  wire [1:0]   core7_req_op,
  input  wire [10:0]  core7_req_chan,
  input  wire [63:0]  core7_req_token,
  output wire         core7_rsp_valid,
  input  wire         core7_rsp_ready,
  output wire [63:0]  core7_rsp_token,
  output wire [1:0]   core7_rsp_status,
  output wire         core7_wake_valid,
  input  wire         core7_wake_ready,
  output wire [10:0]  core7_wake_chan,
  output wire         core7_wake_side,

  // APB4 SLAVE
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [15:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  input  wire [3:0]   apb_pstrb,
  input  wire [2:0]   apb_pprot,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  // TAP
  input  wire         tck,
  input  wire         tms,
  input  wire         tdi,
  output wire         tdo,
  input  wire         trst_n,

  // SCAN
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [97:0]  scan_in,
  output wire [97:0]  scan_out
);

  genvar k;
  genvar s;

  // RESETS
  wire          rst_n_sync;
  wire          preset_n_sync;

  qm_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  // The synchronizer stands at mid-height, and every group of logic takes the reset through a copy
  // register of its own, placed beside it, so that no reset wire crosses the die within a cycle.
  // The handshake flops of a port take the first copy, and the logic behind them the second, one
  // edge later, so that no port takes a transfer while the logic behind it is in reset. The
  // slices register their reset input once more, so they enter reset with the logic of the ports.
  reg           north_reset_copy;
  reg           rst_n_logic;
  wire [7:0]    port_early_reset_n;
  wire [7:0]    port_reset_n;
  wire [3:0]    slice_reset_n;

  always @(posedge clk) begin
    north_reset_copy <= rst_n_sync;
    rst_n_logic <= north_reset_copy;
  end

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_port_reset
      reg early_copy;
      reg copy;

      always @(posedge clk) begin
        early_copy <= rst_n_sync;
        copy <= early_copy;
      end

      assign port_early_reset_n[k] = early_copy;
      assign port_reset_n[k] = copy;
    end

    for (s = 0; s < 4; s = s + 1) begin : g_slice_reset
      reg copy;

      always @(posedge clk) begin
        copy <= rst_n_sync;
      end

      assign slice_reset_n[s] = copy;
    end
  endgenerate

  qm_reset_sync u_preset_sync (
    .clk       (pclk),
    .rst_n_in  (preset_n),
    .test_mode (test_mode),
    .rst_n_out (preset_n_sync)
  );

  // CORE PINS
  wire [7:0]    core_req_valid;
  wire [7:0]    core_req_ready;
  wire [15:0]   core_req_op;
  wire [87:0]   core_req_chan;
  wire [511:0]  core_req_token;
  wire [7:0]    core_rsp_valid;
  wire [7:0]    core_rsp_ready;
  wire [511:0]  core_rsp_token;
  wire [15:0]   core_rsp_status;
  wire [7:0]    core_wake_valid;
  wire [7:0]    core_wake_ready;
  wire [87:0]   core_wake_chan;
  wire [7:0]    core_wake_side;

  assign core_req_valid[0] = core0_req_valid;
  assign core_req_op[1:0] = core0_req_op;
  assign core_req_chan[10:0] = core0_req_chan;
  assign core_req_token[63:0] = core0_req_token;
  assign core_rsp_ready[0] = core0_rsp_ready;
  assign core_wake_ready[0] = core0_wake_ready;
  assign core0_req_ready = core_req_ready[0];
  assign core0_rsp_valid = core_rsp_valid[0];
  assign core0_rsp_token = core_rsp_token[63:0];
  assign core0_rsp_status = core_rsp_status[1:0];
  assign core0_wake_valid = core_wake_valid[0];
  assign core0_wake_chan = core_wake_chan[10:0];
  assign core0_wake_side = core_wake_side[0];

  assign core_req_valid[1] = core1_req_valid;
  assign core_req_op[3:2] = core1_req_op;
  assign core_req_chan[21:11] = core1_req_chan;
  assign core_req_token[127:64] = core1_req_token;
  assign core_rsp_ready[1] = core1_rsp_ready;
  assign core_wake_ready[1] = core1_wake_ready;
  assign core1_req_ready = core_req_ready[1];
  assign core1_rsp_valid = core_rsp_valid[1];
  assign core1_rsp_token = core_rsp_token[127:64];
  assign core1_rsp_status = core_rsp_status[3:2];
  assign core1_wake_valid = core_wake_valid[1];
  assign core1_wake_chan = core_wake_chan[21:11];
  assign core1_wake_side = core_wake_side[1];

  assign core_req_valid[2] = core2_req_valid;
  assign core_req_op[5:4] = core2_req_op;
  assign core_req_chan[32:22] = core2_req_chan;
  assign core_req_token[191:128] = core2_req_token;
  assign core_rsp_ready[2] = core2_rsp_ready;
  assign core_wake_ready[2] = core2_wake_ready;
  assign core2_req_ready = core_req_ready[2];
  assign core2_rsp_valid = core_rsp_valid[2];
  assign core2_rsp_token = core_rsp_token[191:128];
  assign core2_rsp_status = core_rsp_status[5:4];
  assign core2_wake_valid = core_wake_valid[2];
  assign core2_wake_chan = core_wake_chan[32:22];
  assign core2_wake_side = core_wake_side[2];

  assign core_req_valid[3] = core3_req_valid;
  assign core_req_op[7:6] = core3_req_op;
  assign core_req_chan[43:33] = core3_req_chan;
  assign core_req_token[255:192] = core3_req_token;
  assign core_rsp_ready[3] = core3_rsp_ready;
  assign core_wake_ready[3] = core3_wake_ready;
  assign core3_req_ready = core_req_ready[3];
  assign core3_rsp_valid = core_rsp_valid[3];
  assign core3_rsp_token = core_rsp_token[255:192];
  assign core3_rsp_status = core_rsp_status[7:6];
  assign core3_wake_valid = core_wake_valid[3];
  assign core3_wake_chan = core_wake_chan[43:33];
  assign core3_wake_side = core_wake_side[3];

  assign core_req_valid[4] = core4_req_valid;
  assign core_req_op[9:8] = core4_req_op;
  assign core_req_chan[54:44] = core4_req_chan;
  assign core_req_token[319:256] = core4_req_token;
  assign core_rsp_ready[4] = core4_rsp_ready;
  assign core_wake_ready[4] = core4_wake_ready;
  assign core4_req_ready = core_req_ready[4];
  assign core4_rsp_valid = core_rsp_valid[4];
  assign core4_rsp_token = core_rsp_token[319:256];
  assign core4_rsp_status = core_rsp_status[9:8];
  assign core4_wake_valid = core_wake_valid[4];
  assign core4_wake_chan = core_wake_chan[54:44];
  assign core4_wake_side = core_wake_side[4];

  assign core_req_valid[5] = core5_req_valid;
  assign core_req_op[11:10] = core5_req_op;
  assign core_req_chan[65:55] = core5_req_chan;
  assign core_req_token[383:320] = core5_req_token;
  assign core_rsp_ready[5] = core5_rsp_ready;
  assign core_wake_ready[5] = core5_wake_ready;
  assign core5_req_ready = core_req_ready[5];
  assign core5_rsp_valid = core_rsp_valid[5];
  assign core5_rsp_token = core_rsp_token[383:320];
  assign core5_rsp_status = core_rsp_status[11:10];
  assign core5_wake_valid = core_wake_valid[5];
  assign core5_wake_chan = core_wake_chan[65:55];
  assign core5_wake_side = core_wake_side[5];

  assign core_req_valid[6] = core6_req_valid;
  assign core_req_op[13:12] = core6_req_op;
  assign core_req_chan[76:66] = core6_req_chan;
  assign core_req_token[447:384] = core6_req_token;
  assign core_rsp_ready[6] = core6_rsp_ready;
  assign core_wake_ready[6] = core6_wake_ready;
  assign core6_req_ready = core_req_ready[6];
  assign core6_rsp_valid = core_rsp_valid[6];
  assign core6_rsp_token = core_rsp_token[447:384];
  assign core6_rsp_status = core_rsp_status[13:12];
  assign core6_wake_valid = core_wake_valid[6];
  assign core6_wake_chan = core_wake_chan[76:66];
  assign core6_wake_side = core_wake_side[6];

  assign core_req_valid[7] = core7_req_valid;
  assign core_req_op[15:14] = core7_req_op;
  assign core_req_chan[87:77] = core7_req_chan;
  assign core_req_token[511:448] = core7_req_token;
  assign core_rsp_ready[7] = core7_rsp_ready;
  assign core_wake_ready[7] = core7_wake_ready;
  assign core7_req_ready = core_req_ready[7];
  assign core7_rsp_valid = core_rsp_valid[7];
  assign core7_rsp_token = core_rsp_token[511:448];
  assign core7_rsp_status = core_rsp_status[15:14];
  assign core7_wake_valid = core_wake_valid[7];
  assign core7_wake_chan = core_wake_chan[87:77];
  assign core7_wake_side = core_wake_side[7];

  // REQUEST BUSES
  wire [31:0]   bus_valid;             // 4 per core, one per slice
  wire [15:0]   bus_op;
  wire [71:0]   bus_chan;
  wire [511:0]  bus_token;
  wire [31:0]   bus_slot;
  wire [31:0]   slice_req_valid;       // 8 per slice, one per core
  wire [31:0]   slice_credit;
  wire [31:0]   port_credit;           // 4 per core

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_bus
      for (s = 0; s < 4; s = s + 1) begin : g_slice
        assign slice_req_valid[8*s + k] = bus_valid[4*k + s];
        assign port_credit[4*k + s] = slice_credit[8*s + k];
      end
    end
  endgenerate

  // RESPONSE LANES
  wire [3:0]    west_valid;
  wire [7:0]    west_core;
  wire [15:0]   west_slot;
  wire [7:0]    west_status;
  wire [255:0]  west_token;
  wire [3:0]    east_valid;
  wire [7:0]    east_core;
  wire [15:0]   east_slot;
  wire [7:0]    east_status;
  wire [255:0]  east_token;

  // WAKE PATH
  wire [3:0]    slice_wake_valid;
  wire [3:0]    slice_wake_ready;
  wire [11:0]   slice_wake_core;
  wire [35:0]   slice_wake_chan;
  wire [3:0]    slice_wake_side;
  wire [7:0]    queue_push;
  wire [95:0]   queue_entry;
  wire [7:0]    queue_space;
  wire [7:0]    queue_valid;
  wire [95:0]   queue_head;
  wire [7:0]    queue_ready;
  wire          router_empty;
  wire [1:0]    store_empty;

  // CONFIGURATION AND CONTROL
  wire [3:0]    cfg_valid;
  wire          cfg_write;
  wire          cfg_word;
  wire [8:0]    cfg_chan;
  wire [31:0]   cfg_wdata;
  wire [3:0]    cfg_done;
  wire [127:0]  cfg_rdata;
  wire          config_active;
  wire [3:0]    slice_ready;
  wire [3:0]    slice_idle;
  wire          slice_bist_run;
  wire [3:0]    slice_bist_busy;
  wire [3:0]    slice_bist_done;
  wire [3:0]    slice_bist_fail;
  wire          ports_open;
  wire [7:0]    port_empty;

  // LANE STAGES
  // Each slice's lane of each side is copied once, in a channel row, for the ports two and three
  // slices away: g_lane_stage[s] holds the west lane of slice s, g_lane_stage[4 + s] its east lane.
  wire [7:0]    lane_valid = {east_valid, west_valid};
  wire [15:0]   lane_core = {east_core, west_core};
  wire [31:0]   lane_slot = {east_slot, west_slot};
  wire [15:0]   lane_status = {east_status, west_status};
  wire [511:0]  lane_token = {east_token, west_token};
  wire [7:0]    staged_valid;
  wire [575:0]  staged_data;          // {core, slot, status, token} of each lane

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_lane_stage
      reg         valid;
      reg  [71:0] data;
      wire        data_clk;

      qm_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_valid[s]),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      // The lane registers in the slice reset, so a reset of three cycles leaves this copy empty.
      always @(posedge clk) begin
        valid <= lane_valid[s];
      end

      always @(posedge data_clk) begin
        data <= {lane_core[2*s +: 2], lane_slot[4*s +: 4], lane_status[2*s +: 2], lane_token[64*s +: 64]};
      end

      assign staged_valid[s] = valid;
      assign staged_data[72*s +: 72] = data;
    end
  endgenerate

  // SLICE WAKE STAGES
  // The wakes of slices 0 and 1 reach the router through a stage in the channel row between slices
  // 2 and 3, which takes a wake when the slice offers it and the ready copy is high.
  wire [3:0]    router_valid;
  wire [11:0]   router_core;
  wire [35:0]   router_chan;
  wire [3:0]    router_side;
  wire [3:0]    router_ready;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice_wake_stage
      if (s < 2) begin : g_far
        reg         ready_copy;
        reg         valid;
        reg  [12:0] entry;                // {core, side, chan}

        wire        take = slice_wake_valid[s] & ready_copy;

        always @(posedge clk) begin
          ready_copy <= router_ready[s];
          valid <= take;
        end

        always @(posedge clk) begin
          if (take)
            entry <= {slice_wake_core[3*s +: 3], slice_wake_side[s], slice_wake_chan[9*s +: 9]};
        end

        assign slice_wake_ready[s] = ready_copy;
        assign router_valid[s] = valid;
        assign router_core[3*s +: 3] = entry[12:10];
        assign router_side[s] = entry[9];
        assign router_chan[9*s +: 9] = entry[8:0];
      end else begin : g_near
        assign slice_wake_ready[s] = router_ready[s];
        assign router_valid[s] = slice_wake_valid[s];
        assign router_core[3*s +: 3] = slice_wake_core[3*s +: 3];
        assign router_side[s] = slice_wake_side[s];
        assign router_chan[9*s +: 9] = slice_wake_chan[9*s +: 9];
      end
    end
  endgenerate

  // WAKE STAGES
  // The store offers to ports 0, 1, 4 and 5 through a stage in the channel row between slices 2
  // and 3. The stage takes the entry when the store offers it and the ready copy is high, and
  // sends the port only what it took.
  wire [7:0]    port_queue_valid;
  wire [95:0]   port_queue_entry;
  wire [7:0]    port_queue_ready;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_wake_stage
      if (k % 4 < 2) begin : g_far
        reg         ready_copy;
        reg         valid;
        reg  [11:0] entry;

        wire        take = queue_valid[k] & ready_copy;
        wire        entry_clk;

        always @(posedge clk) begin
          ready_copy <= port_queue_ready[k];
          valid <= take;
        end

        // The entry loads through a clock gate of its own, so that the store's entry reaches the
        // register directly. As a register with a load enable, its multiplexers would stand
        // between the stage and the store, and the take signal would go out to them and back.
        qm_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (take),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry <= queue_head[12*k +: 12];
        end

        assign queue_ready[k] = ready_copy;
        assign port_queue_valid[k] = valid;
        assign port_queue_entry[12*k +: 12] = entry;
      end else begin : g_near
        assign queue_ready[k] = port_queue_ready[k];
        assign port_queue_valid[k] = queue_valid[k];
        assign port_queue_entry[12*k +: 12] = queue_head[12*k +: 12];
      end
    end
  endgenerate

  // STATUS AND CONFIGURATION STAGE
  // Slices 0 and 1 and the ports beside them stand up to 560 um from the north strip, so their
  // control, status and configuration signals pass registers in the channel row between slices 1
  // and 2. Northward the status is combined there, and the read data of the two slices is
  // selected there, so that one copy of each goes on north. None of these registers reset: every
  // source resets, and a reset of three cycles flushes them.
  reg           status_stage_open;
  reg           status_stage_bist_run;
  reg           status_stage_ready;
  reg           status_stage_quiet;
  reg           status_stage_busy_all;
  reg           status_stage_busy_any;
  reg           status_stage_done;
  reg           status_stage_fail;

  always @(posedge clk) begin
    status_stage_open <= ports_open;
    status_stage_bist_run <= slice_bist_run;
    status_stage_ready <= slice_ready[0] & slice_ready[1];
    status_stage_quiet <= slice_idle[0] & slice_idle[1] & port_empty[0] & port_empty[1] & port_empty[4] & port_empty[5];
    status_stage_busy_all <= slice_bist_busy[0] & slice_bist_busy[1];
    status_stage_busy_any <= slice_bist_busy[0] | slice_bist_busy[1];
    status_stage_done <= slice_bist_done[0] & slice_bist_done[1];
    status_stage_fail <= slice_bist_fail[0] | slice_bist_fail[1];
  end

  reg  [1:0]    config_stage_valid;
  reg           config_stage_write;
  reg           config_stage_word;
  reg  [8:0]    config_stage_chan;
  reg  [31:0]   config_stage_wdata;
  reg  [1:0]    config_stage_done;
  reg  [26:0]   config_stage_rdata;
  wire          config_stage_clk;
  wire          config_read_clk;

  qm_clock_gate u_config_stage_gate (
    .clk         (clk),
    .enable      (cfg_valid[0] | cfg_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (config_stage_clk)
  );

  qm_clock_gate u_config_read_gate (
    .clk         (clk),
    .enable      (cfg_done[0] | cfg_done[1]),
    .test_enable (scan_en),
    .gated_clk   (config_read_clk)
  );

  always @(posedge clk) begin
    config_stage_valid <= cfg_valid[1:0];
    config_stage_done <= cfg_done[1:0];
  end

  always @(posedge config_stage_clk) begin
    config_stage_write <= cfg_write;
    config_stage_word <= cfg_word;
    config_stage_chan <= cfg_chan;
    config_stage_wdata <= cfg_wdata;
  end

  // Bits 31:27 of a read word are 0 by the register layout, so they are not passed.
  always @(posedge config_read_clk) begin
    config_stage_rdata <= cfg_done[1] ? cfg_rdata[58:32] : cfg_rdata[26:0];
  end

  // CORE PORTS
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_port
      // Cores 0 to 3 take the west lanes and cores 4 to 7 the east lanes, those of slices two and
      // three away from their stages.
      wire [3:0]   port_lane_valid;
      wire [7:0]   port_lane_core;
      wire [15:0]  port_lane_slot;
      wire [7:0]   port_lane_status;
      wire [255:0] port_lane_token;

      for (s = 0; s < 4; s = s + 1) begin : g_lane
        localparam LANE = (k / 4) * 4 + s;
        localparam FAR = (s > k % 4 + 1) || (s + 1 < k % 4);

        assign port_lane_valid[s] = FAR ? staged_valid[LANE] : lane_valid[LANE];
        assign port_lane_core[2*s +: 2] = FAR ? staged_data[72*LANE + 70 +: 2] : lane_core[2*LANE +: 2];
        assign port_lane_slot[4*s +: 4] = FAR ? staged_data[72*LANE + 66 +: 4] : lane_slot[4*LANE +: 4];
        assign port_lane_status[2*s +: 2] = FAR ? staged_data[72*LANE + 64 +: 2] : lane_status[2*LANE +: 2];
        assign port_lane_token[64*s +: 64] = FAR ? staged_data[72*LANE +: 64] : lane_token[64*LANE +: 64];
      end

      qm_core_port #(
        .CORE        (k),
        .WAKE_STAGED (k % 4 < 2)
      ) u_port (
        .clk           (clk),
        .rst_n         (port_reset_n[k]),
        .rst_early_n   (port_early_reset_n[k]),
        .scan_en       (scan_en),
        .open          (k % 4 < 2 ? status_stage_open : ports_open),
        .req_valid     (core_req_valid[k]),
        .req_ready     (core_req_ready[k]),
        .req_op        (core_req_op[2*k +: 2]),
        .req_chan      (core_req_chan[11*k +: 11]),
        .req_token     (core_req_token[64*k +: 64]),
        .rsp_valid     (core_rsp_valid[k]),
        .rsp_ready     (core_rsp_ready[k]),
        .rsp_token     (core_rsp_token[64*k +: 64]),
        .rsp_status    (core_rsp_status[2*k +: 2]),
        .wake_valid    (core_wake_valid[k]),
        .wake_ready    (core_wake_ready[k]),
        .wake_chan     (core_wake_chan[11*k +: 11]),
        .wake_side     (core_wake_side[k]),
        .bus_valid     (bus_valid[4*k +: 4]),
        .bus_op        (bus_op[2*k +: 2]),
        .bus_chan      (bus_chan[9*k +: 9]),
        .bus_token     (bus_token[64*k +: 64]),
        .bus_slot      (bus_slot[4*k +: 4]),
        .credit_return (port_credit[4*k +: 4]),
        .lane_valid    (port_lane_valid),
        .lane_core     (port_lane_core),
        .lane_slot     (port_lane_slot),
        .lane_status   (port_lane_status),
        .lane_token    (port_lane_token),
        .queue_valid   (port_queue_valid[k]),
        .queue_entry   (port_queue_entry[12*k +: 12]),
        .queue_ready   (port_queue_ready[k]),
        .empty         (port_empty[k])
      );
    end
  endgenerate

  // SLICE 0
  qm_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_reset_n[0]),
    .req_valid       (slice_req_valid[7:0]),
    .req_op          (bus_op),
    .req_chan        (bus_chan),
    .req_token       (bus_token),
    .req_slot        (bus_slot),
    .credit_return   (slice_credit[7:0]),
    .rsp_west_valid  (west_valid[0]),
    .rsp_west_core   (west_core[1:0]),
    .rsp_west_slot   (west_slot[3:0]),
    .rsp_west_status (west_status[1:0]),
    .rsp_west_token  (west_token[63:0]),
    .rsp_east_valid  (east_valid[0]),
    .rsp_east_core   (east_core[1:0]),
    .rsp_east_slot   (east_slot[3:0]),
    .rsp_east_status (east_status[1:0]),
    .rsp_east_token  (east_token[63:0]),
    .wake_valid      (slice_wake_valid[0]),
    .wake_ready      (slice_wake_ready[0]),
    .wake_core       (slice_wake_core[2:0]),
    .wake_chan       (slice_wake_chan[8:0]),
    .wake_side       (slice_wake_side[0]),
    .cfg_valid       (config_stage_valid[0]),
    .cfg_write       (config_stage_write),
    .cfg_word        (config_stage_word),
    .cfg_chan        (config_stage_chan),
    .cfg_wdata       (config_stage_wdata),
    .cfg_done        (cfg_done[0]),
    .cfg_rdata       (cfg_rdata[31:0]),
    .ready           (slice_ready[0]),
    .idle            (slice_idle[0]),
    .bist_run        (status_stage_bist_run),
    .bist_busy       (slice_bist_busy[0]),
    .bist_done       (slice_bist_done[0]),
    .bist_fail       (slice_bist_fail[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[49:34]),
    .scan_out        (scan_out[49:34])
  );

  // SLICE 1
  qm_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_reset_n[1]),
    .req_valid       (slice_req_valid[15:8]),
    .req_op          (bus_op),
    .req_chan        (bus_chan),
    .req_token       (bus_token),
    .req_slot        (bus_slot),
    .credit_return   (slice_credit[15:8]),
    .rsp_west_valid  (west_valid[1]),
    .rsp_west_core   (west_core[3:2]),
    .rsp_west_slot   (west_slot[7:4]),
    .rsp_west_status (west_status[3:2]),
    .rsp_west_token  (west_token[127:64]),
    .rsp_east_valid  (east_valid[1]),
    .rsp_east_core   (east_core[3:2]),
    .rsp_east_slot   (east_slot[7:4]),
    .rsp_east_status (east_status[3:2]),
    .rsp_east_token  (east_token[127:64]),
    .wake_valid      (slice_wake_valid[1]),
    .wake_ready      (slice_wake_ready[1]),
    .wake_core       (slice_wake_core[5:3]),
    .wake_chan       (slice_wake_chan[17:9]),
    .wake_side       (slice_wake_side[1]),
    .cfg_valid       (config_stage_valid[1]),
    .cfg_write       (config_stage_write),
    .cfg_word        (config_stage_word),
    .cfg_chan        (config_stage_chan),
    .cfg_wdata       (config_stage_wdata),
    .cfg_done        (cfg_done[1]),
    .cfg_rdata       (cfg_rdata[63:32]),
    .ready           (slice_ready[1]),
    .idle            (slice_idle[1]),
    .bist_run        (status_stage_bist_run),
    .bist_busy       (slice_bist_busy[1]),
    .bist_done       (slice_bist_done[1]),
    .bist_fail       (slice_bist_fail[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[65:50]),
    .scan_out        (scan_out[65:50])
  );

  // SLICE 2
  qm_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_reset_n[2]),
    .req_valid       (slice_req_valid[23:16]),
    .req_op          (bus_op),
    .req_chan        (bus_chan),
    .req_token       (bus_token),
    .req_slot        (bus_slot),
    .credit_return   (slice_credit[23:16]),
    .rsp_west_valid  (west_valid[2]),
    .rsp_west_core   (west_core[5:4]),
    .rsp_west_slot   (west_slot[11:8]),
    .rsp_west_status (west_status[5:4]),
    .rsp_west_token  (west_token[191:128]),
    .rsp_east_valid  (east_valid[2]),
    .rsp_east_core   (east_core[5:4]),
    .rsp_east_slot   (east_slot[11:8]),
    .rsp_east_status (east_status[5:4]),
    .rsp_east_token  (east_token[191:128]),
    .wake_valid      (slice_wake_valid[2]),
    .wake_ready      (slice_wake_ready[2]),
    .wake_core       (slice_wake_core[8:6]),
    .wake_chan       (slice_wake_chan[26:18]),
    .wake_side       (slice_wake_side[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_word        (cfg_word),
    .cfg_chan        (cfg_chan),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done[2]),
    .cfg_rdata       (cfg_rdata[95:64]),
    .ready           (slice_ready[2]),
    .idle            (slice_idle[2]),
    .bist_run        (slice_bist_run),
    .bist_busy       (slice_bist_busy[2]),
    .bist_done       (slice_bist_done[2]),
    .bist_fail       (slice_bist_fail[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[81:66]),
    .scan_out        (scan_out[81:66])
  );

  // SLICE 3
  qm_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_reset_n[3]),
    .req_valid       (slice_req_valid[31:24]),
    .req_op          (bus_op),
    .req_chan        (bus_chan),
    .req_token       (bus_token),
    .req_slot        (bus_slot),
    .credit_return   (slice_credit[31:24]),
    .rsp_west_valid  (west_valid[3]),
    .rsp_west_core   (west_core[7:6]),
    .rsp_west_slot   (west_slot[15:12]),
    .rsp_west_status (west_status[7:6]),
    .rsp_west_token  (west_token[255:192]),
    .rsp_east_valid  (east_valid[3]),
    .rsp_east_core   (east_core[7:6]),
    .rsp_east_slot   (east_slot[15:12]),
    .rsp_east_status (east_status[7:6]),
    .rsp_east_token  (east_token[255:192]),
    .wake_valid      (slice_wake_valid[3]),
    .wake_ready      (slice_wake_ready[3]),
    .wake_core       (slice_wake_core[11:9]),
    .wake_chan       (slice_wake_chan[35:27]),
    .wake_side       (slice_wake_side[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_word        (cfg_word),
    .cfg_chan        (cfg_chan),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done[3]),
    .cfg_rdata       (cfg_rdata[127:96]),
    .ready           (slice_ready[3]),
    .idle            (slice_idle[3]),
    .bist_run        (slice_bist_run),
    .bist_busy       (slice_bist_busy[3]),
    .bist_done       (slice_bist_done[3]),
    .bist_fail       (slice_bist_fail[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[97:82]),
    .scan_out        (scan_out[97:82])
  );

  // WAKE ROUTER
  qm_wake_router #(
    .STAGED (4'b0011)
  ) u_wake_router (
    .clk         (clk),
    .rst_n       (rst_n_logic),
    .wake_valid  (router_valid),
    .wake_ready  (router_ready),
    .wake_core   (router_core),
    .wake_chan   (router_chan),
    .wake_side   (router_side),
    .queue_push  (queue_push),
    .queue_entry (queue_entry),
    .queue_space (queue_space),
    .empty       (router_empty)
  );

  // WAKE STORES
  wire          top_bist_busy;
  wire          top_bist_ren;
  wire [5:0]    top_bist_raddr;
  wire          top_bist_wen;
  wire [5:0]    top_bist_waddr;
  wire [63:0]   top_bist_wdata;
  wire [127:0]  wake_sram_rdata;
  wire [1:0]    wake_sram_ren;
  wire [11:0]   wake_sram_raddr;
  wire [1:0]    wake_sram_wen;
  wire [11:0]   wake_sram_waddr;
  wire [127:0]  wake_sram_wdata;

  qm_wake_store u_wake_store0 (
    .clk        (clk),
    .rst_n      (rst_n_logic),
    .push       (queue_push[3:0]),
    .entry      (queue_entry[47:0]),
    .space      (queue_space[3:0]),
    .out_valid  (queue_valid[3:0]),
    .out_entry  (queue_head[47:0]),
    .out_ready  (queue_ready[3:0]),
    .sram_ren   (wake_sram_ren[0]),
    .sram_raddr (wake_sram_raddr[5:0]),
    .sram_row   ({wake_sram_rdata[59:48], wake_sram_rdata[43:32], wake_sram_rdata[27:16], wake_sram_rdata[11:0]}),
    .sram_wen   (wake_sram_wen[0]),
    .sram_waddr (wake_sram_waddr[5:0]),
    .sram_wdata (wake_sram_wdata[63:0]),
    .empty      (store_empty[0])
  );

  qm_wake_store u_wake_store1 (
    .clk        (clk),
    .rst_n      (rst_n_logic),
    .push       (queue_push[7:4]),
    .entry      (queue_entry[95:48]),
    .space      (queue_space[7:4]),
    .out_valid  (queue_valid[7:4]),
    .out_entry  (queue_head[95:48]),
    .out_ready  (queue_ready[7:4]),
    .sram_ren   (wake_sram_ren[1]),
    .sram_raddr (wake_sram_raddr[11:6]),
    .sram_row   ({wake_sram_rdata[123:112], wake_sram_rdata[107:96], wake_sram_rdata[91:80], wake_sram_rdata[75:64]}),
    .sram_wen   (wake_sram_wen[1]),
    .sram_waddr (wake_sram_waddr[11:6]),
    .sram_wdata (wake_sram_wdata[127:64]),
    .empty      (store_empty[1])
  );

  qm_sram_2p_64x64 u_wake_sram0 (
    .clk        (clk),
    .ren        (wake_sram_ren[0]),
    .raddr      (wake_sram_raddr[5:0]),
    .rdata      (wake_sram_rdata[63:0]),
    .wen        (wake_sram_wen[0]),
    .waddr      (wake_sram_waddr[5:0]),
    .wdata      (wake_sram_wdata[63:0]),
    .bist_en    (top_bist_busy),
    .bist_ren   (top_bist_ren),
    .bist_raddr (top_bist_raddr),
    .bist_wen   (top_bist_wen),
    .bist_waddr (top_bist_waddr),
    .bist_wdata (top_bist_wdata)
  );

  qm_sram_2p_64x64 u_wake_sram1 (
    .clk        (clk),
    .ren        (wake_sram_ren[1]),
    .raddr      (wake_sram_raddr[11:6]),
    .rdata      (wake_sram_rdata[127:64]),
    .wen        (wake_sram_wen[1]),
    .waddr      (wake_sram_waddr[11:6]),
    .wdata      (wake_sram_wdata[127:64]),
    .bist_en    (top_bist_busy),
    .bist_ren   (top_bist_ren),
    .bist_raddr (top_bist_raddr),
    .bist_wen   (top_bist_wen),
    .bist_waddr (top_bist_waddr),
    .bist_wdata (top_bist_wdata)
  );

  // APB SLAVE AND CROSSING
  wire          cross_req;
  wire          cross_write;
  wire          cross_word;
  wire [10:0]   cross_chan;
  wire [31:0]   cross_wdata;
  wire          cross_ack;
  wire          cross_busy;
  wire [31:0]   cross_rdata;
  wire          bist_busy;
  wire          bist_done;
  wire          bist_fail;

  qm_apb_slave u_apb_slave (
    .pclk        (pclk),
    .preset_n    (preset_n_sync),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr[15:2]),
    .pwdata      (apb_pwdata),
    .pstrb       (apb_pstrb),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .status_open (ports_open),
    .status_busy (bist_busy),
    .status_done (bist_done),
    .status_fail (bist_fail),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_word  (cross_word),
    .cross_chan  (cross_chan),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_busy  (cross_busy),
    .cross_rdata (cross_rdata)
  );

  qm_config_bridge u_config_bridge (
    .clk         (clk),
    .rst_n       (rst_n_logic),
    .open        (ports_open),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_word  (cross_word),
    .cross_chan  (cross_chan),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_busy  (cross_busy),
    .cross_rdata (cross_rdata),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_word    (cfg_word),
    .cfg_chan    (cfg_chan),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    ({cfg_done[3:2], config_stage_done}),
    .cfg_rdata   (cfg_done[3] ? cfg_rdata[122:96] : cfg_done[2] ? cfg_rdata[90:64] : config_stage_rdata),
    .active      (config_active)
  );

  // TEST CONTROL
  wire          tap_run;
  wire          top_bist_start;
  wire          top_bist_abort;
  wire          top_bist_done;
  wire          top_bist_fail;

  // The status of slices 2 and 3 and of the ports beside them joins that of the stage on its way
  // north, and test control registers the result before it uses it.
  qm_test_ctrl u_test_ctrl (
    .clk             (clk),
    .rst_n           (rst_n_logic),
    .tap_run         (tap_run),
    .slices_ready    (status_stage_ready & slice_ready[2] & slice_ready[3]),
    .slices_busy_all (status_stage_busy_all & slice_bist_busy[2] & slice_bist_busy[3]),
    .slices_busy_any (status_stage_busy_any | slice_bist_busy[2] | slice_bist_busy[3]),
    .slices_done     (status_stage_done & slice_bist_done[2] & slice_bist_done[3]),
    .slices_fail     (status_stage_fail | slice_bist_fail[2] | slice_bist_fail[3]),
    .slice_bist_run  (slice_bist_run),
    .top_bist_start  (top_bist_start),
    .top_bist_abort  (top_bist_abort),
    .top_bist_busy   (top_bist_busy),
    .top_bist_done   (top_bist_done),
    .top_bist_fail   (top_bist_fail),
    .quiet           (status_stage_quiet & slice_idle[2] & slice_idle[3] & port_empty[2] & port_empty[3] & port_empty[6] & port_empty[7]),
    .wake_empty      (router_empty & (&store_empty)),
    .config_active   (config_active),
    .open            (ports_open),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail)
  );

  qm_top_mbist u_top_mbist (
    .clk      (clk),
    .rst_n    (rst_n_logic),
    .start    (top_bist_start),
    .abort    (top_bist_abort),
    .busy     (top_bist_busy),
    .done     (top_bist_done),
    .fail     (top_bist_fail),
    .rf_ren   (top_bist_ren),
    .rf_raddr (top_bist_raddr),
    .rf_wen   (top_bist_wen),
    .rf_waddr (top_bist_waddr),
    .rf_wdata (top_bist_wdata),
    .rf_rdata (wake_sram_rdata)
  );

  // TAP
  qm_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .bist_run  (tap_run),
    .bist_busy (bist_busy),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // SCAN
  // The flow stitches the top-level chains, so their outputs are tied off here.
  assign scan_out[33:0] = 34'd0;

endmodule
