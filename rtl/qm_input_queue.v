// Per-core request register and queue in front of the allocator.

module qm_input_queue #(
  parameter DEPTH = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // REQUEST BUS
  input  wire         in_valid,
  input  wire [1:0]   in_op,
  input  wire [8:0]   in_chan,
  input  wire [63:0]  in_token,
  input  wire [3:0]   in_slot,

  // HEAD TOWARD THE ALLOCATOR
  output wire         head_valid,
  output wire [78:0]  head_entry,      // {slot, token, chan, op}
  output reg  [3:0]   head_bank,       // one-hot state bank of the head
  input  wire         pop,
  output reg          credit,
  output wire         empty
);

  localparam COUNT_WIDTH = $clog2(DEPTH + 1);

  reg              input_valid;
  reg  [78:0]      input_entry;
  wire [79*DEPTH-1:0] queue;
  reg  [DEPTH-1:0] read_select;        // one-hot
  reg  [DEPTH-1:0] write_select;       // one-hot
  reg  [COUNT_WIDTH-1:0] count;
  reg  [COUNT_WIDTH-1:0] count_next;
  reg              queue_filled;

  wire             input_clk;
  wire             bypass;
  wire             push;
  wire             pull;
  reg  [78:0]      queue_head;

  // INPUT REGISTER
  qm_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= in_valid;
  end

  always @(posedge input_clk) begin
    input_entry <= {in_slot, in_token, in_chan, in_op};
  end

  // HEAD SELECT
  integer i;

  always @(*) begin
    queue_head = 79'b0;
    for (i = 0; i < DEPTH; i = i + 1)
      queue_head = queue_head | ({79{read_select[i]}} & queue[79*i +: 79]);
  end

  assign head_valid = queue_filled | input_valid;
  assign head_entry = queue_filled ? queue_head : input_entry;

  // QUEUE CONTROL
  assign bypass = pop & !queue_filled;
  assign push = input_valid & !bypass;
  assign pull = pop & queue_filled;

  // The next empty state is decoded from the present count, so the allocator's pop reaches
  // these flops through two gates rather than through the counter.
  wire count_zero = (count == {COUNT_WIDTH{1'b0}});
  wire count_one = (count == {{(COUNT_WIDTH-1){1'b0}}, 1'b1});
  wire drained_next = (count_zero & (!input_valid | pop)) | (count_one & pop & !input_valid);
  wire written_is_head = (count_zero & input_valid & !pop) | (count_one & pop & input_valid);
  wire [COUNT_WIDTH-1:0] count_up = count + 1'b1;
  wire [COUNT_WIDTH-1:0] count_down = count - 1'b1;

  always @(*) begin
    count_next = count;
    if (push & !pull)
      count_next = count_up;
    else if (pull & !push)
      count_next = count_down;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      count <= {COUNT_WIDTH{1'b0}};
      queue_filled <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (pull)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      count <= count_next;
      queue_filled <= !drained_next;
      credit <= pop;
    end
  end

  // QUEUE ENTRIES
  // The input register is written into the next free entry even when the allocator takes it
  // through the bypass. That entry is not counted, so the write is harmless, and the entry
  // clock gates then do not wait for the allocator's decision.
  genvar k;

  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
      reg  [78:0] data;
      wire        entry_clk;

      qm_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (input_valid & write_select[k]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= input_entry;
      end

      assign queue[79*k +: 79] = data;
    end
  endgenerate

  // HEAD BANK REGISTER
  // The allocator's bank decisions start from this register rather than from the head
  // multiplexer. Its next value follows the queue's next state, with the entry just written
  // standing in when it becomes the head.
  reg  [3:0]       entry_bank;           // bank of the entry at read_select
  reg  [3:0]       following_bank;       // bank of the entry after it
  wire [DEPTH-1:0] following_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
  wire [3:0]       input_bank = 4'b1 << input_entry[3:2];
  wire [3:0]       arriving_bank = 4'b1 << in_chan[1:0];
  integer j;

  always @(*) begin
    entry_bank = 4'b0;
    following_bank = 4'b0;
    for (j = 0; j < DEPTH; j = j + 1) begin
      entry_bank = entry_bank | ({4{read_select[j]}} & (4'b1 << queue[79*j + 2 +: 2]));
      following_bank = following_bank | ({4{following_select[j]}} & (4'b1 << queue[79*j + 2 +: 2]));
    end
  end

  always @(posedge clk) begin
    if (drained_next)
      head_bank <= arriving_bank;
    else if (written_is_head)
      head_bank <= input_bank;
    else if (pull)
      head_bank <= following_bank;
    else
      head_bank <= entry_bank;
  end

  assign empty = !head_valid;

endmodule
