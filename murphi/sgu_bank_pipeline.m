-- SIZES AND SWITCHES
const
  ROWS: 2;
  QUEUE_DEPTH: 2;
  REQUESTS: 4;
  RESULT_ENTRIES: 2;          -- results held for the slot return arbiter
  MAX_VALUE: 3;               -- data wraps modulo 4
  PREVIOUS_PENDING: true;     -- false removes the previous-pending register

type
  row_t: scalarset(ROWS);
  value_t: 0..MAX_VALUE;
  sum_t: 0..2*MAX_VALUE+1;
  seq_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  queue_index_t: 0..QUEUE_DEPTH-1;
  result_index_t: 0..RESULT_ENTRIES-1;
  op_t: enum {GATHER, SCATTER, SCATTER_ADD, HISTOGRAM};
  phase_t: enum {ARRIVE, CLOCK};

  request_t: record
    op: op_t;
    row: row_t;
    data: value_t;            -- scatter and scatter-add only
    saturate: boolean;        -- scatter-add and histogram only
    seq: seq_t;               -- request order
    expect: value_t;          -- sequential model: gather value or value written
  end;

  stage_t: record
    valid: boolean;
    req: request_t;
    rdata: value_t;           -- SRAM read data, undefined when the read was skipped
  end;

  write_t: record
    valid: boolean;
    row: row_t;
    value: value_t;
    seq: seq_t;
    update: boolean;          -- written by a scatter-add or histogram
  end;

  result_t: record
    value: value_t;
    seq: seq_t;
    expect: value_t;
  end;

var
  -- BANK
  sram: array [row_t] of value_t;
  written: array [row_t] of seq_t;          -- request whose write the SRAM holds
  queue: array [queue_index_t] of request_t;
  queue_count: 0..QUEUE_DEPTH;
  incoming: array [0..1] of request_t;      -- slot input registers
  incoming_count: 0..2;
  s1: stage_t;
  s2: stage_t;
  pending: write_t;
  previous: write_t;
  results: array [result_index_t] of result_t;
  result_count: 0..RESULT_ENTRIES;

  -- SOURCE AND SEQUENTIAL MODEL
  phase: phase_t;
  issued: count_t;
  reference: array [row_t] of value_t;
  returned: seq_t;                          -- last gather delivered

-- FUNCTIONS
function is_write(op: op_t): boolean;
begin
  return op != GATHER;
end;

function update(op: op_t; old: value_t; data: value_t; saturate: boolean): value_t;
var sum: sum_t;
begin
  if op = SCATTER_ADD then
    sum := old + data;
  else
    sum := old + 1;
  end;
  if sum <= MAX_VALUE then
    return sum;
  elsif saturate then
    return MAX_VALUE;
  else
    return sum - (MAX_VALUE + 1);
  end;
end;

function has_candidate(): boolean;
begin
  return queue_count > 0 | incoming_count > 0;
end;

function candidate(): request_t;
begin
  if queue_count > 0 then
    return queue[0];
  else
    return incoming[0];
  end;
end;

function finished(): boolean;
begin
  return issued = REQUESTS & incoming_count = 0 & queue_count = 0
       & !s1.valid & !s2.valid & !pending.valid & !previous.valid
       & result_count = 0;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.row;
  undefine w.value;
  undefine w.seq;
  undefine w.update;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.req;
  undefine s.rdata;
end;

procedure deliver(result: result_t);
begin
  assert result.value = result.expect "gather value differs from the sequential model";
  assert isundefined(returned) | returned < result.seq "gather returned out of order";
  returned := result.seq;
end;

-- RESET
startstate "reset"
begin
  for r: row_t do
    sram[r] := 0;
    reference[r] := 0;
    undefine written[r];
  end;
  undefine queue;
  queue_count := 0;
  undefine incoming;
  incoming_count := 0;
  clear_stage(s1);
  clear_stage(s2);
  clear_write(pending);
  clear_write(previous);
  undefine results;
  result_count := 0;
  phase := ARRIVE;
  issued := 0;
  undefine returned;
end;

-- SLOT INPUT REGISTERS
-- Up to two lanes of one vector reach the bank in a cycle, in slot order.
-- They share the opcode and mode, and two plain scatters never share a row
-- because address generation masks the lower lane.
ruleset op: op_t; row: row_t; data: value_t; saturate: boolean do
rule "request arrives"
  phase = ARRIVE
  & issued < REQUESTS
  & queue_count + incoming_count < QUEUE_DEPTH
  & incoming_count < 2
  & ((op = GATHER | op = HISTOGRAM) -> data = 0)
  & ((op = GATHER | op = SCATTER) -> !saturate)
  & (incoming_count = 1 -> (incoming[0].op = op & incoming[0].saturate = saturate))
  & ((incoming_count = 1 & op = SCATTER) -> incoming[0].row != row)
==>
var arrival: request_t;
begin
  arrival.op := op;
  arrival.row := row;
  arrival.data := data;
  arrival.saturate := saturate;
  arrival.seq := issued;
  if op = GATHER then
    arrival.expect := reference[row];
  elsif op = SCATTER then
    arrival.expect := data;
  else
    arrival.expect := update(op, reference[row], data, saturate);
  end;
  reference[row] := arrival.expect;
  incoming[incoming_count] := arrival;
  incoming_count := incoming_count + 1;
  issued := issued + 1;
end;
end;

rule "arrivals complete"
  phase = ARRIVE & !finished()
==>
begin
  phase := CLOCK;
end;

-- ONE CLOCK CYCLE
-- The parameter is this cycle's grant from the slot return arbiter. It can
-- only be withheld when the bank has a result to give.
ruleset take: boolean do
rule "clock"
  phase = CLOCK
  & (take | result_count > 0 | (s2.valid & s2.req.op = GATHER))
==>
var
  busy: boolean;
  value: value_t;
  out: result_t;
  out_valid: boolean;
  next_pending: write_t;
  cand: request_t;
  from_queue: boolean;
  match: boolean;
  needs_read: boolean;
  blocked_by_room: boolean;
  granted: boolean;
  enter: boolean;
  read_value: value_t;
  read: boolean;
  gathers_in_flight: 0..2;
  held: 0..RESULT_ENTRIES;
  first_push: 0..2;
begin
  -- WRITE-BACK PORT
  busy := pending.valid;

  -- S2 COMPARE AND COMBINE
  out_valid := false;
  undefine out;
  clear_write(next_pending);
  undefine value;
  if s2.valid then
    if s2.req.op != SCATTER then
      if pending.valid & pending.row = s2.req.row then
        value := pending.value;
      elsif PREVIOUS_PENDING & previous.valid & previous.row = s2.req.row then
        value := previous.value;
      else
        assert !isundefined(s2.rdata) "value needed but the SRAM was not read";
        value := s2.rdata;
      end;
    end;
    if s2.req.op = GATHER then
      out_valid := true;
      out.value := value;
      out.seq := s2.req.seq;
      out.expect := s2.req.expect;
    else
      next_pending.valid := true;
      next_pending.row := s2.req.row;
      next_pending.seq := s2.req.seq;
      next_pending.update := s2.req.op != SCATTER;
      if s2.req.op = SCATTER then
        next_pending.value := s2.req.data;
      else
        next_pending.value := update(s2.req.op, value, s2.req.data, s2.req.saturate);
      end;
      assert next_pending.value = s2.req.expect "write value differs from the sequential model";
    end;
  end;

  -- RESULT ENTRIES AND RETURN GRANT
  held := result_count;
  granted := false;
  if take & result_count > 0 then
    granted := true;
    deliver(results[0]);
    for i: result_index_t do
      if i < result_count - 1 then
        results[i] := results[i + 1];
      end;
    end;
    undefine results[result_count - 1];
    result_count := result_count - 1;
  elsif take & out_valid then
    granted := true;
    deliver(out);
    out_valid := false;
  end;
  if out_valid then
    assert result_count < RESULT_ENTRIES "gather result dropped";
    results[result_count] := out;
    result_count := result_count + 1;
  end;

  -- S0 ISSUE
  enter := false;
  read := false;
  undefine cand;
  undefine read_value;
  from_queue := queue_count > 0;
  if has_candidate() then
    cand := candidate();
    -- Without the previous-pending register a write in S2 cannot be
    -- forwarded, so only a write in S1 lets the read be skipped.
    match := s1.valid & is_write(s1.req.op) & s1.req.row = cand.row;
    if PREVIOUS_PENDING then
      match := match | (s2.valid & is_write(s2.req.op) & s2.req.row = cand.row);
    end;
    needs_read := cand.op != SCATTER & !match;

    -- Room counts the held results and the gathers in S1 and S2, less the
    -- result that the slot return arbiter takes in this cycle. Two entries
    -- then let a bank that is never held back take a gather per cycle.
    gathers_in_flight := ((s1.valid & s1.req.op = GATHER) ? 1 : 0)
                       + ((s2.valid & s2.req.op = GATHER) ? 1 : 0);
    blocked_by_room := cand.op = GATHER & !granted & held + gathers_in_flight >= RESULT_ENTRIES;
    assert !blocked_by_room | result_count > 0 "gather waits for result room without back-pressure";

    enter := !(needs_read & busy) & !blocked_by_room;
    if enter & needs_read then
      read_value := sram[cand.row];
      read := true;
    end;
  end;

  -- SRAM WRITE
  if pending.valid then
    assert isundefined(written[pending.row]) | written[pending.row] < pending.seq
      "an older write lands after a newer one";
    sram[pending.row] := pending.value;
    written[pending.row] := pending.seq;
  end;

  -- PIPELINE REGISTERS
  if PREVIOUS_PENDING then
    previous := pending;
  end;
  pending := next_pending;
  s2 := s1;
  if enter then
    s1.valid := true;
    s1.req := cand;
    if read then
      s1.rdata := read_value;
    else
      undefine s1.rdata;
    end;
  else
    clear_stage(s1);
  end;

  -- BANK QUEUE
  if enter & from_queue then
    for i: queue_index_t do
      if i < queue_count - 1 then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  end;
  first_push := (enter & !from_queue) ? 1 : 0;
  for i := 0 to 1 do
    if i >= first_push & i < incoming_count then
      assert queue_count < QUEUE_DEPTH "bank queue overflow";
      queue[queue_count] := incoming[i];
      queue_count := queue_count + 1;
    end;
  end;
  undefine incoming;
  incoming_count := 0;

  phase := ARRIVE;
end;
end;

rule "drained"
  finished()
==>
begin
end;

-- PROPERTIES
invariant "final SRAM equals the sequential model"
  finished() -> forall r: row_t do sram[r] = reference[r] end;

liveness "every request drains"
  finished();

-- REVIEW CASES
-- Each cover is the pipeline state in which the last request of a case is
-- at S0, so the run fails if the source never produces the case.
function at_s0(op: op_t; first: op_t; second: op_t; same_row: boolean): boolean;
var c: request_t;
begin
  if phase != CLOCK | !has_candidate() | !s1.valid | !s2.valid then
    return false;
  end;
  c := candidate();
  return c.op = op & s1.req.op = second & s2.req.op = first
       & s2.req.row = c.row & (s1.req.row = c.row) = same_row
       & s2.req.seq + 1 = s1.req.seq & s1.req.seq + 1 = c.seq;
end;

cover "update, scatter, gather and update to one word in consecutive cycles"
  (at_s0(SCATTER_ADD, SCATTER, GATHER, true) | at_s0(HISTOGRAM, SCATTER, GATHER, true))
  & pending.valid & pending.update & pending.row = s2.req.row & pending.seq + 1 = s2.req.seq;

cover "scatter row 0, scatter row 1, gather row 0 in consecutive cycles"
  at_s0(GATHER, SCATTER, SCATTER, false);

cover "scatter row 0, scatter row 1, scatter-add row 0 in consecutive cycles"
  at_s0(SCATTER_ADD, SCATTER, SCATTER, false);

cover "every result entry held"
  result_count = RESULT_ENTRIES;
