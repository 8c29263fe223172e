const
  BANKS: 2;
  CREDITS: 3;
  READY_MIN: 2;
  SLOTS: 3;
  RESULTS: 3;

type
  bank_t: 0..BANKS-1;
  pipe_t: enum { egress, ingress };
  credit_t: 0..CREDITS;
  tag_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;

  -- bank BANKS means no key, BANKS+1 an ingress key whose class is not protected
  choice_t: 0..BANKS+1;

  -- a key between the port and the hash output, not yet charged
  stage_r: record
    busy: boolean;
    bypass: boolean;
    bank: bank_t;
  end;

  entry_r: record
    pipe: pipe_t;
    tag: tag_t;
  end;

  queue_t: record
    entries: array [0..2*CREDITS-1] of entry_r;
    length: 0..2*CREDITS;
  end;

  slot_t: enum { free, waiting, done };

var
  -- top
  stage: array [pipe_t] of stage_r;
  ready: array [pipe_t] of boolean;
  credits: array [bank_t] of array [pipe_t] of credit_t;
  rob: array [tag_t] of slot_t;
  rob_head: tag_t;
  rob_count: slot_count_t;

  -- shard
  queue: array [bank_t] of queue_t;
  results: record
    tags: array [0..RESULTS-1] of tag_t;
    length: 0..RESULTS;
  end;

  -- shard to top, one counter of credit pulses in flight per bank and pipe
  returns: array [bank_t] of array [pipe_t] of credit_t;

-- counting helpers

function share(b: bank_t; p: pipe_t): 0..2*CREDITS;
var
  n: 0..2*CREDITS;
begin
  n := 0;
  for i: 0..2*CREDITS-1 do
    if i < queue[b].length then
      if queue[b].entries[i].pipe = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function copies(t: tag_t): 0..SLOTS*2;
var
  n: 0..SLOTS*2;
begin
  n := 0;
  for b: bank_t do
    for i: 0..2*CREDITS-1 do
      if i < queue[b].length then
        if queue[b].entries[i].pipe = ingress then
          if queue[b].entries[i].tag = t then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  for i: 0..RESULTS-1 do
    if i < results.length then
      if results.tags[i] = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function pipe_ready(p: pipe_t): boolean;
begin
  for b: bank_t do
    if credits[b][p] < READY_MIN then
      return false;
    end;
  end;
  if p = ingress then
    return SLOTS - rob_count >= READY_MIN;
  end;
  return true;
end;

function drained(): boolean;
begin
  for p: pipe_t do
    if stage[p].busy then
      return false;
    end;
    for b: bank_t do
      if returns[b][p] != 0 | credits[b][p] != CREDITS then
        return false;
      end;
    end;
  end;
  for b: bank_t do
    if queue[b].length != 0 then
      return false;
    end;
  end;
  return results.length = 0 & rob_count = 0;
end;

-- top cycle: hash output charges a credit, the port stage moves on, ready is registered

procedure charge(p: pipe_t);
var
  t: tag_t;
  b: bank_t;
begin
  if p = ingress then
    assert rob_count < SLOTS "ingress key reached the reorder buffer with no free slot";
    t := (rob_head + rob_count) % SLOTS;
    rob_count := rob_count + 1;
    if stage[p].bypass then
      rob[t] := done;
      return;
    end;
    rob[t] := waiting;
  end;
  b := stage[p].bank;
  assert credits[b][p] > 0 "key reached the hash output with no credit for its bank";
  credits[b][p] := credits[b][p] - 1;

  -- the path to the bank queue is a fixed pipeline that never holds a key back
  if share(b, p) = CREDITS then
    error "request arrives at a bank whose share of the queue is full";
  end;
  queue[b].entries[queue[b].length].pipe := p;
  if p = ingress then
    queue[b].entries[queue[b].length].tag := t;
  end;
  queue[b].length := queue[b].length + 1;
end;

procedure top_cycle(choice: array [pipe_t] of choice_t);
begin
  for p: pipe_t do
    if stage[p].busy then
      charge(p);
    end;
    undefine stage[p];
    stage[p].busy := false;
    if ready[p] & choice[p] != BANKS then
      stage[p].busy := true;
      if choice[p] = BANKS+1 then
        stage[p].bypass := true;
      else
        stage[p].bypass := false;
        stage[p].bank := choice[p];
      end;
    end;
    ready[p] := pipe_ready(p);
  end;
end;

startstate "reset"
begin
  undefine stage;
  undefine queue;
  undefine results;
  for p: pipe_t do
    stage[p].busy := false;
    ready[p] := true;
  end;
  for b: bank_t do
    queue[b].length := 0;
    for p: pipe_t do
      credits[b][p] := CREDITS;
      returns[b][p] := 0;
    end;
  end;
  for t: tag_t do
    rob[t] := free;
  end;
  rob_head := 0;
  rob_count := 0;
  results.length := 0;
end;

-- top

ruleset egress_choice: choice_t; ingress_choice: choice_t do
  rule "top cycle"
    egress_choice != BANKS+1
  ==>
  var
    choice: array [pipe_t] of choice_t;
  begin
    choice[egress] := egress_choice;
    choice[ingress] := ingress_choice;
    top_cycle(choice);
  end;
end;

rule "verdict leaves"
  rob_count > 0 & rob[rob_head] = done
==>
  rob[rob_head] := free;
  rob_head := (rob_head + 1) % SLOTS;
  rob_count := rob_count - 1;
end;

ruleset b: bank_t; p: pipe_t do
  rule "credit arrives"
    returns[b][p] > 0 & credits[b][p] < CREDITS
  ==>
    returns[b][p] := returns[b][p] - 1;
    credits[b][p] := credits[b][p] + 1;
  end;

  rule "credit arrives at a full counter"
    returns[b][p] > 0 & credits[b][p] = CREDITS
  ==>
    error "credit returned to a full counter";
  end;
end;

rule "result arrives"
  results.length > 0 & rob[results.tags[0]] = waiting
==>
  rob[results.tags[0]] := done;
  for i: 0..RESULTS-2 do
    if i + 1 < results.length then
      results.tags[i] := results.tags[i + 1];
    end;
  end;
  results.length := results.length - 1;
  undefine results.tags[results.length];
end;

rule "result arrives for a slot not waiting"
  results.length > 0 & rob[results.tags[0]] != waiting
==>
  error "result for a reorder slot that has no lookup in flight";
end;

-- shard

ruleset b: bank_t do
  rule "bank serves its head"
    queue[b].length > 0
  ==>
  var
    e: entry_r;
  begin
    e := queue[b].entries[0];
    for i: 0..2*CREDITS-2 do
      if i + 1 < queue[b].length then
        queue[b].entries[i] := queue[b].entries[i + 1];
      end;
    end;
    queue[b].length := queue[b].length - 1;
    undefine queue[b].entries[queue[b].length];

    if e.pipe = ingress then
      if results.length = RESULTS then
        error "result buffer full";
      end;
      results.tags[results.length] := e.tag;
      results.length := results.length + 1;
    end;
    if returns[b][e.pipe] = CREDITS then
      error "credit pulse with no entry to return";
    end;
    returns[b][e.pipe] := returns[b][e.pipe] + 1;
  end;
end;

-- properties

invariant "credits conserved"
  forall b: bank_t do forall p: pipe_t do
    credits[b][p] + share(b, p) + returns[b][p] = CREDITS
  end end;

invariant "one copy of every lookup in flight"
  forall t: tag_t do
    (rob[t] = waiting -> copies(t) = 1) & (rob[t] != waiting -> copies(t) = 0)
  end;

liveness "everything drains"
  drained();
