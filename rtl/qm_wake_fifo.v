// Slice wake queue of 16 entries, two writes and one read a cycle.

module qm_wake_fifo (
  input  wire          clk,
  input  wire          rst_n,

  input  wire [1:0]    write,
  input  wire [25:0]   write_entry,     // 13 bits per pipe, {core, chan, side}
  output reg           room,            // space for every operation that can still add a wake

  output reg           out_valid,
  input  wire          out_ready,
  output reg  [12:0]   out_entry,
  output wire          empty
);

  // Ten wakes can still arrive after an issue: two operations in each of S0 to S3 and the two
  // being issued. Issue therefore stops while more than six entries are taken.
  localparam ROOM_LIMIT = 5'd6;

  reg  [207:0] entry;
  reg  [15:0]  occupied;
  reg  [3:0]   write_pointer;
  reg  [15:0]  read_select;             // one-hot
  reg  [4:0]   count;                   // one high for a cycle after each read
  reg          taken;

  // WRITE
  wire [3:0]   second_pointer = write_pointer + {3'b0, write[0]};
  wire [4:0]   written = {4'b0, write[0]} + {4'b0, write[1]};
  reg  [15:0]  arriving;
  integer e;

  always @(*) begin
    for (e = 0; e < 16; e = e + 1)
      arriving[e] = (write[0] & (write_pointer == e[3:0])) | (write[1] & (second_pointer == e[3:0]));
  end

  integer w;

  always @(posedge clk) begin
    for (w = 0; w < 16; w = w + 1) begin
      if (write[0] & (write_pointer == w[3:0]))
        entry[13*w +: 13] <= write_entry[12:0];
      if (write[1] & (second_pointer == w[3:0]))
        entry[13*w +: 13] <= write_entry[25:13];
    end
  end

  // READ INTO THE OUTPUT REGISTER
  // Only the one-hot read select, the occupied bits and the output register depend on
  // out_ready, each through a single multiplexer. The count for the room test is corrected
  // for a read one cycle late, so it can only overstate the occupancy.
  reg  [12:0]  head_entry;
  wire         filled = |(occupied & read_select);
  wire         load = filled & (!out_valid | out_ready);
  wire [4:0]   count_added = count + written - {4'b0, taken};

  integer r;

  always @(*) begin
    head_entry = 13'b0;
    for (r = 0; r < 16; r = r + 1)
      head_entry = head_entry | ({13{read_select[r]}} & entry[13*r +: 13]);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 16'b0;
      write_pointer <= 4'd0;
      read_select <= 16'd1;
      count <= 5'd0;
      taken <= 1'b0;
      room <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      occupied <= (occupied & ~({16{load}} & read_select)) | arriving;
      write_pointer <= write_pointer + written[3:0];
      if (load)
        read_select <= {read_select[14:0], read_select[15]};
      count <= count_added;
      taken <= load;
      room <= (count_added <= ROOM_LIMIT);
      if (load)
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load)
      out_entry <= head_entry;
  end

  assign empty = !(|occupied) & !out_valid;

endmodule
