// Forward-progress bound and issue rules of the slice allocator.

module allocator_bound #(
  parameter BOUND = 8                   // open cycles a head may wait
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          enable,
  input  wire [7:0]    head_valid,
  input  wire [31:0]   head_bank,
  input  wire [631:0]  head_entry,
  input  wire          config_pending,
  input  wire          config_write,
  input  wire          config_word,
  input  wire [8:0]    config_chan,
  input  wire [31:0]   config_data
);

  wire [7:0]   pop;

  qm_allocator u_allocator (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .head_valid     (head_valid),
    .head_bank      (head_bank),
    .head_entry     (head_entry),
    .pop            (pop),
    .config_pending (config_pending),
    .config_write   (config_write),
    .config_word    (config_word),
    .config_chan    (config_chan),
    .config_data    (config_data),
    .config_taken   (),
    .west_valid     (),
    .west_config    (),
    .west_op        (),
    .west_core      (),
    .west_slot      (),
    .west_chan      (),
    .west_token     (),
    .east_valid     (),
    .east_op        (),
    .east_core      (),
    .east_slot      (),
    .east_chan      (),
    .east_token     ()
  );

  // PREVIOUS CYCLE
  reg          started;
  reg  [7:0]   valid_before;
  reg  [7:0]   pop_before;
  reg  [31:0]  bank_before;

  initial started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    valid_before <= head_valid;
    pop_before <= pop;
    bank_before <= head_bank;
  end

  // ENVIRONMENT
  // The first cycle stands for the last cycle of a reset. The slice closes its ports at the first
  // edge of a reset, which lasts two cycles or more, so enable is low in that cycle. Enable and
  // the configuration request are free after it.
  integer core;

  always @* begin
    assume (rst_n == started);
    if (!rst_n)
      assume (!enable);
    for (core = 0; core < 8; core = core + 1) begin
      if (head_valid[core])
        assume ($onehot(head_bank[4*core +: 4]));
      if (started && valid_before[core] && !pop_before[core]) begin
        assume (head_valid[core]);
        assume (head_bank[4*core +: 4] == bank_before[4*core +: 4]);
      end
    end
  end

  // WAIT COUNTERS
  wire         open_cycle = enable & !config_pending;
  wire [7:0]   late;                      // waited the whole bound
  genvar       waiter;

  generate
    for (waiter = 0; waiter < 8; waiter = waiter + 1) begin : g_wait
      reg  [3:0] waited;                // open cycles passed without a pop

      initial waited = 4'd0;

      always @(posedge clk) begin
        if (!head_valid[waiter] || pop[waiter])
          waited <= 4'd0;
        else if (open_cycle)
          waited <= waited + 4'd1;
      end

      assign late[waiter] = (waited >= BOUND);
    end
  endgenerate

  // A side chooses first in every second open cycle and then grants its round-robin pick. At most
  // three heads are ahead of a waiting head and the pointer moves only past them, so the head is
  // granted when its side chooses first for the fourth time, at the latest in the eighth open cycle.
  always @*
    bound: assert (late == 8'd0);

  // BANKS OF THE GRANTS
  reg  [3:0]   west_pop_bank;
  reg  [3:0]   east_pop_bank;
  integer      side_core;

  always @* begin
    west_pop_bank = 4'd0;
    east_pop_bank = 4'd0;
    for (side_core = 0; side_core < 4; side_core = side_core + 1) begin
      west_pop_bank = west_pop_bank | ({4{pop[side_core]}} & head_bank[4*side_core +: 4]);
      east_pop_bank = east_pop_bank | ({4{pop[side_core+4]}} & head_bank[4*(side_core+4) +: 4]);
    end
  end

  // ISSUE RULES
  always @* begin
    one_west: assert ($onehot0(pop[3:0]));
    one_east: assert ($onehot0(pop[7:4]));
    valid_only: assert ((pop & ~head_valid) == 8'd0);
    banks_apart: assert ((west_pop_bank & east_pop_bank) == 4'd0);
    config_west: assert (!config_pending || pop[3:0] == 4'd0);
    config_bank: assert (!config_pending || east_pop_bank[config_chan[1:0]] == 1'b0);
  end

endmodule
