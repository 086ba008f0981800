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
  // The 66-bit slot and output registers are clocked through three gates of 22 bits each, all on
  // the same enable, so that each gate can drive its registers without a tree of its own and is
  // clocked only its own delay ahead of them. One gate for all 66 needs a tree behind it, which
  // clocks the gate over 100 ps ahead of its registers at SS, and the enable, decoded from the
  // lanes, then misses its setup (run record 36).
  localparam GATE_GROUPS = 3;
  localparam GATE_BITS = 22;
  localparam [31:0] LANE_INDEX = CORE % 4;
  localparam [1:0] LANE_CORE = LANE_INDEX[1:0];   // position of this core on its side
  localparam [3:0] CREDITS = INPUT_QUEUE_DEPTH;

  genvar i;
  genvar s;
  genvar p;

  // The core's pins arrive 330 ps into the cycle. A register that a pin reaches takes one of
  // several outcomes computed from registers alone, one for each value of the pin terms, and the
  // pins select among them in the last gate levels. The outcomes and the few one-gate pin terms
  // carry keep and include the resets, because the mapper otherwise folds a pin back into the
  // logic behind them. The selects are AND-OR terms, since a multiplexer whose other input holds
  // the register becomes a flop enable that synthesis builds from the pin. No clock gate's enable
  // depends on a pin.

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
  wire [65:0]  rsp_data_q;           // {status, token}

  wire         leave = |bus_valid_q;
  wire [80:0]  pin_entry = {tail_slot, req_token, req_chan, req_op};
  wire [3:0]   accept_select = 4'd1 << req_chan[1:0];

  // Where a request at the pins would go
  wire         head_open = ready_q & ((buffer_count == 2'd0) | leave);
  wire         second_open = ready_q & (buffer_count == 2'd1) & !leave;
  wire         head_from_second = leave & (buffer_count == 2'd2);
  wire         head_stays = !leave & (buffer_count != 2'd0);

  (* keep *) wire [1:0] count_if_idle = !rst_n ? 2'd0 : leave ? buffer_count - 2'd1 : buffer_count;
  (* keep *) wire [1:0] count_if_valid = !rst_n ? 2'd0 : !ready_q ? count_if_idle : leave ? buffer_count : buffer_count + 2'd1;

  // The head and second entries load whenever a request would go there, and take the pins even
  // while req_valid is low. The buffer then holds nothing from that entry on, so the value is never
  // sent or moved up, and the slices' input registers load only with a bus valid.
  wire         head_clk;
  wire         second_clk;

  qm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_open | head_from_second),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  qm_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_open),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always @(posedge head_clk) begin
    head_entry <= head_from_second ? second_entry : pin_entry;
  end

  always @(posedge second_clk) begin
    second_entry <= pin_entry;
  end

  always @(posedge clk) begin
    buffer_count <= ({2{req_valid}} & count_if_valid) | ({2{!req_valid}} & count_if_idle);
  end

  // SLICE CREDITS
  // Each counter's next value for a request to this slice, a request to another one and none
  reg  [3:0]   credit_return_q;
  reg  [3:0]   credit_count [0:3];

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_credit
      localparam [1:0] SLICE = s;

      wire       available = (credit_count[s] != 4'd0) | credit_return_q[s];
      wire       held = head_from_second ? (second_entry[3:2] == SLICE) : (head_stays & (head_entry[3:2] == SLICE));
      wire [3:0] kept = credit_count[s] + {3'd0, credit_return_q[s]};
      wire [3:0] spent = kept - 4'd1;
      wire       send_if_idle = held & available;
      wire       send_if_here = head_open ? available : send_if_idle;
      wire       send_if_elsewhere = !head_open & send_if_idle;

      (* keep *) wire       request_here = req_valid & (req_chan[1:0] == SLICE);
      (* keep *) wire       request_elsewhere = req_valid & (req_chan[1:0] != SLICE);
      (* keep *) wire       bus_if_idle = rst_n & send_if_idle;
      (* keep *) wire       bus_if_here = rst_n & send_if_here;
      (* keep *) wire       bus_if_elsewhere = rst_n & send_if_elsewhere;
      (* keep *) wire [3:0] credits_if_idle = !rst_n ? CREDITS : send_if_idle ? spent : kept;
      (* keep *) wire [3:0] credits_if_here = !rst_n ? CREDITS : send_if_here ? spent : kept;
      (* keep *) wire [3:0] credits_if_elsewhere = !rst_n ? CREDITS : send_if_elsewhere ? spent : kept;

      always @(posedge clk) begin
        bus_valid_q[s] <= (request_here & bus_if_here) | (request_elsewhere & bus_if_elsewhere) | (!req_valid & bus_if_idle);
        credit_count[s] <= ({4{request_here}} & credits_if_here) | ({4{request_elsewhere}} & credits_if_elsewhere)
                           | ({4{!req_valid}} & credits_if_idle);
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      credit_return_q <= 4'd0;
    else
      credit_return_q <= credit_return;
  end

  // SLOT COUNT AND READY
  // Outcomes for each pair of req_valid and rsp_ready, indexed by {req_valid, rsp_ready}
  (* keep *) wire [19:0] used_case;
  (* keep *) wire [3:0]  ready_case;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pin_case
      wire accept = (p / 2 == 1) & ready_q;
      wire deliver = (p % 2 == 1) & rsp_valid_q;
      wire buffer_room = accept ? !((buffer_count == 2'd1) & !leave) : !((buffer_count == 2'd2) & !leave);
      wire slot_room = accept ? !((slots_used == 5'd15) & !deliver) : !((slots_used == 5'd16) & !deliver);
      wire [4:0] change = (accept & !deliver) ? 5'd1 : (!accept & deliver) ? 5'd31 : 5'd0;

      assign used_case[5*p +: 5] = rst_n ? slots_used + change : 5'd0;
      assign ready_case[p] = rst_early_n & rst_n & open & buffer_room & slot_room;
    end
  endgenerate

  // HANDSHAKE FLOPS
  // These reset on the early reset alone, one edge before the logic behind them. At release the
  // logic is still in reset for that edge and holds all three low. Ready also waits for the logic
  // reset, because after a two-cycle synchronized reset the status stage still holds the open level
  // at that edge.
  always @(posedge clk) begin
    ready_q <= (req_valid & rsp_ready & ready_case[3]) | (req_valid & !rsp_ready & ready_case[2])
               | (!req_valid & rsp_ready & ready_case[1]) | (!req_valid & !rsp_ready & ready_case[0]);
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
      wire [65:0] next_data = ({66{select[0]}} & lane_data[65:0]) | ({66{select[1]}} & lane_data[131:66]) | ({66{select[2]}} & lane_data[197:132]) | ({66{select[3]}} & lane_data[263:198]);
      wire [65:0] data;

      for (s = 0; s < 4; s = s + 1) begin : g_hit
        assign hit[s] = lane_mine[s] & (lane_slot[4*s +: 4] == INDEX);
      end

      assign slot_write[i] = |(hit & select);

      for (p = 0; p < GATE_GROUPS; p = p + 1) begin : g_group
        wire                 slot_clk;
        reg  [GATE_BITS-1:0] part;

        qm_clock_gate u_gate (
          .clk         (clk),
          .enable      (slot_write[i]),
          .test_enable (scan_en),
          .gated_clk   (slot_clk)
        );

        always @(posedge slot_clk) begin
          part <= next_data[GATE_BITS*p +: GATE_BITS];
        end

        assign data[GATE_BITS*p +: GATE_BITS] = part;
      end

      assign slot_flat[66*i +: 66] = data;
    end
  endgenerate

  // HEAD AND BYPASS
  // The head slot's lane select and filled flag are held apart from the slots, loaded with the
  // values of the slot that will be the head at the next edge. The output multiplexer's selects
  // then leave a register and not a 16:1 multiplexer, since read as one combinational term they
  // would set the longest path of every port. The invariants head_select == slot_select[head]
  // and head_filled == filled[head] are asserted below under FORMAL and proved by
  // tests/cases/port_head.
  reg  [65:0]  head_data;
  wire [3:0]   head_select;            // slot_select of the head slot
  reg          head_filled;            // filled of the head slot
  reg  [3:0]   next_select;            // slot_select of the slot after the head
  reg          next_filled;            // filled of the slot after the head
  reg          next_written;           // a lane writes the slot after the head at this edge
  wire [3:0]   head_hit;
  integer      n;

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
  wire [65:0]  bypass_data = ({66{head_select[0]}} & lane_data[65:0]) | ({66{head_select[1]}} & lane_data[131:66]) | ({66{head_select[2]}} & lane_data[197:132]) | ({66{head_select[3]}} & lane_data[263:198]);

  (* keep *) wire        head_ready = head_filled | head_bypass;   // the head's response is in its slot or on a lane
  (* keep *) wire [65:0] out_data = head_filled ? head_data : bypass_data;

  // The output register takes the head when it is free and the head is ready. Its gate opens when
  // the head is ready, and rsp_ready decides through out_free at D.
  (* keep *) wire        out_free = !rsp_valid_q | rsp_ready;
  wire [65:0]            out_next = ({66{out_free}} & out_data) | ({66{!out_free}} & rsp_data_q);

  generate
    for (p = 0; p < GATE_GROUPS; p = p + 1) begin : g_out_group
      wire                 out_clk;
      reg  [GATE_BITS-1:0] part;

      qm_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (head_ready),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
      );

      always @(posedge out_clk) begin
        part <= out_next[GATE_BITS*p +: GATE_BITS];
      end

      assign rsp_data_q[GATE_BITS*p +: GATE_BITS] = part;
    end
  endgenerate

  // A held response keeps valid high, and a free output register takes the head when it is ready.
  (* keep *) wire        valid_if_free = rst_early_n & head_ready;

  always @(posedge clk) begin
    rsp_valid_q <= (out_free & valid_if_free) | (!out_free & rst_early_n);
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_token = rsp_data_q[63:0];
  assign rsp_status = rsp_data_q[65:64];

  // SLOT BOOKKEEPING
  // A request accepted now writes the select of the tail slot.
  (* keep *) wire [15:0] tail_open = {15'd0, rst_n & ready_q} << tail_slot;
  (* keep *) wire [15:0] slot_take = {16{req_valid}} & tail_open;
  (* keep *) wire [15:0] slot_hold = {16{rst_n}} & ~slot_take;
  (* keep *) wire [3:0]  tail_if_idle = rst_n ? tail_slot : 4'd0;
  (* keep *) wire [3:0]  tail_if_valid = !rst_n ? 4'd0 : ready_q ? tail_slot + 4'd1 : tail_slot;
  (* keep *) wire [3:0]  head_slot_if_busy = rst_n ? head_slot : 4'd0;
  (* keep *) wire [3:0]  head_slot_if_free = !rst_n ? 4'd0 : head_ready ? head_slot + 4'd1 : head_slot;
  (* keep *) wire [15:0] onehot_if_busy = rst_n ? head_onehot : 16'd1;
  (* keep *) wire [15:0] onehot_if_free = !rst_n ? 16'd1 : head_ready ? {head_onehot[14:0], head_onehot[15]} : head_onehot;
  (* keep *) wire [15:0] filled_if_busy = {16{rst_n}} & (filled | slot_write);
  (* keep *) wire [15:0] filled_if_free = filled_if_busy & ~(head_onehot & {16{head_ready}});

  always @(posedge clk) begin
    slots_used <= ({5{req_valid & rsp_ready}} & used_case[19:15]) | ({5{req_valid & !rsp_ready}} & used_case[14:10])
                  | ({5{!req_valid & rsp_ready}} & used_case[9:5]) | ({5{!req_valid & !rsp_ready}} & used_case[4:0]);
    tail_slot <= ({4{req_valid}} & tail_if_valid) | ({4{!req_valid}} & tail_if_idle);
    head_slot <= ({4{out_free}} & head_slot_if_free) | ({4{!out_free}} & head_slot_if_busy);
    head_onehot <= ({16{out_free}} & onehot_if_free) | ({16{!out_free}} & onehot_if_busy);
    filled <= ({16{out_free}} & filled_if_free) | ({16{!out_free}} & filled_if_busy);
  end

  generate
    for (i = 0; i < SLOTS; i = i + 1) begin : g_slot_select
      always @(posedge clk) begin
        slot_select[4*i +: 4] <= ({4{slot_take[i]}} & accept_select) | ({4{slot_hold[i]}} & slot_select[4*i +: 4]);
      end
    end
  endgenerate

  // HEAD SELECT AND FILLED FLAG
  // The select of the head at the next edge is that of a request accepted now when the request
  // takes the head slot, or the next slot while the head moves on. Such a select leaves a register
  // of its own, accepted_select, which loads the decoded pins at every edge, and head_from_accept
  // picks it over the select held for the other cases. This keeps req_chan within one gate of a
  // register and puts the choice after the registers, ahead of the lane logic that reads it.
  reg          head_from_accept;
  reg  [3:0]   accepted_select;
  reg  [3:0]   held_select;

  wire         next_is_tail = ready_q & (tail_slot == head_slot + 4'd1);
  wire         head_is_tail = ready_q & (tail_slot == head_slot);

  // The register part of each take is kept apart, so that req_valid meets it at the last gate
  (* keep *) wire       tail_if_free = rst_n & (head_ready ? next_is_tail : head_is_tail);
  (* keep *) wire       tail_if_busy = rst_n & head_is_tail;
  (* keep *) wire       take_if_free = req_valid & tail_if_free;
  (* keep *) wire       take_if_busy = req_valid & tail_if_busy;
  (* keep *) wire [3:0] select_if_free = {4{rst_n}} & (head_ready ? next_select : head_select);
  (* keep *) wire [3:0] select_if_busy = {4{rst_n}} & head_select;
  (* keep *) wire       filled_head_if_free = rst_n & head_ready & (next_filled | next_written);
  (* keep *) wire       filled_head_if_busy = rst_n & head_ready;

  always @(posedge clk) begin
    head_from_accept <= (out_free & take_if_free) | (!out_free & take_if_busy);
    accepted_select <= accept_select;
    held_select <= ({4{out_free}} & select_if_free) | ({4{!out_free}} & select_if_busy);
    head_filled <= (out_free & filled_head_if_free) | (!out_free & filled_head_if_busy);
  end

  assign head_select = head_from_accept ? accepted_select : held_select;

`ifdef FORMAL
  // The head select and filled flag equal the head slot's own from the first edge on, which is a
  // reset edge.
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
  wire [2:0]   takes_in_flight = WAKE_STAGED ? {2'b0, ready_history[0]} + {2'b0, ready_history[1]} : 3'd0;
  wire [3:0]   wake_held = {3'b0, wake_valid_q} + {1'b0, behind_count} + {3'b0, land_valid}
                           + {3'b0, queue_ready_q} + {1'b0, takes_in_flight};
  wire         wake_room = wake_held < WAKE_DEPTH;

  always @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      queue_ready_q <= 1'b0;
      queue_ready_copy <= 1'b0;
      ready_history <= 2'd0;
    end else begin
      land_valid <= wake_take;
      queue_ready_q <= wake_room;
      queue_ready_copy <= wake_room;
      ready_history <= {ready_history[0], queue_ready_q};
    end
  end

  always @(posedge clk) begin
    land_entry <= queue_entry;
  end

  // Outcomes for a free and a busy output register. A free one takes the oldest entry behind it,
  // or the landing entry straight when nothing waits.
  (* keep *) wire wake_free = !wake_valid_q | wake_ready;

  wire         behind_pop = behind_count != 3'd0;
  wire         behind_push = land_valid & behind_pop;
  wire [2:0]   slot_if_free = behind_count - {2'b0, behind_pop};

  (* keep *) wire [2:0]  behind_count_if_free = !rst_n ? 3'd0 : behind_count - {2'b0, behind_pop} + {2'b0, behind_push};
  (* keep *) wire [2:0]  behind_count_if_busy = !rst_n ? 3'd0 : behind_count + {2'b0, land_valid};
  (* keep *) wire        wake_valid_if_free = rst_early_n & (behind_pop | land_valid);
  (* keep *) wire [11:0] wake_entry_if_free = behind_pop ? behind[0] : land_entry;

  always @(posedge clk) begin
    behind_count <= ({3{wake_free}} & behind_count_if_free) | ({3{!wake_free}} & behind_count_if_busy);
    wake_valid_q <= (wake_free & wake_valid_if_free) | (!wake_free & rst_early_n);
    wake_entry_q <= ({12{wake_free}} & wake_entry_if_free) | ({12{!wake_free}} & wake_entry_q);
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

      (* keep *) wire [11:0] entry_if_free = (behind_push & (slot_if_free == POSITION)) ? land_entry : shifted;
      (* keep *) wire [11:0] entry_if_busy = (land_valid & (behind_count == POSITION)) ? land_entry : behind[i];

      always @(posedge clk) begin
        behind[i] <= ({12{wake_free}} & entry_if_free) | ({12{!wake_free}} & entry_if_busy);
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
