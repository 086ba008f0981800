// Stage S0: picks up to two queue heads a cycle, one per side, in different state banks.

module qm_allocator (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          enable,          // ports open, wake room, no hold

  // QUEUE HEADS
  input  wire [7:0]    head_valid,
  input  wire [31:0]   head_bank,       // one-hot, 4 bits per core
  input  wire [631:0]  head_entry,      // 79 bits per core, {slot, token, chan, op}
  output wire [7:0]    pop,

  // CONFIGURATION REQUEST
  input  wire          config_pending,
  input  wire          config_write,
  input  wire          config_word,
  input  wire [8:0]    config_chan,
  input  wire [31:0]   config_data,
  output wire          config_taken,

  // ISSUE TO PIPE 0 (WEST AND CONFIGURATION)
  output wire          west_valid,
  output wire          west_config,
  output wire [1:0]    west_op,
  output wire [1:0]    west_core,
  output wire [3:0]    west_slot,
  output wire [8:0]    west_chan,
  output wire [63:0]   west_token,

  // ISSUE TO PIPE 1 (EAST)
  output wire          east_valid,
  output wire [1:0]    east_op,
  output wire [1:0]    east_core,
  output wire [3:0]    east_slot,
  output wire [8:0]    east_chan,
  output wire [63:0]   east_token
);

  reg  [1:0]  west_last;
  reg  [1:0]  east_last;
  reg         west_first;

  // Round robin over four requests, starting after the last grant.
  function [3:0] priority_first;
    input [3:0] request;                // request[0] has the highest priority
    begin
      priority_first[0] = request[0];
      priority_first[1] = request[1] & !request[0];
      priority_first[2] = request[2] & !request[1] & !request[0];
      priority_first[3] = request[3] & !request[2] & !request[1] & !request[0];
    end
  endfunction

  function [3:0] pick;
    input [3:0] request;
    input [1:0] last;
    reg   [3:0] rotated;
    begin
      case (last)
        2'd0: begin
          rotated = priority_first({request[0], request[3:1]});
          pick = {rotated[2:0], rotated[3]};
        end
        2'd1: begin
          rotated = priority_first({request[1:0], request[3:2]});
          pick = {rotated[1:0], rotated[3:2]};
        end
        2'd2: begin
          rotated = priority_first({request[2:0], request[3]});
          pick = {rotated[0], rotated[3:1]};
        end
        default: begin
          pick = priority_first(request);
        end
      endcase
    end
  endfunction

  function [1:0] encode;
    input [3:0] onehot;
    begin
      encode = {onehot[3] | onehot[2], onehot[3] | onehot[1]};
    end
  endfunction

  // HEAD BANKS
  wire [3:0] west_request = head_valid[3:0];
  wire [3:0] east_request = head_valid[7:4];
  reg  [3:0] west_in_bank [0:3];       // head of core i targets bank b
  reg  [3:0] east_in_bank [0:3];
  integer bank_index;
  integer core_index;

  always @(*) begin
    for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin
      for (core_index = 0; core_index < 4; core_index = core_index + 1) begin
        west_in_bank[bank_index][core_index] = head_bank[4*core_index + bank_index];
        east_in_bank[bank_index][core_index] = head_bank[4*(core_index+4) + bank_index];
      end
    end
  end

  // CANDIDATE GRANTS
  // Every variant that excludes one bank is formed in parallel, so the second side only waits
  // for a one-hot select by the first side's bank.
  wire [3:0] west_free = pick(west_request, west_last);
  wire [3:0] east_free = pick(east_request, east_last);
  reg  [3:0] west_excluding [0:3];
  reg  [3:0] east_excluding [0:3];

  integer excluded;

  always @(*) begin
    for (excluded = 0; excluded < 4; excluded = excluded + 1) begin
      west_excluding[excluded] = pick(west_request & ~west_in_bank[excluded], west_last);
      east_excluding[excluded] = pick(east_request & ~east_in_bank[excluded], east_last);
    end
  end

  // BANK OF THE FIRST CHOICE
  reg  [3:0] west_bank;                 // one-hot bank of west_free
  reg  [3:0] east_bank;
  reg  [3:0] config_bank;
  integer first;

  always @(*) begin
    for (first = 0; first < 4; first = first + 1) begin
      west_bank[first] = |(west_free & west_in_bank[first]);
      east_bank[first] = |(east_free & east_in_bank[first]);
      config_bank[first] = (config_chan[1:0] == first[1:0]);
    end
  end

  // FINAL GRANTS
  reg  [3:0] west_grant;
  reg  [3:0] east_grant;
  integer b;

  always @(*) begin
    west_grant = 4'b0;
    east_grant = 4'b0;
    if (config_pending) begin
      for (b = 0; b < 4; b = b + 1)
        east_grant = east_grant | ({4{config_bank[b]}} & east_excluding[b]);
    end else if (west_first) begin
      west_grant = west_free;
      if (|west_free) begin
        for (b = 0; b < 4; b = b + 1)
          east_grant = east_grant | ({4{west_bank[b]}} & east_excluding[b]);
      end else begin
        east_grant = east_free;
      end
    end else begin
      east_grant = east_free;
      if (|east_free) begin
        for (b = 0; b < 4; b = b + 1)
          west_grant = west_grant | ({4{east_bank[b]}} & west_excluding[b]);
      end else begin
        west_grant = west_free;
      end
    end
  end

  assign pop = {8{enable}} & {east_grant, west_grant};
  assign config_taken = enable & config_pending;

  // POINTERS
  // A side's pointer moves only when it grants its own round-robin pick, so a head that the other
  // side's bank excluded stays the pick and wins the next cycle in which its side chooses first.
  // The sides swap only in cycles open to core operations, so configuration accesses and stalls
  // cannot keep one side second.
  wire west_moves = enable & |west_grant & (west_grant == west_free);
  wire east_moves = enable & |east_grant & (east_grant == east_free);

  always @(posedge clk) begin
    if (!rst_n) begin
      west_last <= 2'd3;
      east_last <= 2'd3;
      west_first <= 1'b1;
    end else begin
      if (enable & !config_pending)
        west_first <= !west_first;
      if (west_moves)
        west_last <= encode(west_grant);
      if (east_moves)
        east_last <= encode(east_grant);
    end
  end

  // ENTRY MULTIPLEXERS
  reg  [78:0] west_entry;
  reg  [78:0] east_entry;
  integer i;

  always @(*) begin
    west_entry = 79'b0;
    east_entry = 79'b0;
    for (i = 0; i < 4; i = i + 1) begin
      west_entry = west_entry | ({79{west_grant[i]}} & head_entry[79*i +: 79]);
      east_entry = east_entry | ({79{east_grant[i]}} & head_entry[79*(i+4) +: 79]);
    end
  end

  assign west_valid = config_taken | pop[0] | pop[1] | pop[2] | pop[3];
  assign west_config = config_pending;
  assign west_op = config_pending ? {config_word, config_write} : west_entry[1:0];
  assign west_core = encode(west_grant);
  assign west_slot = west_entry[78:75];
  assign west_chan = config_pending ? config_chan : west_entry[10:2];
  assign west_token = config_pending ? {32'b0, config_data} : west_entry[74:11];

  assign east_valid = |pop[7:4];
  assign east_op = east_entry[1:0];
  assign east_core = encode(east_grant);
  assign east_slot = east_entry[78:75];
  assign east_chan = east_entry[10:2];
  assign east_token = east_entry[74:11];

endmodule
