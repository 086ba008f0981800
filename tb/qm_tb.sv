`timescale 1ns/1ps

module qm_tb;

  import qm_model::*;

  // CLOCKS AND RESETS
  real clk_half = 0.46875;
  real pclk_half = 5.0;
  real tck_half = 20.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic preset_n = 1'b1;
  logic trst_n = 1'b1;

  // CORE PORTS
  logic [7:0]       req_valid = '0;
  wire  [7:0]       req_ready;
  logic [7:0][1:0]  req_op = '0;
  logic [7:0][10:0] req_chan = '0;
  logic [7:0][63:0] req_token = '0;
  wire  [7:0]       rsp_valid;
  logic [7:0]       rsp_ready = '0;
  wire  [7:0][63:0] rsp_token;
  wire  [7:0][1:0]  rsp_status;
  wire  [7:0]       wake_valid;
  logic [7:0]       wake_ready = '0;
  wire  [7:0][10:0] wake_chan;
  wire  [7:0]       wake_side;

  // APB, TAP AND SCAN
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [97:0] scan_in = '0;
  wire  [97:0] scan_out;

  qm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .preset_n(preset_n),

    .core0_req_valid(req_valid[0]),
    .core0_req_ready(req_ready[0]),
    .core0_req_op(req_op[0]),
    .core0_req_chan(req_chan[0]),
    .core0_req_token(req_token[0]),
    .core0_rsp_valid(rsp_valid[0]),
    .core0_rsp_ready(rsp_ready[0]),
    .core0_rsp_token(rsp_token[0]),
    .core0_rsp_status(rsp_status[0]),
    .core0_wake_valid(wake_valid[0]),
    .core0_wake_ready(wake_ready[0]),
    .core0_wake_chan(wake_chan[0]),
    .core0_wake_side(wake_side[0]),

    .core1_req_valid(req_valid[1]),
    .core1_req_ready(req_ready[1]),
    .core1_req_op(req_op[1]),
    .core1_req_chan(req_chan[1]),
    .core1_req_token(req_token[1]),
    .core1_rsp_valid(rsp_valid[1]),
    .core1_rsp_ready(rsp_ready[1]),
    .core1_rsp_token(rsp_token[1]),
    .core1_rsp_status(rsp_status[1]),
    .core1_wake_valid(wake_valid[1]),
    .core1_wake_ready(wake_ready[1]),
    .core1_wake_chan(wake_chan[1]),
    .core1_wake_side(wake_side[1]),

    .core2_req_valid(req_valid[2]),
    .core2_req_ready(req_ready[2]),
    .core2_req_op(req_op[2]),
    .core2_req_chan(req_chan[2]),
    .core2_req_token(req_token[2]),
    .core2_rsp_valid(rsp_valid[2]),
    .core2_rsp_ready(rsp_ready[2]),
    .core2_rsp_token(rsp_token[2]),
    .core2_rsp_status(rsp_status[2]),
    .core2_wake_valid(wake_valid[2]),
    .core2_wake_ready(wake_ready[2]),
    .core2_wake_chan(wake_chan[2]),
    .core2_wake_side(wake_side[2]),

    .core3_req_valid(req_valid[3]),
    .core3_req_ready(req_ready[3]),
    .core3_req_op(req_op[3]),
    .core3_req_chan(req_chan[3]),
    .core3_req_token(req_token[3]),
    .core3_rsp_valid(rsp_valid[3]),
    .core3_rsp_ready(rsp_ready[3]),
    .core3_rsp_token(rsp_token[3]),
    .core3_rsp_status(rsp_status[3]),
    .core3_wake_valid(wake_valid[3]),
    .core3_wake_ready(wake_ready[3]),
    .core3_wake_chan(wake_chan[3]),
    .core3_wake_side(wake_side[3]),

    .core4_req_valid(req_valid[4]),
    .core4_req_ready(req_ready[4]),
    .core4_req_op(req_op[4]),
    .core4_req_chan(req_chan[4]),
    .core4_req_token(req_token[4]),
    .core4_rsp_valid(rsp_valid[4]),
    .core4_rsp_ready(rsp_ready[4]),
    .core4_rsp_token(rsp_token[4]),
    .core4_rsp_status(rsp_status[4]),
    .core4_wake_valid(wake_valid[4]),
    .core4_wake_ready(wake_ready[4]),
    .core4_wake_chan(wake_chan[4]),
    .core4_wake_side(wake_side[4]),

    .core5_req_valid(req_valid[5]),
    .core5_req_ready(req_ready[5]),
    .core5_req_op(req_op[5]),
    .core5_req_chan(req_chan[5]),
    .core5_req_token(req_token[5]),
    .core5_rsp_valid(rsp_valid[5]),
    .core5_rsp_ready(rsp_ready[5]),
    .core5_rsp_token(rsp_token[5]),
    .core5_rsp_status(rsp_status[5]),
    .core5_wake_valid(wake_valid[5]),
    .core5_wake_ready(wake_ready[5]),
    .core5_wake_chan(wake_chan[5]),
    .core5_wake_side(wake_side[5]),

    .core6_req_valid(req_valid[6]),
    .core6_req_ready(req_ready[6]),
    .core6_req_op(req_op[6]),
    .core6_req_chan(req_chan[6]),
    .core6_req_token(req_token[6]),
    .core6_rsp_valid(rsp_valid[6]),
    .core6_rsp_ready(rsp_ready[6]),
    .core6_rsp_token(rsp_token[6]),
    .core6_rsp_status(rsp_status[6]),
    .core6_wake_valid(wake_valid[6]),
    .core6_wake_ready(wake_ready[6]),
    .core6_wake_chan(wake_chan[6]),
    .core6_wake_side(wake_side[6]),

    .core7_req_valid(req_valid[7]),
    .core7_req_ready(req_ready[7]),
    .core7_req_op(req_op[7]),
    .core7_req_chan(req_chan[7]),
    .core7_req_token(req_token[7]),
    .core7_rsp_valid(rsp_valid[7]),
    .core7_rsp_ready(rsp_ready[7]),
    .core7_rsp_token(rsp_token[7]),
    .core7_rsp_status(rsp_status[7]),
    .core7_wake_valid(wake_valid[7]),
    .core7_wake_ready(wake_ready[7]),
    .core7_wake_chan(wake_chan[7]),
    .core7_wake_side(wake_side[7]),

    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),

    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),

    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // TEST STATE
  queue_manager model = new();
  string test_name = "";
  int bench_errors = 0;
  longint cycle = 0;
  longint cycle_limit = 200000;
  bit [31:0] random_state = 32'h1234_5678;
  event tick;

  localparam bit [31:0] ID_VALUE = 32'h514D_0100;
  localparam bit [31:0] IDCODE_VALUE = 32'h0514_D001;
  localparam int SWEEP_CYCLES = 128;
  localparam int MARCH_CYCLES = 17920;
  localparam int WAKE_HOLD_CYCLES = 1500;
  localparam int POP_LATENCY_LIMIT = 12;

  // Pop latency of the interface: 11 cycles when the slice is two or more slices from the one that
  // the core faces, else 10.
  function automatic int pop_latency(int k, int s);
    int distance = s > (k & 3) ? s - (k & 3) : (k & 3) - s;
    return distance >= 2 ? 11 : 10;
  endfunction

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 30)
      $display("ERROR cycle %0d time %0t: %s", cycle, $time, message);
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return limit <= 1 ? 0 : int'(random32() % limit);
  endfunction

  function automatic bit [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic int channel_of(int slice, int bank, int row);
    return row * 16 + bank * 4 + slice;
  endfunction

  function automatic int token_bank(int c, bit [11:0] pointer);
    bit [10:0] mask = (11'd1 << model.log2size[c]) - 11'd1;
    bit [10:0] skew = 11'(2 * ((c >> 2) & 3));
    bit [10:0] slot = model.base[c] | ((pointer[10:0] ^ skew) & mask);
    return slot[2:0];
  endfunction

  // CLOCK GENERATION
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_half = period / 2.0;
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(pclk_half);
      pclk = ~pclk;
    end
  end

  // tck runs while tck_enable is set and rests low otherwise. After trst_n, tdo may first leave 0 at
  // a falling edge of tck in Shift-IR or Shift-DR, so the hold on tdo ends just before that edge.
  bit tck_enable = 1;
  bit tdo_held_low = 0;
  initial begin
    forever begin
      #(tck_half);
      if (tck && tap_shifting())
        tdo_held_low = 0;
      tck = tck_enable ? ~tck : 1'b0;
    end
  end

  // EDGE COUNTERS
  longint pclk_edges = 0;
  longint tck_edges = 0;
  always @(posedge tck) begin
    tck_edges++;
    if (!trst_n && tdo !== 1'b0)
      fail($sformatf("tdo is %b while trst_n is low", tdo));
  end

  // TDO HOLD AFTER TRST_N
  realtime trst_rise_time = 0;
  longint trst_rise_edge = 0;

  always @(negedge trst_n) begin
    tdo_held_low = 1;
    #(0.1);
    if (tdo !== 1'b0)
      fail($sformatf("tdo is %b just after trst_n fell", tdo));
  end

  always @(posedge trst_n) begin
    trst_rise_time = $realtime;
    trst_rise_edge = tck_edges;
  end

  always @(tdo)
    if (tdo_held_low && tdo !== 1'b0)
      fail($sformatf("tdo went to %b after trst_n fell and before any falling edge of tck in Shift-IR or Shift-DR (trst_n %b, %0.1f ns and %0d tck edges since it last rose)",
                     tdo, trst_n, $realtime - trst_rise_time, tck_edges - trst_rise_edge));

  // CORE AGENTS
  typedef struct {
    bit [1:0]  op;
    bit [10:0] chan;
    bit [63:0] token;
    int        thread;
    int        delay;
  } request_t;

  localparam int THREADS = 256;
  localparam int THREAD_READY = 0;
  localparam int THREAD_BUSY = 1;
  localparam int THREAD_WAITING = 2;

  request_t send_queue [8][$];
  request_t offer [8];
  bit [7:0] offering = '0;
  int delay_left [8];
  int valid_percent [8];
  int rsp_ready_percent [8];
  int wake_ready_percent [8];
  bit [7:0] rsp_hold = '0;
  bit [7:0] wake_hold = '0;
  int wake_seen [8][2048][2];
  int thread_pick [8];

  int thread_total = 0;
  int thread_core [THREADS];
  request_t thread_program [THREADS][$];
  int thread_state [THREADS];
  int thread_wait_chan [THREADS];
  int thread_wait_side [THREADS];
  int thread_mark [THREADS];
  int thread_retries [THREADS];
  bit [63:0] thread_tokens [THREADS][$];
  bit [1:0] thread_status [THREADS][$];

  // PORT MONITORS
  // The ports follow rst_n through the synchronizer, so they are judged by the number of clk edges
  // since rst_n fell. Edges 1 to 4 still carry transfers, and the outputs are low after edge 4.
  localparam int RESET_EDGES = 4;
  bit reset_acted = 0;
  bit rst_pending = 0;
  bit ports_quiet = 0;
  longint rst_assert_cycle = 0;
  bit [7:0] previous_rsp_valid = '0;
  bit [7:0] previous_rsp_ready = '0;
  bit [7:0][63:0] previous_rsp_token;
  bit [7:0][1:0] previous_rsp_status;
  bit [7:0] previous_wake_valid = '0;
  bit [7:0] previous_wake_ready = '0;
  bit [7:0][10:0] previous_wake_chan;
  bit [7:0] previous_wake_side;
  bit hold_checks = 0;
  longint release_cycle = 0;
  bit released = 1;
  int accepted_count = 0;
  int response_count = 0;
  int latency_last = 0;
  longint rsp_cycle_last [8];
  bit expect_closed = 0;
  bit expect_open = 0;
  longint accept_cycle [8];
  int requests_taken [8];
  int early_wakes = 0;
  bit scrambling = 0;
  longint ready_rise_cycle = 0;
  longint ready_rise_time = 0;
  bit [7:0] previous_req_ready = '0;
  longint delivery_cycle = 0;
  operation response_entry;

  // RUN reaches the ports through its synchronizer, test control and the status stage, so the ports
  // are closed from the fifth clk edge after RUN rises. The simulation resolves the first stage at
  // once, which the interface's later bound allows for.
  localparam int RUN_CLOSE_EDGES = 5;
  bit close_pending = 0;
  longint run_rise_cycle = 0;

  function automatic void clear_agents();
    for (int k = 0; k < 8; k++) begin
      send_queue[k].delete();
      delay_left[k] = 0;
      thread_pick[k] = 0;
      for (int c = 0; c < 2048; c++) begin
        wake_seen[k][c][0] = 0;
        wake_seen[k][c][1] = 0;
      end
    end
    offering = '0;
    for (int t = 0; t < THREADS; t++) begin
      thread_program[t].delete();
      thread_tokens[t].delete();
      thread_status[t].delete();
      thread_state[t] = THREAD_READY;
      thread_retries[t] = 0;
    end
    thread_total = 0;
  endfunction

  function automatic void set_traffic(int valid, int response, int wake);
    for (int k = 0; k < 8; k++) begin
      valid_percent[k] = valid;
      rsp_ready_percent[k] = response;
      wake_ready_percent[k] = wake;
    end
  endfunction

  function automatic void wake_threads(int k, int c, int side);
    for (int t = 0; t < thread_total; t++)
      if (thread_core[t] == k && thread_state[t] == THREAD_WAITING &&
          thread_wait_chan[t] == c && thread_wait_side[t] == side)
        thread_state[t] = THREAD_READY;
  endfunction

  function automatic void thread_response(operation entry);
    int t = entry.thread;
    int k = entry.core;
    int c = entry.chan;
    int side = side_of(entry.op);
    if (entry.status == STATUS_BLOCKED && is_blocking(entry.op)) begin
      thread_retries[t]++;
      if (wake_seen[k][c][side] > thread_mark[t]) begin
        early_wakes++;
        thread_state[t] = THREAD_READY;
      end
      else begin
        thread_state[t] = THREAD_WAITING;
        thread_wait_chan[t] = c;
        thread_wait_side[t] = side;
      end
      return;
    end
    thread_status[t].push_back(entry.status);
    if (entry.status == STATUS_OK && !is_push(entry.op))
      thread_tokens[t].push_back(entry.result);
    void'(thread_program[t].pop_front());
    thread_state[t] = THREAD_READY;
  endfunction

  function automatic bit next_offer(int k, output request_t request);
    for (int i = 0; i < thread_total; i++) begin
      int t = (thread_pick[k] + i) % thread_total;
      if (thread_core[t] == k && thread_state[t] == THREAD_READY && thread_program[t].size() != 0) begin
        request = thread_program[t][0];
        request.thread = t;
        thread_state[t] = THREAD_BUSY;
        thread_pick[k] = t + 1;
        return 1;
      end
    end
    if (send_queue[k].size() != 0) begin
      request = send_queue[k].pop_front();
      request.thread = -1;
      return 1;
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    model.now = cycle;

    // RESET AND HOLD CHECKS
    if (rst_pending && cycle - rst_assert_cycle >= RESET_EDGES) begin
      rst_pending = 0;
      ports_quiet = 1;
      reset_acted = 1;
    end
    if (reset_acted && !rst_pending && !released && req_ready != 0)
      fail($sformatf("req_ready %b at clk edge %0d after rst_n fell", req_ready, cycle - rst_assert_cycle + 1));
    if (ports_quiet && (rsp_valid != 0 || wake_valid != 0))
      fail($sformatf("rsp_valid %b wake_valid %b at clk edge %0d after rst_n fell, with no request taken since",
                     rsp_valid, wake_valid, cycle - rst_assert_cycle + 1));
    if (reset_acted && !rst_pending && released && cycle - release_cycle < SWEEP_CYCLES && req_ready != 0)
      fail($sformatf("req_ready %b only %0d cycles after rst_n rose", req_ready, cycle - release_cycle));
    if (close_pending && cycle - run_rise_cycle >= RUN_CLOSE_EDGES) begin
      close_pending = 0;
      if (req_ready != 0)
        fail($sformatf("req_ready %b at clk edge %0d after RUN rose", req_ready, cycle - run_rise_cycle));
    end
    if (hold_checks && !ports_quiet) begin
      for (int k = 0; k < 8; k++) begin
        if (previous_rsp_valid[k] && !previous_rsp_ready[k] &&
            (!rsp_valid[k] || rsp_token[k] != previous_rsp_token[k] || rsp_status[k] != previous_rsp_status[k]))
          fail($sformatf("core %0d: response changed before it was taken", k));
        if (previous_wake_valid[k] && !previous_wake_ready[k] &&
            (!wake_valid[k] || wake_chan[k] != previous_wake_chan[k] || wake_side[k] != previous_wake_side[k]))
          fail($sformatf("core %0d: wake changed before it was taken", k));
        if (model.open_requests(k) >= 16 && req_ready[k])
          fail($sformatf("core %0d: req_ready high with %0d requests open", k, model.open_requests(k)));
      end
      if (expect_open && req_ready != 8'hFF)
        fail($sformatf("req_ready %b while the ports should be open", req_ready));
      if (expect_closed && req_ready != 0)
        fail($sformatf("req_ready %b while the ports should be closed", req_ready));
    end
    if (req_ready != 0 && previous_req_ready == 0) begin
      ready_rise_cycle = cycle;
      ready_rise_time = $time;
    end
    previous_req_ready = req_ready;

    // HANDSHAKES
    if (reset_acted && (rst_pending || released)) begin
      for (int k = 0; k < 8; k++) begin
        if (wake_valid[k] && wake_ready[k]) begin
          model.wake(k, wake_chan[k], wake_side[k]);
          wake_seen[k][wake_chan[k]][wake_side[k]]++;
          wake_threads(k, wake_chan[k], wake_side[k]);
          delivery_cycle = cycle;
        end
        if (rsp_valid[k] && rsp_ready[k]) begin
          response_entry = model.respond(k, rsp_status[k], rsp_token[k]);
          response_count++;
          rsp_cycle_last[k] = cycle;
          delivery_cycle = cycle;
          if (response_entry != null) begin
            latency_last = int'(cycle - response_entry.accepted);
            if (response_entry.thread >= 0)
              thread_response(response_entry);
          end
        end
        if (req_valid[k] && req_ready[k]) begin
          void'(model.accept(k, offer[k].op, offer[k].chan, offer[k].token, offer[k].thread));
          accepted_count++;
          accept_cycle[k] = cycle;
          requests_taken[k]++;
          if (offer[k].thread >= 0)
            thread_mark[offer[k].thread] = wake_seen[k][offer[k].chan][side_of(offer[k].op)];
          offering[k] = 0;
          ports_quiet = 0;
        end
      end
    end

    // Everything in flight at the fourth edge is lost.
    if (rst_pending && cycle - rst_assert_cycle == RESET_EDGES - 1) begin
      model.reset();
      clear_agents();
      forget_channels();
      requests_taken = '{default: 0};
    end

    // NEXT OFFERS AND READY LEVELS
    for (int k = 0; k < 8; k++) begin
      if (!offering[k]) begin
        request_t request;
        if (delay_left[k] > 0)
          delay_left[k]--;
        else if (random_below(100) < valid_percent[k] && next_offer(k, request)) begin
          if (request.delay > 0) begin
            delay_left[k] = request.delay - 1;
            request.delay = 0;
            if (request.thread >= 0) begin
              thread_program[request.thread][0].delay = 0;
              thread_state[request.thread] = THREAD_READY;
            end
            else
              send_queue[k].push_front(request);
          end
          else begin
            offer[k] = request;
            offering[k] = 1;
          end
        end
      end
      if (scrambling) begin
        req_valid[k] <= random32() & 1;
        req_op[k] <= 2'(random32());
        req_chan[k] <= 11'(random32());
        req_token[k] <= random64();
        rsp_ready[k] <= random32() & 1;
        wake_ready[k] <= random32() & 1;
      end
      else begin
        req_valid[k] <= offering[k];
        req_op[k] <= offer[k].op;
        req_chan[k] <= offer[k].chan;
        req_token[k] <= offer[k].token;
        rsp_ready[k] <= !rsp_hold[k] && random_below(100) < rsp_ready_percent[k];
        wake_ready[k] <= !wake_hold[k] && random_below(100) < wake_ready_percent[k];
      end
    end

    previous_rsp_valid = rsp_valid;
    previous_rsp_ready = rsp_ready;
    previous_rsp_token = rsp_token;
    previous_rsp_status = rsp_status;
    previous_wake_valid = wake_valid;
    previous_wake_ready = wake_ready;
    previous_wake_chan = wake_chan;
    previous_wake_side = wake_side;
    hold_checks = reset_acted;

    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle_limit));
      finish_run();
    end
    -> tick;
  end

  // APB MONITOR
  // apb_pready and apb_pslverr are low after the third pclk edge since preset_n fell, and until
  // the second edge after it rose has released the synchronizer.
  longint preset_assert_edge = 0;
  longint preset_release_edge = 0;
  bit preset_seen = 0;
  always @(negedge preset_n) begin
    preset_assert_edge = pclk_edges;
    preset_seen = 1;
  end
  always @(posedge preset_n)
    preset_release_edge = pclk_edges;

  always @(posedge pclk) begin
    longint since_fall;
    longint since_rise;
    pclk_edges++;
    since_fall = pclk_edges - preset_assert_edge;
    since_rise = pclk_edges - preset_release_edge;
    if (preset_seen && since_fall > 3 && (!preset_n || since_rise <= 2) && (apb_pready || apb_pslverr))
      fail($sformatf("apb_pready %b apb_pslverr %b at pclk edge %0d after preset_n fell", apb_pready, apb_pslverr,
                     since_fall));
  end

  // BASIC WAITS
  task automatic idle(int cycles);
    repeat (cycles) @(tick);
  endtask

  task automatic send(int k, bit [1:0] op, int c, bit [63:0] token, int delay = 0);
    request_t request;
    request.op = op;
    request.chan = 11'(c);
    request.token = token;
    request.thread = -1;
    request.delay = delay;
    send_queue[k].push_back(request);
  endtask

  function automatic int new_thread(int k);
    int t = thread_total;
    if (t == THREADS) begin
      fail("bench: out of threads");
      return 0;
    end
    thread_total++;
    thread_core[t] = k;
    thread_state[t] = THREAD_READY;
    thread_program[t].delete();
    thread_tokens[t].delete();
    thread_status[t].delete();
    thread_retries[t] = 0;
    return t;
  endfunction

  function automatic void thread_add(int t, bit [1:0] op, int c, bit [63:0] token, int delay = 0);
    request_t request;
    request.op = op;
    request.chan = 11'(c);
    request.token = token;
    request.thread = t;
    request.delay = delay;
    thread_program[t].push_back(request);
  endfunction

  function automatic bit agents_idle();
    for (int k = 0; k < 8; k++)
      if (send_queue[k].size() != 0 || offering[k] || delay_left[k] != 0)
        return 0;
    for (int t = 0; t < thread_total; t++)
      if (thread_program[t].size() != 0)
        return 0;
    return model.all_open_requests() == 0;
  endfunction

  // Waits until every request is answered and every expected wake has arrived, then checks
  // that no extra wake follows.
  task automatic drain(int limit = 20000);
    int waited = 0;
    while (!agents_idle()) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain: traffic still open after %0d cycles (%0d requests open)", limit, model.all_open_requests()));
        for (int t = 0; t < thread_total; t++)
          if (thread_program[t].size() != 0)
            $display("  thread %0d core %0d state %0d ops left %0d", t, thread_core[t], thread_state[t], thread_program[t].size());
        return;
      end
    end
    waited = 0;
    while (!model.wakes_settled() && waited < 1000) begin
      @(tick);
      waited++;
    end
    idle(40);
    model.check_drained();
  endtask

  // Until core k has offered all it holds and channel c has no request open.
  task automatic wait_sent(int k, int c, int limit = 5000);
    int waited = 0;
    while (send_queue[k].size() != 0 || offering[k] || delay_left[k] != 0 || !model.channel_quiet(c)) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("core %0d: requests to channel %0d still queued or open after %0d cycles", k, c, limit));
        return;
      end
    end
  endtask

  // APB MASTER
  bit apb_busy = 0;
  int apb_last_waits = 0;
  int apb_wait_limit = 1000;

  task automatic apb_access(input bit write, input bit [15:0] address, input bit [31:0] wdata, input bit [3:0] strobe,
                            output bit [31:0] rdata, output bit slverr, output bit completed);
    int waits = 0;
    completed = 0;
    rdata = 0;
    slverr = 0;
    @(posedge pclk);
    apb_busy = 1;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    apb_pstrb <= write ? strobe : 4'b0000;
    apb_pprot <= 3'(random32());
    @(posedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (!preset_n)
        break;
      if (apb_pready) begin
        completed = 1;
        rdata = apb_prdata;
        slverr = apb_pslverr;
        if ((write || slverr) && rdata != 0)
          fail($sformatf("APB %s of %h answered with apb_prdata %h", write ? "write" : "read", address, rdata));
        break;
      end
      waits++;
      if (waits > apb_wait_limit) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_last_waits = waits;
    apb_busy = 0;
  endtask

  // BACKGROUND APB ACCESS
  bit background_go = 0;
  bit background_done = 1;
  bit background_write;
  bit [15:0] background_address;
  bit [31:0] background_wdata;
  bit [31:0] background_rdata;
  bit background_slverr;
  bit background_completed;
  longint background_end_time;
  longint background_end_cycle;

  always begin
    wait (background_go);
    background_go = 0;
    apb_access(background_write, background_address, background_wdata, 4'hF, background_rdata,
               background_slverr, background_completed);
    background_end_time = $time;
    background_end_cycle = cycle;
    background_done = 1;
  end

  task automatic start_background(bit write, bit [15:0] address, bit [31:0] wdata);
    background_write = write;
    background_address = address;
    background_wdata = wdata;
    background_done = 0;
    background_go = 1;
    wait (apb_busy);
  endtask

  task automatic apb_write(bit [15:0] address, bit [31:0] data, bit expect_error = 0, bit [3:0] strobe = 4'hF);
    bit [31:0] rdata;
    bit slverr;
    bit completed;
    apb_access(1, address, data, strobe, rdata, slverr, completed);
    if (completed && slverr != expect_error)
      fail($sformatf("APB write %h to %h: pslverr %0d, expected %0d", data, address, slverr, expect_error));
    if (completed && expect_error && apb_last_waits != 0)
      fail($sformatf("APB write to %h: error after %0d wait states", address, apb_last_waits));
  endtask

  task automatic apb_read(bit [15:0] address, output bit [31:0] data, input bit expect_error = 0);
    bit slverr;
    bit completed;
    apb_access(0, address, 0, 0, data, slverr, completed);
    if (completed && slverr != expect_error)
      fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, slverr, expect_error));
    if (completed && expect_error && apb_last_waits != 0)
      fail($sformatf("APB read of %h: error after %0d wait states", address, apb_last_waits));
  endtask

  function automatic bit [15:0] config_address(int c);
    return 16'h4000 + 16'(8 * c);
  endfunction

  function automatic bit [15:0] state_address(int c);
    return 16'h4004 + 16'(8 * c);
  endfunction

  function automatic bit [31:0] config_value(bit enable, int log2size, int base, int producer, int consumer, bit inject = 0);
    bit [31:0] value = 0;
    value[0] = enable;
    value[4:1] = 4'(log2size);
    value[15:5] = 11'(base);
    value[18:16] = 3'(producer);
    value[21:19] = 3'(consumer);
    value[31] = inject;
    return value;
  endfunction

  task automatic write_config(int c, bit [31:0] value);
    apb_write(config_address(c), value);
    model.configure(c, value);
  endtask

  task automatic check_channel(int c);
    bit [31:0] data;
    apb_read(config_address(c), data);
    model.check_config(c, data);
    apb_read(state_address(c), data);
    model.check_state(c, data);
  endtask

  task automatic check_status(bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    repeat (4) @(posedge pclk);
    apb_read(16'h0004, data);
    if (apb_last_waits != 0)
      fail($sformatf("STATUS answered after %0d wait states", apb_last_waits));
    if ((data & mask) != (expected & mask))
      fail($sformatf("STATUS reads %h, expected %h under mask %h", data, expected, mask));
  endtask

  // CHANNEL SET-UP
  int next_base [4];

  function automatic int allocate(int slice, int log2size);
    int ring = 1 << log2size;
    int base = ((next_base[slice] + ring - 1) / ring) * ring;
    if (base + ring > 2048) begin
      fail($sformatf("bench: token memory of slice %0d used up", slice));
      base = 0;
    end
    next_base[slice] = base + ring;
    return base;
  endfunction

  task automatic setup_channel(int c, int log2size, int producer, int consumer);
    int base = allocate(c & 3, log2size);
    write_config(c, config_value(1, log2size, base, producer, consumer));
  endtask

  task automatic forget_channels();
    for (int s = 0; s < 4; s++)
      next_base[s] = 0;
  endtask

  // TAP MASTER
  localparam int TAP_RESET = 0;
  localparam int TAP_IDLE = 1;
  localparam int TAP_SELECT_DR = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR = 4;
  localparam int TAP_EXIT1_DR = 5;
  localparam int TAP_PAUSE_DR = 6;
  localparam int TAP_EXIT2_DR = 7;
  localparam int TAP_UPDATE_DR = 8;
  localparam int TAP_SELECT_IR = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR = 11;
  localparam int TAP_EXIT1_IR = 12;
  localparam int TAP_PAUSE_IR = 13;
  localparam int TAP_EXIT2_IR = 14;
  localparam int TAP_UPDATE_IR = 15;

  int tap_state = TAP_RESET;
  bit tap_known = 0;
  longint tap_capture_cycle = 0;

  function automatic int tap_next(int state, bit mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // One tck cycle: inputs change on the falling edge, tdo is sampled on the rising edge.
  task automatic tap_cycle(bit mode, bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    if (tap_known && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
      fail($sformatf("tdo is %b outside Shift-IR and Shift-DR (TAP state %0d)", tdo, tap_state));
    if (tap_state == TAP_CAPTURE_DR)
      tap_capture_cycle = cycle;
    if (trst_n)
      tap_state = tap_next(tap_state, mode);
  endtask

  function automatic bit tap_shifting();
    return tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR;
  endfunction

  task automatic tap_step(bit mode);
    bit ignored;
    tap_cycle(mode, 1'b0, ignored);
  endtask

  task automatic tap_to_idle();
    repeat (5) tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic tap_shift_ir(bit [3:0] instruction, output bit [3:0] captured);
    bit out;
    if (tap_state == TAP_RESET)
      tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 3, instruction[i], out);
      captured[i] = out;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic tap_shift_dr(int length, bit [31:0] data_in, output bit [31:0] data_out);
    bit out;
    data_out = 0;
    if (tap_state == TAP_RESET)
      tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic tap_check_idcode();
    bit [31:0] code;
    tap_shift_dr(32, 32'h0, code);
    if (code != IDCODE_VALUE)
      fail($sformatf("IDCODE reads %h, expected %h", code, IDCODE_VALUE));
  endtask

  // Returns {FAIL, DONE, BUSY, RUN} and leaves RUN at run.
  task automatic tap_mbist(bit run, output bit [3:0] flags);
    bit [31:0] captured;
    tap_shift_dr(4, {28'b0, 3'b000, run}, captured);
    flags = captured[3:0];
  endtask

  // Sets RUN from 0 while the ports are open, which must close them.
  task automatic start_bist(output bit [3:0] flags);
    tap_mbist(1'b1, flags);
    run_rise_cycle = cycle;
    close_pending = 1;
  endtask

  task automatic tap_select_mbist();
    bit [3:0] captured;
    tap_shift_ir(4'b1000, captured);
    if (captured != 4'b0001)
      fail($sformatf("instruction register captures %b, expected 0001", captured));
  endtask

  // RESETS
  longint trst_assert_edge = 0;
  realtime trst_assert_time = 0;
  bit trst_running = 1;

  task automatic assert_rst_n();
    rst_n = 1'b0;
    rst_assert_cycle = cycle;
    rst_pending = 1;
    released = 0;
  endtask

  task automatic release_rst_n();
    rst_n = 1'b1;
    released = 1;
    release_cycle = cycle;
  endtask

  // Pulses rst_n for the given number of rising edges, falling at a point of the clk cycle given in
  // half periods after the rising edge.
  task automatic pulse_rst_n(int edges, real phase = 0.6);
    @(tick);
    #(clk_half * phase);
    assert_rst_n();
    repeat (edges) @(posedge clk);
    #(clk_half * 0.3);
    release_rst_n();
  endtask

  task automatic assert_preset_n();
    preset_n = 1'b0;
  endtask

  // Releases every asserted reset once it has lasted its minimum length: 3 clk or pclk rising
  // edges, and 2 tck cycles or their time while tck is stopped.
  task automatic release_resets();
    while (!rst_n || !preset_n || !trst_n) begin
      #(0.05);
      if (!rst_n && cycle - rst_assert_cycle >= 3)
        release_rst_n();
      if (!preset_n && pclk_edges - preset_assert_edge >= 3)
        preset_n = 1'b1;
      if (!trst_n && (trst_running ? tck_edges - trst_assert_edge >= 2 : $realtime - trst_assert_time >= 4 * tck_half))
        release_trst_n();
    end
  endtask

  task automatic pulse_preset_n(int edges);
    @(posedge pclk);
    #(pclk_half * 0.7);
    preset_n = 1'b0;
    repeat (edges) @(posedge pclk);
    #(pclk_half * 0.4);
    preset_n = 1'b1;
  endtask

  task automatic assert_trst_n(bit running);
    @(negedge tck);
    tck_enable = running;
    trst_running = running;
    tms = 1'b1;
    #(tck_half * 0.5);
    trst_n = 1'b0;
    trst_assert_edge = tck_edges;
    trst_assert_time = $realtime;
    tap_state = TAP_RESET;
  endtask

  task automatic release_trst_n(bit restart = 1);
    if (tdo !== 1'b0)
      fail($sformatf("tdo is %b while trst_n is low", tdo));
    trst_n = 1'b1;
    tap_state = TAP_RESET;
    tap_known = 1;
    tck_enable = restart;
  endtask

  // Expects tck at rest. tck stays stopped for three periods after trst_n rises.
  task automatic trst_n_with_tck_stopped(int periods);
    tms = 1'b1;
    trst_n = 1'b0;
    trst_running = 0;
    trst_assert_time = $realtime;
    tap_state = TAP_RESET;
    #(2 * tck_half * periods + 0.05);
    release_trst_n(0);
    #(6 * tck_half);
    tck_enable = 1;
  endtask

  task automatic pulse_trst_n(int cycles, bit running);
    assert_trst_n(running);
    if (running)
      repeat (cycles) @(posedge tck);
    else
      #(2 * tck_half * cycles + 1.0);
    #(tck_half * 0.5);
    release_trst_n();
  endtask

  // A reset that is still on its way to the ports has not closed them yet.
  task automatic wait_open(int limit = 1000);
    int waited = 0;
    while (rst_pending)
      @(tick);
    while (req_ready != 8'hFF && waited < limit) begin
      @(tick);
      waited++;
    end
    if (req_ready != 8'hFF)
      fail($sformatf("ports still closed after %0d cycles (req_ready %b)", limit, req_ready));
  endtask

  // Starts every domain from reset with each reset at least its minimum length.
  task automatic start_up();
    release_resets();
    wait_open();
    check_status(32'h1);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int channel_of_core [8][4];
    int window_start;
    int window_length = 2400;
    int requests = 3200;
    int first;
    int count;
    int figure;
    longint start_cycle;

    // Core k feeds slice (k + i) mod 4 with its request i, so that every slice gets one west and one
    // east request each cycle. Core k pushes to its own channel and pops the channel of core k ^ 1,
    // four requests of each in turn, and the east core beside it uses the state bank s ^ 2.
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 4; s++) begin
        int bank = k < 4 ? s : s ^ 2;
        channel_of_core[k][s] = channel_of(s, bank, k);
        setup_channel(channel_of_core[k][s], 4, k, k ^ 1);
      end

    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 4; s++)
        for (int j = 0; j < 2; j++)
          send(k, OP_PUSH, channel_of_core[k][s], j[0] ? 64'h5555_5555_5555_5555 : 64'hAAAA_AAAA_AAAA_AAAA);
    drain();

    for (int k = 0; k < 8; k++)
      for (int i = 0; i < requests; i++) begin
        int s = ((k & 3) + i) % 4;
        int visit = i / 4;
        bit [63:0] pattern = (i[0] ^ visit[1]) ? 64'h5555_5555_5555_5555 : 64'hAAAA_AAAA_AAAA_AAAA;
        if (visit[0] == 0)
          send(k, OP_PUSH, channel_of_core[k][s], pattern);
        else
          send(k, OP_POP, channel_of_core[k ^ 1][s], pattern);
      end
    start_cycle = cycle;
    idle(400);
    first = response_count;
    window_start = int'(cycle);
    $display("FIGURE window_start_ns %0d", longint'($time));
    idle(window_length);
    count = response_count - first;
    $display("FIGURE window_end_ns %0d", longint'($time));
    figure = (count * 1000 + window_length / 2) / window_length;
    $display("workload: %0d responses in %0d cycles from cycle %0d", count, window_length, window_start);
    $display("FIGURE ops_per_kcycle %0d", figure);
    drain();
    if (model.status_count[STATUS_BLOCKED] != 0 || model.status_count[STATUS_ERROR] != 0)
      fail($sformatf("workload: %0d BLOCKED and %0d ERROR responses", model.status_count[STATUS_BLOCKED],
                     model.status_count[STATUS_ERROR]));
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 4; s++)
        check_channel(channel_of_core[k][s]);
  endtask

  // LATENCY
  task automatic test_latency();
    bit [1:0] steps [6] = '{OP_PUSH, OP_PUSH, OP_POP, OP_POP, OP_PUSH, OP_POP};
    int worst = 0;
    int samples = 0;

    // Uncontended pop of every core in every slice
    // Each pop runs alone. The six operations per slice put the pops of one slice on request counts
    // of both parities, and on other counts in every slice.
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 4; s++) begin
        int c = channel_of(s, (k + s) & 3, 8 + k);
        setup_channel(c, 3, k, k);
        foreach (steps[i]) begin
          int count = requests_taken[k];
          send(k, steps[i], c, steps[i] == OP_PUSH ? random64() : 64'd0);
          drain();
          if (steps[i] == OP_POP) begin
            samples++;
            if (latency_last > worst)
              worst = latency_last;
            if (latency_last != pop_latency(k, s) || latency_last > POP_LATENCY_LIMIT)
              fail($sformatf("core %0d: pop of channel %0d in slice %0d as request %0d took %0d cycles, expected %0d",
                             k, c, s, count, latency_last, pop_latency(k, s)));
          end
        end
        check_channel(c);
      end

    // Pop right behind a push
    for (int s = 0; s < 4; s++)
      for (int side = 0; side < 2; side++) begin
        int k = s + 4 * side;
        int c = channel_of(s, (s + side) & 3, 1 + side);
        setup_channel(c, 3, k, k);
        for (int distance = 1; distance <= 4; distance++) begin
          send(k, OP_PUSH, c, random64());
          send(k, OP_POP, c, 0, distance - 1);
          send(k, OP_PUSH, c, random64());
          send(k, OP_PUSH, c, random64(), distance - 1);
          send(k, OP_POP, c, 0);
          send(k, OP_POP, c, 0, distance - 1);
          send(k, OP_TRY_POP, c, 0, distance - 1);
          send(k, OP_POP, c, 0);
          send(k, OP_PUSH, c, random64(), distance - 1);
          send(k, OP_POP, c, 0, distance - 1);
          drain();
        end
        check_channel(c);
      end

    // Producer and consumer on opposite sides
    for (int s = 0; s < 4; s++) begin
      int c = channel_of(s, 3 - s, 5);
      setup_channel(c, 5, s, 7 - s);
      for (int distance = 1; distance <= 4; distance++) begin
        send(s, OP_PUSH, c, random64());
        send(7 - s, OP_POP, c, 0, distance);
        drain();
      end
      check_channel(c);
    end
    $display("latency: worst %0d cycles over %0d uncontended pops", worst, samples);
    $display("FIGURE pop_latency_cycles %0d", worst);
  endtask

  // MEMORY BIST
  task automatic bist_status_check(bit busy_expected);
    bit [31:0] data;
    repeat (4) @(posedge pclk);
    apb_read(16'h0004, data);
    if (data[1] != busy_expected)
      fail($sformatf("STATUS reads %h during memory BIST, BUSY expected %0d", data, busy_expected));
    if (busy_expected && data[0])
      fail($sformatf("STATUS reads %h: ports OPEN during memory BIST", data));
  endtask

  // Every poll that captures BUSY also checks that no req_ready rose since the march began. BUSY
  // reaches the TAP through a synchronizer, so it may still read 1 up to three tck cycles after
  // the ports open. No poll before done_from may capture DONE.
  task automatic wait_bist_idle(int limit_tck, longint march_start, longint done_from, output bit [3:0] flags);
    int polls = 0;
    flags = 4'b0010;
    while (flags[1] && polls < limit_tck / 16) begin
      tap_mbist(1'b1, flags);
      if (flags[1] && ready_rise_cycle >= march_start && ready_rise_cycle + 130 < tap_capture_cycle)
        fail($sformatf("req_ready rose at cycle %0d, before BUSY was captured low", ready_rise_cycle));
      if (flags[2] && tap_capture_cycle < done_from)
        fail($sformatf("MBIST register captured DONE at cycle %0d, before the march could end at cycle %0d",
                       tap_capture_cycle, done_from));
      polls++;
    end
    if (flags[1])
      fail("memory BIST still BUSY");
  endtask

  task automatic test_bist();
    bit [3:0] flags;
    bit [7:0] offered_at_close;
    bit [31:0] data;
    int c = channel_of(1, 2, 9);
    longint start_cycle;
    longint closed_since;
    longint read_done;
    longint last_delivery;

    tap_check_idcode();
    tap_select_mbist();
    tap_mbist(1'b0, flags);
    if (flags != 4'b0000)
      fail($sformatf("MBIST register reads %b after reset, expected 0000", flags));

    // Abort while the BIST waits for a core that holds its responses
    setup_channel(c, 4, 2, 6);
    rsp_hold[6] = 1;
    for (int i = 0; i < 20; i++) begin
      send(2, OP_PUSH, c, random64());
      send(6, OP_POP, c, 0);
    end
    idle(100);
    start_bist(flags);
    idle(200);
    if (req_ready != 0)
      fail($sformatf("req_ready %b while the memory BIST waits for responses", req_ready));
    tap_mbist(1'b0, flags);
    if (flags[0] != 1'b1 || flags[2] != 1'b0)
      fail($sformatf("MBIST register reads %b while the BIST waits for responses, expected RUN without DONE", flags));
    idle(200);
    rsp_hold[6] = 0;
    while (model.all_open_requests() != 0)
      @(tick);
    model.check_drained();
    model.sweep();
    forget_channels();
    wait_open(4000);
    drain();
    tap_mbist(1'b0, flags);
    if (flags != 4'b0000)
      fail($sformatf("MBIST register reads %b after an abort in the drain, expected 0000", flags));
    check_channel(c);

    // Start with traffic in flight: the ports close and accepted operations finish
    setup_channel(c, 4, 2, 6);
    set_traffic(100, 40, 60);
    for (int i = 0; i < 400; i++) begin
      send(2, OP_PUSH, c, random64());
      send(6, OP_POP, c, 0);
    end
    idle(50);
    start_bist(flags);
    start_cycle = cycle;
    closed_since = cycle;
    while (cycle - closed_since < 40 && cycle - start_cycle < 2000) begin
      @(tick);
      if (req_ready != 0)
        closed_since = cycle;
    end
    for (int k = 0; k < 8; k++)
      send_queue[k].delete();
    expect_closed = 1;
    while (model.all_open_requests() != 0 && cycle - start_cycle < 4000)
      @(tick);
    if (model.all_open_requests() != 0)
      fail("memory BIST start: operations in flight did not finish");
    idle(1000);
    model.check_drained();
    model.sweep();
    forget_channels();
    set_traffic(100, 100, 100);
    tap_mbist(1'b1, flags);
    if (flags[1:0] != 2'b11)
      fail($sformatf("MBIST register reads %b after start, expected BUSY and RUN", flags));
    bist_status_check(1);

    // Abort
    tap_mbist(1'b0, flags);
    expect_closed = 0;
    wait_open(4000);
    tap_mbist(1'b0, flags);
    if (flags != 4'b0000)
      fail($sformatf("MBIST register reads %b after abort, expected 0000", flags));
    drain();
    check_channel(c);
    check_status(32'h1);

    // Full march started with every core and slice pair busy, and a STATE read that must wait for
    // the sweep. Operations taken before the ports close must all answer, with their wakes, before
    // the march, and requests still offered are taken when the ports open, on swept channels. Core 0
    // holds its wakes long after the close, and the march may start only once they are taken.
    setup_channel(c, 4, 2, 6);
    send(2, OP_PUSH, c, random64());
    drain();
    pair_setup(12);
    set_traffic(100, 50, 20);
    pair_traffic(900);
    idle(60);
    wake_hold = 8'hFF;
    start_bist(flags);
    start_cycle = cycle;
    closed_since = cycle;
    while (cycle - closed_since < 40 && cycle - start_cycle < 2000) begin
      @(tick);
      if (req_ready != 0)
        closed_since = cycle;
      else if (closed_since == cycle - 1) begin
        check_pairs_busy("memory BIST starts");
        wake_hold = 8'h01;
      end
    end
    for (int k = 0; k < 8; k++)
      send_queue[k].delete();
    expect_closed = 1;
    idle(WAKE_HOLD_CYCLES);
    if (!wake_valid[0])
      fail("bench: core 0 held no wake while the memory BIST waited");
    wake_hold = 0;
    while ((model.all_open_requests() != 0 || !model.wakes_settled()) && cycle - start_cycle < 6000)
      @(tick);
    if (model.all_open_requests() != 0)
      fail("memory BIST start: operations in flight on the far pairs did not finish");
    idle(200);
    last_delivery = delivery_cycle;
    model.check_drained();
    model.sweep();
    forget_channels();
    expect_closed = 0;
    offered_at_close = offering;
    set_traffic(100, 100, 100);
    start_cycle = cycle;
    // The power window of the memory BIST workload: 4,000 cycles inside the march, which accesses
    // every SRAM in every cycle.
    fork
      begin
        repeat (2000) @(tick);
        $display("FIGURE bist_window_start_ns %0d", longint'($time));
        repeat (4000) @(tick);
        $display("FIGURE bist_window_end_ns %0d", longint'($time));
      end
    join_none
    if (req_ready != 0)
      fail($sformatf("req_ready %b during memory BIST", req_ready));
    bist_status_check(1);
    apb_wait_limit = 4000;
    start_background(0, state_address(c), 0);
    // The march starts after the last response or wake of the drain and takes MARCH_CYCLES, so DONE
    // cannot be set before then.
    wait_bist_idle(2400, start_cycle, last_delivery + MARCH_CYCLES, flags);
    wait (background_done);
    apb_wait_limit = 1000;
    read_done = background_end_cycle;
    if (!background_completed || background_slverr || background_rdata != 0)
      fail($sformatf("STATE read during memory BIST returned %h, expected the swept state", background_rdata));
    if (flags != 4'b0101)
      fail($sformatf("MBIST register reads %b after the march, expected DONE and RUN", flags));
    $display("bist: march and sweep within %0d cycles", cycle - start_cycle);
    wait_open(4000);
    if (ready_rise_cycle - last_delivery < MARCH_CYCLES + SWEEP_CYCLES)
      fail($sformatf("ports opened %0d cycles after the last response or wake of the drain, before march and sweep",
                     ready_rise_cycle - last_delivery));
    if (read_done < ready_rise_cycle - 10)
      fail($sformatf("STATE read completed at cycle %0d, before the ports opened at %0d", read_done, ready_rise_cycle));
    if (offered_at_close != 0 && (offered_at_close & offering) != 0)
      fail($sformatf("requests offered since the memory BIST started were not taken when the ports opened (%b)",
                     offered_at_close & offering));
    check_status(32'h5);
    check_channel(c);
    check_channel(channel_of(3, 3, 127));
    pair_setup(12);
    pair_check();
    expect_open = 1;
    for (int i = 0; i < 3; i++) begin
      tap_mbist(1'b1, flags);
      if (flags != 4'b0101)
        fail($sformatf("MBIST register reads %b with RUN held at 1 after the march", flags));
    end
    expect_open = 0;
    send(6, OP_POP, c, 0);
    send(2, OP_PUSH, c, 1);
    drain();

    // RUN left at 1 across rst_n starts nothing, and rst_n clears DONE
    pulse_rst_n(5);
    wait_open();
    for (int i = 0; i < 6; i++) begin
      tap_mbist(1'b1, flags);
      if (flags[1])
        fail("memory BIST started from a RUN bit left set across rst_n");
      if (!flags[0])
        fail($sformatf("MBIST register reads %b after rst_n, which must leave the TAP and RUN alone", flags));
      if (flags[3:2] != 2'b00)
        fail($sformatf("MBIST register reads %b after rst_n, which clears DONE and FAIL", flags));
      if (req_ready != 8'hFF)
        fail($sformatf("ports closed after rst_n with RUN left set (req_ready %b)", req_ready));
    end
    check_status(32'h1);
    setup_channel(c, 4, 2, 6);
    send(2, OP_PUSH, c, 77);
    send(6, OP_POP, c, 0, 20);
    drain();

    // RUN through 0 starts again, and an abort half way through the march leaves DONE at 0
    tap_mbist(1'b0, flags);
    start_bist(flags);
    idle(300);
    tap_mbist(1'b1, flags);
    if (flags[1] != 1'b1)
      fail("memory BIST did not start after RUN went through 0");
    idle(MARCH_CYCLES / 2);
    tap_mbist(1'b0, flags);
    if (flags[3:1] != 3'b001)
      fail($sformatf("MBIST register reads %b half way through the march, expected BUSY without DONE", flags));
    wait_open(4000);
    tap_mbist(1'b0, flags);
    if (flags != 4'b0000)
      fail($sformatf("MBIST register reads %b after an abort half way through the march, expected 0000", flags));
    check_status(32'h1);
    model.reset();
    forget_channels();
    check_channel(c);
  endtask

  // BLOCKING AND WAKES
  task automatic test_blocking();
    int c_empty = channel_of(0, 1, 3);
    int c_full = channel_of(1, 0, 3);
    int c_try = channel_of(2, 3, 3);
    int c_early = channel_of(3, 2, 3);
    int c_pair = channel_of(2, 0, 6);
    int c_other = channel_of(1, 2, 4);
    bit [31:0] data;
    longint start;
    int t0;
    int t1;

    setup_channel(c_empty, 2, 1, 5);
    setup_channel(c_full, 0, 6, 2);
    setup_channel(c_try, 1, 3, 4);
    setup_channel(c_early, 3, 0, 7);
    setup_channel(c_pair, 2, 4, 3);

    // Consumer waiter bit
    send(5, OP_POP, c_empty, 0);
    drain();
    check_channel(c_empty);
    send(1, OP_PUSH, c_empty, 64'h1111);
    drain();
    check_channel(c_empty);
    send(5, OP_POP, c_empty, 0);
    send(5, OP_POP, c_empty, 0);
    send(5, OP_POP, c_empty, 0);
    drain();
    send(1, OP_PUSH, c_empty, 64'h2222);
    send(1, OP_PUSH, c_empty, 64'h3333);
    drain();
    check_channel(c_empty);

    // Producer waiter bit on a ring of one
    send(6, OP_PUSH, c_full, 64'hA1);
    send(6, OP_PUSH, c_full, 64'hA2);
    drain();
    check_channel(c_full);
    send(2, OP_POP, c_full, 0);
    drain();
    check_channel(c_full);
    send(6, OP_PUSH, c_full, 64'hA3);
    send(6, OP_PUSH, c_full, 64'hA4);
    send(6, OP_PUSH, c_full, 64'hA5);
    send(2, OP_POP, c_full, 0, 30);
    send(2, OP_POP, c_full, 0);
    drain();
    check_channel(c_full);

    // Try forms leave no waiter bit
    send(4, OP_TRY_POP, c_try, 0);
    drain();
    check_channel(c_try);
    send(3, OP_PUSH, c_try, 64'hB1);
    send(3, OP_PUSH, c_try, 64'hB2);
    send(3, OP_TRY_PUSH, c_try, 64'hB3);
    drain();
    check_channel(c_try);
    send(4, OP_TRY_POP, c_try, 0);
    send(4, OP_TRY_POP, c_try, 0);
    send(4, OP_TRY_POP, c_try, 0);
    send(3, OP_TRY_PUSH, c_try, 64'hB4);
    drain();
    check_channel(c_try);

    // Wake ahead of its BLOCKED response: core 7 keeps rsp_ready low and must still get the wake
    setup_channel(c_other, 1, 2, 7);
    t0 = new_thread(7);
    thread_add(t0, OP_POP, c_early, 0);
    send(7, OP_TRY_POP, c_other, 0, 1);
    rsp_hold[7] = 1;
    start = cycle;
    while (model.open_requests(7) < 2 && cycle - start < 100)
      @(tick);
    idle(30);
    if (!rsp_valid[7])
      fail("core 7: no BLOCKED response offered 30 cycles after the pop");
    send(0, OP_PUSH, c_early, 64'hC1);
    start = cycle;
    while (wake_seen[7][c_early][1] == 0 && cycle - start < 300)
      @(tick);
    if (wake_seen[7][c_early][1] == 0)
      fail("core 7: no wake while its BLOCKED response was held");
    else if (model.open_requests(7) != 2 || thread_retries[t0] != 0)
      fail($sformatf("core 7: %0d responses open when the wake was taken, expected both held", model.open_requests(7)));
    idle(20);
    rsp_hold[7] = 0;
    drain();
    if (thread_retries[t0] != 1 || thread_tokens[t0].size() != 1 || thread_tokens[t0][0] != 64'hC1)
      fail($sformatf("core 7: pop blocked %0d times and returned %0d tokens, expected one BLOCKED and a retry with C1",
                     thread_retries[t0], thread_tokens[t0].size()));
    check_channel(c_early);
    check_channel(c_other);

    // Wake that overtakes the BLOCKED response while rsp_ready is often low: the thread retries
    // A second pass with rsp_ready high in a tenth of the cycles, since each edge of the wake path
    // makes an overtaking wake rarer.
    early_wakes = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int gap = 0; gap < 12; gap++)
        for (int pair = 0; pair < 2; pair++) begin
          int producer = pair ? 4 : 0;
          int t;
          rsp_ready_percent[7] = pass ? 10 : 25;
          if (pair)
            write_config(c_early, config_value(1, 3, model.base[c_early], producer, 7));
          t = new_thread(7);
          thread_add(t, OP_POP, c_early, 0);
          send(producer, OP_PUSH, c_early, 64'hC200 + 2 * gap + pair, gap + 1);
          drain();
          if (thread_tokens[t].size() != 1 || thread_tokens[t][0] != 64'hC200 + 2 * gap + pair)
            fail($sformatf("core 7: pop with a push %0d cycles behind did not return its token", gap));
          if (pair)
            write_config(c_early, config_value(1, 3, model.base[c_early], 0, 7));
        end
    rsp_ready_percent[7] = 100;
    $display("blocking: %0d wakes reached core 7 ahead of their BLOCKED response", early_wakes);
    if (early_wakes == 0)
      fail("bench: no wake overtook its BLOCKED response, so the retry case was not reached");
    check_channel(c_early);

    // Two threads of one core on one channel
    t0 = new_thread(3);
    t1 = new_thread(3);
    for (int i = 0; i < 6; i++) begin
      thread_add(t0, OP_POP, c_pair, 0);
      thread_add(t1, OP_POP, c_pair, 0);
    end
    idle(60);
    for (int i = 0; i < 12; i++)
      send(4, OP_PUSH, c_pair, 64'hD00 + i, i < 4 ? 40 : random_below(30));
    drain();
    if (thread_tokens[t0].size() != 6 || thread_tokens[t1].size() != 6)
      fail($sformatf("two threads on channel %0d got %0d and %0d tokens", c_pair, thread_tokens[t0].size(),
                     thread_tokens[t1].size()));
    check_channel(c_pair);

    // Many blocked channels while one core holds its wakes back
    begin
      int channels [96];
      int threads_per_core [8];
      for (int i = 0; i < 96; i++) begin
        channels[i] = channel_of(i & 3, (i >> 2) & 3, 16 + (i >> 4));
        setup_channel(channels[i], 1 + (i % 3), (i + 1) % 8, i < 72 ? 0 : (i % 7) + 1);
      end
      wake_hold[0] = 1;
      for (int i = 0; i < 96; i++) begin
        int t = new_thread(model.consumer[channels[i]]);
        for (int j = 0; j < 4; j++)
          thread_add(t, OP_POP, channels[i], 0);
      end
      idle(200);
      for (int i = 0; i < 96; i++) begin
        int t = new_thread(model.producer[channels[i]]);
        for (int j = 0; j < 4; j++)
          thread_add(t, OP_PUSH, channels[i], random64(), j == 0 ? 0 : random_below(20));
      end
      idle(300);
      wake_hold[0] = 0;
      drain(30000);
      for (int t = 0; t < thread_total; t++)
        if (thread_program[t].size() != 0)
          fail($sformatf("thread %0d of core %0d never finished", t, thread_core[t]));
      for (int i = 0; i < 96; i += 7)
        check_channel(channels[i]);
    end

    // Two east cores hold 48 wakes each, from slices 2 and 3. That is within the 64 entries of a
    // core's wake queue, so no pipeline may stall, and both queues then drain together.
    begin
      int channels [$];
      for (int i = 0; i < 96; i++) begin
        int c = channel_of(3 - (i & 1), (i >> 1) & 3, 40 + (i >> 3));
        setup_channel(c, 0, i % 4, i < 48 ? 5 : 6);
        channels.push_back(c);
        send(model.consumer[c], OP_POP, c, 0);
      end
      drain();
      wake_hold[5] = 1;
      wake_hold[6] = 1;
      foreach (channels[i])
        send(model.producer[channels[i]], OP_PUSH, channels[i], random64());
      for (int i = 0; i < 40; i++) begin
        send(4, OP_PUSH, c_pair, random64());
        send(3, OP_POP, c_pair, 0);
      end
      idle(400);
      if (model.all_open_requests() != 0 || send_queue[4].size() != 0)
        fail($sformatf("%0d requests stalled while cores 5 and 6 hold 48 wakes each", model.all_open_requests()));
      wake_hold[5] = 0;
      wake_hold[6] = 0;
      drain();
      foreach (channels[i])
        send(model.consumer[channels[i]], OP_POP, channels[i], 0);
      drain();

      // Bursts of wakes to core 6 while it takes them at random
      for (int round = 0; round < 4; round++) begin
        wake_ready_percent[6] = round == 0 ? 50 : 20 + 20 * round;
        for (int i = 48; i < 96; i++)
          send(6, OP_POP, channels[i], 0);
        drain();
        for (int i = 48; i < 96; i++)
          send(model.producer[channels[i]], OP_PUSH, channels[i], random64());
        drain();
        for (int i = 48; i < 96; i++)
          send(6, OP_POP, channels[i], 0);
        drain();
      end
      wake_ready_percent[6] = 100;
      for (int i = 0; i < 96; i += 5)
        check_channel(channels[i]);
    end

    // Every core holds 48 wakes from one slice without stalling it
    for (int k = 0; k < 8; k++) begin
      int channels [$];
      for (int i = 0; i < 48; i++) begin
        int c = channel_of(k & 3, i & 3, 56 + (i >> 2));
        write_config(c, config_value(1, 0, 1900 + i, (k + 1 + i % 3) % 8, k));
        channels.push_back(c);
        send(k, OP_POP, c, 0);
      end
      drain();
      wake_hold[k] = 1;
      foreach (channels[i])
        send(model.producer[channels[i]], OP_PUSH, channels[i], random64());
      idle(300);
      if (model.all_open_requests() != 0)
        fail($sformatf("slice %0d stalled with %0d requests open while core %0d holds 48 wakes", k & 3,
                       model.all_open_requests(), k));
      wake_hold[k] = 0;
      drain();
      foreach (channels[i])
        send(k, OP_POP, channels[i], 0);
      drain();
      check_channel(channels[k]);
      if (k >= 4)
        foreach (channels[i])
          write_config(channels[i], 0);
    end
  endtask

  // ERRORS
  // Streams try-pushes and try-pops through a CONFIG write that sets or clears INJECT. Each core's
  // operations switch between ERROR and the other statuses once, and an operation taken after
  // another has answered on the new side is on the new side too.
  task automatic stream_across_config(int c, bit [31:0] value, int producer, int consumer);
    bit [63:0] pushed [2][$];
    bit [63:0] popped [2][$];
    bit [63:0] kept [$];
    bit injected = value[31];
    longint write_end;

    model.ignore[c] = 1;
    model.ignored.delete();
    for (int i = 0; i < 60; i++) begin
      send(producer, OP_TRY_PUSH, c, 64'hF100 + i);
      send(consumer, OP_TRY_POP, c, 0);
    end
    idle(20);
    apb_write(config_address(c), value);
    write_end = cycle;
    drain();
    foreach (model.ignored[i]) begin
      operation x = model.ignored[i];
      bit x_new = (x.status == STATUS_ERROR) == injected;
      if (x.accepted > write_end && !x_new)
        fail($sformatf("channel %0d: %s taken after the CONFIG write ended gave %s", c, op_name(x.op),
                       status_name(x.status)));
      foreach (model.ignored[j]) begin
        operation y = model.ignored[j];
        bit y_new = (y.status == STATUS_ERROR) == injected;
        if (x_new && !y_new && y.accepted > x.answered)
          fail($sformatf("channel %0d: %s taken at %0d gave %s after %s answered %s at %0d", c, op_name(y.op),
                         y.accepted, status_name(y.status), op_name(x.op), status_name(x.status), x.answered));
      end
      if (x.result != 0 && (x.status != STATUS_OK || is_push(x.op)))
        fail($sformatf("channel %0d: %s %s with token %h", c, op_name(x.op), status_name(x.status), x.result));
      if (x.status == STATUS_OK) begin
        if (is_push(x.op))
          pushed[x_new].push_back(x.token);
        else
          popped[x_new].push_back(x.result);
      end
    end
    for (int side = 0; side < 2; side++)
      foreach (popped[side][i])
        if (i >= pushed[side].size() || popped[side][i] != pushed[side][i])
          fail($sformatf("channel %0d: pop %0d %s the CONFIG write returned %h", c, i, side ? "after" : "before",
                         popped[side][i]));
    for (int i = popped[1].size(); i < pushed[1].size(); i++)
      kept.push_back(pushed[1][i]);
    model.ignore[c] = 0;
    model.configure(c, value);
    model.load(c, 12'(popped[1].size()), kept);
  endtask

  task automatic test_errors();
    int c = channel_of(2, 1, 40);
    int c_off = channel_of(1, 3, 41);
    int c_parity = channel_of(0, 2, 42);
    bit [31:0] data;
    bit [31:0] good;

    // Disabled channels, including after a CONFIG write with enable 0
    for (int k = 0; k < 8; k++) begin
      send(k, OP_PUSH, channel_of(k & 3, k >> 1, 100 + k), random64());
      send(k, OP_POP, channel_of(k & 3, k >> 1, 100 + k), 0);
      send(k, OP_TRY_PUSH, c_off, 1);
      send(k, OP_TRY_POP, c_off, 0);
    end
    drain();
    write_config(c_off, config_value(0, 4, 16, 1, 2));
    check_channel(c_off);
    send(1, OP_PUSH, c_off, 5);
    send(2, OP_POP, c_off, 0);
    drain();

    // Wrong core for every operation
    setup_channel(c, 3, 5, 2);
    for (int k = 0; k < 8; k++) begin
      if (k != 5) begin
        send(k, OP_PUSH, c, random64());
        send(k, OP_TRY_PUSH, c, random64());
      end
      if (k != 2) begin
        send(k, OP_POP, c, 0);
        send(k, OP_TRY_POP, c, 0);
      end
    end
    send(5, OP_PUSH, c, 64'hE1);
    send(5, OP_POP, c, 0);
    send(2, OP_PUSH, c, 64'hE2);
    drain();
    check_channel(c);
    send(2, OP_POP, c, 0);
    send(2, OP_POP, c, 0);
    drain();
    check_channel(c);

    // Injected parity error
    good = config_value(1, 2, 1000, 6, 6);
    write_config(c_parity, good);
    send(6, OP_PUSH, c_parity, 64'hF1);
    drain();
    write_config(c_parity, good | 32'h8000_0000);
    check_channel(c_parity);
    for (int k = 0; k < 8; k++) begin
      send(k, OP_PUSH, c_parity, random64());
      send(k, OP_POP, c_parity, 0);
    end
    drain();
    check_channel(c_parity);
    write_config(c_parity, config_value(0, 2, 1000, 6, 6, 1));
    check_channel(c_parity);
    send(6, OP_TRY_POP, c_parity, 0);
    drain();
    write_config(c_parity, good);
    check_channel(c_parity);
    send(6, OP_PUSH, c_parity, 64'hF2);
    send(6, OP_POP, c_parity, 0);
    send(6, OP_POP, c_parity, 0);
    drain();
    check_channel(c_parity);

    // INJECT followed at once by operations and a STATE read, and the write that clears it
    begin
      int c_fast = channel_of(3, 1, 43);
      bit [31:0] clean = config_value(1, 2, 1008, 2, 3);
      longint write_end;
      for (int round = 0; round < 2; round++) begin
        write_config(c_fast, clean);
        send(2, OP_PUSH, c_fast, 64'hF3);
        send(2, OP_PUSH, c_fast, 64'hF4);
        drain();
        write_config(c_fast, clean | 32'h8000_0000);
        write_end = cycle;
        send(3, round ? OP_TRY_POP : OP_POP, c_fast, 0);
        send(2, round ? OP_PUSH : OP_TRY_PUSH, c_fast, 64'hF5);
        apb_read(state_address(c_fast), data);
        model.check_state(c_fast, data);
        if (accept_cycle[3] - write_end > 3 || accept_cycle[2] - write_end > 3)
          fail($sformatf("bench: operations taken %0d and %0d cycles after the INJECT write", accept_cycle[3] - write_end,
                         accept_cycle[2] - write_end));
        drain();
        write_config(c_fast, clean);
        write_end = cycle;
        send(2, OP_PUSH, c_fast, 64'hF6);
        send(3, OP_POP, c_fast, 0, 1);
        apb_read(state_address(c_fast), data);
        model.check_state_bounds(c_fast, data);
        drain();
        check_channel(c_fast);
      end
      write_config(c_fast, clean);
      stream_across_config(c_fast, clean | 32'h8000_0000, 2, 3);
      check_channel(c_fast);
      stream_across_config(c_fast, clean, 2, 3);
      check_channel(c_fast);
      write_config(c_fast, 0);
    end

    // APB errors
    apb_read(16'h0000, data);
    if (data != ID_VALUE || apb_last_waits != 0)
      fail($sformatf("ID reads %h after %0d wait states", data, apb_last_waits));
    apb_read(16'h0003, data);
    if (data != ID_VALUE)
      fail($sformatf("ID at address 3 reads %h", data));
    begin
      bit [15:0] holes [11] = '{16'h0008, 16'h000C, 16'h0100, 16'h2000, 16'h3FFC, 16'h3FFF,
                                16'h8000, 16'h8004, 16'hC000, 16'hFFFC, 16'hFFFF};
      foreach (holes[i]) begin
        apb_read(holes[i], data, 1);
        apb_write(holes[i], 32'hFFFF_FFFF, 1);
      end
    end
    apb_write(16'h0000, 32'h0, 1);
    apb_write(16'h0004, 32'hFFFF_FFFF, 1);
    apb_write(state_address(c), 32'h0, 1);
    apb_write(state_address(c) | 16'h3, 32'h0, 1);
    begin
      bit [3:0] strobes [5] = '{4'b0000, 4'b0111, 4'b1110, 4'b1000, 4'b0001};
      foreach (strobes[i])
        apb_write(config_address(c), config_value(1, 3, 512, 0, 0), 1, strobes[i]);
    end
    apb_write(config_address(c), config_value(1, 12, 0, 5, 2), 1);
    apb_write(config_address(c), config_value(1, 15, 0, 5, 2), 1);
    apb_write(config_address(c), config_value(1, 3, 4, 5, 2), 1);
    apb_write(config_address(c), config_value(1, 11, 1024, 5, 2), 1);
    apb_write(config_address(c), config_value(1, 1, 3, 5, 2), 1);
    check_channel(c);
    send(5, OP_PUSH, c, 64'hE3);
    send(2, OP_POP, c, 0);
    drain();
    check_channel(c);

    // Accepted corner values
    write_config(c_off, config_value(0, 13, 7, 3, 4));
    check_channel(c_off);
    write_config(c_off, config_value(1, 11, 0, 3, 4) | 32'h7FC0_0000);
    check_channel(c_off);
    write_config(c_off, config_value(0, 0, 0, 0, 0));
    check_channel(c_off);
    check_status(32'h1);
  endtask

  // CONFIGURATION
  task automatic test_config();
    int c_one = channel_of(3, 1, 20);
    int c_big = channel_of(1, 2, 21);
    int c_use = channel_of(2, 3, 22);
    int c_many [32];
    bit [31:0] data;
    bit [63:0] tokens [$];
    bit [63:0] kept [$];
    int earliest;
    int trailing;
    int split;
    longint write_start;
    longint write_end;

    // Readback of many configurations
    for (int i = 0; i < 32; i++) begin
      int log2size = random_below(12);
      c_many[i] = channel_of(i & 3, random_below(4), 60 + i);
      write_config(c_many[i], config_value(random_below(2), log2size, random_below(2048 >> log2size) << log2size,
                                           random_below(8), random_below(8)));
    end
    for (int i = 0; i < 32; i++)
      check_channel(c_many[i]);
    for (int i = 0; i < 32; i++)
      write_config(c_many[i], 0);

    // Ring of one token
    write_config(c_one, config_value(1, 0, 2047, 4, 0));
    send(4, OP_TRY_PUSH, c_one, 64'h0101);
    send(4, OP_TRY_PUSH, c_one, 64'h0102);
    send(4, OP_PUSH, c_one, 64'h0103);
    drain();
    check_channel(c_one);
    send(0, OP_TRY_POP, c_one, 0);
    send(0, OP_TRY_POP, c_one, 0);
    send(0, OP_POP, c_one, 0);
    drain();
    check_channel(c_one);
    for (int i = 0; i < 40; i++) begin
      send(4, OP_TRY_PUSH, c_one, random64());
      send(0, OP_TRY_POP, c_one, 0, random_below(3));
    end
    drain();
    check_channel(c_one);

    // Ring of 2,048 tokens filled, emptied and wrapped past 4,096
    write_config(c_big, config_value(1, 11, 0, 1, 5));
    for (int i = 0; i < 2048; i++)
      send(1, OP_PUSH, c_big, {32'hB16, i[31:0]});
    send(1, OP_TRY_PUSH, c_big, 64'hDEAD);
    drain();
    check_channel(c_big);
    for (int i = 0; i < 2048; i++)
      send(5, OP_POP, c_big, 0);
    for (int i = 0; i < 2048; i++)
      send(1, OP_TRY_PUSH, c_big, {32'hB17, i[31:0]}, i == 0 ? 200 : 0);
    drain();
    check_channel(c_big);
    for (int i = 0; i < 2100; i++)
      send(5, OP_TRY_POP, c_big, 0);
    drain();
    check_channel(c_big);

    // CONFIG write to a channel in use splits its operations in two
    write_config(c_use, config_value(1, 6, 64, 0, 4));
    for (int i = 0; i < 10; i++)
      send(0, OP_PUSH, c_use, 64'hC0_0000 + i);
    drain();
    model.ignore[c_use] = 1;
    model.ignored.delete();
    for (int i = 0; i < 48; i++) begin
      tokens.push_back(64'hC1_0000 + i);
      send(0, OP_PUSH, c_use, tokens[i]);
    end
    idle(8);
    write_start = cycle;
    apb_write(config_address(c_use), config_value(1, 6, 128, 0, 5));
    write_end = cycle;
    drain();
    earliest = 0;
    trailing = 0;
    foreach (model.ignored[i]) begin
      if (model.ignored[i].status != STATUS_OK || model.ignored[i].result != 0)
        fail($sformatf("push %0d on channel %0d around a CONFIG write gave %s", i, c_use,
                       status_name(model.ignored[i].status)));
      if (model.ignored[i].answered < write_start)
        earliest++;
      if (model.ignored[i].accepted > write_end)
        trailing++;
    end
    apb_read(state_address(c_use), data);
    split = 48 - int'(data[23:12]);
    if (data[11:0] != 0 || data[31:24] != 0 || split < earliest || split > 48 - trailing)
      fail($sformatf("channel %0d: STATE %h after a CONFIG write in use, split allowed from %0d to %0d",
                     c_use, data, earliest, 48 - trailing));
    else begin
      for (int i = split; i < 48; i++)
        kept.push_back(tokens[i]);
      $display("config: CONFIG write in use took effect after %0d of 48 pushes (%0d to %0d allowed)",
               split, earliest, 48 - trailing);
    end
    model.ignore[c_use] = 0;
    model.configure(c_use, config_value(1, 6, 128, 0, 5));
    model.load(c_use, 0, kept);
    check_channel(c_use);
    send(4, OP_TRY_POP, c_use, 0);
    for (int i = 0; i < 50; i++)
      send(5, OP_TRY_POP, c_use, 0);
    drain();
    check_channel(c_use);
  endtask

  // STALLED SLICE
  // The holder is producer and consumer of 112 rings of one token in the slow slice and holds its
  // wakes, so that the wake queues fill and the slow slice stops. Every other core then pops the
  // slow slice and the three idle ones. The idle pops must take effect while the slow pop is held,
  // and the responses must still return in request order with their tokens.
  task automatic overtake_stalled_slice(int slow, int holder);
    int wake_channels [$];
    int own_channel [8][4];
    int idle_slices [$];
    bit [31:0] data;

    for (int s = 0; s < 4; s++)
      if (s != slow)
        idle_slices.push_back(s);
    for (int i = 0; i < 112; i++) begin
      int c = channel_of(slow, i & 3, 64 + (i >> 2));
      write_config(c, config_value(1, 0, allocate(slow, 0), holder, holder));
      wake_channels.push_back(c);
    end
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 4; s++) begin
        own_channel[k][s] = channel_of(s, (k + s) & 3, 96 + k);
        setup_channel(own_channel[k][s], 3, k, k);
      end

    for (int round = 0; round < 6; round++) begin
      // Holder waits on every ring, one token per own ring
      foreach (wake_channels[i]) begin
        if (round != 0)
          send(holder, OP_POP, wake_channels[i], 0);
        send(holder, OP_POP, wake_channels[i], 0);
      end
      for (int k = 0; k < 8; k++)
        for (int s = 0; s < 4; s++)
          send(k, OP_PUSH, own_channel[k][s], random64());
      drain();

      // Stall the slow slice
      wake_hold[holder] = 1;
      foreach (wake_channels[i])
        send(holder, OP_PUSH, wake_channels[i], 64'h5A00 + i);
      idle(300);
      if (model.open_requests(holder) == 0)
        fail($sformatf("bench: slice %0d did not stall while core %0d held its wakes", slow, holder));

      // Slow pop, then the idle slices in turn
      // An ERROR pad puts the slow pop on an even request count in half of the rounds.
      for (int k = 0; k < 8; k++)
        if (k != holder) begin
          if (requests_taken[k][0] != ((round / 3 + k) & 1))
            send(k, OP_TRY_POP, channel_of(idle_slices[0], 3, 127), 0);
          send(k, OP_POP, own_channel[k][slow], 0);
          for (int i = 0; i < 3; i++)
            send(k, OP_POP, own_channel[k][idle_slices[(round + k + i) % 3]], 0);
        end
      idle(100);
      for (int k = 0; k < 8; k++)
        if (k != holder) begin
          int c = own_channel[k][idle_slices[(round + k) % 3]];
          apb_read(state_address(c), data);
          if (data[11:0] != model.head[c] + 12'd1)
            fail($sformatf("core %0d: pop of channel %0d did not take effect while slice %0d was stalled (STATE %h)",
                           k, c, slow, data));
          if (model.open_requests(k) != 4)
            fail($sformatf("core %0d: %0d of 4 requests open while slice %0d is stalled, expected all held behind its pop",
                           k, model.open_requests(k), slow));
        end
      if (model.open_requests(holder) == 0)
        fail($sformatf("bench: slice %0d resumed while core %0d held its wakes", slow, holder));
      wake_hold[holder] = 0;
      drain();
    end
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 4; s++)
        check_channel(own_channel[k][s]);
  endtask

  // ALLOCATOR PROGRESS
  // Each busy core offers a try-pop in every cycle to its own empty ring of one token in the slice,
  // on row 40 + k. Every try-pop is BLOCKED, so no token bank or wake queue holds the slice, and a
  // core's responses may be no further apart than the cycles its request can wait at the head of its
  // queue. Each channel access takes the slice for one cycle, and accesses are further apart than
  // that wait, so with APB traffic the bound is one cycle longer.
  localparam int HEAD_WAIT_LIMIT = 8;

  task automatic hammer_slice(int slice, int cores [$], int banks [$], int requests, bit with_access,
                              output int largest);
    int channels [$];
    int worst [8];
    longint last [8];
    bit answered [8];
    int limit = with_access ? HEAD_WAIT_LIMIT + 1 : HEAD_WAIT_LIMIT;
    int waited = 0;
    bit hammering = 1;
    string label = $sformatf("slice %0d, cores", slice);

    foreach (cores[i]) begin
      int c = channel_of(slice, banks[i], 40 + cores[i]);
      write_config(c, config_value(1, 0, allocate(slice, 0), cores[i], cores[i]));
      channels.push_back(c);
      label = {label, $sformatf(" %0d (bank %0d)", cores[i], banks[i])};
    end
    set_traffic(100, 100, 100);
    foreach (cores[i])
      for (int j = 0; j < requests; j++)
        send(cores[i], OP_TRY_POP, channels[i], 0);

    fork
      begin
        while (!agents_idle() && waited < 20000) begin
          @(tick);
          waited++;
          foreach (cores[i]) begin
            int k = cores[i];
            if (rsp_cycle_last[k] == cycle - 1) begin
              if (answered[k] && rsp_cycle_last[k] - last[k] > worst[k])
                worst[k] = int'(rsp_cycle_last[k] - last[k]);
              answered[k] = 1;
              last[k] = rsp_cycle_last[k];
            end
          end
        end
        hammering = 0;
      end

      // CONFIG writes to a spare channel of each bank and reads of the busy channels
      if (with_access)
        for (int round = 0; hammering; round++) begin
          int bank = round % 4;
          int spare = channel_of(slice, bank, 48);
          write_config(spare, config_value(round & 1, 0, 2047 - bank, 0, 4));
          if (hammering)
            check_channel(channels[round % channels.size()]);
        end
    join

    if (waited >= 20000)
      fail($sformatf("%s: requests still open after %0d cycles", label, waited));
    largest = 0;
    foreach (cores[i]) begin
      int k = cores[i];
      if (worst[k] > limit)
        fail($sformatf("core %0d: %0d cycles between two responses, allowed %0d (%s)", k, worst[k], limit, label));
      if (worst[k] > largest)
        largest = worst[k];
    end
    if (with_access)
      label = {label, ", with APB accesses"};
    $display("conflict: %s: largest response gap %0d cycles", label, largest);
    drain();
    foreach (channels[i]) begin
      check_channel(channels[i]);
      write_config(channels[i], 0);
    end
    if (with_access)
      for (int bank = 0; bank < 4; bank++)
        write_config(channel_of(slice, bank, 48), 0);
  endtask

  // A side's round-robin pointer moves only when the side grants its own pick, so idle cycles
  // leave it where the last grant put it. After core 3 (7) issues alone, cores 0 and 1 (4 and 5)
  // offer in the same cycle, and the pick after core 3 (7) is core 0 (4), which must issue first.
  task automatic pointer_after_idle(int slice, int side);
    int base = 4 * side;
    int c [3];
    int lag [2];
    for (int i = 0; i < 3; i++) begin
      int k = base + (i == 2 ? 3 : i);
      c[i] = channel_of(slice, i, 40 + k);
      write_config(c[i], config_value(1, 0, allocate(slice, 0), k, k));
    end
    set_traffic(100, 100, 100);
    send(base + 3, OP_TRY_POP, c[2], 0);
    drain();
    idle(6);
    send(base, OP_TRY_POP, c[0], 0);
    send(base + 1, OP_TRY_POP, c[1], 0);
    drain();
    if (accept_cycle[base] != accept_cycle[base + 1])
      fail($sformatf("slice %0d: cores %0d and %0d offered together but were accepted at cycles %0d and %0d",
                     slice, base, base + 1, accept_cycle[base], accept_cycle[base + 1]));
    // Cycles beyond the core's uncontended latency to the slice
    for (int i = 0; i < 2; i++)
      lag[i] = int'(rsp_cycle_last[base + i] - accept_cycle[base + i]) - pop_latency(base + i, slice);
    if (lag[0] >= lag[1])
      fail($sformatf("slice %0d: after core %0d issued alone and the side idled, core %0d waited %0d cycles and core %0d %0d; the pick after core %0d is core %0d",
                     slice, base + 3, base, lag[0], base + 1, lag[1], base + 3, base));
    $display("conflict: slice %0d, pick after idle cycles: core %0d waited %0d cycles, core %0d %0d", slice, base, lag[0],
             base + 1, lag[1]);
    foreach (c[i]) begin
      check_channel(c[i]);
      write_config(c[i], 0);
    end
  endtask

  task automatic allocator_progress();
    int largest;
    int cores [$];
    int banks [$];

    // Core 4 shares bank 1 with the only west core, and core 5 the mirror of that
    hammer_slice(2, '{1, 4, 5, 7}, '{1, 1, 3, 2}, 120, 0, largest);
    hammer_slice(1, '{5, 0, 1, 3}, '{1, 1, 3, 2}, 120, 0, largest);
    hammer_slice(2, '{1, 4, 5, 7}, '{1, 1, 3, 2}, 150, 1, largest);
    for (int slice = 0; slice < 4; slice++)
      for (int side = 0; side < 2; side++)
        pointer_after_idle(slice, side);

    // Random banks with four and five busy cores
    for (int trial = 0; trial < 6; trial++) begin
      cores.delete();
      banks.delete();
      while (cores.size() < (trial < 3 ? 4 : 5)) begin
        int k = random_below(8);
        if (!(k inside {cores})) begin
          cores.push_back(k);
          banks.push_back(random_below(4));
        end
      end
      hammer_slice(random_below(4), cores, banks, 96, 0, largest);
    end
  endtask

  // TOKEN-BANK CONFLICTS
  task automatic test_conflict();
    int west [4];
    int east [4];
    int c_u = channel_of(0, 0, 30);
    int c_v = channel_of(0, 0, 31);
    int c_w1 = channel_of(0, 1, 30);
    int c_w2 = channel_of(0, 1, 31);
    int c_x = channel_of(0, 2, 30);
    int c_y = channel_of(0, 3, 30);
    int c_credit [3];

    // Later pops to idle slices overtake one held in a stalled slice
    overtake_stalled_slice(0, 7);
    overtake_stalled_slice(2, 0);

    // Pop and push of two state banks meet in token bank 0 behind a push still in flight. Channel 0
    // pops its token 0 and channel 4 pushes its token 0 at base 8, both in bank 0.
    for (int gap = 0; gap < 4; gap++) begin
      int first;
      write_config(0, config_value(1, 1, 0, 4, 0));
      write_config(4, config_value(1, 1, 8, 5, 1));
      first = response_count;
      send(4, OP_PUSH, 0, 64'hA000 + gap);
      send(0, OP_POP, 0, 0, gap);
      send(5, OP_PUSH, 4, 64'hB000 + gap, gap);
      while (model.all_open_requests() == 0)
        @(tick);
      while (model.all_open_requests() != 0)
        @(tick);
      idle(40);
      if (accept_cycle[0] - accept_cycle[4] != gap || accept_cycle[5] - accept_cycle[4] != gap)
        fail($sformatf("bench: conflict requests taken at %0d, %0d and %0d", accept_cycle[4], accept_cycle[0], accept_cycle[5]));
      if (response_count - first != 3)
        fail($sformatf("push, pop and push %0d cycles apart gave %0d responses", gap, response_count - first));
      send(0, OP_TRY_POP, 0, 0);
      send(1, OP_TRY_POP, 4, 0);
      send(1, OP_TRY_POP, 4, 0);
      drain();
      check_channel(0);
      check_channel(4);
    end
    write_config(0, 0);
    write_config(4, 0);

    // Two pops of one slice in one token bank, from every pair of state banks, taken in one cycle
    for (int bank_west = 0; bank_west < 4; bank_west++)
      for (int bank_east = 0; bank_east < 4; bank_east++)
        if (bank_west != bank_east) begin
          int c_west = channel_of(1, bank_west, 36);
          int c_east = channel_of(1, bank_east, 36);
          int head_east = (2 * bank_west) ^ (2 * bank_east);
          write_config(c_west, config_value(1, 3, 1024, 1, 1));
          write_config(c_east, config_value(1, 3, 1032, 5, 5));
          for (int i = 0; i < 3; i++)
            send(1, OP_PUSH, c_west, random64());
          for (int i = 0; i < head_east; i++)
            send(5, OP_PUSH, c_east, random64());
          for (int i = 0; i < head_east; i++)
            send(5, OP_POP, c_east, 0);
          for (int i = 0; i < 3; i++)
            send(5, OP_PUSH, c_east, random64());
          drain();
          if (token_bank(c_west, model.head[c_west]) != token_bank(c_east, model.head[c_east]))
            fail("bench: pops of two state banks do not meet in one token bank");
          for (int i = 0; i < 3; i++) begin
            send(1, OP_POP, c_west, 0);
            send(5, OP_POP, c_east, 0);
          end
          while (model.open_requests(1) == 0)
            @(tick);
          if (accept_cycle[1] != accept_cycle[5])
            fail("bench: the two pops were not taken in one cycle");
          drain();
          check_channel(c_west);
          check_channel(c_east);
          write_config(c_west, 0);
          write_config(c_east, 0);
        end

    // Two pops of one slice in one token bank: ring of 8 in bank 0 and bank 1 with pointers 0 and 2
    for (int s = 0; s < 4; s++) begin
      west[s] = channel_of(s, 0, 32);
      east[s] = channel_of(s, 1, 32);
      setup_channel(west[s], 3, s, s);
      setup_channel(east[s], 3, s + 4, s + 4);
    end
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 6; i++) begin
        send(s, OP_PUSH, west[s], random64());
        send(s + 4, OP_PUSH, east[s], random64());
      end
      send(s + 4, OP_POP, east[s], 0);
      send(s + 4, OP_POP, east[s], 0);
    end
    drain();
    for (int s = 0; s < 4; s++)
      if (token_bank(west[s], model.head[west[s]]) != token_bank(east[s], model.head[east[s]]))
        fail("bench: conflict set-up does not meet in one bank");
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 4; i++) begin
        send(s, OP_POP, west[s], 0);
        send(s + 4, OP_POP, east[s], 0);
        send(s, OP_PUSH, west[s], random64());
        send(s + 4, OP_PUSH, east[s], random64());
      end
    drain();
    for (int s = 0; s < 4; s++) begin
      check_channel(west[s]);
      check_channel(east[s]);
    end

    // Push U, push Y three cycles later, while the ops between them conflict with the east side
    setup_channel(c_u, 4, 1, 2);
    setup_channel(c_v, 4, 1, 1);
    for (int offset = 0; offset < 16; offset++) begin
      int bank = offset & 7;
      int channel_uy = offset < 8 ? c_u : c_v;
      write_config(c_w1, config_value(1, 0, 1024 + bank, 1, 1));
      write_config(c_w2, config_value(1, 0, 1032 + bank, 1, 1));
      write_config(c_x, config_value(1, 0, 1040 + bank, 5, 5));
      write_config(c_y, config_value(1, 0, 1048 + bank, 6, 6));
      send(1, OP_PUSH, channel_uy, 64'h0100 + offset);
      send(1, OP_TRY_PUSH, c_w1, random64());
      send(1, OP_TRY_PUSH, c_w2, random64());
      if (offset < 8)
        send(1, OP_PUSH, c_u, 64'h0200 + offset);
      else
        send(1, OP_POP, c_v, 0);
      send(1, OP_TRY_POP, c_w1, 0);
      send(1, OP_TRY_POP, c_w2, 0);
      for (int i = 0; i < 4; i++) begin
        send(5, i[0] ? OP_TRY_POP : OP_TRY_PUSH, c_x, random64(), i == 0 ? offset & 7 : 0);
        send(6, i[0] ? OP_TRY_POP : OP_TRY_PUSH, c_y, random64(), i == 0 ? offset & 7 : 0);
      end
      if (offset < 8) begin
        send(2, OP_POP, c_u, 0, 20);
        send(2, OP_POP, c_u, 0);
      end
      drain();
      check_channel(channel_uy);
    end

    // Random storms of conflicts in one slice
    for (int s = 0; s < 4; s++)
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 40; i++) begin
          int which = random_below(2);
          send(s, which ? OP_TRY_POP : OP_TRY_PUSH, west[s], random64(), random_below(2));
          send(s + 4, random_below(2) ? OP_TRY_POP : OP_TRY_PUSH, east[s], random64(), random_below(2));
        end
        drain();
      end

    // Cores 0 and 1 both push into slice 2
    begin
      int c0 = channel_of(2, 0, 33);
      int c1 = channel_of(2, 1, 33);
      setup_channel(c0, 8, 0, 6);
      setup_channel(c1, 8, 1, 7);
      for (int i = 0; i < 100; i++) begin
        send(0, OP_PUSH, c0, random64());
        send(1, OP_PUSH, c1, random64());
      end
      drain();
      check_channel(c0);
      check_channel(c1);
      for (int i = 0; i < 100; i++) begin
        send(6, OP_POP, c0, 0);
        send(7, OP_POP, c1, 0);
        send(0, OP_PUSH, c0, random64());
        send(1, OP_PUSH, c1, random64());
      end
      drain();
      check_channel(c0);
      check_channel(c1);
    end

    // One core outruns its credits in one slice
    for (int i = 0; i < 3; i++) begin
      c_credit[i] = channel_of(3, i, 34);
      setup_channel(c_credit[i], 6, 3, 3);
    end
    for (int i = 0; i < 60; i++)
      send(3, OP_PUSH, c_credit[i % 3], random64());
    for (int i = 0; i < 60; i++)
      send(3, i % 5 == 0 ? OP_TRY_POP : OP_POP, c_credit[i % 3], 0);
    drain();
    for (int i = 0; i < 3; i++)
      check_channel(c_credit[i]);
    rsp_ready_percent[3] = 30;
    for (int i = 0; i < 80; i++) begin
      send(3, OP_PUSH, c_credit[0], random64());
      send(3, OP_POP, c_credit[0], 0);
    end
    drain();
    check_channel(c_credit[0]);
    rsp_ready_percent[3] = 100;

    // A core that holds its responses stalls nothing else, even in its own slice
    begin
      int c_other = channel_of(3, 3, 35);
      longint start;
      setup_channel(c_other, 6, 7, 7);

      // Held responses stall no request while fewer than 16 are open, so with none open every port
      // keeps taking requests.
      rsp_hold = 8'hFF;
      expect_open = 1;
      idle(8);
      expect_open = 0;
      rsp_hold = 8'h08;

      for (int i = 0; i < 40; i++)
        send(3, OP_PUSH, c_credit[1], random64());
      idle(50);
      for (int i = 0; i < 60; i++) begin
        send(7, OP_PUSH, c_other, random64());
        send(7, OP_POP, c_other, 0);
      end
      start = cycle;
      while ((send_queue[7].size() != 0 || model.open_requests(7) != 0) && cycle - start < 1000)
        @(tick);
      if (send_queue[7].size() != 0 || model.open_requests(7) != 0)
        fail("core 7 stalled while core 3 held its responses");
      if (model.open_requests(3) != 16)
        fail($sformatf("core 3 has %0d requests open while holding its responses, expected 16", model.open_requests(3)));
      rsp_hold[3] = 0;
      drain();
      check_channel(c_other);
      check_channel(c_credit[1]);
    end

    allocator_progress();
  endtask

  // RANDOM STRESS
  // Random traffic uses channels of rows 64 to 119 and sends its error cases to rows 120 to 127,
  // which directed parts of a run never use.
  int stress_channels [$];
  int core_channels [8][$];

  task automatic stress_setup(int count);
    stress_channels.delete();
    for (int k = 0; k < 8; k++)
      core_channels[k].delete();
    for (int i = 0; i < count; i++) begin
      int c;
      int producer = random_below(8);
      int consumer = random_below(4) == 0 ? producer : random_below(8);
      do
        c = 1024 + random_below(896);
      while (model.enable[c]);
      setup_channel(c, random_below(7), producer, consumer);
      stress_channels.push_back(c);
      core_channels[producer].push_back(c);
      if (consumer != producer)
        core_channels[consumer].push_back(c);
    end
  endtask

  task automatic stress_traffic(int per_core, int error_percent);
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < per_core; i++) begin
        int c;
        bit [1:0] op;
        if (core_channels[k].size() == 0 || random_below(100) < error_percent) begin
          c = random_below(3) == 0 || core_channels[k].size() == 0 ? 1920 + random_below(128) :
              core_channels[k][random_below(core_channels[k].size())];
          op = 2'(random_below(4));
        end
        else begin
          c = core_channels[k][random_below(core_channels[k].size())];
          if (model.producer[c] == k && (model.consumer[c] != k || random_below(2)))
            op = random_below(4) == 0 ? OP_TRY_PUSH : OP_PUSH;
          else
            op = random_below(4) == 0 ? OP_TRY_POP : OP_POP;
        end
        send(k, op, c, random64(), random_below(8) == 0 ? random_below(6) : 0);
      end
  endtask

  task automatic stress_empty_rings();
    foreach (stress_channels[i]) begin
      int c = stress_channels[i];
      for (int j = 0; j < model.size(c) + 1; j++)
        send(model.consumer[c], OP_TRY_POP, c, 0);
    end
    drain();
    foreach (stress_channels[i])
      check_channel(stress_channels[i]);
  endtask

  task automatic test_stress();
    stress_setup(40);
    for (int round = 0; round < 4; round++) begin
      set_traffic(50 + random_below(50), 30 + random_below(70), 40 + random_below(60));
      stress_traffic(150, 10);
      for (int i = 0; i < 6; i++) begin
        bit [31:0] data;
        int c = stress_channels[random_below(stress_channels.size())];
        idle(random_below(60));
        apb_read(state_address(c), data);
        model.check_state_bounds(c, data);
      end
      drain();
      foreach (stress_channels[i])
        if (i % 4 == round)
          check_channel(stress_channels[i]);
    end
    set_traffic(100, 100, 100);
    stress_empty_rings();
  endtask

  // TRAFFIC ON EVERY CORE AND SLICE PAIR
  // Core k produces a ring of two tokens in every slice, and core k ^ 4 on the other side consumes
  // it. Each core pops twice as often as it pushes, so most pops block and most pushes wake the
  // consumer, and every core receives wakes from every slice while its requests and responses
  // travel to and from it.
  int pair_ring [8][4];

  function automatic int far_slice(int k);
    return 3 - (k & 3);
  endfunction

  task automatic pair_setup(int row);
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 4; s++) begin
        pair_ring[k][s] = channel_of(s, (k + s) & 3, row + (k >> 2));
        setup_channel(pair_ring[k][s], 1, k, k ^ 4);
      end
  endtask

  task automatic pair_traffic(int per_core);
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < per_core; i++) begin
        int s = (k + i / 3) % 4;
        if (i % 3 == 0)
          send(k, OP_PUSH, pair_ring[k][s], random64());
        else
          send(k, OP_POP, pair_ring[k ^ 4][s], 0);
      end
  endtask

  // Push and pop once on every pair, the pop being sent first so that it usually blocks and wakes.
  task automatic pair_check();
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 4; s++) begin
        send(k ^ 4, OP_POP, pair_ring[k][s], 0);
        send(k, OP_PUSH, pair_ring[k][s], random64(), 30);
      end
    drain();
    for (int k = 0; k < 8; k++)
      check_channel(pair_ring[k][far_slice(k)]);
  endtask

  // Every core must have a request open to every slice and a wake waiting at its port.
  function automatic int busy_pairs();
    int pairs = 0;
    for (int k = 0; k < 8; k++) begin
      bit [3:0] open_slices = 0;
      foreach (model.outstanding[k][i])
        open_slices[model.outstanding[k][i].chan[1:0]] = 1;
      pairs += $countones(open_slices);
    end
    return pairs;
  endfunction

  function automatic void check_pairs_busy(string when);
    if (busy_pairs() != 32 || wake_valid != 8'hFF)
      fail($sformatf("bench: %s with requests open on %0d of 32 core and slice pairs and wake_valid %b", when,
                     busy_pairs(), wake_valid));
  endfunction

  // CLK-DOMAIN RESET
  task automatic traffic_burst(int per_core);
    stress_traffic(per_core, 5);
  endtask

  task automatic check_after_reset(int c);
    bit [31:0] data;
    apb_read(config_address(c), data);
    if (data != 0)
      fail($sformatf("channel %0d: CONFIG reads %h after rst_n", c, data));
    apb_read(state_address(c), data);
    if (data != 0)
      fail($sformatf("channel %0d: STATE reads %h after rst_n", c, data));
  endtask

  // The first request after rst_n must be taken at the first edge where req_ready is high. With far
  // set, core k pushes or pops as producer or consumer of a ring in the far slice that was busy
  // before the reset, so it returns ERROR only if the sweep has disabled that ring.
  task automatic first_requests_after_reset(bit far = 0);
    bit [7:0] pending = 8'hFF;
    int waited = 0;
    for (int k = 0; k < 8; k++)
      if (far)
        send(k, k[0] ? OP_POP : OP_PUSH, pair_ring[k[0] ? k ^ 4 : k][far_slice(k)], random64());
      else
        send(k, k[0] ? OP_POP : OP_PUSH, channel_of(k & 3, 0, 5), random64());
    while (pending != 0 && waited < 1000) begin
      @(tick);
      waited++;
      for (int k = 0; k < 8; k++)
        if (pending[k] && req_ready[k]) begin
          pending[k] = 0;
          if (send_queue[k].size() != 0 || offering[k])
            fail($sformatf("core %0d: first request after rst_n not taken when req_ready rose", k));
        end
    end
    if (pending != 0)
      fail($sformatf("req_ready %b never rose after rst_n", ~pending));
    drain();
  endtask

  // The access ends normally, at the latest after the sweep. A write either lands after the sweep or
  // landed before the reset and was erased, and a read returns the state from before or after.
  task automatic apb_access_across_rst_n(int offset, bit write, int c, bit [31:0] value);
    bit [31:0] previous;
    bit [31:0] data;
    longint reset_time;
    previous = model.state_word(c);
    start_background(write, write ? config_address(c) : state_address(c), value);
    repeat (offset) @(tick);
    #(clk_half * 0.5);
    reset_time = $time;
    assert_rst_n();
    repeat (3) @(posedge clk);
    #(clk_half * 0.2);
    release_rst_n();
    wait (background_done);
    if (!background_completed || background_slverr)
      fail($sformatf("APB access across rst_n at offset %0d: completed %0d pslverr %0d", offset,
                     background_completed, background_slverr));
    wait_open();
    if (real'(background_end_time) > real'(ready_rise_time) + 20.0 * pclk_half)
      fail($sformatf("APB access across rst_n at offset %0d ended %0d ns after the ports opened", offset,
                     background_end_time - ready_rise_time));
    apb_read(config_address(c), data);
    if (write && data == value && background_end_time > reset_time &&
        real'(background_end_time - reset_time) >= SWEEP_CYCLES * clk_half * 2.0)
      model.configure(c, value);
    else if (data != 0)
      fail($sformatf("channel %0d: CONFIG reads %h after an access that met rst_n at offset %0d", c, data, offset));
    if (!write && background_rdata != previous && background_rdata != 0)
      fail($sformatf("channel %0d: STATE read across rst_n returned %h, expected %h or the swept state",
                     c, background_rdata, previous));
    check_channel(c);
  endtask

  // Every core and slice pair is busy when rst_n falls, alone or with the other two resets.
  // Afterwards the ports stay quiet, the first requests find the far rings swept, and every pair
  // works again.
  task automatic reset_in_flight(int edges, real phase, int delay, bit together = 0);
    int waited = 0;
    pair_setup(8);
    set_traffic(100, 60, 20);
    pair_traffic(600);
    idle(40 + delay);
    while ((busy_pairs() != 32 || wake_valid != 8'hFF) && waited < 1000) begin
      @(tick);
      waited++;
    end
    check_pairs_busy("rst_n falls");
    if (together)
      all_resets_together(1);
    else
      pulse_rst_n(edges, phase);
    set_traffic(100, 100, 100);
    first_requests_after_reset(1);
    if (together)
      tap_check_idcode();
    for (int k = 0; k < 8; k += 3)
      check_after_reset(pair_ring[k][far_slice(k)]);
    pair_setup(8);
    pair_check();
  endtask

  // SHORT SYNCHRONIZED RESET
  // rst_n is held low for two clk edges. This stands in for a reset of the minimum three cycles
  // whose fall and rise both resolve one edge late in the first synchronizer stage, which leaves
  // the synchronized reset low for two cycles only. Every core holds a request throughout.
  task automatic short_rst_n_with_requests();
    int taken;
    bit early = 0;
    int waited = 0;

    pulse_rst_n(2);
    while (rst_pending)
      @(tick);
    set_traffic(100, 100, 100);
    for (int k = 0; k < 8; k++)
      send(k, k[0] ? OP_POP : OP_PUSH, channel_of(k & 3, 1, 6), random64());
    taken = accepted_count;

    while (req_ready != 8'hFF && waited < SWEEP_CYCLES + 100) begin
      @(tick);
      waited++;
      if (!early && cycle - release_cycle < SWEEP_CYCLES && (req_ready != 0 || accepted_count != taken)) begin
        fail($sformatf("req_ready %b and %0d requests taken %0d cycles after a two-cycle rst_n", req_ready,
                       accepted_count - taken, cycle - release_cycle));
        early = 1;
      end
    end
    if (req_ready != 8'hFF)
      fail($sformatf("req_ready %b %0d cycles after a two-cycle rst_n", req_ready, waited));
    drain();
    for (int k = 0; k < 8; k++)
      if (requests_taken[k] != 1)
        fail($sformatf("core %0d: %0d requests taken after a two-cycle rst_n, expected 1", k, requests_taken[k]));
  endtask

  task automatic test_reset_clk();
    int c = channel_of(1, 1, 50);
    longint begin_cycle;
    int access_cycles;
    bit [3:0] flags;
    bit [31:0] data;

    // rst_n with every core and slice pair busy, at the minimum length and longer
    reset_in_flight(3, 0.6, 0);
    reset_in_flight(3, 1.9, 5);
    reset_in_flight(3, 0.1, 11);
    reset_in_flight(4, 1.2, 2);
    reset_in_flight(25, 0.6, 7);
    short_rst_n_with_requests();

    // rst_n in mid-traffic at several lengths
    for (int round = 0; round < 3; round++) begin
      stress_setup(16);
      set_traffic(90, 70, 80);
      traffic_burst(60);
      idle(40 + random_below(60));
      pulse_rst_n(round == 0 ? 3 : 3 + random_below(20), round == 1 ? 1.9 : round == 2 ? 0.1 : 0.6);
      set_traffic(100, 100, 100);
      first_requests_after_reset();
      check_after_reset(stress_channels[0]);
      check_status(32'h1);
    end

    // STATUS during the sweep, and a CONFIG write issued while the ports are closed
    pulse_rst_n(3);
    repeat (4) @(posedge pclk);
    apb_read(16'h0004, data);
    if (data[0] || apb_last_waits != 0)
      fail($sformatf("STATUS reads %h during the sweep after rst_n", data));
    apb_write(config_address(c), config_value(1, 2, 8, 3, 7));
    model.configure(c, config_value(1, 2, 8, 3, 7));
    if (cycle - release_cycle < SWEEP_CYCLES)
      fail("CONFIG write completed before the sweep ended");
    send(3, OP_PUSH, c, 64'h77);
    send(7, OP_POP, c, 0);
    drain();
    check_channel(c);

    // rst_n in each clk cycle of an APB channel access
    begin_cycle = cycle;
    apb_write(config_address(c), config_value(1, 2, 8, 3, 7));
    access_cycles = int'(cycle - begin_cycle);
    model.configure(c, config_value(1, 2, 8, 3, 7));
    $display("reset_clk: CONFIG write takes %0d clk cycles", access_cycles);
    for (int offset = 0; offset <= access_cycles + 2; offset++)
      apb_access_across_rst_n(offset, 1, c, config_value(1, 3, 8 * (offset % 200), offset & 7, 7 - (offset & 7)));
    for (int offset = 0; offset <= access_cycles + 2; offset += 3)
      apb_access_across_rst_n(offset, 0, c, 0);
    set_traffic(100, 100, 100);
    setup_channel(c, 2, 3, 7);
    send(3, OP_PUSH, c, 64'h78);
    send(7, OP_POP, c, 0);
    drain();
    check_status(32'h1);

    // rst_n in each clk cycle after RUN rises. A start already taken is cleared, and RUN, still 1,
    // must start nothing after the reset.
    tap_select_mbist();
    for (int offset = 0; offset < 10; offset++) begin
      setup_channel(c, 2, 3, 7);
      tap_mbist(1'b0, flags);
      tap_mbist(1'b1, flags);
      repeat (offset) @(tick);
      pulse_rst_n(3);
      wait_open();
      expect_open = 1;
      tap_mbist(1'b1, flags);
      if (flags[1:0] != 2'b01)
        fail($sformatf("MBIST register reads %b after rst_n %0d cycles after RUN rose, expected RUN without BUSY",
                       flags, offset + 1));
      expect_open = 0;
      check_after_reset(c);
    end
    tap_mbist(1'b0, flags);
    check_status(32'h1, 32'h3);
  endtask

  // APB RESET
  // Core 0 holds wake_ready low until its wake queue and the wake queue of slice 2 are full and
  // slice 2 stalls. A CONFIG access to slice 2 is then held and abandoned by preset_n. The next
  // access, to another channel, must wait for the abandoned one and return its own data.
  task automatic held_access_across_preset_n(bit held_write, bit write, bit state, int c_next);
    int c_held = channel_of(2, 2, 55);
    int blocked [$];
    bit [31:0] held_old = config_value(1, 3, 1536, 3, 4);
    bit [31:0] held_new = config_value(1, 4, 1552, 5, 6);
    bit [31:0] next_old = config_value(1, 2, 1600, 1, 2);
    bit [31:0] next_new = config_value(1, 3, 1608, 2, 1);
    bit [31:0] data;
    longint start;

    write_config(c_held, held_old);
    write_config(c_next, next_old);
    send(1, OP_PUSH, c_next, 64'hC0DE);
    send(1, OP_PUSH, c_next, 64'hC0DF);
    for (int i = 0; i < 160; i++) begin
      int c = channel_of(2, i & 3, i >> 2);
      write_config(c, config_value(1, 0, allocate(2, 0), 1 + (i % 7), 0));
      blocked.push_back(c);
      send(0, OP_POP, c, 0);
    end
    drain();
    wake_hold[0] = 1;
    foreach (blocked[i])
      send(model.producer[blocked[i]], OP_PUSH, blocked[i], 64'hAB00 + i);
    idle(300);
    if (model.all_open_requests() == 0)
      fail("bench: the wake path did not fill, every push was answered");

    start_background(held_write, config_address(c_held), held_new);
    idle(300);
    if (background_done)
      fail("bench: the access to slice 2 was not held by the full wake path");
    pulse_preset_n(3);
    wait (background_done);
    if (background_completed)
      fail("bench: the held access completed across preset_n");

    start_background(write, state ? state_address(c_next) : config_address(c_next), next_new);
    idle(200);
    if (background_done)
      fail($sformatf("access to channel %0d after preset_n ended while the abandoned one was still held", c_next));
    wake_hold[0] = 0;
    wait (background_done);
    if (!background_completed || background_slverr)
      fail($sformatf("access to channel %0d after preset_n: completed %0d pslverr %0d", c_next, background_completed,
                     background_slverr));
    else if (!write && background_rdata != (state ? model.state_word(c_next) : next_old))
      fail($sformatf("%s read of channel %0d after preset_n returned %h, expected %h", state ? "STATE" : "CONFIG",
                     c_next, background_rdata, state ? model.state_word(c_next) : next_old));
    drain();
    if (write)
      model.configure(c_next, next_new);
    apb_read(config_address(c_held), data);
    if (held_write && data == held_new)
      model.configure(c_held, held_new);
    check_channel(c_held);
    check_channel(c_next);
    foreach (blocked[i])
      send(0, OP_POP, blocked[i], 0);
    drain();
    foreach (blocked[i]) begin
      if (i % 16 == 0)
        check_channel(blocked[i]);
      write_config(blocked[i], 0);
    end
    write_config(c_held, 0);
    write_config(c_next, 0);
  endtask

  task automatic test_reset_apb();
    int c = channel_of(2, 2, 51);
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;

    stress_setup(16);
    set_traffic(90, 80, 80);
    traffic_burst(300);

    // preset_n in each pclk cycle of a CONFIG write
    old_value = config_value(1, 2, 1984, 1, 1);
    write_config(c, old_value);
    for (int offset = 0; offset < 9; offset++) begin
      bit completed;
      new_value = config_value(1, 2, 1988 + 4 * offset, 1, 1);
      start_background(1, config_address(c), new_value);
      repeat (offset) @(posedge pclk);
      #(pclk_half * 0.5);
      preset_n = 1'b0;
      repeat (3) @(posedge pclk);
      #(pclk_half * 0.3);
      preset_n = 1'b1;
      wait (background_done);
      completed = background_completed;
      if (completed && background_slverr)
        fail("CONFIG write met preset_n and answered pslverr");
      // First access right after preset_n rises
      apb_read(config_address(c), data);
      if (data == new_value)
        model.configure(c, new_value);
      else if (completed || data != old_value)
        fail($sformatf("channel %0d: CONFIG reads %h after preset_n, expected %h or %h", c, data, old_value, new_value));
      old_value = model.config_word(c);
      check_channel(c);
      send(1, OP_PUSH, c, random64());
      send(1, OP_POP, c, 0);
      // The two wait behind core 1's traffic; the next iteration's CONFIG write and STATE check
      // expect them answered.
      wait_sent(1, c);
    end

    // preset_n in each pclk cycle of a STATE read
    for (int offset = 0; offset < 8; offset++) begin
      start_background(0, state_address(c), 0);
      repeat (offset) @(posedge pclk);
      pulse_preset_n(3);
      wait (background_done);
      apb_read(16'h0000, data);
      if (data != ID_VALUE || apb_last_waits != 1)
        fail($sformatf("ID reads %h after %0d wait states right after preset_n, expected one", data, apb_last_waits));
      check_channel(c);
    end
    drain();
    pulse_preset_n(3);
    check_status(32'h1);
    traffic_burst(100);
    pulse_preset_n(7);
    drain();
    foreach (stress_channels[i])
      check_channel(stress_channels[i]);

    // preset_n during an access held by a full wake path, then an access to another channel
    held_access_across_preset_n(0, 0, 0, channel_of(0, 1, 52));
    held_access_across_preset_n(1, 1, 0, channel_of(2, 3, 53));
    held_access_across_preset_n(1, 0, 1, channel_of(0, 1, 54));
  endtask

  // TAP RESET
  task automatic test_reset_tap();
    bit [3:0] flags;
    bit [3:0] captured;
    bit [3:0] bypass_codes [3] = '{4'b1111, 4'b0101, 4'b0000};
    int c = channel_of(0, 3, 52);

    // trst_n alone, tck stopped and running, with traffic
    stress_setup(16);
    set_traffic(90, 80, 80);
    traffic_burst(200);
    tap_select_mbist();
    pulse_trst_n(2, 0);
    tap_check_idcode();
    tap_select_mbist();
    pulse_trst_n(2, 1);
    tap_to_idle();
    tap_check_idcode();
    foreach (bypass_codes[i]) begin
      bit [31:0] out;
      tap_shift_ir(bypass_codes[i], captured);
      tap_shift_dr(3, 3'b101, out);
      if (out[0] != 1'b0 || out[2:1] != 2'b01)
        fail($sformatf("BYPASS register for code %b shifts %b", bypass_codes[i], out[2:0]));
    end
    drain();
    foreach (stress_channels[i])
      check_channel(stress_channels[i]);
    check_status(32'h1);

    // trst_n with tck stopped just after bit 0 of IDCODE reached tdo
    tap_to_idle();
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    @(negedge tck);
    tck_enable = 0;
    #(tck_half);
    if (tdo !== 1'b1)
      fail($sformatf("tdo is %b after the first falling edge of tck in Shift-DR, expected bit 0 of IDCODE", tdo));
    trst_n_with_tck_stopped(3);
    tap_check_idcode();

    // trst_n during a memory BIST aborts it
    setup_channel(c, 3, 0, 0);
    tap_select_mbist();
    start_bist(flags);
    idle(400);
    bist_status_check(1);
    pulse_trst_n(2, 0);
    tap_check_idcode();
    wait_open(4000);
    tap_select_mbist();
    tap_mbist(1'b0, flags);
    if (flags != 4'b0000)
      fail($sformatf("MBIST register reads %b after trst_n abort", flags));
    check_status(32'h1);
    model.reset();
    forget_channels();
    check_channel(c);
    setup_channel(c, 3, 0, 0);
    send(0, OP_PUSH, c, 3);
    send(0, OP_POP, c, 0);
    drain();

    // trst_n in each clk cycle after RUN rises. RUN clears, so the BIST either never starts or is
    // aborted and sweeps every channel, and the ports open again either way. From the third edge on,
    // RUN has lasted two clk periods and must have started the BIST.
    begin
      int offsets [12] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 14, 20};
      int aborted = 0;
      foreach (offsets[i]) begin
        bit [31:0] data;
        setup_channel(c, 3, 0, 0);
        send(0, OP_PUSH, c, 64'h7A00 + i);
        drain();
        tap_select_mbist();
        tap_mbist(1'b0, flags);
        tap_mbist(1'b1, flags);
        repeat (offsets[i]) @(tick);
        tms = 1'b1;
        trst_n = 1'b0;
        trst_running = 1;
        trst_assert_edge = tck_edges;
        trst_assert_time = $realtime;
        tap_state = TAP_RESET;
        repeat (2) @(posedge tck);
        #(tck_half * 0.5);
        release_trst_n();
        tap_check_idcode();
        wait_open(4000);
        tap_select_mbist();
        tap_mbist(1'b0, flags);
        if (flags != 4'b0000)
          fail($sformatf("MBIST register reads %b after trst_n %0d cycles after RUN rose", flags, offsets[i]));
        check_status(32'h1);
        apb_read(config_address(c), data);
        if (data == 0) begin
          aborted++;
          model.sweep();
          forget_channels();
        end
        else if (offsets[i] >= 3)
          fail($sformatf("RUN cut by trst_n %0d clk edges after it rose started no memory BIST", offsets[i]));
        check_channel(c);
      end
      $display("reset_tap: trst_n after RUN rose aborted %0d of %0d starts", aborted, $size(offsets));
      if (aborted == 0 || aborted == $size(offsets))
        fail("bench: the trst_n offsets did not span the start of the memory BIST");
    end
  endtask

  // ALL RESETS TOGETHER
  // Drives random inputs on every port before the first reset, so that the resets start from
  // whatever state the block has reached.
  task automatic scramble(int cycles);
    scrambling = 1;
    for (int i = 0; i < cycles / 10; i++) begin
      @(posedge pclk);
      apb_psel <= random32() & 1;
      apb_penable <= random32() & 1;
      apb_pwrite <= random32() & 1;
      apb_paddr <= 16'(random32());
      apb_pwdata <= random32();
      apb_pstrb <= 4'(random32());
      tms = random32() & 1;
      tdi = random32() & 1;
    end
    scrambling = 0;
    @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    tms = 1'b1;
  endtask

  task automatic all_resets_together(bit tck_running);
    @(tick);
    #(clk_half * 0.4);
    if (!tck_running)
      tck_enable = 0;
    trst_running = tck_running;
    tms = 1'b1;
    assert_rst_n();
    assert_preset_n();
    trst_n = 1'b0;
    trst_assert_edge = tck_edges;
    trst_assert_time = $realtime;
    tap_state = TAP_RESET;
    release_resets();
  endtask

  task automatic test_reset_all();
    bit [3:0] flags;
    int c = channel_of(3, 0, 53);
    reset_in_flight(3, 0.0, 3, 1);
    stress_setup(12);
    set_traffic(90, 80, 80);
    traffic_burst(200);
    idle(100);
    all_resets_together(1);
    set_traffic(100, 100, 100);
    first_requests_after_reset();
    tap_check_idcode();
    check_status(32'h1);
    stress_setup(12);
    traffic_burst(100);
    drain();

    // Resets overlapping in other orders during a BIST
    setup_channel(c, 2, 4, 0);
    tap_select_mbist();
    start_bist(flags);
    idle(300);
    assert_trst_n(0);
    #(20.0);
    assert_preset_n();
    #(15.0);
    assert_rst_n();
    release_resets();
    wait_open(4000);
    tap_check_idcode();
    check_status(32'h1);
    check_after_reset(c);
    stress_setup(12);
    traffic_burst(100);
    all_resets_together(0);
    set_traffic(100, 100, 100);
    wait_open();
    stress_setup(12);
    traffic_burst(100);
    drain();
    stress_empty_rings();
  endtask

  // ONE RESET ALONE AT POWER-UP
  // The other two domains keep whatever state the block powered up in, so these judge only what
  // the reset's own domain promises. The usual start with all three resets follows.
  task automatic power_up_rst_n();
    assert_rst_n();
    release_resets();
    first_requests_after_reset();
  endtask

  // The first access has its setup phase in the first pclk cycle after preset_n rises, so it gets
  // exactly one wait state.
  task automatic power_up_preset_n();
    bit [31:0] data;
    assert_preset_n();
    release_resets();
    apb_read(16'h0000, data);
    if (data != ID_VALUE || apb_last_waits != 1)
      fail($sformatf("ID reads %h after %0d wait states right after preset_n alone, expected one", data, apb_last_waits));
    apb_read(16'h0000, data);
    if (data != ID_VALUE || apb_last_waits != 0)
      fail($sformatf("ID reads %h after %0d wait states in the second access after preset_n", data, apb_last_waits));
    apb_read(16'h0004, data);
    if (data[31:4] != 0 || apb_last_waits != 0)
      fail($sformatf("STATUS reads %h after %0d wait states right after preset_n alone", data, apb_last_waits));
    apb_write(16'h0008, 32'h0, 1);
    @(negedge pclk);
  endtask

  task automatic power_up_trst_n();
    bit [3:0] captured;
    bit [31:0] out;
    trst_n_with_tck_stopped(2);
    tap_check_idcode();
    tap_shift_ir(4'b1111, captured);
    if (captured != 4'b0001)
      fail($sformatf("instruction register captures %b right after trst_n alone", captured));
    tap_shift_dr(3, 3'b101, out);
    if (out[2:0] != 3'b010)
      fail($sformatf("BYPASS register shifts %b right after trst_n alone", out[2:0]));
  endtask

  // RUN CONTROL
  task automatic finish_run();
    bench_errors += model.errors;
    $display("%s: %0d cycles, %0d requests, %0d responses, %0d wakes", test_name, cycle,
             accepted_count, model.responses, model.wakes);
    if (bench_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", bench_errors);
    $finish;
  endtask

  initial begin
    int seed;
    int trace_channel;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if ($value$plusargs("trace=%d", trace_channel))
      model.trace = trace_channel;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    clear_agents();
    set_traffic(100, 100, 100);
    forget_channels();
    for (int k = 0; k < 8; k++) begin
      rsp_cycle_last[k] = 0;
      requests_taken[k] = 0;
    end
    reset_acted = 0;

    // The resets fall after time 0 so that their asynchronous clears see an edge.
    if (test_name == "reset_all")
      scramble(400);
    else
      tck_enable = 0;
    #(0.1);
    case (test_name)
      "reset_clk": power_up_rst_n();
      "reset_apb": power_up_preset_n();
      "reset_tap": power_up_trst_n();
      default: ;
    endcase
    trst_running = tck_enable;
    trst_assert_edge = tck_edges;
    trst_assert_time = $realtime;
    trst_n = 1'b0;
    assert_preset_n();
    assert_rst_n();
    start_up();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "bist": begin
        cycle_limit = 60000;
        test_bist();
      end
      "blocking": test_blocking();
      "errors": test_errors();
      "config": test_config();
      "conflict": test_conflict();
      "stress": test_stress();
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "reset_tap": test_reset_tap();
      "reset_all": test_reset_all();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_run();
  end

endmodule
