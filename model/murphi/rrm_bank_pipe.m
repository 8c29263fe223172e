const
  ROWS: 2;
  WAYS: 2;
  FINGERPRINTS: 2;
  CLASSES: 2;
  EPOCHS: 4;
  WINDOW: 2;
  CREDITS: 1;
  FORCE_INTERVAL: 4;
  WALK_LIMIT: 12;
  KEYS: 4;

type
  row_t: 0..ROWS-1;
  way_t: 0..WAYS-1;
  fp_t: 0..FINGERPRINTS-1;
  class_t: 1..CLASSES;
  age_t: 0..EPOCHS-1;
  offset_t: 0..1;
  key_t: 0..KEYS;
  slot_t: 0..2*CREDITS-1;
  length_t: 0..2*CREDITS;
  wait_t: 0..FORCE_INTERVAL;
  count_t: 0..WALK_LIMIT;

  -- a way holds its age (current epoch less stored epoch), so states that differ
  -- only by a rotation of the epoch counter are one state
  way_r: record
    valid: boolean;
    fp: fp_t;
    class: class_t;
    age: age_t;
  end;

  bucket_t: array [way_t] of way_r;

  op_t: enum { insert, lookup, sweep };

  entry_r: record
    op: op_t;
    row: row_t;
    fp: fp_t;
    class: class_t;
  end;

  -- late is set when the epoch advanced after the issue; the expected fields
  -- are ghosts taken from the ideal bucket at issue
  read_r: record
    busy: boolean;
    op: op_t;
    row: row_t;
    fp: fp_t;
    class: class_t;
    late: offset_t;
    expect_hit: boolean;
    expect_evict: boolean;
    expect_row: bucket_t;
  end;

  write_r: record
    busy: boolean;
    row: row_t;
    data: bucket_t;
    expect_row: bucket_t;
  end;

var
  ram: array [row_t] of bucket_t;
  queue: array [slot_t] of entry_r;
  queue_length: length_t;
  rd: read_r;
  wb: write_r;
  walk_active: boolean;
  walk_row: row_t;
  walk_count: count_t;
  sweep_wait: wait_t;

  ghost: array [row_t] of bucket_t;

-- way and row helpers, ages taken at the issue epoch

function age(w: way_r; late: offset_t): age_t;
begin
  return (w.age + EPOCHS - late) % EPOCHS;
end;

function same_way(a: way_r; b: way_r): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.fp = b.fp & a.class = b.class & a.age = b.age;
end;

function same_bucket(a: bucket_t; b: bucket_t): boolean;
begin
  for w: way_t do
    if !same_way(a[w], b[w]) then
      return false;
    end;
  end;
  return true;
end;

function bucket_hit(b: bucket_t; f: fp_t; c: class_t; late: offset_t): boolean;
begin
  for w: way_t do
    if b[w].valid then
      if b[w].fp = f & b[w].class = c & age(b[w], late) <= WINDOW then
        return true;
      end;
    end;
  end;
  return false;
end;

-- insert merge: refresh on equal fingerprint and class, else lowest free way, else oldest
function insert_way(b: bucket_t; f: fp_t; c: class_t; late: offset_t): way_t;
var
  best: way_t;
begin
  for w: way_t do
    if b[w].valid then
      if b[w].fp = f & b[w].class = c then
        return w;
      end;
    end;
  end;
  for w: way_t do
    if !b[w].valid then
      return w;
    end;
    if age(b[w], late) = EPOCHS-1 then
      return w;
    end;
  end;
  best := 0;
  for w: way_t do
    if age(b[w], late) > age(b[best], late) then
      best := w;
    end;
  end;
  return best;
end;

function insert_evicts(b: bucket_t; f: fp_t; c: class_t; late: offset_t): boolean;
var
  w: way_t;
begin
  w := insert_way(b, f, c, late);
  if !b[w].valid then
    return false;
  end;
  if b[w].fp = f & b[w].class = c then
    return false;
  end;
  return age(b[w], late) != EPOCHS-1;
end;

function insert_merge(b: bucket_t; f: fp_t; c: class_t; late: offset_t): bucket_t;
var
  r: bucket_t;
  w: way_t;
begin
  r := b;
  w := insert_way(b, f, c, late);
  r[w].valid := true;
  r[w].fp := f;
  r[w].class := c;
  r[w].age := late;
  return r;
end;

function sweep_merge(b: bucket_t; late: offset_t): bucket_t;
var
  r: bucket_t;
begin
  r := b;
  for w: way_t do
    if r[w].valid then
      if age(r[w], late) = EPOCHS-1 then
        undefine r[w];
        r[w].valid := false;
      end;
    end;
  end;
  return r;
end;

function bucket_advance(b: bucket_t): bucket_t;
var
  r: bucket_t;
begin
  r := b;
  for w: way_t do
    if r[w].valid then
      r[w].age := (r[w].age + 1) % EPOCHS;
    end;
  end;
  return r;
end;

-- key table: three keys share row 0 (two of them differ only in class), one is in row 1

function key_row(k: key_t): row_t;
begin
  return k / 3;
end;

function key_fp(k: key_t): fp_t;
begin
  return k / 2 % 2;
end;

function key_class(k: key_t): class_t;
begin
  return k % 2 + 1;
end;

-- queue

function pipe_count(o: op_t): length_t;
var
  n: length_t;
begin
  n := 0;
  for i: slot_t do
    if i < queue_length then
      if queue[i].op = o then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure push(o: op_t; k: key_t);
begin
  queue[queue_length].op := o;
  queue[queue_length].row := key_row(k);
  queue[queue_length].fp := key_fp(k);
  queue[queue_length].class := key_class(k);
  queue_length := queue_length + 1;
end;

procedure pop();
begin
  for i: slot_t do
    if i + 1 < queue_length then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_length := queue_length - 1;
  undefine queue[queue_length];
end;

-- issue conditions, from the state at the start of a cycle

function interlocked(r: row_t): boolean;
begin
  if !rd.busy then
    return false;
  end;
  return rd.op != lookup & rd.row = r;
end;

function sweep_forced(): boolean;
begin
  if !walk_active then
    return false;
  end;
  return sweep_wait >= FORCE_INTERVAL - 1;
end;

function head_ready(): boolean;
begin
  if queue_length = 0 then
    return false;
  end;
  return queue[0].op = lookup | !interlocked(queue[0].row);
end;

function spare_slot(): boolean;
begin
  if wb.busy | !walk_active then
    return false;
  end;
  return !sweep_forced() & !head_ready() & !interlocked(walk_row);
end;

-- issue

procedure issue_sweep();
begin
  ghost[walk_row] := sweep_merge(ghost[walk_row], 0);

  rd.busy := true;
  rd.op := sweep;
  rd.row := walk_row;
  undefine rd.fp;
  undefine rd.class;
  rd.late := 0;
  undefine rd.expect_hit;
  undefine rd.expect_evict;
  rd.expect_row := ghost[walk_row];

  if walk_row = ROWS-1 then
    walk_active := false;
    undefine walk_row;
    undefine walk_count;
    undefine sweep_wait;
  else
    walk_row := walk_row + 1;
    sweep_wait := 0;
  end;
end;

procedure issue_head();
var
  e: entry_r;
begin
  e := queue[0];
  pop();

  rd.busy := true;
  rd.op := e.op;
  rd.row := e.row;
  rd.fp := e.fp;
  rd.class := e.class;
  rd.late := 0;

  if e.op = lookup then
    rd.expect_hit := bucket_hit(ghost[e.row], e.fp, e.class, 0);
    undefine rd.expect_evict;
    undefine rd.expect_row;
  else
    undefine rd.expect_hit;
    rd.expect_evict := insert_evicts(ghost[e.row], e.fp, e.class, 0);
    ghost[e.row] := insert_merge(ghost[e.row], e.fp, e.class, 0);
    rd.expect_row := ghost[e.row];
  end;
end;

-- one bank cycle

procedure cycle(insert_key: key_t; lookup_key: key_t; advance: boolean; use_spare: boolean);
var
  data: bucket_t;
  next_wb: write_r;
  swept: boolean;
begin
  -- read register: the array has not been written since the read
  undefine next_wb;
  next_wb.busy := false;
  if rd.busy then
    data := ram[rd.row];
    if rd.op = lookup then
      if wb.busy & wb.row = rd.row then
        data := wb.data;
      end;
      assert bucket_hit(data, rd.fp, rd.class, rd.late) = rd.expect_hit "lookup result differs from acceptance order";
    else
      next_wb.busy := true;
      next_wb.row := rd.row;
      next_wb.expect_row := rd.expect_row;
      if rd.op = insert then
        assert insert_evicts(data, rd.fp, rd.class, rd.late) = rd.expect_evict "replacement differs from acceptance order";
        next_wb.data := insert_merge(data, rd.fp, rd.class, rd.late);
      else
        next_wb.data := sweep_merge(data, rd.late);
      end;
    end;
  end;

  -- write-back of the access read two cycles ago
  if wb.busy then
    ram[wb.row] := wb.data;
    assert same_bucket(wb.data, wb.expect_row) "written row differs from the ideal bucket";
  end;

  -- issue: write-back, forced sweep, queue head, spare sweep
  swept := false;
  if wb.busy then
    undefine rd;
    rd.busy := false;
  elsif sweep_forced() then
    if !interlocked(walk_row) then
      issue_sweep();
      swept := true;
    else
      undefine rd;
      rd.busy := false;
    end;
  elsif head_ready() then
    issue_head();
  elsif use_spare then
    issue_sweep();
    swept := true;
  else
    undefine rd;
    rd.busy := false;
  end;
  if walk_active & !swept then
    if sweep_wait < FORCE_INTERVAL then
      sweep_wait := sweep_wait + 1;
    end;
  end;

  wb := next_wb;

  -- arrivals, insert ahead of lookup
  if insert_key != KEYS then
    push(insert, insert_key);
  end;
  if lookup_key != KEYS then
    push(lookup, lookup_key);
  end;

  -- epoch advance restarts the walk
  if advance then
    for r: row_t do
      for w: way_t do
        if ghost[r][w].valid then
          assert ghost[r][w].age != EPOCHS-1 "a way of the oldest age was not cleared before the advance";
        end;
      end;
      ram[r] := bucket_advance(ram[r]);
      ghost[r] := bucket_advance(ghost[r]);
    end;
    if wb.busy then
      wb.data := bucket_advance(wb.data);
      wb.expect_row := bucket_advance(wb.expect_row);
    end;
    if rd.busy then
      rd.late := 1;
      if rd.op != lookup then
        rd.expect_row := bucket_advance(rd.expect_row);
      end;
    end;
    walk_active := true;
    walk_row := 0;
    walk_count := 0;
    sweep_wait := 0;
  elsif walk_active then
    if walk_count < WALK_LIMIT then
      walk_count := walk_count + 1;
    end;
  end;
end;

startstate "reset"
begin
  for r: row_t do
    for w: way_t do
      undefine ram[r][w];
      ram[r][w].valid := false;
      undefine ghost[r][w];
      ghost[r][w].valid := false;
    end;
  end;
  undefine queue;
  queue_length := 0;
  undefine rd;
  rd.busy := false;
  undefine wb;
  wb.busy := false;
  walk_active := false;
  undefine walk_row;
  undefine walk_count;
  undefine sweep_wait;
end;

-- An epoch may end as soon as its walk is done, which covers every epoch length
-- that a walk fits in. An overrunning walk fails the invariant below, and the
-- advance is still allowed then so that the wrap can be seen. A spare slot may
-- go unused, which covers every sweep interval.
ruleset insert_key: key_t; lookup_key: key_t; advance: boolean; use_spare: boolean do
  rule "cycle"
    (insert_key = KEYS | pipe_count(insert) < CREDITS) &
    (lookup_key = KEYS | pipe_count(lookup) < CREDITS) &
    (!advance | !walk_active | walk_count = WALK_LIMIT) &
    (!use_spare | spare_slot())
  ==>
    cycle(insert_key, lookup_key, advance, use_spare);
  end;
end;

invariant "walk ends within its limit"
  walk_active -> walk_count < WALK_LIMIT;

function row_in_flight(r: row_t): boolean;
begin
  if wb.busy then
    if wb.row = r then
      return true;
    end;
  end;
  if rd.busy then
    return rd.op != lookup & rd.row = r;
  end;
  return false;
end;

invariant "rows at rest equal the ideal bucket"
  forall r: row_t do
    row_in_flight(r) | same_bucket(ram[r], ghost[r])
  end;

invariant "queue within credits"
  pipe_count(insert) <= CREDITS & pipe_count(lookup) <= CREDITS;

liveness "bank drains"
  queue_length = 0 & !rd.busy & !wb.busy;

liveness "walk ends"
  !walk_active;
