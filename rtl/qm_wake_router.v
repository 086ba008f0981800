// Routes the wake events of the four slices to the wake queues of the eight cores.

module qm_wake_router (
  input  wire         clk,
  input  wire         rst_n,

  // SLICE WAKE OUTPUTS
  input  wire [3:0]   wake_valid,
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
  // Entry fields {core, side, chan}
  // Two entries a slice let the registered ready still take one wake a cycle.
  reg  [1:0]   count [0:3];
  reg  [14:0]  head [0:3];
  reg  [14:0]  second [0:3];
  reg  [3:0]   ready_q;
  wire [3:0]   drain;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_buffer
      localparam [1:0] SLICE = s;

      wire        take = wake_valid[s] & ready_q[s];
      wire [14:0] incoming = {wake_core[3*s +: 3], wake_side[s], wake_chan[9*s +: 9], SLICE};
      wire [1:0]  count_next = count[s] + {1'b0, take} - {1'b0, drain[s]};
      wire        head_load = (take & ((count[s] == 2'd0) | ((count[s] == 2'd1) & drain[s]))) | (drain[s] & (count[s] == 2'd2));
      wire        second_load = take & (count[s] == 2'd1) & !drain[s];

      always @(posedge clk) begin
        if (!rst_n) begin
          count[s] <= 2'd0;
          ready_q[s] <= 1'b0;
        end else begin
          count[s] <= count_next;
          ready_q[s] <= (count_next != 2'd2);
        end
      end

      always @(posedge clk) begin
        if (head_load)
          head[s] <= (count[s] == 2'd2) ? second[s] : incoming;

        if (second_load)
          second[s] <= incoming;
      end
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

      assign request[0] = (count[0] != 2'd0) & (head[0][14:12] == CORE);
      assign request[1] = (count[1] != 2'd0) & (head[1][14:12] == CORE);
      assign request[2] = (count[2] != 2'd0) & (head[2][14:12] == CORE);
      assign request[3] = (count[3] != 2'd0) & (head[3][14:12] == CORE);
      assign winner = first_from(request, pointer);
      assign grant_any[k] = (|request) & queue_space[k];
      assign grant_slice[2*k +: 2] = winner;
      assign queue_push[k] = grant_any[k];
      assign queue_entry[12*k +: 12] = head[winner][11:0];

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

      wire [2:0] target = head[s][14:12];

      assign drain[s] = (count[s] != 2'd0) & grant_any[target] & (grant_slice[2*target +: 2] == SLICE);
    end
  endgenerate

  assign empty = (count[0] == 2'd0) & (count[1] == 2'd0) & (count[2] == 2'd0) & (count[3] == 2'd0);

endmodule
