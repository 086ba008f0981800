// Two-by-eight crossbar from the S3 registers to the token banks, with the bank conflict hold.

module qm_token_xbar (
  input  wire          clk,
  input  wire          rst_n,

  // S3 RESULTS, AS COMPUTED AND AS REGISTERED
  input  wire [1:0]    next_access,
  input  wire [5:0]    next_bank,       // 3 bits per pipe
  input  wire [1:0]    response,        // a core operation sits in S3
  input  wire [1:0]    access,
  input  wire [1:0]    write,
  input  wire [21:0]   address,         // 11 bits per pipe
  input  wire [127:0]  wdata,
  output wire          hold,
  output wire [1:0]    inject,

  // TOKEN BANKS
  output reg  [7:0]    bank_ce,
  output reg  [7:0]    bank_we,
  output reg  [63:0]   bank_address,    // 8 bits per bank
  output reg  [511:0]  bank_wdata,
  input  wire [511:0]  bank_rdata,

  // READ DATA TO S5
  input  wire [5:0]    read_bank,       // 3 bits per pipe, from the access tag
  output wire [127:0]  rdata
);

  reg conflict;
  reg replay;

  // CONFLICT
  // Pipe 0 goes first. Pipe 1 takes the bank in the next cycle, while S0 to S4 hold.
  // The conflict is found from the S3 results before they are registered, so that the hold
  // leaves a flop and reaches the many enables of S0 to S4 early in the cycle.
  wire next_conflict = next_access[0] & next_access[1] & (next_bank[2:0] == next_bank[5:3]);
  wire go_west = access[0] & !replay;
  wire go_east = access[1] & !conflict;

  assign hold = conflict;
  assign inject[0] = response[0] & !replay;
  assign inject[1] = response[1] & !conflict;

  always @(posedge clk) begin
    if (!rst_n) begin
      conflict <= 1'b0;
      replay <= 1'b0;
    end else begin
      conflict <= !conflict & next_conflict;
      replay <= conflict;
    end
  end

  // BANK PORTS
  integer b;
  reg west_hit;
  reg east_hit;

  always @(*) begin
    for (b = 0; b < 8; b = b + 1) begin
      west_hit = go_west & (address[2:0] == b[2:0]);
      east_hit = go_east & (address[13:11] == b[2:0]);
      bank_ce[b] = west_hit | east_hit;
      bank_we[b] = west_hit ? write[0] : write[1];
      bank_address[8*b +: 8] = west_hit ? address[10:3] : address[21:14];
      bank_wdata[64*b +: 64] = west_hit ? wdata[63:0] : wdata[127:64];
    end
  end

  // READ DATA
  assign rdata[63:0] = bank_rdata[64*read_bank[2:0] +: 64];
  assign rdata[127:64] = bank_rdata[64*read_bank[5:3] +: 64];

endmodule
