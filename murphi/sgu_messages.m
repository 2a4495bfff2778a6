-- SIZES
const
  VECTORS: 3;                 -- vectors accepted in one run
  LANES: 2;
  BANKS: 2;                   -- one word per bank
  BANK_QUEUE_DEPTH: 2;
  PIPELINE_DEPTH: 2;          -- requests between queue head and response
  RETURN_ENTRIES: 2;
  REQUEST_QUEUE_DEPTH: 1;
  RESPONSE_DEPTH: 4;          -- RETURN_ENTRIES * LANES
  MAX_VALUE: 7;               -- data wraps modulo 8

type
  lane_t: 0..LANES-1;
  bank_t: scalarset(BANKS);
  tag_t: 0..RETURN_ENTRIES-1;
  seq_t: 0..VECTORS-1;
  count_t: 0..VECTORS;
  value_t: 0..MAX_VALUE;
  credit_t: 0..BANK_QUEUE_DEPTH;
  op_t: enum {GATHER, SCATTER, SCATTER_ADD};

  vector_t: record
    op: op_t;
    seq: seq_t;
    enabled: array [lane_t] of boolean;     -- after the same-word mask
    data: array [lane_t] of value_t;        -- 2 * seq + lane + 1, unique in a run
    bank: array [lane_t] of bank_t;         -- undefined for a disabled lane
    expect: array [lane_t] of value_t;      -- sequential model, gathers only
    issued: array [lane_t] of boolean;
    tag: tag_t;                             -- undefined until allocated
  end;

  slot_request_t: record
    op: op_t;
    data: value_t;
    lane: lane_t;
    tag: tag_t;                             -- gathers only
  end;

  response_t: record
    tag: tag_t;
    lane: lane_t;
    data: value_t;
  end;

  entry_t: record
    allocated: boolean;
    seq: seq_t;
    done: array [lane_t] of boolean;
    data: array [lane_t] of value_t;
    expect: array [lane_t] of value_t;
  end;

  request_fifo_t: record
    count: 0..BANK_QUEUE_DEPTH;
    slot: array [0..BANK_QUEUE_DEPTH-1] of slot_request_t;
  end;

  pipeline_t: record
    count: 0..PIPELINE_DEPTH;
    slot: array [0..PIPELINE_DEPTH-1] of slot_request_t;
  end;

  response_channel_t: record
    count: 0..RESPONSE_DEPTH;
    slot: array [0..RESPONSE_DEPTH-1] of response_t;
  end;

var
  -- TOP
  accepted: count_t;
  requests: array [0..REQUEST_QUEUE_DEPTH-1] of vector_t;
  request_count: 0..REQUEST_QUEUE_DEPTH;
  credit: array [bank_t] of credit_t;
  entries: array [tag_t] of entry_t;
  order: array [tag_t] of tag_t;            -- allocated tags, oldest first
  order_count: 0..RETURN_ENTRIES;
  retired: seq_t;                           -- last vector returned

  -- MESSAGES
  link: array [bank_t] of request_fifo_t;           -- issue to bank queue
  credit_return: array [bank_t] of credit_t;
  response: array [bank_t] of response_channel_t;

  -- BANKS
  bank_queue: array [bank_t] of request_fifo_t;
  pipeline: array [bank_t] of pipeline_t;
  memory: array [bank_t] of value_t;

  -- SEQUENTIAL MODEL
  reference: array [bank_t] of value_t;

-- FUNCTIONS
function finished(): boolean;
begin
  return accepted = VECTORS & request_count = 0 & order_count = 0
       & forall b: bank_t do
           link[b].count = 0 & bank_queue[b].count = 0 & pipeline[b].count = 0
           & response[b].count = 0 & credit_return[b] = 0
         end;
end;

function free_entry(): boolean;
begin
  return exists t: tag_t do !entries[t].allocated end;
end;

procedure free(var e: entry_t);
begin
  e.allocated := false;
  undefine e.seq;
  undefine e.done;
  undefine e.data;
  undefine e.expect;
end;

-- RESET
startstate "reset"
begin
  accepted := 0;
  undefine requests;
  request_count := 0;
  for t: tag_t do
    free(entries[t]);
  end;
  undefine order;
  order_count := 0;
  undefine retired;
  for b: bank_t do
    credit[b] := BANK_QUEUE_DEPTH;
    link[b].count := 0;
    undefine link[b].slot;
    credit_return[b] := 0;
    response[b].count := 0;
    undefine response[b].slot;
    bank_queue[b].count := 0;
    undefine bank_queue[b].slot;
    pipeline[b].count := 0;
    undefine pipeline[b].slot;
    memory[b] := 0;
    reference[b] := 0;
  end;
end;

-- REQUEST PORT
-- The sequential model applies every vector when it is accepted, lane by
-- lane, so the expected gather values follow request order.
ruleset op: op_t; enable0: boolean; bank0: bank_t; enable1: boolean; bank1: bank_t do
rule "accept vector"
  accepted < VECTORS
  & request_count < REQUEST_QUEUE_DEPTH
==>
var v: vector_t;
begin
  v.op := op;
  v.seq := accepted;
  v.enabled[0] := enable0;
  v.enabled[1] := enable1;
  v.bank[0] := bank0;
  v.bank[1] := bank1;
  for l: lane_t do
    v.data[l] := 2 * accepted + l + 1;
  end;

  -- same-word mask for plain scatters
  if op = SCATTER & enable0 & enable1 & bank0 = bank1 then
    v.enabled[0] := false;
  end;

  for l: lane_t do
    v.issued[l] := !v.enabled[l];
    if !v.enabled[l] then
      undefine v.bank[l];
      v.expect[l] := 0;
    elsif op = GATHER then
      v.expect[l] := reference[v.bank[l]];
    elsif op = SCATTER then
      reference[v.bank[l]] := v.data[l];
      undefine v.expect[l];
    else
      reference[v.bank[l]] := (reference[v.bank[l]] + v.data[l]) % (MAX_VALUE + 1);
      undefine v.expect[l];
    end;
  end;
  undefine v.tag;

  requests[request_count] := v;
  request_count := request_count + 1;
  accepted := accepted + 1;
end;
end;

-- ISSUE
-- A gather takes a return entry before its first lane issues and waits at
-- the head while none is free.
rule "allocate return entry"
  request_count > 0 & requests[0].op = GATHER & isundefined(requests[0].tag) & free_entry()
==>
var t: tag_t;
begin
  t := 0;
  while entries[t].allocated do
    t := t + 1;
  end;
  entries[t].allocated := true;
  entries[t].seq := requests[0].seq;
  for l: lane_t do
    entries[t].done[l] := !requests[0].enabled[l];
    entries[t].expect[l] := requests[0].expect[l];
    if requests[0].enabled[l] then
      undefine entries[t].data[l];
    else
      entries[t].data[l] := 0;
    end;
  end;
  requests[0].tag := t;
  order[order_count] := t;
  order_count := order_count + 1;
end;

-- Lanes of one vector may reach a bank in any order, since slot
-- arbitration and credits decide the cycle in which each lane issues.
ruleset l: lane_t do
rule "issue lane"
  request_count > 0
  & !requests[0].issued[l]
  & credit[requests[0].bank[l]] > 0
  & (requests[0].op = GATHER -> !isundefined(requests[0].tag))
==>
var
  b: bank_t;
  m: slot_request_t;
begin
  b := requests[0].bank[l];
  m.op := requests[0].op;
  m.data := requests[0].data[l];
  m.lane := l;
  if requests[0].op = GATHER then
    m.tag := requests[0].tag;
  else
    undefine m.tag;
  end;
  credit[b] := credit[b] - 1;
  assert link[b].count < BANK_QUEUE_DEPTH "issue without a bank queue entry";
  link[b].slot[link[b].count] := m;
  link[b].count := link[b].count + 1;
  requests[0].issued[l] := true;
end;
end;

rule "vector leaves head"
  request_count > 0
  & (forall l: lane_t do requests[0].issued[l] end)
  & (requests[0].op = GATHER -> !isundefined(requests[0].tag))
==>
begin
  for i := 0 to REQUEST_QUEUE_DEPTH - 1 do
    if i < request_count - 1 then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[request_count - 1];
  request_count := request_count - 1;
end;

-- BANK
ruleset b: bank_t do
rule "bank queue push"
  link[b].count > 0
==>
begin
  if bank_queue[b].count = BANK_QUEUE_DEPTH then
    error "slot request for a full bank queue";
  end;
  bank_queue[b].slot[bank_queue[b].count] := link[b].slot[0];
  bank_queue[b].count := bank_queue[b].count + 1;
  for i := 0 to BANK_QUEUE_DEPTH - 1 do
    if i < link[b].count - 1 then
      link[b].slot[i] := link[b].slot[i + 1];
    end;
  end;
  undefine link[b].slot[link[b].count - 1];
  link[b].count := link[b].count - 1;
end;

-- Entering the pipeline frees the queue entry and returns its credit.
rule "bank pipeline entry"
  bank_queue[b].count > 0 & pipeline[b].count < PIPELINE_DEPTH
==>
begin
  pipeline[b].slot[pipeline[b].count] := bank_queue[b].slot[0];
  pipeline[b].count := pipeline[b].count + 1;
  for i := 0 to BANK_QUEUE_DEPTH - 1 do
    if i < bank_queue[b].count - 1 then
      bank_queue[b].slot[i] := bank_queue[b].slot[i + 1];
    end;
  end;
  undefine bank_queue[b].slot[bank_queue[b].count - 1];
  bank_queue[b].count := bank_queue[b].count - 1;
  credit_return[b] := credit_return[b] + 1;
end;

-- The pipeline applies requests one at a time in queue order. Its own
-- forwarding is checked cycle by cycle in the bank pipeline model.
rule "bank pipeline result"
  pipeline[b].count > 0
==>
var
  m: slot_request_t;
  r: response_t;
begin
  m := pipeline[b].slot[0];
  if m.op = GATHER then
    if response[b].count = RESPONSE_DEPTH then
      error "gather result with no room on the return path";
    end;
    r.tag := m.tag;
    r.lane := m.lane;
    r.data := memory[b];
    response[b].slot[response[b].count] := r;
    response[b].count := response[b].count + 1;
  elsif m.op = SCATTER then
    memory[b] := m.data;
  else
    memory[b] := (memory[b] + m.data) % (MAX_VALUE + 1);
  end;
  for i := 0 to PIPELINE_DEPTH - 1 do
    if i < pipeline[b].count - 1 then
      pipeline[b].slot[i] := pipeline[b].slot[i + 1];
    end;
  end;
  undefine pipeline[b].slot[pipeline[b].count - 1];
  pipeline[b].count := pipeline[b].count - 1;
end;

-- CREDIT AND RETURN CAPTURE AT THE TOP
rule "credit capture"
  credit_return[b] > 0
==>
begin
  if credit[b] = BANK_QUEUE_DEPTH then
    error "credit return with no credit outstanding";
  end;
  credit[b] := credit[b] + 1;
  credit_return[b] := credit_return[b] - 1;
end;

rule "return capture"
  response[b].count > 0
==>
var r: response_t;
begin
  r := response[b].slot[0];
  if !entries[r.tag].allocated then
    error "return for a free tag";
  end;
  if entries[r.tag].done[r.lane] then
    error "return for a lane that is not expected";
  end;
  entries[r.tag].data[r.lane] := r.data;
  entries[r.tag].done[r.lane] := true;
  for i := 0 to RESPONSE_DEPTH - 1 do
    if i < response[b].count - 1 then
      response[b].slot[i] := response[b].slot[i + 1];
    end;
  end;
  undefine response[b].slot[response[b].count - 1];
  response[b].count := response[b].count - 1;
end;
end;

-- RETURN PORT
rule "retire"
  order_count > 0 & (forall l: lane_t do entries[order[0]].done[l] end)
==>
var t: tag_t;
begin
  t := order[0];
  for l: lane_t do
    assert entries[t].data[l] = entries[t].expect[l] "gather data differs from the sequential model";
  end;
  assert isundefined(retired) | retired < entries[t].seq "gather returned out of order";
  retired := entries[t].seq;
  free(entries[t]);
  for i := 0 to RETURN_ENTRIES - 1 do
    if i < order_count - 1 then
      order[i] := order[i + 1];
    end;
  end;
  undefine order[order_count - 1];
  order_count := order_count - 1;
end;

-- Every other rule moves a request, credit or return forward and none moves
-- one back, so the state graph has no cycle. A state with no enabled rule
-- short of this one is a deadlock, and the run checks that every vector
-- completes without a separate liveness property.
rule "drained"
  finished()
==>
begin
end;

-- PROPERTIES
invariant "bank queue entries are conserved"
  forall b: bank_t do
    credit[b] + link[b].count + bank_queue[b].count + credit_return[b] = BANK_QUEUE_DEPTH
  end;

invariant "allocated return entries are exactly the ordered tags"
  forall t: tag_t do
    entries[t].allocated = exists i: tag_t do i < order_count & order[i] = t end
  end;

invariant "memory equals the sequential model when drained"
  finished() -> forall b: bank_t do memory[b] = reference[b] end;

cover "two vectors meet on one word"
  exists b: bank_t do pipeline[b].count = 2 & bank_queue[b].count > 0 end;
