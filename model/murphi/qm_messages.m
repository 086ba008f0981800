-- SIZE AND SWITCHES

const
  THREADS: 2;                 -- threads per core
  PRODUCER_THREADS: 2;
  CONSUMER_THREADS: 2;
  RING_SIZE: 1;
  TOKENS: 3;                  -- pushes in one run
  WAKE_DEPTH: 1;              -- wake queue entries per core
  STRAY_OPS: 1;               -- 1: each core may issue one wrong-side operation

  -- The released-wake rule is HOLD_WAKES 0 with REMEMBER_WAKES 1.
  -- HOLD_WAKES 1 with REMEMBER_WAKES 0 is the earlier port rule, and
  -- HOLD_WAKES 0 with REMEMBER_WAKES 0 is a core that drops an early wake.
  HOLD_WAKES: 0;
  REMEMBER_WAKES: 1;

  PRODUCER: 0;
  CONSUMER: 1;
  STRAY_TOKEN: TOKENS + 1;

type
  core_t: 0..1;
  thread_t: 0..THREADS - 1;
  token_t: 0..TOKENS + 1;    -- 0 is no token
  count_t: 0..TOKENS;
  slot_t: 0..RING_SIZE - 1;
  side_t: 0..1;              -- 0 producer side, 1 consumer side
  operation_t: enum { PUSH, POP };
  status_t: enum { STATUS_OK, STATUS_BLOCKED, STATUS_ERROR };
  thread_state_t: enum { IDLE, WAITING, SLEEPING, DONE };

  request_t: record
    operation: operation_t;
    token: token_t;
    thread: thread_t;
  end;

  response_t: record
    status: status_t;
    token: token_t;
    thread: thread_t;        -- checker only, the port carries no tag
  end;

  wake_t: record
    side: side_t;
    owed: 0..THREADS;        -- responses still owed under HOLD_WAKES
  end;

  thread_r: record
    state: thread_state_t;
    operation: operation_t;
    token: token_t;
    stray: boolean;
    early_wake: boolean;
  end;

  core_r: record
    thread: array [thread_t] of thread_r;
    requests: array [thread_t] of request_t;     -- slice input queue
    request_count: 0..THREADS;
    responses: array [thread_t] of response_t;   -- response path and reorder slots
    response_count: 0..THREADS;
    order: array [thread_t] of thread_t;         -- outstanding requests in issue order
    order_count: 0..THREADS;
    wakes: array [0..WAKE_DEPTH - 1] of wake_t;
    wake_count: 0..WAKE_DEPTH;
    stray_used: boolean;
  end;

var
  core: array [core_t] of core_r;

  ring: array [slot_t] of token_t;
  head: slot_t;
  occupancy: 0..RING_SIZE;
  producer_waiter: boolean;
  consumer_waiter: boolean;

  next_token: 1..TOKENS + 1;
  accepted: array [1..TOKENS] of token_t;        -- push order at the channel
  accepted_count: count_t;
  received_count: count_t;

-- HELPERS

function operation_side(operation: operation_t): side_t;
begin
  if operation = PUSH then
    return 0;
  else
    return 1;
  endif;
end;

function pops_in_progress(): count_t;
var
  count: count_t;
begin
  count := 0;
  for t: thread_t do
    if (core[CONSUMER].thread[t].state = WAITING | core[CONSUMER].thread[t].state = SLEEPING) & !core[CONSUMER].thread[t].stray then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function wake_queued(c: core_t; side: side_t): boolean;
begin
  for i: 0..WAKE_DEPTH - 1 do
    if i < core[c].wake_count then
      if core[c].wakes[i].side = side then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function tokens_in_flight(): count_t;
var
  count: count_t;
begin
  count := 0;
  for i: thread_t do
    if i < core[CONSUMER].response_count then
      if core[CONSUMER].responses[i].status = STATUS_OK & core[CONSUMER].responses[i].token != 0 then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function wake_space(): boolean;
begin
  return forall c: core_t do core[c].wake_count < WAKE_DEPTH endforall;
end;

function idle_core(c: core_t): boolean;
begin
  return core[c].request_count = 0 & core[c].response_count = 0 & core[c].wake_count = 0;
end;

procedure send_request(c: core_t; t: thread_t);
begin
  assert core[c].request_count < THREADS "input queue overflow";
  assert core[c].order_count < THREADS "reorder slots overflow";
  alias request: core[c].requests[core[c].request_count] do
    request.operation := core[c].thread[t].operation;
    if core[c].thread[t].operation = PUSH then
      request.token := core[c].thread[t].token;
    else
      undefine request.token;
    endif;
    request.thread := t;
  endalias;
  core[c].request_count := core[c].request_count + 1;
  core[c].order[core[c].order_count] := t;
  core[c].order_count := core[c].order_count + 1;
  core[c].thread[t].state := WAITING;
end;

procedure send_response(c: core_t; status: status_t; token: token_t; t: thread_t);
begin
  assert core[c].response_count < THREADS "response overflow";
  alias response: core[c].responses[core[c].response_count] do
    response.status := status;
    response.token := token;
    response.thread := t;
  endalias;
  core[c].response_count := core[c].response_count + 1;
end;

-- A wake reaches the top as soon as the slice sends it.
procedure send_wake(c: core_t; side: side_t);
begin
  assert core[c].wake_count < WAKE_DEPTH "wake queue overflow";
  core[c].wakes[core[c].wake_count].side := side;
  if HOLD_WAKES = 1 then
    core[c].wakes[core[c].wake_count].owed := core[c].order_count;
  endif;
  core[c].wake_count := core[c].wake_count + 1;
end;

procedure pop_request(c: core_t);
begin
  for i: 0..THREADS - 1 do
    if i + 1 < core[c].request_count then
      core[c].requests[i] := core[c].requests[i + 1];
    endif;
  endfor;
  core[c].request_count := core[c].request_count - 1;
  undefine core[c].requests[core[c].request_count];
end;

procedure pop_response(c: core_t);
begin
  for i: 0..THREADS - 1 do
    if i + 1 < core[c].response_count then
      core[c].responses[i] := core[c].responses[i + 1];
    endif;
  endfor;
  core[c].response_count := core[c].response_count - 1;
  undefine core[c].responses[core[c].response_count];

  for i: 0..THREADS - 1 do
    if i + 1 < core[c].order_count then
      core[c].order[i] := core[c].order[i + 1];
    endif;
  endfor;
  core[c].order_count := core[c].order_count - 1;
  undefine core[c].order[core[c].order_count];

  if HOLD_WAKES = 1 then
    for i: 0..WAKE_DEPTH - 1 do
      if i < core[c].wake_count then
        if core[c].wakes[i].owed > 0 then
          core[c].wakes[i].owed := core[c].wakes[i].owed - 1;
        endif;
      endif;
    endfor;
  endif;
end;

procedure pop_wake(c: core_t);
begin
  for i: 0..WAKE_DEPTH - 1 do
    if i + 1 < core[c].wake_count then
      core[c].wakes[i] := core[c].wakes[i + 1];
    endif;
  endfor;
  core[c].wake_count := core[c].wake_count - 1;
  undefine core[c].wakes[core[c].wake_count];
end;

procedure finish_operation(c: core_t; t: thread_t);
begin
  core[c].thread[t].state := IDLE;
  core[c].thread[t].stray := false;
  core[c].thread[t].early_wake := false;
  undefine core[c].thread[t].operation;
  undefine core[c].thread[t].token;
end;

-- START STATE

startstate
begin
  undefine core;
  for c: core_t do
    for t: thread_t do
      core[c].thread[t].state := DONE;
      core[c].thread[t].stray := false;
      core[c].thread[t].early_wake := false;
    endfor;
    core[c].request_count := 0;
    core[c].response_count := 0;
    core[c].order_count := 0;
    core[c].wake_count := 0;
    core[c].stray_used := (STRAY_OPS = 0);
  endfor;
  for t: thread_t do
    if t < PRODUCER_THREADS then
      core[PRODUCER].thread[t].state := IDLE;
    endif;
    if t < CONSUMER_THREADS then
      core[CONSUMER].thread[t].state := IDLE;
    endif;
  endfor;

  undefine ring;
  head := 0;
  occupancy := 0;
  producer_waiter := false;
  consumer_waiter := false;

  next_token := 1;
  undefine accepted;
  accepted_count := 0;
  received_count := 0;
end;

-- CORES

ruleset t: thread_t do

  rule "producer pushes"
    core[PRODUCER].thread[t].state = IDLE & next_token <= TOKENS
  ==>
  begin
    core[PRODUCER].thread[t].operation := PUSH;
    core[PRODUCER].thread[t].token := next_token;
    next_token := next_token + 1;
    send_request(PRODUCER, t);
  end;

  rule "consumer pops"
    core[CONSUMER].thread[t].state = IDLE & received_count + pops_in_progress() < TOKENS
  ==>
  begin
    core[CONSUMER].thread[t].operation := POP;
    undefine core[CONSUMER].thread[t].token;
    send_request(CONSUMER, t);
  end;

  rule "producer pops by mistake"
    core[PRODUCER].thread[t].state = IDLE & !core[PRODUCER].stray_used
  ==>
  begin
    core[PRODUCER].stray_used := true;
    core[PRODUCER].thread[t].operation := POP;
    undefine core[PRODUCER].thread[t].token;
    core[PRODUCER].thread[t].stray := true;
    send_request(PRODUCER, t);
  end;

  rule "consumer pushes by mistake"
    core[CONSUMER].thread[t].state = IDLE & !core[CONSUMER].stray_used
  ==>
  begin
    core[CONSUMER].stray_used := true;
    core[CONSUMER].thread[t].operation := PUSH;
    core[CONSUMER].thread[t].token := STRAY_TOKEN;
    core[CONSUMER].thread[t].stray := true;
    send_request(CONSUMER, t);
  end;

  -- The stray operation is optional, so a thread may finish without it.
  rule "producer thread finishes"
    core[PRODUCER].thread[t].state = IDLE & next_token > TOKENS
  ==>
  begin
    core[PRODUCER].thread[t].state := DONE;
  end;

  rule "consumer thread finishes"
    core[CONSUMER].thread[t].state = IDLE & received_count + pops_in_progress() >= TOKENS
  ==>
  begin
    core[CONSUMER].thread[t].state := DONE;
  end;

endruleset;

-- SLICE

-- The target of a wake is known only after the state read, so the slice
-- issues nothing while any wake queue is full.
ruleset c: core_t do
  rule "slice issues"
    core[c].request_count > 0 & wake_space()
  ==>
  var
    request: request_t;
  begin
    request := core[c].requests[0];
    pop_request(c);

    if (request.operation = PUSH & c != PRODUCER) | (request.operation = POP & c != CONSUMER) then
      send_response(c, STATUS_ERROR, 0, request.thread);

    elsif request.operation = PUSH then
      if occupancy < RING_SIZE then
        ring[(head + occupancy) % RING_SIZE] := request.token;
        occupancy := occupancy + 1;
        accepted_count := accepted_count + 1;
        accepted[accepted_count] := request.token;
        send_response(c, STATUS_OK, 0, request.thread);
        if consumer_waiter then
          consumer_waiter := false;
          send_wake(CONSUMER, 1);
        endif;
      else
        producer_waiter := true;
        send_response(c, STATUS_BLOCKED, 0, request.thread);
      endif;

    else
      if occupancy > 0 then
        send_response(c, STATUS_OK, ring[head], request.thread);
        undefine ring[head];
        head := (head + 1) % RING_SIZE;
        occupancy := occupancy - 1;
        if producer_waiter then
          producer_waiter := false;
          send_wake(PRODUCER, 0);
        endif;
      else
        consumer_waiter := true;
        send_response(c, STATUS_BLOCKED, 0, request.thread);
      endif;
    endif;
  end;
endruleset;

-- CORE PORTS

ruleset c: core_t do

  rule "core takes response"
    core[c].response_count > 0
  ==>
  var
    response: response_t;
    t: thread_t;
  begin
    response := core[c].responses[0];
    assert core[c].order_count > 0 "response without a request";
    t := core[c].order[0];
    assert response.thread = t "response out of order";
    pop_response(c);

    alias thread: core[c].thread[t] do
      if thread.state != WAITING then
        error "response to a thread that is not waiting";
      endif;

      if thread.stray then
        assert response.status = STATUS_ERROR "wrong-side operation not rejected";
        assert response.token = 0 "token on an error response";
        finish_operation(c, t);

      elsif response.status = STATUS_ERROR then
        error "error response to an owner";

      elsif response.status = STATUS_OK then
        if thread.operation = POP then
          assert response.token != 0 "pop returned no token";
          assert received_count < accepted_count "token invented";
          assert response.token = accepted[received_count + 1] "token out of order";
          received_count := received_count + 1;
        else
          assert response.token = 0 "token on a push response";
        endif;
        finish_operation(c, t);

      else
        assert response.token = 0 "token on a blocked response";
        if thread.early_wake then
          thread.early_wake := false;
          send_request(c, t);
        else
          thread.state := SLEEPING;
        endif;
      endif;
    endalias;
  end;

  rule "core takes wake"
    core[c].wake_count > 0 & (HOLD_WAKES = 0 | core[c].wakes[0].owed = 0)
  ==>
  var
    side: side_t;
  begin
    side := core[c].wakes[0].side;
    pop_wake(c);
    if (c = PRODUCER & side != 0) | (c = CONSUMER & side != 1) then
      error "wake for a side the core does not own";
    endif;

    -- one wake resumes every thread blocked on this channel and side
    for t: thread_t do
      alias thread: core[c].thread[t] do
        if (thread.state = WAITING | thread.state = SLEEPING) & !thread.stray then
          if operation_side(thread.operation) = side then
            if thread.state = SLEEPING then
              send_request(c, t);
            elsif REMEMBER_WAKES = 1 then
              thread.early_wake := true;
            endif;
          endif;
        endif;
      endalias;
    endfor;
  end;

endruleset;

rule "run complete"
  received_count = TOKENS & idle_core(PRODUCER) & idle_core(CONSUMER)
  & forall c: core_t do forall t: thread_t do core[c].thread[t].state = DONE endforall endforall
==>
begin
end;

-- PROPERTIES

invariant "stray token never stored"
  forall i: slot_t do isundefined(ring[i]) | ring[i] != STRAY_TOKEN endforall;

invariant "ring holds the unpopped tokens"
  occupancy = accepted_count - received_count - tokens_in_flight();

invariant "no sleeping consumer beside a token"
  forall t: thread_t do
    core[CONSUMER].thread[t].state = SLEEPING & occupancy > 0 -> wake_queued(CONSUMER, 1)
  endforall;

invariant "no sleeping producer beside a free slot"
  forall t: thread_t do
    core[PRODUCER].thread[t].state = SLEEPING & occupancy < RING_SIZE -> wake_queued(PRODUCER, 0)
  endforall;

liveness "every run completes"
  received_count = TOKENS
  & forall c: core_t do forall t: thread_t do core[c].thread[t].state = DONE endforall endforall;
