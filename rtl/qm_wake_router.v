// Routes the wake events of the four slices to the wake queues of the eight cores.

module qm_wake_router #(
  parameter [3:0] STAGED = 4'b0000     // slices whose wakes pass a register stage
) (
  input  wire         clk,
  input  wire         rst_n,

  // SLICE WAKE OUTPUTS OR THEIR STAGES
  input  wire [3:0]   wake_valid,      // from a stage, an entry already taken
  output wire [3:0]   wake_ready,
  input  wire [11:0]  wake_core,       // 3 bits per slice
  input  wire [35:0]  wake_chan,       // local channel, 9 bits per slice
  input  wire [3:0]   wake_side,

  // CORE WAKE QUEUES
  output wire [7:0]   queue_push,
  output wire [95:0]  queue_entry,     // {side, chan}, 12 bits per core
  input  wire [7:0]   queue_space,

  output wire         empty
);

  genvar s;
  genvar k;
  genvar p;

  // Lowest requester at or after the round-robin pointer.
  function [1:0] first_from;
    input [3:0] request;
    input [1:0] start;
    reg   [1:0] index1;
    reg   [1:0] index2;
    reg   [1:0] index3;
    begin
      index1 = start + 2'd1;
      index2 = start + 2'd2;
      index3 = start + 2'd3;
      if (request[start])
        first_from = start;
      else if (request[index1])
        first_from = index1;
      else if (request[index2])
        first_from = index2;
      else
        first_from = index3;
    end
  endfunction

  // SLICE BUFFERS
  // Entry fields {core, side, chan, slice}
  // Two entries a slice let the registered ready still take one wake a cycle. Through a stage the
  // ready reaches the slice one cycle late and the wake arrives one cycle late, so the ready of
  // the cycle before still counts as a take in flight, and four entries keep one wake a cycle.
  reg  [3:0]   ready_q;
  wire [59:0]  head;
  wire [3:0]   occupied;
  wire [3:0]   drain;
  wire [3:0]   buffer_empty;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_buffer
      localparam [1:0] SLICE = s;
      localparam DEPTH = STAGED[s] ? 4 : 2;

      reg  [2:0]  count;
      reg         ready_before;
      reg  [14:0] entry [0:DEPTH-1];

      wire        take = STAGED[s] ? wake_valid[s] : wake_valid[s] & ready_q[s];
      wire [14:0] incoming = {wake_core[3*s +: 3], wake_side[s], wake_chan[9*s +: 9], SLICE};
      wire [2:0]  count_next = count + {2'b0, take} - {2'b0, drain[s]};
      wire [2:0]  takes_in_flight = STAGED[s] ? {2'b0, ready_q[s]} + {2'b0, ready_before} : 3'd0;
      wire [3:0]  promised = {1'b0, count_next} + {1'b0, takes_in_flight};
      wire [2:0]  slot = count - {2'b0, drain[s]};

      always @(posedge clk) begin
        if (!rst_n) begin
          count <= 3'd0;
          ready_q[s] <= 1'b0;
          ready_before <= 1'b0;
        end else begin
          count <= count_next;
          ready_q[s] <= promised < DEPTH;
          ready_before <= ready_q[s];
        end
      end

      for (p = 0; p < DEPTH; p = p + 1) begin : g_entry
        localparam [2:0] POSITION = p;

        wire [14:0] shifted;

        if (p < DEPTH - 1) begin : g_inner
          assign shifted = drain[s] ? entry[p + 1] : entry[p];
        end else begin : g_last
          assign shifted = entry[p];
        end

        always @(posedge clk) begin
          if (take & (slot == POSITION))
            entry[p] <= incoming;
          else
            entry[p] <= shifted;
        end
      end

      assign head[15*s +: 15] = entry[0];
      assign occupied[s] = (count != 3'd0);
      assign buffer_empty[s] = (count == 3'd0);
    end
  endgenerate

  assign wake_ready = ready_q;

  // PER-CORE ARBITERS
  wire [7:0]   grant_any;
  wire [15:0]  grant_slice;            // 2 bits per core

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_core
      localparam [2:0] CORE = k;

      reg  [1:0]  pointer;
      wire [3:0]  request;
      wire [1:0]  winner;

      assign request[0] = occupied[0] & (head[12 +: 3] == CORE);
      assign request[1] = occupied[1] & (head[27 +: 3] == CORE);
      assign request[2] = occupied[2] & (head[42 +: 3] == CORE);
      assign request[3] = occupied[3] & (head[57 +: 3] == CORE);
      assign winner = first_from(request, pointer);
      assign grant_any[k] = (|request) & queue_space[k];
      assign grant_slice[2*k +: 2] = winner;
      assign queue_push[k] = grant_any[k];
      assign queue_entry[12*k +: 12] = head[15*winner +: 12];

      always @(posedge clk) begin
        if (!rst_n)
          pointer <= 2'd0;
        else if (grant_any[k])
          pointer <= winner + 2'd1;
      end
    end
  endgenerate

  // HEAD RELEASE
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_drain
      localparam [1:0] SLICE = s;

      wire [2:0] target = head[15*s + 12 +: 3];

      assign drain[s] = occupied[s] & grant_any[target] & (grant_slice[2*target +: 2] == SLICE);
    end
  endgenerate

  assign empty = &buffer_empty;

endmodule
