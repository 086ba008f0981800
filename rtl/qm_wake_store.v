// Wake queues of four cores on one 64x64 SRAM, with a write and a read buffer per core.

module qm_wake_store (
  input  wire         clk,
  input  wire         rst_n,

  // FROM THE ROUTER
  input  wire [3:0]   push,
  input  wire [47:0]  entry,           // {side, chan}, 12 bits per core
  output wire [3:0]   space,

  // TO THE CORE PORTS
  output wire [3:0]   out_valid,
  output wire [47:0]  out_entry,
  input  wire [3:0]   out_ready,

  // SRAM
  output wire         sram_ren,
  output wire [5:0]   sram_raddr,
  input  wire [47:0]  sram_row,        // read row, four 12-bit entries
  output wire         sram_wen,
  output wire [5:0]   sram_waddr,
  output wire [63:0]  sram_wdata,

  output wire         empty
);

  genvar j;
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

  wire [3:0]   write_request;
  wire [3:0]   read_request;
  wire [3:0]   write_grant;
  wire [3:0]   read_grant;
  wire [1:0]   write_winner;
  wire [1:0]   read_winner;
  wire [255:0] write_row;              // 64 bits per core
  wire [15:0]  write_row_index;
  wire [15:0]  read_row_index;
  wire [3:0]   core_empty;

  reg  [1:0]   write_pointer;
  reg  [1:0]   read_pointer;

  // PER-CORE QUEUES
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_core
      reg  [11:0] write_buffer [0:3];
      reg  [2:0]  write_count;
      reg  [4:0]  rows;
      reg  [3:0]  write_row_q;
      reg  [3:0]  read_row_q;
      reg         read_pending;
      reg  [11:0] read_buffer [0:3];
      reg  [3:0]  read_valid;          // thermometer, bit 0 is the head

      wire [11:0] incoming = entry[12*j +: 12];

      // Entries skip the SRAM while this core's part of it is empty.
      wire        bypass_open = (rows == 5'd0) & !read_pending;
      wire        bypass_move = bypass_open & (write_count != 3'd0) & !read_valid[3];
      wire        pop = read_valid[0] & out_ready[j];

      wire [2:0]  write_remaining = write_grant[j] ? 3'd0 : bypass_move ? write_count - 3'd1 : write_count;
      wire [3:0]  read_after_pop = pop ? {1'b0, read_valid[3:1]} : read_valid;
      wire [2:0]  read_position = {2'd0, read_after_pop[0]} + {2'd0, read_after_pop[1]} + {2'd0, read_after_pop[2]};

      assign write_request[j] = (write_count == 3'd4) & !bypass_move & (rows != 5'd16);
      assign read_request[j] = (rows != 5'd0) & !read_pending & (read_valid == 4'd0);
      assign space[j] = (write_count != 3'd4) | write_grant[j] | bypass_move;
      assign core_empty[j] = (write_count == 3'd0) & (rows == 5'd0) & !read_pending & (read_valid == 4'd0);

      assign write_row[64*j +: 64] = {4'd0, write_buffer[3], 4'd0, write_buffer[2], 4'd0, write_buffer[1], 4'd0, write_buffer[0]};
      assign write_row_index[4*j +: 4] = write_row_q;
      assign read_row_index[4*j +: 4] = read_row_q;

      assign out_valid[j] = read_valid[0];
      assign out_entry[12*j +: 12] = read_buffer[0];

      // COUNTERS
      always @(posedge clk) begin
        if (!rst_n) begin
          write_count <= 3'd0;
          rows <= 5'd0;
          write_row_q <= 4'd0;
          read_row_q <= 4'd0;
          read_pending <= 1'b0;
          read_valid <= 4'd0;
        end else begin
          write_count <= write_remaining + {2'd0, push[j]};
          rows <= rows + {4'd0, write_grant[j]} - {4'd0, read_grant[j]};
          read_pending <= read_grant[j];

          if (write_grant[j])
            write_row_q <= write_row_q + 4'd1;

          if (read_grant[j])
            read_row_q <= read_row_q + 4'd1;

          if (read_pending)
            read_valid <= 4'b1111;
          else if (bypass_move)
            read_valid <= {read_after_pop[2:0], 1'b1};
          else
            read_valid <= read_after_pop;
        end
      end

      // BUFFER ENTRIES
      for (p = 0; p < 4; p = p + 1) begin : g_entry
        localparam [2:0] POSITION = p;

        wire [11:0] write_shifted;
        wire [11:0] read_shifted;

        if (p < 3) begin : g_inner
          assign write_shifted = bypass_move ? write_buffer[p + 1] : write_buffer[p];
          assign read_shifted = pop ? read_buffer[p + 1] : read_buffer[p];
        end else begin : g_last
          assign write_shifted = write_buffer[p];
          assign read_shifted = read_buffer[p];
        end

        always @(posedge clk) begin
          if (push[j] & (write_remaining == POSITION))
            write_buffer[p] <= incoming;
          else
            write_buffer[p] <= write_shifted;

          if (read_pending)
            read_buffer[p] <= sram_row[12*p +: 12];
          else if (bypass_move & (read_position == POSITION))
            read_buffer[p] <= write_buffer[0];
          else
            read_buffer[p] <= read_shifted;
        end
      end
    end
  endgenerate

  // SRAM PORT ARBITERS
  assign write_winner = first_from(write_request, write_pointer);
  assign read_winner = first_from(read_request, read_pointer);
  assign write_grant = (|write_request) ? (4'd1 << write_winner) : 4'd0;
  assign read_grant = (|read_request) ? (4'd1 << read_winner) : 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      if (|write_request)
        write_pointer <= write_winner + 2'd1;

      if (|read_request)
        read_pointer <= read_winner + 2'd1;
    end
  end

  assign sram_wen = |write_request;
  assign sram_waddr = {write_winner, write_row_index[4*write_winner +: 4]};
  assign sram_wdata = write_row[64*write_winner +: 64];
  assign sram_ren = |read_request;
  assign sram_raddr = {read_winner, read_row_index[4*read_winner +: 4]};

  assign empty = &core_empty;

endmodule
