// March C- sequencer over seven data backgrounds for the macros of one type.

module qm_mbist_march #(
  parameter ADDRESS_WIDTH = 8
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     start,
  input  wire                     abort,
  output wire                     active,
  output wire                     read,
  output wire                     write,
  output wire [ADDRESS_WIDTH-1:0] address,
  output wire [63:0]              write_data,
  output wire                     compare
);

  // MARCH ELEMENTS
  localparam [2:0] WRITE_ZERO     = 3'd0;  // w0
  localparam [2:0] UP_READ_ZERO   = 3'd1;  // up (r0, w1)
  localparam [2:0] UP_READ_ONE    = 3'd2;  // up (r1, w0)
  localparam [2:0] DOWN_READ_ZERO = 3'd3;  // down (r0, w1)
  localparam [2:0] DOWN_READ_ONE  = 3'd4;  // down (r1, w0)
  localparam [2:0] READ_ZERO      = 3'd5;  // r0
  localparam [2:0] GAP            = 3'd6;
  localparam [2:0] IDLE           = 3'd7;

  reg [2:0]               element;
  reg                     phase;           // write half of a read-write element
  reg [ADDRESS_WIDTH-1:0] address_q;
  reg [5:0]               background;      // one-hot, zero for the solid background
  reg                     compare_q;

  wire [63:0]             pattern;
  wire                    invert;

  wire read_write_element;
  wire descending;
  wire last_address;
  wire address_done;
  wire element_done;
  wire hold_address;
  wire last_background;

  // ELEMENT DECODE
  assign read_write_element = (element == UP_READ_ZERO) | (element == UP_READ_ONE) | (element == DOWN_READ_ZERO) | (element == DOWN_READ_ONE);
  assign descending         = (element == DOWN_READ_ZERO) | (element == DOWN_READ_ONE);
  assign last_address       = descending ? (address_q == {ADDRESS_WIDTH{1'b0}}) : (&address_q);
  assign address_done       = ~read_write_element | phase;
  assign element_done       = address_done & last_address;
  assign last_background    = background[5];

  // The up element that reads ones ends on the top row, where the next down element begins, and
  // the down element that reads ones ends on row 0, where the final read begins.
  assign hold_address = element_done & ((element == UP_READ_ONE) | (element == DOWN_READ_ONE));

  // SEQUENCE
  always @(posedge clk) begin
    if (!rst_n) begin
      element          <= IDLE;
      phase            <= 1'b0;
      address_q        <= {ADDRESS_WIDTH{1'b0}};
      background       <= 6'd0;
      compare_q        <= 1'b0;
    end else if (abort) begin
      element          <= IDLE;
      phase            <= 1'b0;
      compare_q        <= 1'b0;
    end else if (start) begin
      element          <= WRITE_ZERO;
      phase            <= 1'b0;
      address_q        <= {ADDRESS_WIDTH{1'b0}};
      background       <= 6'd0;
      compare_q        <= 1'b0;
    end else begin
      compare_q        <= read;

      if (element == GAP) begin
        element    <= last_background ? IDLE : WRITE_ZERO;
        background <= {background[4:0], ~|background};
      end else if (element != IDLE) begin
        phase <= read_write_element & ~phase;

        if (element_done)
          element <= (element == READ_ZERO) ? GAP : element + 3'd1;

        if (address_done && !hold_address)
          address_q <= descending ? address_q - 1'b1 : address_q + 1'b1;
      end
    end
  end

  // COMMAND
  assign active  = (element != IDLE);
  assign read    = (read_write_element & ~phase) | (element == READ_ZERO);
  assign write   = (element == WRITE_ZERO) | (read_write_element & phase);
  assign address = address_q;

  // DATA BACKGROUNDS
  // Background k (1 to 6) sets every bit whose column index has bit k-1 clear (0x5555..., 0x3333..., up to 0x00000000FFFFFFFF).
  genvar column;
  generate
    for (column = 0; column < 64; column = column + 1) begin : g_pattern
      localparam [5:0] COLUMN_BITS = column;
      assign pattern[column] = |(background & ~COLUMN_BITS);
    end
  endgenerate

  // Odd elements write the inverted background. The gap drives it inverted too, so that in every
  // compare cycle the data bus holds the inverse of the word that the read must return.
  assign invert     = element[0] | (element[2] & element[1]);
  assign write_data = pattern ^ {64{invert}};

  // COMPARE STROBE
  assign compare = compare_q;

endmodule
