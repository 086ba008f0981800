// Port of one core: request buffer, slice credits, reorder buffer and wake output.

`include "qm_defines.vh"

module qm_core_port #(
  parameter CORE              = 0,
  parameter WAKE_STAGED       = 0,     // wakes pass a register stage on their way from the store
  parameter INPUT_QUEUE_DEPTH = `QM_INPUT_QUEUE_DEPTH
) (
  input  wire          clk,
  input  wire          rst_n,          // logic reset
  input  wire          rst_early_n,    // one edge ahead, for the handshake flops
  input  wire          scan_en,
  input  wire          open,

  // CORE REQUEST
  input  wire          req_valid,
  output wire          req_ready,
  input  wire [1:0]    req_op,
  input  wire [10:0]   req_chan,
  input  wire [63:0]   req_token,

  // CORE RESPONSE
  output wire          rsp_valid,
  input  wire          rsp_ready,
  output wire [63:0]   rsp_token,
  output wire [1:0]    rsp_status,

  // CORE WAKE
  output wire          wake_valid,
  input  wire          wake_ready,
  output wire [10:0]   wake_chan,
  output wire          wake_side,

  // REQUEST BUS
  output wire [3:0]    bus_valid,      // one per slice
  output wire [1:0]    bus_op,
  output wire [8:0]    bus_chan,       // chan[10:2]
  output wire [63:0]   bus_token,
  output wire [3:0]    bus_slot,
  input  wire [3:0]    credit_return,

  // RESPONSE LANES OF THIS SIDE
  input  wire [3:0]    lane_valid,
  input  wire [7:0]    lane_core,
  input  wire [15:0]   lane_slot,
  input  wire [7:0]    lane_status,
  input  wire [255:0]  lane_token,

  // WAKE QUEUE OR ITS STAGE
  input  wire          queue_valid,    // with a stage, an entry already taken
  input  wire [11:0]   queue_entry,    // {side, chan}
  output wire          queue_ready,

  output wire          empty           // nothing buffered, no slot in use
);

  localparam SLOTS = 16;
  localparam [31:0] LANE_INDEX = CORE % 4;
  localparam [1:0] LANE_CORE = LANE_INDEX[1:0];   // position of this core on its side
  localparam [3:0] CREDITS = INPUT_QUEUE_DEPTH;

  genvar i;
  genvar s;

  // REQUEST BUFFER
  // Entry fields {slot, token, chan, op}
  reg  [1:0]   buffer_count;
  reg  [80:0]  head_entry;
  reg  [80:0]  second_entry;
  reg  [3:0]   bus_valid_q;
  reg          ready_q;

  reg  [3:0]   tail_slot;
  reg  [3:0]   head_slot;
  reg  [15:0]  head_onehot;
  reg  [4:0]   slots_used;
  reg  [15:0]  filled;
  reg  [63:0]  slot_select;          // one-hot slice, 4 bits per slot

  reg          rsp_valid_q;
  reg  [65:0]  rsp_data_q;           // {status, token}

  wire         accept = req_valid & ready_q;
  wire         leave = |bus_valid_q;
  wire         deliver = rsp_valid_q & rsp_ready;
  wire [80:0]  pin_entry = {tail_slot, req_token, req_chan, req_op};

  wire         head_from_pin = accept & ((buffer_count == 2'd0) | leave);
  wire         head_from_second = leave & (buffer_count == 2'd2);
  wire         second_from_pin = accept & (buffer_count == 2'd1) & !leave;
  wire         head_load = head_from_pin | head_from_second;

  // The pin terms only select between precomputed values, to keep them within two gate levels.
  wire [1:0]   buffer_count_next = (accept & !leave) ? buffer_count + 2'd1 : (!accept & leave) ? buffer_count - 2'd1 : buffer_count;
  wire [4:0]   slots_used_next = (accept & !deliver) ? slots_used + 5'd1 : (!accept & deliver) ? slots_used - 5'd1 : slots_used;
  wire         buffer_room = accept ? !((buffer_count == 2'd1) & !leave) : !((buffer_count == 2'd2) & !leave);
  wire         slot_room = accept ? !((slots_used == 5'd15) & !deliver) : !((slots_used == 5'd16) & !deliver);

  wire         head_stays = !leave & (buffer_count != 2'd0);

  wire         head_clk;
  wire         second_clk;

  qm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  qm_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_from_pin),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always @(posedge head_clk) begin
    head_entry <= head_from_second ? second_entry : pin_entry;
  end

  always @(posedge second_clk) begin
    second_entry <= pin_entry;
  end

  // SLICE CREDITS
  reg  [3:0]   credit_return_q;
  reg  [3:0]   credit_count [0:3];
  wire [3:0]   credit_available;
  wire [3:0]   send_next;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_credit
      localparam [1:0] SLICE = s;

      wire pin_send;
      wire held_send;

      assign credit_available[s] = (credit_count[s] != 4'd0) | credit_return_q[s];
      assign pin_send = (req_chan[1:0] == SLICE) & credit_available[s];
      assign held_send = (head_from_second ? (second_entry[3:2] == SLICE) : (head_stays & (head_entry[3:2] == SLICE))) & credit_available[s];
      assign send_next[s] = head_from_pin ? pin_send : held_send;

      always @(posedge clk) begin
        if (!rst_n)
          credit_count[s] <= CREDITS;
        else
          credit_count[s] <= credit_count[s] + {3'd0, credit_return_q[s]} - {3'd0, send_next[s]};
      end
    end
  endgenerate

  // BUFFER CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      bus_valid_q <= 4'd0;
      credit_return_q <= 4'd0;
    end else begin
      buffer_count <= buffer_count_next;
      bus_valid_q <= send_next;
      credit_return_q <= credit_return;
    end
  end

  // HANDSHAKE FLOPS
  // These reset on the early reset alone, one edge before the logic behind them. At release the
  // logic is still in reset for that edge and holds all three low. Ready also waits for the logic
  // reset, because after a two-cycle synchronized reset the status stage still holds the open level
  // at that edge.
  wire         handshake_reset = !rst_early_n;

  always @(posedge clk) begin
    if (handshake_reset)
      ready_q <= 1'b0;
    else
      ready_q <= rst_n & open & buffer_room & slot_room;
  end

  assign req_ready = ready_q;

  assign bus_valid = bus_valid_q;
  assign bus_op = head_entry[1:0];
  assign bus_chan = head_entry[12:4];
  assign bus_token = head_entry[76:13];
  assign bus_slot = head_entry[80:77];

  // LANE MATCH
  wire [3:0]    lane_mine;
  wire [263:0]  lane_data;             // {status, token} of each lane
  wire [15:0]   slot_write;
  wire [1055:0] slot_flat;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_lane
      assign lane_mine[s] = lane_valid[s] & (lane_core[2*s +: 2] == LANE_CORE);
      assign lane_data[66*s +: 66] = {lane_status[2*s +: 2], lane_token[64*s +: 64]};
    end
  endgenerate

  // REORDER SLOTS
  // A slot keeps its slice as a one-hot select, so that its write data is a plain AND-OR of the
  // four lanes. This halves the multiplexer cells of the 1,056 slot bits.
  generate
    for (i = 0; i < SLOTS; i = i + 1) begin : g_slot
      localparam [3:0] INDEX = i;

      wire [3:0]  select = slot_select[4*i +: 4];
      wire [3:0]  hit;
      wire        slot_clk;
      reg  [65:0] data;

      for (s = 0; s < 4; s = s + 1) begin : g_hit
        assign hit[s] = lane_mine[s] & (lane_slot[4*s +: 4] == INDEX);
      end

      assign slot_write[i] = |(hit & select);

      qm_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write[i]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        data <= ({66{select[0]}} & lane_data[65:0]) | ({66{select[1]}} & lane_data[131:66]) | ({66{select[2]}} & lane_data[197:132]) | ({66{select[3]}} & lane_data[263:198]);
      end

      assign slot_flat[66*i +: 66] = data;
    end
  endgenerate

  // HEAD AND BYPASS
  // The head slot's lane select and filled flag are registers of their own, loaded with the values
  // of the slot that will be the head at the next edge. The output multiplexer's selects then leave
  // a register and not a 16:1 multiplexer: read as one combinational term, they set the longest path
  // of every port (top 16, 81 endpoints from a slot to the output register, -400 ps after
  // placement). The invariants head_select == slot_select[head] and head_filled == filled[head]
  // are asserted below under FORMAL and proved by tests/cases/port_head.
  reg  [65:0]  head_data;
  reg  [3:0]   head_select;            // slot_select of the head slot
  reg          head_filled;            // filled of the head slot
  reg  [3:0]   next_select;            // slot_select of the slot after the head
  reg          next_filled;            // filled of the slot after the head
  reg          next_written;           // a lane writes the slot after the head at this edge
  wire [3:0]   head_hit;
  integer      n;
  integer      slot;

  always @* begin
    head_data = 66'd0;
    next_select = 4'd0;
    next_filled = 1'b0;
    next_written = 1'b0;
    for (n = 0; n < SLOTS; n = n + 1) begin
      head_data = head_data | ({66{head_onehot[n]}} & slot_flat[66*n +: 66]);
      next_select = next_select | ({4{head_onehot[(n + SLOTS - 1) % SLOTS]}} & slot_select[4*n +: 4]);
      next_filled = next_filled | (head_onehot[(n + SLOTS - 1) % SLOTS] & filled[n]);
      next_written = next_written | (head_onehot[(n + SLOTS - 1) % SLOTS] & slot_write[n]);
    end
  end

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_head_hit
      assign head_hit[s] = lane_mine[s] & (lane_slot[4*s +: 4] == head_slot);
    end
  endgenerate

  wire         head_bypass = |(head_hit & head_select);
  wire         out_free = !rsp_valid_q | rsp_ready;
  wire         out_load = out_free & (head_filled | head_bypass);
  wire [65:0]  bypass_data = ({66{head_select[0]}} & lane_data[65:0]) | ({66{head_select[1]}} & lane_data[131:66]) | ({66{head_select[2]}} & lane_data[197:132]) | ({66{head_select[3]}} & lane_data[263:198]);
  wire [65:0]  out_data = head_filled ? head_data : bypass_data;
  wire         out_clk;

  qm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    rsp_data_q <= out_data;
  end

  // SLOT BOOKKEEPING
  always @(posedge clk) begin
    if (!rst_n) begin
      tail_slot <= 4'd0;
      head_slot <= 4'd0;
      head_onehot <= 16'd1;
      slots_used <= 5'd0;
      filled <= 16'd0;
      slot_select <= 64'd0;
    end else begin
      slots_used <= slots_used_next;

      if (accept)
        tail_slot <= tail_slot + 4'd1;

      for (slot = 0; slot < SLOTS; slot = slot + 1) begin
        if (accept & (tail_slot == slot[3:0]))
          slot_select[4*slot +: 4] <= 4'd1 << req_chan[1:0];
      end

      if (out_load) begin
        head_slot <= head_slot + 4'd1;
        head_onehot <= {head_onehot[14:0], head_onehot[15]};
      end

      filled <= (filled | slot_write) & ~(head_onehot & {16{out_load}});
    end
  end

  // The select and filled flag of the head at the next edge. A request accepted now writes the
  // select of the tail slot, which is the head's or the next slot's only when that slot is free, and
  // a lane that writes the head slot now is the bypass.
  wire [3:0]   accept_select = 4'd1 << req_chan[1:0];
  wire         accept_head = accept & (tail_slot == head_slot);
  wire         accept_next = accept & (tail_slot == head_slot + 4'd1);
  wire [3:0]   stay_select = accept_head ? accept_select : head_select;
  wire [3:0]   advance_select = accept_next ? accept_select : next_select;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_select <= 4'd0;
      head_filled <= 1'b0;
    end else begin
      head_select <= out_load ? advance_select : stay_select;
      head_filled <= out_load ? (next_filled | next_written) : (head_filled | head_bypass);
    end
  end

`ifdef FORMAL
  // The registered head select and filled flag equal the head slot's own from the first edge on,
  // which is a reset edge.
  reg          formal_past;
  initial formal_past = 1'b0;
  always @(posedge clk)
    formal_past <= 1'b1;
  always @* begin
    if (!formal_past)
      assume (!rst_n);
    if (formal_past) begin
      assert (head_onehot == (16'd1 << head_slot));
      assert (head_select == slot_select[4*head_slot +: 4]);
      assert (head_filled == filled[head_slot]);
    end
  end
`endif

  always @(posedge clk) begin
    if (handshake_reset)
      rsp_valid_q <= 1'b0;
    else if (out_load)
      rsp_valid_q <= 1'b1;
    else if (rsp_ready)
      rsp_valid_q <= 1'b0;
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_token = rsp_data_q[63:0];
  assign rsp_status = rsp_data_q[65:64];

  // WAKE OUTPUT
  // An entry from the store lands in a register of its own before the buffer, so that no
  // register takes data from both the store and the core's pins. Ready counts a cycle with ready
  // high as a take and never counts a pop, which keeps it clear of the store's valid and of
  // wake_ready. With a stage, ready reaches the store one cycle late and the entry lands one
  // cycle late, so the ready of the two cycles before still counts as a take in flight, and two
  // more entries keep one wake a cycle.
  localparam WAKE_DEPTH = WAKE_STAGED ? 6 : 4;
  localparam BEHIND = WAKE_DEPTH - 1;

  reg          land_valid;
  reg  [11:0]  land_entry;
  reg          queue_ready_q;
  reg          queue_ready_copy;    // drives the wake store or its stage
  reg  [1:0]   ready_history;       // ready of the cycle before and of the one before that

  reg          wake_valid_q;
  reg  [11:0]  wake_entry_q;
  reg  [11:0]  behind [0:BEHIND-1]; // the entries behind the output register, oldest first
  reg  [2:0]   behind_count;

  wire         wake_take = WAKE_STAGED ? queue_valid : queue_valid & queue_ready_q;
  wire         wake_free = !wake_valid_q | wake_ready;
  wire [2:0]   takes_in_flight = WAKE_STAGED ? {2'b0, ready_history[0]} + {2'b0, ready_history[1]} : 3'd0;
  wire [3:0]   wake_held = {3'b0, wake_valid_q} + {1'b0, behind_count} + {3'b0, land_valid}
                           + {3'b0, queue_ready_q} + {1'b0, takes_in_flight};
  wire         wake_room = wake_held < WAKE_DEPTH;

  // Landing entry straight to the output when nothing waits
  wire         land_to_out = land_valid & wake_free & (behind_count == 3'd0);
  wire         behind_pop = wake_free & (behind_count != 3'd0);
  wire         behind_push = land_valid & !land_to_out;
  wire [2:0]   behind_slot = behind_count - {2'b0, behind_pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      queue_ready_q <= 1'b0;
      queue_ready_copy <= 1'b0;
      ready_history <= 2'd0;
      behind_count <= 3'd0;
    end else begin
      land_valid <= wake_take;
      queue_ready_q <= wake_room;
      queue_ready_copy <= wake_room;
      ready_history <= {ready_history[0], queue_ready_q};
      behind_count <= behind_count + {2'b0, behind_push} - {2'b0, behind_pop};
    end
  end

  always @(posedge clk) begin
    land_entry <= queue_entry;
  end

  always @(posedge clk) begin
    if (handshake_reset)
      wake_valid_q <= 1'b0;
    else if (wake_free)
      wake_valid_q <= behind_pop | land_valid;
  end

  always @(posedge clk) begin
    if (wake_free)
      wake_entry_q <= behind_pop ? behind[0] : land_entry;
  end

  // Buffer shift and push
  generate
    for (i = 0; i < BEHIND; i = i + 1) begin : g_behind
      localparam [2:0] POSITION = i;

      wire [11:0] shifted;

      if (i < BEHIND - 1) begin : g_inner
        assign shifted = behind_pop ? behind[i + 1] : behind[i];
      end else begin : g_last
        assign shifted = behind[i];
      end

      always @(posedge clk) begin
        if (behind_push & (behind_slot == POSITION))
          behind[i] <= land_entry;
        else
          behind[i] <= shifted;
      end
    end
  endgenerate

  assign queue_ready = queue_ready_copy;
  assign wake_valid = wake_valid_q;
  assign wake_chan = wake_entry_q[10:0];
  assign wake_side = wake_entry_q[11];

  // DRAIN STATUS
  reg          empty_q;

  always @(posedge clk) begin
    if (!rst_n)
      empty_q <= 1'b0;
    else
      empty_q <= (buffer_count == 2'd0) & (slots_used == 5'd0) & !wake_valid_q & (behind_count == 3'd0)
                 & !land_valid;
  end

  assign empty = empty_q;

endmodule
