// Stage S3: newest channel state, the operation's outcome and the state it leaves.

module qm_update #(
  parameter SIDE = 0
) (
  // OPERATION IN S2
  input  wire          config_op,
  input  wire [1:0]    op,              // core: push, pop, try-push, try-pop; config: {word, write}
  input  wire [1:0]    core,            // within the side
  input  wire [1:0]    bank,
  input  wire [31:0]   config_data,
  input  wire [7:0]    select,          // one-hot, registered in S2
  input  wire [63:0]   sram_word,
  input  wire [11:0]   sram_occupancy,  // formed before the S2 register

  // FORWARDED UPDATES, {poison, occupancy, state[47:0]}
  input  wire [60:0]   own_s3,
  input  wire [60:0]   other_s3,
  input  wire [60:0]   own_s4,
  input  wire [60:0]   other_s4,
  input  wire [60:0]   own_s5,
  input  wire [60:0]   other_s5,

  // RESULT
  output wire [60:0]   update,
  output wire          write,
  output wire [1:0]    status,
  output wire          access,
  output wire          token_write,
  output wire [10:0]   token_address,
  output wire          wake,
  output wire          wake_side,
  output wire [2:0]    wake_core
);

  localparam OK = 2'd0;
  localparam BLOCKED = 2'd1;
  localparam ERROR = 2'd2;

  // SRAM AND CONFIGURATION SOURCES
  // The parity tree runs beside the select and only reaches the error decision.
  wire        sram_parity_bad = ^sram_word;
  wire [60:0] sram_source = {sram_parity_bad, sram_occupancy, sram_word[47:0]};
  wire [60:0] config_source = {config_data[31], 12'b0, 26'b0, config_data[21:0]};

  // STEPPED POINTERS OF EVERY SOURCE
  // Each source brings its pointers and occupancy already stepped, so the carry chains run
  // beside the select and the outcome only picks between two ready values.
  function [47:0] stepped;
    input [60:0] source;
    begin
      stepped = {source[59:48] - 12'd1, source[59:48] + 12'd1, source[33:22] + 12'd1, source[45:34] + 12'd1};
    end
  endfunction

  wire [47:0] sram_stepped = {sram_occupancy - 12'd1, sram_occupancy + 12'd1, sram_word[33:22] + 12'd1, sram_word[45:34] + 12'd1};

  // SELECT
  reg  [60:0] selected;
  reg  [47:0] selected_stepped;

  always @(*) begin
    selected = ({61{select[0]}} & own_s3)
             | ({61{select[1]}} & other_s3)
             | ({61{select[2]}} & own_s4)
             | ({61{select[3]}} & other_s4)
             | ({61{select[4]}} & own_s5)
             | ({61{select[5]}} & other_s5)
             | ({61{select[6]}} & sram_source)
             | ({61{select[7]}} & config_source);
    selected_stepped = ({48{select[0]}} & stepped(own_s3))
                     | ({48{select[1]}} & stepped(other_s3))
                     | ({48{select[2]}} & stepped(own_s4))
                     | ({48{select[3]}} & stepped(other_s4))
                     | ({48{select[4]}} & stepped(own_s5))
                     | ({48{select[5]}} & stepped(other_s5))
                     | ({48{select[6]}} & sram_stepped);
  end

  wire        enable = selected[0];
  wire [3:0]  log2size = selected[4:1];
  wire [10:0] base = selected[15:5];
  wire [2:0]  producer = selected[18:16];
  wire [2:0]  consumer = selected[21:19];
  wire [11:0] head = selected[33:22];
  wire [11:0] tail = selected[45:34];
  wire        producer_waiter = selected[46];
  wire        consumer_waiter = selected[47];
  wire [11:0] occupancy = selected[59:48];
  wire        poison = selected[60];
  wire [11:0] tail_next = selected_stepped[11:0];
  wire [11:0] head_next = selected_stepped[23:12];
  wire [11:0] occupancy_up = selected_stepped[35:24];
  wire [11:0] occupancy_down = selected_stepped[47:36];

  // SIZE DECODE
  reg  [11:0] size;                     // one-hot 2^L
  reg  [10:0] mask;                     // 2^L - 1

  integer i;

  always @(*) begin
    for (i = 0; i < 12; i = i + 1)
      size[i] = (log2size == i[3:0]);
    for (i = 0; i < 11; i = i + 1)
      mask[i] = (log2size > i[3:0]);
  end

  // FULL AND EMPTY
  // Occupancy never exceeds 2^L, so bit L of it is set only when the ring is full.
  wire full = |(occupancy & size);
  wire empty = (occupancy == 12'd0);

  // OUTCOME
  wire is_push = !op[0];
  wire is_try = op[1];
  wire [2:0] own_core = {SIDE[0], core};
  wire owner_bad = is_push ? (producer != own_core) : (consumer != own_core);
  wire error = poison | !enable | owner_bad;
  wire room = is_push ? !full : !empty;
  wire core_op = !config_op;
  wire ok = core_op & !error & room;
  wire blocked = core_op & !error & !room;
  wire do_push = ok & is_push;
  wire do_pop = ok & !is_push;
  wire set_producer_waiter = blocked & is_push & !is_try;
  wire set_consumer_waiter = blocked & !is_push & !is_try;

  // NEW STATE
  wire [11:0] new_head = do_pop ? head_next : head;
  wire [11:0] new_tail = do_push ? tail_next : tail;
  wire [11:0] new_occupancy = do_push ? occupancy_up : (do_pop ? occupancy_down : occupancy);
  wire new_producer_waiter = (producer_waiter & !do_pop) | set_producer_waiter;
  wire new_consumer_waiter = (consumer_waiter & !do_push) | set_consumer_waiter;

  assign update = {poison, new_occupancy, new_consumer_waiter, new_producer_waiter, new_tail, new_head, selected[21:0]};
  assign write = (config_op & op[0]) | ok | set_producer_waiter | set_consumer_waiter;
  assign status = error ? ERROR : (room ? OK : BLOCKED);

  // TOKEN SLOT
  wire [10:0] pointer = is_push ? tail[10:0] : head[10:0];
  wire [10:0] skew = {8'b0, bank, 1'b0};

  assign access = ok;
  assign token_write = do_push;
  assign token_address = base | ((pointer ^ skew) & mask);

  // WAKE
  assign wake = (do_push & consumer_waiter) | (do_pop & producer_waiter);
  assign wake_side = is_push;
  assign wake_core = is_push ? consumer : producer;

endmodule
