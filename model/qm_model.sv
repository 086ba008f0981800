package qm_model;

  localparam int CHANNELS = 2048;
  localparam int CORES = 8;

  localparam bit [1:0] OP_PUSH = 2'd0;
  localparam bit [1:0] OP_POP = 2'd1;
  localparam bit [1:0] OP_TRY_PUSH = 2'd2;
  localparam bit [1:0] OP_TRY_POP = 2'd3;

  localparam bit [1:0] STATUS_OK = 2'd0;
  localparam bit [1:0] STATUS_BLOCKED = 2'd1;
  localparam bit [1:0] STATUS_ERROR = 2'd2;

  function automatic bit is_push(bit [1:0] op);
    return op[0] == 1'b0;
  endfunction

  function automatic bit is_blocking(bit [1:0] op);
    return op[1] == 1'b0;
  endfunction

  // Side of the waiter bit that an operation sets when it blocks
  function automatic int side_of(bit [1:0] op);
    return is_push(op) ? 0 : 1;
  endfunction

  function automatic string op_name(bit [1:0] op);
    case (op)
      OP_PUSH: return "push";
      OP_POP: return "pop";
      OP_TRY_PUSH: return "try-push";
      default: return "try-pop";
    endcase
  endfunction

  function automatic string status_name(bit [1:0] status);
    case (status)
      STATUS_OK: return "OK";
      STATUS_BLOCKED: return "BLOCKED";
      STATUS_ERROR: return "ERROR";
      default: return "INVALID";
    endcase
  endfunction

  class operation;
    int core;
    bit [1:0] op;
    bit [10:0] chan;
    bit [63:0] token;
    longint accepted;
    bit expect_error;
    bit tracked;
    bit done;
    bit [1:0] status;
    bit [63:0] result;
    longint answered;
    int thread;
  endclass

  class queue_manager;

    int errors;
    longint now;
    int trace = -1;

    // CHANNEL CONFIGURATION
    bit enable [CHANNELS];
    bit [3:0] log2size [CHANNELS];
    bit [10:0] base [CHANNELS];
    bit [2:0] producer [CHANNELS];
    bit [2:0] consumer [CHANNELS];
    bit inject [CHANNELS];

    // RESOLVED CHANNEL STATE
    bit [11:0] head [CHANNELS];
    bit [11:0] tail [CHANNELS];
    bit producer_waiter [CHANNELS];
    bit consumer_waiter [CHANNELS];
    bit [63:0] ring [CHANNELS][$];

    // OPERATIONS NOT YET PLACED IN THE CHANNEL ORDER
    // Stream 0 holds the producer's operations and stream 1 the consumer's. A channel whose
    // producer is also its consumer keeps everything in stream 0 to keep that core's order.
    operation stream [CHANNELS][2][$];
    operation outstanding [CORES][$];
    bit ignore [CHANNELS];
    operation ignored [$];

    // WAKE ACCOUNTING
    int expected_wakes [CHANNELS][2];
    int observed_wakes [CHANNELS][2];
    int blocking_accepted [CHANNELS][2];

    // STATISTICS
    int responses;
    int wakes;
    int status_count [4];

    function new();
      reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 30)
        $display("ERROR cycle %0d: %s", now, message);
    endfunction

    function void reset();
      for (int c = 0; c < CHANNELS; c++) begin
        enable[c] = 0;
        log2size[c] = 0;
        base[c] = 0;
        producer[c] = 0;
        consumer[c] = 0;
        inject[c] = 0;
        clear_channel(c);
        ignore[c] = 0;
      end
      for (int k = 0; k < CORES; k++)
        outstanding[k].delete();
      ignored.delete();
    endfunction

    // Memory BIST sweep: every channel disabled, requests still open are kept
    function void sweep();
      for (int c = 0; c < CHANNELS; c++) begin
        enable[c] = 0;
        log2size[c] = 0;
        base[c] = 0;
        producer[c] = 0;
        consumer[c] = 0;
        inject[c] = 0;
        clear_channel(c);
      end
    endfunction

    function void clear_channel(int c);
      head[c] = 0;
      tail[c] = 0;
      producer_waiter[c] = 0;
      consumer_waiter[c] = 0;
      ring[c].delete();
      stream[c][0].delete();
      stream[c][1].delete();
      for (int side = 0; side < 2; side++) begin
        expected_wakes[c][side] = 0;
        observed_wakes[c][side] = 0;
        blocking_accepted[c][side] = 0;
      end
    endfunction

    // CONFIGURATION
    function void configure(int c, bit [31:0] data);
      if (!channel_quiet(c) && !ignore[c])
        fail($sformatf("bench: CONFIG write to channel %0d while operations are open", c));
      enable[c] = data[0];
      log2size[c] = data[4:1];
      base[c] = data[15:5];
      producer[c] = data[18:16];
      consumer[c] = data[21:19];
      inject[c] = data[31];
      clear_channel(c);
    endfunction

    function bit [31:0] config_word(int c);
      return {10'b0, consumer[c], producer[c], base[c], log2size[c], enable[c]};
    endfunction

    function bit [31:0] state_word(int c);
      return {5'b0, inject[c], consumer_waiter[c], producer_waiter[c], tail[c], head[c]};
    endfunction

    function int size(int c);
      return 1 << log2size[c];
    endfunction

    function int occupancy(int c);
      bit [11:0] n;
      n = tail[c] - head[c];
      return n;
    endfunction

    // Loads a state that a directed test has established by its own checks
    function void load(int c, bit [11:0] new_head, bit [63:0] tokens [$]);
      head[c] = new_head;
      tail[c] = new_head + tokens.size();
      ring[c] = tokens;
    endfunction

    function bit channel_quiet(int c);
      if (stream[c][0].size() != 0 || stream[c][1].size() != 0)
        return 0;
      for (int k = 0; k < CORES; k++)
        foreach (outstanding[k][i])
          if (outstanding[k][i].chan == c)
            return 0;
      return 1;
    endfunction

    function int open_requests(int k);
      return outstanding[k].size();
    endfunction

    function int all_open_requests();
      int total = 0;
      for (int k = 0; k < CORES; k++)
        total += outstanding[k].size();
      return total;
    endfunction

    // REQUESTS AND RESPONSES
    function operation accept(int core, bit [1:0] op, bit [10:0] chan, bit [63:0] token, int thread);
      operation entry = new();
      int c = chan;
      entry.core = core;
      entry.op = op;
      entry.chan = chan;
      entry.token = token;
      entry.accepted = now;
      entry.thread = thread;
      entry.done = 0;
      entry.expect_error = inject[c] || !enable[c] ||
                           (is_push(op) && core != producer[c]) ||
                           (!is_push(op) && core != consumer[c]);
      entry.tracked = !entry.expect_error && !ignore[c];
      if (c == trace)
        $display("trace %0d: core %0d accepts %s token %h", now, core, op_name(op), token);
      if (entry.tracked) begin
        if (is_push(op) || producer[c] == consumer[c])
          stream[c][0].push_back(entry);
        else
          stream[c][1].push_back(entry);
        if (is_blocking(op))
          blocking_accepted[c][side_of(op)]++;
      end
      outstanding[core].push_back(entry);
      return entry;
    endfunction

    function operation respond(int core, bit [1:0] status, bit [63:0] token);
      operation entry;
      responses++;
      status_count[status]++;
      if (outstanding[core].size() == 0) begin
        fail($sformatf("core %0d: response %s token %h without a request", core, status_name(status), token));
        return null;
      end
      entry = outstanding[core].pop_front();
      entry.done = 1;
      entry.status = status;
      entry.result = token;
      entry.answered = now;
      if (entry.chan == trace)
        $display("trace %0d: core %0d answers %s %s token %h", now, core, op_name(entry.op), status_name(status), token);
      if (status == 2'd3)
        fail($sformatf("core %0d: status 3 for %s on channel %0d", core, op_name(entry.op), entry.chan));
      if (ignore[entry.chan]) begin
        ignored.push_back(entry);
        return entry;
      end
      if (entry.expect_error) begin
        if (status != STATUS_ERROR || token != 0)
          fail($sformatf("core %0d: %s on channel %0d gave %s token %h, expected ERROR token 0",
                         core, op_name(entry.op), entry.chan, status_name(status), token));
        return entry;
      end
      if (status == STATUS_ERROR)
        fail($sformatf("core %0d: %s on channel %0d gave ERROR on a valid channel", core, op_name(entry.op), entry.chan));
      merge(entry.chan);
      return entry;
    endfunction

    // CHANNEL ORDER
    // The status that an operation must return if it were next in the channel's order.
    function bit [1:0] outcome(operation entry);
      int c = entry.chan;
      if (is_push(entry.op))
        return occupancy(c) < size(c) ? STATUS_OK : STATUS_BLOCKED;
      return occupancy(c) > 0 ? STATUS_OK : STATUS_BLOCKED;
    endfunction

    function bit fits(operation entry);
      return entry.status == outcome(entry);
    endfunction

    // Places the operations of a channel in an order that explains every observed status.
    function void merge(int c);
      if (producer[c] == consumer[c]) begin
        while (stream[c][0].size() != 0 && stream[c][0][0].done) begin
          operation entry;
          entry = stream[c][0].pop_front();
          place(entry);
        end
        return;
      end
      merge_two(c);
    endfunction

    function void place(operation entry);
      if (!fits(entry))
        fail($sformatf("channel %0d: core %0d %s accepted at %0d gave %s, expected %s (n %0d of %0d)",
                       entry.chan, entry.core, op_name(entry.op), entry.accepted, status_name(entry.status),
                       status_name(outcome(entry)), occupancy(entry.chan), size(entry.chan)));
      apply(entry);
    endfunction

    // The producer's pushes (A) and the consumer's pops (B) interleave in an unknown way. Let f(i)
    // be the number of pops placed before push i. The occupancy in front of every operation follows
    // from the OK counts of both streams alone, so each observed status, and the rule that an
    // operation takes effect between its acceptance and its response, bounds f at one push. A merge
    // exists when a nondecreasing f fits all bounds, and f = fmin is then one of them.
    function void merge_two(int c);
      operation pushes [$];
      operation pops [$];
      int resolved_pushes = 0;
      int resolved_pops = 0;
      bit more_pushes;
      bit more_pops;
      int n0 = occupancy(c);
      int capacity = size(c);
      int infinity = 1 << 30;
      int ok_pushes [];
      int ok_pops [];
      int low [];
      int high [];
      int fmin [];
      int fmax [];
      int last;
      bit feasible = 1;
      string reason = "";

      pushes = stream[c][0];
      pops = stream[c][1];
      while (resolved_pushes < pushes.size() && pushes[resolved_pushes].done)
        resolved_pushes++;
      while (resolved_pops < pops.size() && pops[resolved_pops].done)
        resolved_pops++;
      if (resolved_pushes == 0 && resolved_pops == 0)
        return;
      more_pushes = pushes.size() > resolved_pushes;
      more_pops = pops.size() > resolved_pops;
      last = more_pushes ? resolved_pushes + 1 : resolved_pushes;

      ok_pushes = new[resolved_pushes + 1];
      ok_pops = new[resolved_pops + 1];
      ok_pushes[0] = 0;
      for (int i = 1; i <= resolved_pushes; i++)
        ok_pushes[i] = ok_pushes[i - 1] + (pushes[i - 1].status == STATUS_OK);
      ok_pops[0] = 0;
      for (int j = 1; j <= resolved_pops; j++)
        ok_pops[j] = ok_pops[j - 1] + (pops[j - 1].status == STATUS_OK);

      low = new[last + 2];
      high = new[last + 2];
      for (int i = 1; i <= last; i++) begin
        low[i] = 0;
        high[i] = more_pops ? infinity : resolved_pops;
      end

      // Real-time order
      for (int i = 1; i <= last; i++) begin
        int preceding = 0;
        int possible = 0;
        while (preceding < resolved_pops && pops[preceding].answered <= pushes[i - 1].accepted)
          preceding++;
        low[i] = max(low[i], preceding);
        if (i <= resolved_pushes) begin
          while (possible < pops.size() && pops[possible].accepted < pushes[i - 1].answered)
            possible++;
          high[i] = min(high[i], possible);
        end
      end

      // Statuses of the pushes
      for (int i = 1; i <= resolved_pushes; i++) begin
        int x;
        int first;
        if (pushes[i - 1].status == STATUS_OK) begin
          x = n0 + ok_pushes[i - 1] - capacity + 1;
          first = first_index(ok_pops, resolved_pops, x);
          if (first > resolved_pops && !more_pops) begin
            feasible = 0;
            reason = $sformatf("push %0d OK needs more pops than were made", i);
          end
          low[i] = max(low[i], first);
        end
        else begin
          x = n0 + ok_pushes[i - 1] - capacity;
          first = first_index(ok_pops, resolved_pops, x);
          if (x < 0 || (first > resolved_pops && !more_pops)) begin
            feasible = 0;
            reason = $sformatf("push %0d BLOCKED on a ring that is never full there", i);
          end
          low[i] = max(low[i], first);
          first = first_index(ok_pops, resolved_pops, x + 1);
          if (first <= resolved_pops)
            high[i] = min(high[i], first - 1);
        end
      end

      // Statuses of the pops
      for (int j = 1; j <= resolved_pops; j++) begin
        int y;
        int first;
        if (pops[j - 1].status == STATUS_OK)
          y = ok_pops[j - 1] - n0 + 1;
        else
          y = ok_pops[j - 1] - n0;
        if (y < 0 && pops[j - 1].status != STATUS_OK) begin
          feasible = 0;
          reason = $sformatf("pop %0d BLOCKED on a ring that is never empty there", j);
        end
        first = first_index(ok_pushes, resolved_pushes, y);
        if (first > resolved_pushes) begin
          if (!more_pushes) begin
            feasible = 0;
            reason = $sformatf("pop %0d %s needs more pushes than were made", j, status_name(pops[j - 1].status));
          end
          else
            high[last] = min(high[last], j - 1);
        end
        else if (first > 0)
          high[first] = min(high[first], j - 1);
        if (pops[j - 1].status != STATUS_OK) begin
          first = first_index(ok_pushes, resolved_pushes, y + 1);
          if (first <= resolved_pushes)
            low[first] = max(low[first], j);
        end
      end

      // Bounds of a nondecreasing f
      fmin = new[last + 2];
      fmax = new[last + 2];
      fmin[0] = 0;
      for (int i = 1; i <= last; i++)
        fmin[i] = max(fmin[i - 1], low[i]);
      fmax[last + 1] = infinity;
      for (int i = last; i >= 1; i--)
        fmax[i] = min(fmax[i + 1], high[i]);
      for (int i = 1; i <= last; i++)
        if (fmin[i] > fmax[i] && feasible) begin
          feasible = 0;
          reason = $sformatf("push %0d must follow %0d pops and precede pop %0d", i, fmin[i], fmax[i] + 1);
        end

      if (!feasible) begin
        fail($sformatf("channel %0d: no order of %0d pushes and %0d pops explains their statuses (%s), n %0d of %0d",
                       c, resolved_pushes, resolved_pops, reason, n0, capacity));
        for (int k = 0; k < resolved_pushes; k++)
          apply(stream[c][0].pop_front());
        for (int k = 0; k < resolved_pops; k++)
          apply(stream[c][1].pop_front());
        return;
      end

      // Commit along f = fmin, as far as each operation answered before the oldest open operation
      // of the other stream was accepted. No later operation can then reorder against it.
      begin
        longint open_push = more_pushes ? pushes[resolved_pushes].accepted : 64'h7FFF_FFFF_FFFF_FFFF;
        longint open_pop = more_pops ? pops[resolved_pops].accepted : 64'h7FFF_FFFF_FFFF_FFFF;
        int placed_pops = 0;
        for (int i = 1; i <= resolved_pushes; i++) begin
          while (placed_pops < min(fmin[i], resolved_pops)) begin
            if (pops[placed_pops].answered > open_push)
              return;
            place(stream[c][1].pop_front());
            placed_pops++;
          end
          if (pushes[i - 1].answered > open_pop)
            return;
          place(stream[c][0].pop_front());
        end
        while (placed_pops < resolved_pops) begin
          if (pops[placed_pops].answered > open_push)
            return;
          place(stream[c][1].pop_front());
          placed_pops++;
        end
      end
    endfunction

    // Smallest index whose count reaches x, or last + 1 when none does.
    function int first_index(int counts [], int last, int x);
      if (x <= 0)
        return 0;
      for (int i = 1; i <= last; i++)
        if (counts[i] >= x)
          return i;
      return last + 1;
    endfunction

    function int max(int a, int b);
      return a > b ? a : b;
    endfunction

    function int min(int a, int b);
      return a < b ? a : b;
    endfunction

    // Applies the observed outcome, so that one fault is reported once.
    function void apply(operation entry);
      int c = entry.chan;
      if (c == trace)
        $display("trace %0d: placed core %0d %s %s, n %0d", now, entry.core, op_name(entry.op), status_name(entry.status), occupancy(c));
      if (entry.status != STATUS_OK && entry.result != 0)
        fail($sformatf("channel %0d: %s %s returned token %h, expected 0",
                       c, op_name(entry.op), status_name(entry.status), entry.result));
      if (is_push(entry.op)) begin
        if (entry.result != 0 && entry.status == STATUS_OK)
          fail($sformatf("channel %0d: push returned token %h, expected 0", c, entry.result));
        if (entry.status == STATUS_OK) begin
          ring[c].push_back(entry.token);
          tail[c] = tail[c] + 1;
          if (consumer_waiter[c]) begin
            consumer_waiter[c] = 0;
            expected_wakes[c][1]++;
          end
        end
        else if (entry.status == STATUS_BLOCKED && is_blocking(entry.op))
          producer_waiter[c] = 1;
      end
      else begin
        if (entry.status == STATUS_OK) begin
          if (ring[c].size() == 0)
            fail($sformatf("channel %0d: pop OK token %h from an empty ring", c, entry.result));
          else begin
            bit [63:0] oldest = ring[c].pop_front();
            if (entry.result != oldest)
              fail($sformatf("channel %0d: core %0d pop accepted at %0d returned %h, expected %h",
                             c, entry.core, entry.accepted, entry.result, oldest));
          end
          head[c] = head[c] + 1;
          if (producer_waiter[c]) begin
            producer_waiter[c] = 0;
            expected_wakes[c][0]++;
          end
        end
        else if (entry.status == STATUS_BLOCKED && is_blocking(entry.op))
          consumer_waiter[c] = 1;
      end
    endfunction

    // WAKES
    function void wake(int core, bit [10:0] chan, bit side);
      int c = chan;
      int clearing = 0;
      wakes++;
      if (c == trace)
        $display("trace %0d: core %0d wake side %0d", now, core, side);
      if (ignore[c])
        return;
      if (!enable[c] || inject[c]) begin
        fail($sformatf("core %0d: wake for channel %0d side %0d, which is not enabled", core, c, side));
        return;
      end
      if (core != (side ? consumer[c] : producer[c])) begin
        fail($sformatf("core %0d: wake for channel %0d side %0d, which belongs to core %0d",
                       core, c, side, side ? consumer[c] : producer[c]));
        return;
      end
      observed_wakes[c][side]++;
      for (int s = 0; s < 2; s++)
        foreach (stream[c][s][i])
          if (is_push(stream[c][s][i].op) == side)
            clearing++;
      if (observed_wakes[c][side] > blocking_accepted[c][side])
        fail($sformatf("core %0d: wake %0d for channel %0d side %0d, but only %0d blocking operations were accepted",
                       core, observed_wakes[c][side], c, side, blocking_accepted[c][side]));
      else if (observed_wakes[c][side] > expected_wakes[c][side] + clearing)
        fail($sformatf("core %0d: wake %0d for channel %0d side %0d without a cleared waiter bit",
                       core, observed_wakes[c][side], c, side));
    endfunction

    function bit wakes_settled();
      for (int c = 0; c < CHANNELS; c++)
        for (int side = 0; side < 2; side++)
          if (observed_wakes[c][side] != expected_wakes[c][side])
            return 0;
      return 1;
    endfunction

    // DRAINED CHECKS
    function void check_drained();
      for (int k = 0; k < CORES; k++)
        if (outstanding[k].size() != 0)
          fail($sformatf("core %0d: %0d requests without a response", k, outstanding[k].size()));
      for (int c = 0; c < CHANNELS; c++) begin
        if (stream[c][0].size() != 0 || stream[c][1].size() != 0)
          fail($sformatf("channel %0d: %0d operations left unplaced", c, stream[c][0].size() + stream[c][1].size()));
        for (int side = 0; side < 2; side++)
          if (!ignore[c] && observed_wakes[c][side] != expected_wakes[c][side])
            fail($sformatf("channel %0d side %0d: %0d wakes seen, %0d expected",
                           c, side, observed_wakes[c][side], expected_wakes[c][side]));
      end
    endfunction

    function void check_config(int c, bit [31:0] data);
      if (data !== config_word(c))
        fail($sformatf("channel %0d: CONFIG reads %h, expected %h", c, data, config_word(c)));
    endfunction

    function void check_state(int c, bit [31:0] data);
      if (data !== state_word(c))
        fail($sformatf("channel %0d: STATE reads %h, expected %h", c, data, state_word(c)));
    endfunction

    // A STATE read among open operations sees some prefix of the channel order.
    function void check_state_bounds(int c, bit [31:0] data);
      bit [11:0] read_head = data[11:0];
      bit [11:0] read_tail = data[23:12];
      bit [11:0] held = read_tail - read_head;
      if (data[31:27] != 0 || data[26] != inject[c])
        fail($sformatf("channel %0d: STATE reads %h with bad upper bits", c, data));
      if (held > size(c))
        fail($sformatf("channel %0d: STATE reads %h, %0d tokens in a ring of %0d", c, data, held, size(c)));
    endfunction

  endclass

endpackage
