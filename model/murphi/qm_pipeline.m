-- SIZE AND SWITCHES

const
  IN_FLIGHT: 3;               -- operations in both pipelines at once
  POINTER_RANGE: 4;           -- pointers count modulo twice the ring size

  -- 0 is the contract rule: on a token-bank conflict S0 to S4 and the
  -- forwarding copies hold while S5, S6 and the lanes move on.
  -- 1 is the earlier rule, in which every stage and lane holds.
  HOLD_ALL_STAGES: 0;

type
  pipe_t: 0..1;               -- pipe 0 west cores, pipe 1 east cores
  channel_t: 0..1;            -- channel c sits in state bank c, ring of two at base 2c
  pointer_t: 0..POINTER_RANGE - 1;
  bank_t: 0..1;               -- token bank = slot[0]
  row_t: 0..1;                -- bank row = slot[1] = channel
  token_t: 0..7;              -- channel * 4 + pointer of the push
  arrival_t: 0..4;            -- none, push 0, pop 0, push 1, pop 1
  kind_t: enum { PUSH, POP };
  status_t: enum { STATUS_OK, STATUS_BLOCKED };

  word_t: record
    head: pointer_t;
    tail: pointer_t;
  end;

  -- S0 to S4
  stage_t: record
    valid: boolean;
    kind: kind_t;
    channel: channel_t;
    word: word_t;             -- S2, S3: state word read in S1
    result: word_t;           -- S4: S3 result, the loop register
    status: status_t;         -- S4
    pointer: pointer_t;       -- S4: token pointer, tail for a push, head for a pop
    accessed: boolean;        -- S4: token access done while held
    sent: boolean;            -- S4: already passed to S5 while held
  end;

  forward_t: record
    valid: boolean;
    channel: channel_t;
    word: word_t;
  end;

  -- S5 and S6, S6 is the response lane
  lane_t: record
    valid: boolean;
    kind: kind_t;
    channel: channel_t;
    status: status_t;
    pointer: pointer_t;
    token: token_t;
    answered: boolean;        -- checker only
  end;

var
  stage: array [pipe_t] of array [0..4] of stage_t;
  forward: array [pipe_t] of array [5..6] of forward_t;
  lane: array [pipe_t] of array [5..6] of lane_t;

  state_sram: array [channel_t] of word_t;
  token_sram: array [bank_t] of array [row_t] of token_t;   -- undefined when no live token
  bank_output: array [bank_t] of token_t;                   -- defined only in the cycle after a read

  reference: array [channel_t] of word_t;                   -- channel state in issue order
  outstanding: array [pipe_t] of 0..IN_FLIGHT;              -- issued and not answered
  front_held: boolean;

-- TABLES

function occupancy(word: word_t): pointer_t;
begin
  return (word.tail + POINTER_RANGE - word.head) % POINTER_RANGE;
end;

function token_of(channel: channel_t; pointer: pointer_t): token_t;
begin
  return channel * POINTER_RANGE + pointer;
end;

function bank_of(pointer: pointer_t): bank_t;
begin
  return pointer % 2;
end;

procedure update(kind: kind_t; word: word_t; var result: word_t; var status: status_t;
                 var pointer: pointer_t);
begin
  result := word;
  if kind = PUSH then
    pointer := word.tail;
    if occupancy(word) < 2 then
      status := STATUS_OK;
      result.tail := (word.tail + 1) % POINTER_RANGE;
    else
      status := STATUS_BLOCKED;
    endif;
  else
    pointer := word.head;
    if occupancy(word) > 0 then
      status := STATUS_OK;
      result.head := (word.head + 1) % POINTER_RANGE;
    else
      status := STATUS_BLOCKED;
    endif;
  endif;
end;

-- Newest first: S4 of either pipe, then S5, then S6, else the SRAM word.
-- Two pipes never hold one channel in the same stage.
procedure select_word(p: pipe_t; var selected: word_t);
var
  found: boolean;
  matches: 0..2;
begin
  found := false;
  alias op: stage[p][3] do

    matches := 0;
    for q: pipe_t do
      if stage[q][4].valid & stage[q][4].channel = op.channel then
        selected := stage[q][4].result;
        matches := matches + 1;
      endif;
    endfor;
    assert matches <= 1 "two S4 updates of one channel";
    found := matches = 1;

    for s: 5..6 do
      if !found then
        matches := 0;
        for q: pipe_t do
          if forward[q][s].valid & forward[q][s].channel = op.channel then
            selected := forward[q][s].word;
            matches := matches + 1;
          endif;
        endfor;
        assert matches <= 1 "two forwarding copies of one channel";
        found := matches = 1;
      endif;
    endfor;

    if !found then
      selected := op.word;
    endif;
  endalias;
end;

function needs_access(p: pipe_t): boolean;
begin
  return stage[p][4].valid & stage[p][4].status = STATUS_OK & !stage[p][4].accessed;
end;

function conflict(): boolean;
begin
  return needs_access(0) & needs_access(1)
         & bank_of(stage[0][4].pointer) = bank_of(stage[1][4].pointer);
end;

function in_flight(p: pipe_t): 0..7;
var
  count: 0..7;
begin
  count := 0;
  for s: 0..4 do
    if stage[p][s].valid & !stage[p][s].sent then
      count := count + 1;
    endif;
  endfor;
  for s: 5..6 do
    if lane[p][s].valid & !lane[p][s].answered then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure clear_stage(var entry: stage_t);
begin
  undefine entry;
  entry.valid := false;
  entry.accessed := false;
  entry.sent := false;
end;

procedure clear_lane(var entry: lane_t);
begin
  undefine entry;
  entry.valid := false;
  entry.answered := false;
end;

procedure clear_forward(var entry: forward_t);
begin
  undefine entry;
  entry.valid := false;
end;

-- START STATE

startstate
begin
  for p: pipe_t do
    for s: 0..4 do
      clear_stage(stage[p][s]);
    endfor;
    for s: 5..6 do
      clear_forward(forward[p][s]);
      clear_lane(lane[p][s]);
    endfor;
    outstanding[p] := 0;
  endfor;
  for c: channel_t do
    state_sram[c].head := 0;
    state_sram[c].tail := 0;
  endfor;
  reference := state_sram;
  undefine token_sram;
  undefine bank_output;
  front_held := false;
end;

-- CLOCK EDGE

ruleset arrival0: arrival_t; arrival1: arrival_t do
  rule "clock"
    (arrival0 = 0 | arrival1 = 0 | (arrival0 - 1) / 2 != (arrival1 - 1) / 2)
    & ((arrival0 = 0 & arrival1 = 0)
       | (!conflict()
          & in_flight(0) + in_flight(1) + (arrival0 = 0 ? 0 : 1) + (arrival1 = 0 ? 0 : 1) <= IN_FLIGHT))
  ==>
  var
    hold: boolean;
    back_moves: boolean;
    access: array [pipe_t] of boolean;
    to_lane: array [pipe_t] of boolean;
    output: array [bank_t] of token_t;
    read_word: array [pipe_t] of word_t;
    selected: word_t;
    arrival: arrival_t;
    bank: bank_t;
  begin
    hold := conflict();
    back_moves := !(hold & HOLD_ALL_STAGES = 1);

    -- front moves at least every other cycle
    assert !(hold & front_held) "front held two cycles running";
    front_held := hold;

    -- older operation, pipe 0, takes the bank first
    access[0] := needs_access(0);
    access[1] := needs_access(1) & !hold;

    -- RESPONSE LANES
    for p: pipe_t do
      alias response: lane[p][6] do
        if response.valid then
          assert !response.answered "response repeated";
          assert outstanding[p] > 0 "response without an operation";
          outstanding[p] := outstanding[p] - 1;
          response.answered := true;
          if response.kind = POP & response.status = STATUS_OK then
            assert !isundefined(response.token) "pop returned no token";
            assert response.token = token_of(response.channel, response.pointer) "pop returned a wrong token";
          endif;
        endif;
      endalias;
    endfor;

    -- STATE SRAM READ, sampled before this edge's write-back
    for p: pipe_t do
      if stage[p][1].valid then
        read_word[p] := state_sram[stage[p][1].channel];
      else
        undefine read_word[p];
      endif;
    endfor;

    -- TOKEN SRAM
    undefine output;
    for p: pipe_t do
      if access[p] then
        alias op: stage[p][4] do
          bank := bank_of(op.pointer);
          if op.kind = PUSH then
            assert isundefined(token_sram[bank][op.channel]) "push overwrote a live token";
            token_sram[bank][op.channel] := token_of(op.channel, op.pointer);
          else
            if !isundefined(token_sram[bank][op.channel]) then
              output[bank] := token_sram[bank][op.channel];
            endif;
            undefine token_sram[bank][op.channel];
          endif;
        endalias;
      endif;
    endfor;

    -- STATE SRAM WRITE-BACK from S4
    for p: pipe_t do
      if stage[p][4].valid then
        state_sram[stage[p][4].channel] := stage[p][4].result;
      endif;
    endfor;

    -- S5 AND S6
    for p: pipe_t do
      to_lane[p] := back_moves & stage[p][4].valid & !stage[p][4].sent
                    & (stage[p][4].accessed | access[p] | stage[p][4].status = STATUS_BLOCKED);
    endfor;
    if back_moves then
      for p: pipe_t do
        lane[p][6] := lane[p][5];
        if lane[p][6].valid & lane[p][6].kind = POP & lane[p][6].status = STATUS_OK then
          bank := bank_of(lane[p][6].pointer);
          if isundefined(bank_output[bank]) then
            undefine lane[p][6].token;
          else
            lane[p][6].token := bank_output[bank];
          endif;
        endif;
        if to_lane[p] then
          alias op: stage[p][4] do
            lane[p][5].valid := true;
            lane[p][5].kind := op.kind;
            lane[p][5].channel := op.channel;
            lane[p][5].status := op.status;
            lane[p][5].pointer := op.pointer;
            undefine lane[p][5].token;
            lane[p][5].answered := false;
          endalias;
        else
          clear_lane(lane[p][5]);
        endif;
      endfor;
    endif;
    bank_output := output;

    -- S0 TO S4 AND FORWARDING COPIES
    if hold then
      for p: pipe_t do
        stage[p][4].accessed := stage[p][4].accessed | access[p];
        stage[p][4].sent := stage[p][4].sent | to_lane[p];
      endfor;
    else
      -- S3 update, checked against the channel in issue order
      for p: pipe_t do
        if stage[p][3].valid then
          select_word(p, selected);
          assert selected = reference[stage[p][3].channel] "S3 used a stale state word";
        endif;
      endfor;
      for p: pipe_t do
        if stage[p][3].valid then
          select_word(p, selected);
          alias op: stage[p][3] do
            update(op.kind, selected, op.result, op.status, op.pointer);
            reference[op.channel] := op.result;
            undefine op.word;
            op.accessed := false;
            op.sent := false;
          endalias;
        endif;
      endfor;

      for p: pipe_t do
        forward[p][6] := forward[p][5];
        if stage[p][4].valid then
          forward[p][5].valid := true;
          forward[p][5].channel := stage[p][4].channel;
          forward[p][5].word := stage[p][4].result;
        else
          clear_forward(forward[p][5]);
        endif;
      endfor;

      for p: pipe_t do
        stage[p][4] := stage[p][3];
        stage[p][3] := stage[p][2];
        stage[p][2] := stage[p][1];
        if stage[p][2].valid then
          stage[p][2].word := read_word[p];
        endif;
        stage[p][1] := stage[p][0];

        arrival := (p = 0 ? arrival0 : arrival1);
        if arrival = 0 then
          clear_stage(stage[p][0]);
        else
          stage[p][0].valid := true;
          stage[p][0].kind := (arrival % 2 = 1 ? PUSH : POP);
          stage[p][0].channel := (arrival - 1) / 2;
          outstanding[p] := outstanding[p] + 1;
        endif;
      endfor;
    endif;
  end;
endruleset;

-- PROPERTIES

invariant "every operation answered once"
  forall p: pipe_t do outstanding[p] = in_flight(p) endforall;

invariant "state SRAM holds every written update"
  forall c: channel_t do
    (forall p: pipe_t do !(stage[p][4].valid & stage[p][4].channel = c) endforall)
    -> state_sram[c] = reference[c]
  endforall;
