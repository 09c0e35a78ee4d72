-- Tile update-buffer pipeline

const
  -- sizes
  LANES : 2;
  QUEUE_DEPTH : 1;
  ENTRIES : 2;
  VERTICES : 2;
  VISITS : 3;
  MAX_DEGREE : 2;
  VALUE_MAX : 3;
  SUM_BASE : 1;
  ADDEND : 1;

  -- pipeline rules, each cleared by one variant to show its counterexample
  PRE_REDUCE : true;
  FORWARD_BOTH_LANES : true;
  COUNT_AT_ACCUMULATE : true;
  WAIT_FOR_OLD : true;
  SATURATE : true;

type
  LaneId : 0..LANES-1;
  SlotId : 0..QUEUE_DEPTH-1;
  EntryId : 0..ENTRIES-1;
  VertexId : scalarset(VERTICES);
  VisitId : 0..VISITS-1;
  VisitCount : 0..VISITS;
  Degree : 0..MAX_DEGREE;
  Value : 0..VALUE_MAX;
  Kernel : enum { MIN, ADD };

  -- gather-queue entry, reserved at issue and filled by its response
  QueueEntry : record
    valid : boolean;
    ready : boolean;
    vertex : VertexId;
    value : Value;
    visit : VisitId;
  end;

  -- select and addend stage output
  Selected : record
    valid : boolean;
    vertex : VertexId;
    value : Value;
    visit : VisitId;
  end;

  -- lookup and pre-reduce stage outputs
  Update : record
    valid : boolean;
    entry : EntryId;
    value : Value;
    merged : 1..2;
    operand : Value;
  end;

  -- accumulate result kept for the forward
  Result : record
    valid : boolean;
    entry : EntryId;
    value : Value;
  end;

  BufferEntry : record
    valid : boolean;
    vertex : VertexId;
    old : Value;
    old_valid : boolean;
    acc : Value;
    count : 0..MAX_DEGREE;
    last : boolean;
    -- reference values, not hardware
    visit : VisitId;
    degree : Degree;
    expected : Value;
    merged : 0..MAX_DEGREE + 1;
  end;

  OldRead : record
    valid : boolean;
    visit : VisitId;
  end;

  Buffer : array [EntryId] of BufferEntry;
  Queues : array [LaneId] of array [SlotId] of QueueEntry;

var
  kernel : Kernel;

  -- access unit
  next_visit : VisitCount;
  issuing : boolean;
  issue_entry : EntryId;
  gathers_left : Degree;
  next_lane : LaneId;

  -- lanes and buffer
  queue : Queues;
  selected : array [LaneId] of Selected;
  looked_up : array [LaneId] of Update;
  reduced : array [LaneId] of Update;
  result : array [LaneId] of Result;
  buffer : Buffer;
  old_read : array [EntryId] of OldRead;


-- Kernel arithmetic

function identity() : Value;
begin
  return (kernel = MIN ? VALUE_MAX : 0);
end;

function reduce(a : Value; b : Value) : Value;
begin
  if kernel = MIN then
    return (a < b ? a : b);
  end;
  return (a + b) % (VALUE_MAX + 1);
end;

function add_addend(g : Value) : Value;
begin
  if kernel = ADD then
    return g;
  end;
  if SATURATE & g + ADDEND > VALUE_MAX then
    return VALUE_MAX;
  end;
  return (g + ADDEND) % (VALUE_MAX + 1);
end;

function saturated(g : Value) : Value;
begin
  if kernel = ADD then
    return g;
  end;
  return (g + ADDEND > VALUE_MAX ? VALUE_MAX : g + ADDEND);
end;


-- Buffer functions

function holds(v : VertexId) : boolean;
begin
  return exists e : EntryId do buffer[e].valid & buffer[e].vertex = v end;
end;

function match(b : Buffer; v : VertexId; visit : VisitId) : EntryId;
var found : boolean;
    hit : EntryId;
begin
  found := false;
  for e : EntryId do
    if b[e].valid & b[e].vertex = v then
      assert !found "vertex held by two entries";
      found := true;
      hit := e;
    end;
  end;
  assert found "update for a vertex without an entry";
  assert b[hit].visit = visit "update landed in another visit of its vertex";
  return hit;
end;

function ready_to_write(x : BufferEntry) : boolean;
begin
  return x.valid & x.count = 0 & x.last
       & (x.old_valid | (!WAIT_FOR_OLD & x.acc = identity()));
end;

function idle() : boolean;
begin
  return next_visit = VISITS & !issuing
       & forall e : EntryId do !buffer[e].valid end
       & forall l : LaneId do !selected[l].valid & !looked_up[l].valid & !reduced[l].valid end;
end;

function can_allocate() : boolean;
begin
  return !issuing & next_visit < VISITS & exists e : EntryId do !buffer[e].valid end;
end;

procedure clear_entry(e : EntryId);
begin
  buffer[e].valid := false;
  undefine buffer[e].vertex;
  undefine buffer[e].old;
  undefine buffer[e].old_valid;
  undefine buffer[e].acc;
  undefine buffer[e].count;
  undefine buffer[e].last;
  undefine buffer[e].visit;
  undefine buffer[e].degree;
  undefine buffer[e].expected;
  undefine buffer[e].merged;
end;

procedure clear_update(var u : Update);
begin
  u.valid := false;
  undefine u.entry;
  undefine u.value;
  undefine u.merged;
  undefine u.operand;
end;

procedure clear_selected(var s : Selected);
begin
  s.valid := false;
  undefine s.vertex;
  undefine s.value;
  undefine s.visit;
end;

procedure clear_result(var r : Result);
begin
  r.valid := false;
  undefine r.entry;
  undefine r.value;
end;

procedure clear_slot(var q : QueueEntry);
begin
  q.valid := false;
  undefine q.ready;
  undefine q.vertex;
  undefine q.value;
  undefine q.visit;
end;

procedure start_chunk();
begin
  next_visit := 0;
  issuing := false;
  undefine issue_entry;
  undefine gathers_left;
  next_lane := 0;
  for l : LaneId do
    for s : SlotId do
      clear_slot(queue[l][s]);
    end;
    clear_selected(selected[l]);
    clear_update(looked_up[l]);
    clear_update(reduced[l]);
    clear_result(result[l]);
  end;
  for e : EntryId do
    clear_entry(e);
    old_read[e].valid := false;
    undefine old_read[e].visit;
  end;
end;


-- One clock cycle of every stage

procedure edge(var now : Buffer; var queued : Queues; var port_busy : boolean);
var next_selected : array [LaneId] of Selected;
    next_looked_up : array [LaneId] of Update;
    next_reduced : array [LaneId] of Update;
    next_result : array [LaneId] of Result;
    operand : Value;
    sum : Value;
    e : EntryId;
    k : EntryId;
    written : Value;
    taken : boolean;
begin
  -- every stage reads the registers as they were before this edge
  now := buffer;
  queued := queue;

  -- accumulate, forwarding last cycle's results
  for l : LaneId do
    clear_result(next_result[l]);
    if reduced[l].valid then
      e := reduced[l].entry;
      operand := reduced[l].operand;
      for m : LaneId do
        if result[m].valid & result[m].entry = e & (m = l | FORWARD_BOTH_LANES) then
          operand := result[m].value;
        end;
      end;
      sum := reduce(operand, reduced[l].value);
      buffer[e].acc := sum;
      buffer[e].merged := buffer[e].merged + reduced[l].merged;
      if COUNT_AT_ACCUMULATE then
        buffer[e].count := buffer[e].count - reduced[l].merged;
      end;
      next_result[l].valid := true;
      next_result[l].entry := e;
      next_result[l].value := sum;
    end;
  end;

  -- pre-reduce two lanes on one vertex, then fetch the operand
  for l : LaneId do
    next_reduced[l] := looked_up[l];
  end;
  if PRE_REDUCE & looked_up[0].valid & looked_up[1].valid then
    if looked_up[0].entry = looked_up[1].entry then
      next_reduced[0].value := reduce(looked_up[0].value, looked_up[1].value);
      next_reduced[0].merged := 2;
      clear_update(next_reduced[1]);
    end;
  end;
  for l : LaneId do
    if next_reduced[l].valid then
      next_reduced[l].operand := now[next_reduced[l].entry].acc;
    end;
  end;

  -- look up the vertex in every entry
  for l : LaneId do
    clear_update(next_looked_up[l]);
    if selected[l].valid then
      next_looked_up[l].valid := true;
      next_looked_up[l].entry := match(now, selected[l].vertex, selected[l].visit);
      next_looked_up[l].value := selected[l].value;
      next_looked_up[l].merged := 1;
    end;
  end;

  -- select the oldest ready gather and add its addend
  for l : LaneId do
    clear_selected(next_selected[l]);
    taken := false;
    for s : SlotId do
      if !taken & queued[l][s].valid then
        if queued[l][s].ready then
          next_selected[l].valid := true;
          next_selected[l].vertex := queued[l][s].vertex;
          next_selected[l].value := add_addend(queued[l][s].value);
          next_selected[l].visit := queued[l][s].visit;
          if !COUNT_AT_ACCUMULATE then
            k := match(now, queued[l][s].vertex, queued[l][s].visit);
            buffer[k].count := buffer[k].count - 1;
          end;
          for r : SlotId do
            if r >= s & r < QUEUE_DEPTH - 1 then
              queue[l][r] := queued[l][r + 1];
            end;
          end;
          clear_slot(queue[l][QUEUE_DEPTH - 1]);
          taken := true;
        end;
      end;
    end;
  end;

  -- write back one finished entry; the request port goes to write-backs first
  port_busy := false;
  for w : EntryId do
    if !port_busy & ready_to_write(now[w]) then
      assert now[w].merged = now[w].degree "update lost or counted twice";
      if now[w].old_valid then
        written := reduce(now[w].old, now[w].acc);
        assert written = reduce(now[w].old, now[w].expected) "written value is not the reduce of the old value and every gather";
        if kernel = ADD | written != now[w].old then
          port_busy := true;
        end;
      else
        assert now[w].acc = identity() "freed without its old value";
      end;
      clear_entry(w);
    end;
  end;

  -- register every stage
  for l : LaneId do
    selected[l] := next_selected[l];
    looked_up[l] := next_looked_up[l];
    reduced[l] := next_reduced[l];
    result[l] := next_result[l];
  end;
end;


-- Access unit, after the edge: allocate an entry, or issue one gather

procedure allocate(now : Buffer; vertex : VertexId; degree : Degree);
var e : EntryId;
    found : boolean;
begin
  found := false;
  for f : EntryId do
    if !found & !now[f].valid then
      e := f;
      found := true;
    end;
  end;
  assert found "allocation without a free entry";
  buffer[e].valid := true;
  buffer[e].vertex := vertex;
  buffer[e].acc := identity();
  buffer[e].count := 0;
  buffer[e].last := degree = 0;
  buffer[e].visit := next_visit;
  buffer[e].degree := degree;
  buffer[e].expected := identity();
  buffer[e].merged := 0;
  if kernel = ADD then
    buffer[e].old := SUM_BASE;
    buffer[e].old_valid := true;
  else
    buffer[e].old_valid := false;
    assert !old_read[e].valid "old-value READ tag still outstanding";
    old_read[e].valid := true;
    old_read[e].visit := next_visit;
  end;
  next_visit := next_visit + 1;
  if degree > 0 then
    issuing := true;
    issue_entry := e;
    gathers_left := degree;
  end;
end;

procedure issue_gather(now : Buffer; queued : Queues);
var found : boolean;
begin
  if issuing & !queued[next_lane][QUEUE_DEPTH - 1].valid then
    found := false;
    for s : SlotId do
      if !found & !queue[next_lane][s].valid then
        queue[next_lane][s].valid := true;
        queue[next_lane][s].ready := false;
        queue[next_lane][s].vertex := now[issue_entry].vertex;
        queue[next_lane][s].visit := now[issue_entry].visit;
        found := true;
      end;
    end;
    buffer[issue_entry].count := buffer[issue_entry].count + 1;
    next_lane := 1 - next_lane;
    gathers_left := gathers_left - 1;
    if gathers_left = 0 then
      buffer[issue_entry].last := true;
      issuing := false;
      undefine issue_entry;
      undefine gathers_left;
    end;
  end;
end;


-- Start of a chunk, for each kernel

ruleset k : Kernel do
  startstate "chunk start"
    kernel := k;
    start_chunk();
  end;
end;

rule "next chunk"
  idle()
==>
begin
  start_chunk();
end;


-- Responses arrive in any order, between clock edges

ruleset l : LaneId; s : SlotId; g : Value do
  rule "gather response"
    queue[l][s].valid & !queue[l][s].ready
  ==>
  var e : EntryId;
  begin
    queue[l][s].ready := true;
    queue[l][s].value := g;
    e := match(buffer, queue[l][s].vertex, queue[l][s].visit);
    buffer[e].expected := reduce(buffer[e].expected, saturated(g));
  end;
end;

ruleset e : EntryId; o : Value do
  rule "old value response"
    old_read[e].valid
  ==>
  begin
    assert buffer[e].valid & buffer[e].visit = old_read[e].visit "old value landed in another vertex's entry";
    buffer[e].old := o;
    buffer[e].old_valid := true;
    old_read[e].valid := false;
    undefine old_read[e].visit;
  end;
end;


-- Clock edges; the request port goes to a write-back first

rule "clock"
  !idle() & !can_allocate()
==>
var now : Buffer;
    queued : Queues;
    port_busy : boolean;
begin
  edge(now, queued, port_busy);
  if !port_busy then
    issue_gather(now, queued);
  end;
end;

ruleset v : VertexId; d : Degree do
  rule "clock, access unit allocates"
    can_allocate() & !holds(v)
  ==>
  var now : Buffer;
      queued : Queues;
      port_busy : boolean;
  begin
    edge(now, queued, port_busy);
    if !port_busy then
      allocate(now, v, d);
    end;
  end;
end;


-- Ownership

invariant "one entry for each vertex"
  forall e : EntryId do
    forall f : EntryId do
      e != f & buffer[e].valid & buffer[f].valid -> buffer[e].vertex != buffer[f].vertex
    end
  end;

invariant "count matches gathers in flight"
  forall e : EntryId do
    buffer[e].valid & COUNT_AT_ACCUMULATE ->
      buffer[e].count + buffer[e].merged
        = buffer[e].degree - (issuing ? (issue_entry = e ? gathers_left : 0) : 0)
  end;

invariant "an entry waits for its own old value"
  forall e : EntryId do
    old_read[e].valid -> buffer[e].valid & !buffer[e].old_valid
  end;

-- Deadlock

liveness "every visit is written back"
  idle();
