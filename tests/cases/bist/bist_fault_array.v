// Memory array with one injectable fault, behind the faulty macro models of the BIST testbench.

module bist_fault_array #(
  parameter ROWS          = 256,
  parameter ADDRESS_WIDTH = 8
) (
  input  wire                     read_clock,
  input  wire                     read_enable,
  input  wire [ADDRESS_WIDTH-1:0] read_address,
  output reg  [63:0]              read_data,
  input  wire                     write_clock,
  input  wire                     write_enable,
  input  wire [ADDRESS_WIDTH-1:0] write_address,
  input  wire [63:0]              write_data,
  input  wire [63:0]              write_mask
);

  // FAULT CODES
  // The classes are those of "Samočinný test ALU za provozu" (Self-test of an ALU in operation),
  // master's thesis, Brno University of Technology, 2010, section 2.3.3. A coupling effect in the
  // aggressor's own word overrides the value that the same write gives the victim.
  localparam NONE                 = 0;
  localparam STUCK_AT_0           = 1;
  localparam STUCK_AT_1           = 2;
  localparam TRANSITION_UP        = 3;
  localparam TRANSITION_DOWN      = 4;
  localparam COUPLING_UP_0        = 5;           // aggressor rises, victim forced to 0
  localparam COUPLING_UP_1        = 6;
  localparam COUPLING_DOWN_0      = 7;
  localparam COUPLING_DOWN_1      = 8;
  localparam COUPLING_UP_INVERT   = 9;           // aggressor rises, victim inverted
  localparam COUPLING_DOWN_INVERT = 10;
  localparam ADDRESS_NONE         = 11;          // victim row selects no cell on either port
  localparam ADDRESS_WRONG        = 12;          // victim row selects the aggressor row instead
  localparam ADDRESS_MULTI_AND    = 13;          // victim row selects both rows, reads AND them
  localparam ADDRESS_MULTI_OR     = 14;          // reads OR them
  localparam WRITE_NONE           = 15;          // write decoder only
  localparam WRITE_WRONG          = 16;
  localparam WRITE_MULTI          = 17;
  localparam READ_NONE            = 18;          // read decoder only
  localparam READ_WRONG           = 19;
  localparam READ_MULTI_AND       = 20;
  localparam READ_MULTI_OR        = 21;

  reg [63:0]   memory [0:ROWS-1];
  reg          selected = 1'b0;                  // set by the testbench in the one faulty macro
  reg [8*24:1] fault_name;
  integer      fault_code;
  integer      fault;
  integer      victim_row;
  integer      victim_bit;
  integer      aggressor_row;
  integer      aggressor_bit;
  integer      row;

  // FAULT SELECTION
  initial begin
    fault_code = NONE;
    fault_name = "none";
    victim_row = 0;
    victim_bit = 0;
    aggressor_row = 0;
    aggressor_bit = 0;
    for (row = 0; row < ROWS; row = row + 1)
      memory[row] = 64'd0;

    if (!$value$plusargs("fault=%s", fault_name))
      fault_name = "none";
    if (!$value$plusargs("victim_row=%d", victim_row))
      victim_row = 0;
    if (!$value$plusargs("victim_bit=%d", victim_bit))
      victim_bit = 0;
    if (!$value$plusargs("aggressor_row=%d", aggressor_row))
      aggressor_row = 0;
    if (!$value$plusargs("aggressor_bit=%d", aggressor_bit))
      aggressor_bit = 0;

    if (fault_name == "stuck_at_0")             fault_code = STUCK_AT_0;
    else if (fault_name == "stuck_at_1")        fault_code = STUCK_AT_1;
    else if (fault_name == "transition_up")     fault_code = TRANSITION_UP;
    else if (fault_name == "transition_down")   fault_code = TRANSITION_DOWN;
    else if (fault_name == "coupling_up_0")     fault_code = COUPLING_UP_0;
    else if (fault_name == "coupling_up_1")     fault_code = COUPLING_UP_1;
    else if (fault_name == "coupling_down_0")   fault_code = COUPLING_DOWN_0;
    else if (fault_name == "coupling_down_1")   fault_code = COUPLING_DOWN_1;
    else if (fault_name == "coupling_up_invert")   fault_code = COUPLING_UP_INVERT;
    else if (fault_name == "coupling_down_invert") fault_code = COUPLING_DOWN_INVERT;
    else if (fault_name == "address_none")      fault_code = ADDRESS_NONE;
    else if (fault_name == "address_wrong")     fault_code = ADDRESS_WRONG;
    else if (fault_name == "address_multi_and") fault_code = ADDRESS_MULTI_AND;
    else if (fault_name == "address_multi_or")  fault_code = ADDRESS_MULTI_OR;
    else if (fault_name == "write_none")        fault_code = WRITE_NONE;
    else if (fault_name == "write_wrong")       fault_code = WRITE_WRONG;
    else if (fault_name == "write_multi")       fault_code = WRITE_MULTI;
    else if (fault_name == "read_none")         fault_code = READ_NONE;
    else if (fault_name == "read_wrong")        fault_code = READ_WRONG;
    else if (fault_name == "read_multi_and")    fault_code = READ_MULTI_AND;
    else if (fault_name == "read_multi_or")     fault_code = READ_MULTI_OR;
    else if (fault_name != "none") begin
      $display("BIST ERROR unknown fault %0s", fault_name);
      $finish;
    end
  end

  always @* begin
    fault = selected ? fault_code : NONE;
  end

  // WRITE PORT
  reg [63:0] old_word;
  reg [63:0] new_word;
  reg [63:0] victim_word;
  reg        victim_written;
  reg        trigger;
  integer    target;

  always @(posedge write_clock) begin
    if (write_enable) begin
      target = write_address;
      if (target == victim_row && (fault == WRITE_WRONG || fault == ADDRESS_WRONG))
        target = aggressor_row;
      if (target == victim_row && (fault == WRITE_NONE || fault == ADDRESS_NONE))
        target = -1;

      if (target >= 0) begin
        old_word = memory[target];
        new_word = (old_word & ~write_mask) | (write_data & write_mask);
        victim_written = 1'b0;
        victim_word = memory[victim_row];

        // cell faults
        if (target == victim_row) begin
          if (fault == TRANSITION_UP && !old_word[victim_bit] && new_word[victim_bit])
            new_word[victim_bit] = 1'b0;
          if (fault == TRANSITION_DOWN && old_word[victim_bit] && !new_word[victim_bit])
            new_word[victim_bit] = 1'b1;
        end

        // coupling from an aggressor cell in this word
        if (target == aggressor_row && fault >= COUPLING_UP_0 && fault <= COUPLING_DOWN_INVERT) begin
          if (fault == COUPLING_UP_0 || fault == COUPLING_UP_1 || fault == COUPLING_UP_INVERT)
            trigger = !old_word[aggressor_bit] && new_word[aggressor_bit];
          else
            trigger = old_word[aggressor_bit] && !new_word[aggressor_bit];
          if (trigger) begin
            if (victim_row == target)
              victim_word = new_word;
            case (fault)
              COUPLING_UP_0, COUPLING_DOWN_0: victim_word[victim_bit] = 1'b0;
              COUPLING_UP_1, COUPLING_DOWN_1: victim_word[victim_bit] = 1'b1;
              default:                        victim_word[victim_bit] = ~victim_word[victim_bit];
            endcase
            if (victim_row == target)
              new_word = victim_word;
            else
              victim_written = 1'b1;
          end
        end

        memory[target] <= new_word;
        if (victim_written)
          memory[victim_row] <= victim_word;
      end

      if (write_address == victim_row && (fault == WRITE_MULTI || fault == ADDRESS_MULTI_AND || fault == ADDRESS_MULTI_OR))
        memory[aggressor_row] <= (memory[aggressor_row] & ~write_mask) | (write_data & write_mask);
    end
  end

  // READ PORT
  reg [63:0] read_word;

  always @(posedge read_clock) begin
    if (read_enable) begin
      read_word = memory[read_address];
      if (read_address == victim_row) begin
        case (fault)
          ADDRESS_NONE, READ_NONE:           read_word = 64'd0;
          ADDRESS_WRONG, READ_WRONG:         read_word = memory[aggressor_row];
          ADDRESS_MULTI_AND, READ_MULTI_AND: read_word = memory[victim_row] & memory[aggressor_row];
          ADDRESS_MULTI_OR, READ_MULTI_OR:   read_word = memory[victim_row] | memory[aggressor_row];
          STUCK_AT_0:                        read_word[victim_bit] = 1'b0;
          STUCK_AT_1:                        read_word[victim_bit] = 1'b1;
          default:                           read_word = memory[read_address];
        endcase
      end
      read_data <= read_word;
    end
  end

endmodule
