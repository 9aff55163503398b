-- SIZES
const
  CONNS: 3;
  EVENTS: 3;                 -- per connection
  WAYS: 2;                   -- one set shared by all connections
  SLOTS: 3;
  WAITERS: 1;                -- waiter queue depth
  DISPATCH: 2;
  LANE_ENTRIES: 2;

  -- Fault injection for the faults target: 0 runs the rules as specified.
  -- 1 decrements the waiter count at the requeue, 2 wakes from the live head,
  -- 3 issues a wake without room in the waiter queue, 4 dispatches a new event
  -- of a woken waiter on its own lock, 5 treats a lock in HANDOFF as free, 6 wakes only while the
  -- ingress register is empty.
  FAULT: 0;

type
  conn_t: 0..CONNS-1;
  seq_t: 0..EVENTS-1;
  total_t: 0..EVENTS;
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  usage_t: 0..SLOTS+2;
  lock_state_t: enum { HELD, HANDOFF };

  event_t: record
    conn: conn_t;
    seq: seq_t;
  end;

  job_t: record
    ev: event_t;
    way: way_t;
  end;

  lock_t: record
    valid: boolean;
    state: lock_state_t;
    conn: conn_t;
    count: count_t;          -- waiters still in the list
    head: slot_t;
    tail: slot_t;
    wake_pending: boolean;
    wake_slot: slot_t;
    wake_last: boolean;
  end;

  lane_t: record
    valid: boolean;
    job: job_t;
  end;

  read_t: record
    way: way_t;
    slot: slot_t;
    last: boolean;
    data: event_t;
    next: slot_t;
  end;

var
  accepted: array [conn_t] of total_t;
  dispatched: array [conn_t] of total_t;
  reported: array [conn_t] of total_t;

  ingress_valid: boolean;
  ingress: event_t;

  lock: array [way_t] of lock_t;

  payload: array [slot_t] of event_t;
  next: array [slot_t] of slot_t;
  free: array [slot_t] of boolean;

  reads: array [0..WAITERS-1] of read_t;
  reads_count: 0..WAITERS;
  waiters: array [0..WAITERS-1] of job_t;
  waiters_count: 0..WAITERS;
  dispatch: array [0..DISPATCH-1] of job_t;
  dispatch_count: 0..DISPATCH;
  lane: array [0..LANE_ENTRIES-1] of lane_t;

-- HELPERS
function lock_of(c: conn_t): 0..WAYS;
begin
  for w: way_t do
    if lock[w].valid & lock[w].conn = c then
      return w;
    endif;
  end;
  return WAYS;
end;

function outstanding(w: way_t): boolean;
begin
  if lock[w].wake_pending then
    return true;
  endif;
  for r := 0 to WAITERS-1 do
    if r < reads_count & reads[r].way = w then
      return true;
    endif;
  end;
  return false;
end;

procedure free_lock(w: way_t);
begin
  lock[w].valid := false;
  undefine lock[w].state;
  undefine lock[w].conn;
  undefine lock[w].count;
  undefine lock[w].head;
  undefine lock[w].tail;
  undefine lock[w].wake_slot;
  undefine lock[w].wake_last;
end;

procedure push_dispatch(j: job_t);
begin
  assert dispatch_count < DISPATCH "dispatch overflow";
  dispatch[dispatch_count] := j;
  dispatch_count := dispatch_count + 1;
end;

procedure check_dispatch_order(e: event_t);
begin
  assert e.seq = dispatched[e.conn] "dispatch out of acceptance order";
  dispatched[e.conn] := dispatched[e.conn] + 1;
end;

-- Times slot s is held by a list or by a wake not yet in the waiter queue.
function usage(s: slot_t): usage_t;
var
  n: usage_t;
  p: slot_t;
  steps: 0..SLOTS+1;
begin
  n := 0;
  for w: way_t do
    if lock[w].valid then
      steps := lock[w].count;
      if outstanding(w) then
        if lock[w].wake_last then
          if lock[w].wake_slot = s then
            n := n + 1;
          endif;
        else
          -- head still names the woken slot until the pointer returns
          steps := steps + 1;
        endif;
      endif;
      if steps > 0 then
        p := lock[w].head;
        for i := 1 to steps do
          if p = s then
            n := n + 1;
          endif;
          if i < steps then
            if isundefined(next[p]) then
              return SLOTS+2;
            endif;
            p := next[p];
          endif;
        end;
      endif;
    endif;
  end;
  return n;
end;

-- START
startstate "reset"
begin
  for c: conn_t do
    accepted[c] := 0;
    dispatched[c] := 0;
    reported[c] := 0;
  end;
  ingress_valid := false;
  undefine ingress;
  for w: way_t do
    lock[w].wake_pending := false;
    free_lock(w);
  end;
  for s: slot_t do
    free[s] := true;
    undefine payload[s];
    undefine next[s];
  end;
  undefine reads;
  reads_count := 0;
  undefine waiters;
  waiters_count := 0;
  undefine dispatch;
  dispatch_count := 0;
  for i := 0 to LANE_ENTRIES-1 do
    lane[i].valid := false;
    undefine lane[i].job;
  end;
end;

-- EVENT
ruleset c: conn_t do
  rule "event accepted"
    !ingress_valid & accepted[c] < EVENTS
  ==>
  begin
    ingress.conn := c;
    ingress.seq := accepted[c];
    accepted[c] := accepted[c] + 1;
    ingress_valid := true;
  end;
end;

-- NEW EVENT DISPATCHED
ruleset w: way_t do
  rule "new event takes a way"
    ingress_valid & waiters_count = 0 & !lock[w].valid
    & (lock_of(ingress.conn) = WAYS | FAULT = 5 & lock[lock_of(ingress.conn)].state = HANDOFF)
  ==>
  var
    j: job_t;
  begin
    if DISPATCH - dispatch_count > waiters_count + reads_count then
      assert !lock[w].wake_pending "free way with a wake pending";
      lock[w].valid := true;
      lock[w].state := HELD;
      lock[w].conn := ingress.conn;
      lock[w].count := 0;
      check_dispatch_order(ingress);
      j.ev := ingress;
      j.way := w;
      push_dispatch(j);
      ingress_valid := false;
      undefine ingress;
    endif;
  end;
end;

-- PARK
ruleset s: slot_t do
  rule "new event parks"
    ingress_valid & waiters_count = 0 & lock_of(ingress.conn) < WAYS & free[s]
  ==>
  var
    w: way_t;
    j: job_t;
  begin
    w := lock_of(ingress.conn);
    if FAULT = 4 & lock[w].state = HANDOFF & lock[w].count = 0 & dispatch_count < DISPATCH then
      lock[w].state := HELD;
      check_dispatch_order(ingress);
      j.ev := ingress;
      j.way := w;
      push_dispatch(j);
      ingress_valid := false;
      undefine ingress;
      return;
    endif;
    if lock[w].count = 0 then
      lock[w].head := s;
    else
      next[lock[w].tail] := s;
    endif;
    lock[w].tail := s;
    lock[w].count := lock[w].count + 1;
    payload[s] := ingress;
    free[s] := false;
    ingress_valid := false;
    undefine ingress;
  end;
end;

-- REQUEUE
rule "waiter takes the lock"
  waiters_count > 0 & dispatch_count < DISPATCH
==>
var
  j: job_t;
begin
  j := waiters[0];
  if !lock[j.way].valid | lock[j.way].state != HANDOFF | lock[j.way].conn != j.ev.conn then
    error "requeue for a lock not in HANDOFF";
  endif;
  lock[j.way].state := HELD;
  if FAULT = 1 then
    lock[j.way].count := lock[j.way].count - 1;
  endif;
  check_dispatch_order(j.ev);
  push_dispatch(j);
  for i := 1 to WAITERS do
    if i < WAITERS then
      waiters[i-1] := waiters[i];
    endif;
  end;
  waiters_count := waiters_count - 1;
  undefine waiters[waiters_count];
end;

-- LANES
ruleset i: 0..LANE_ENTRIES-1 do
  rule "lane takes an event"
    dispatch_count > 0 & !lane[i].valid
  ==>
  begin
    lane[i].valid := true;
    lane[i].job := dispatch[0];
    for k := 0 to DISPATCH-2 do
      dispatch[k] := dispatch[k+1];
    end;
    dispatch_count := dispatch_count - 1;
    undefine dispatch[dispatch_count];
  end;
end;

-- RELEASE
ruleset i: 0..LANE_ENTRIES-1 do
  rule "write-back releases the lock"
    lane[i].valid
  ==>
  var
    j: job_t;
    w: way_t;
  begin
    j := lane[i].job;
    w := j.way;
    if !lock[w].valid | lock[w].state != HELD | lock[w].conn != j.ev.conn then
      error "release for a lock not HELD by this connection";
    endif;
    if lock[w].wake_pending then
      error "release while a wake is pending";
    endif;
    assert j.ev.seq = reported[j.ev.conn] "result out of acceptance order";
    reported[j.ev.conn] := reported[j.ev.conn] + 1;
    if lock[w].count = 0 then
      free_lock(w);
    else
      lock[w].state := HANDOFF;
      if FAULT != 1 then
        lock[w].count := lock[w].count - 1;
      endif;
      lock[w].wake_pending := true;
      lock[w].wake_slot := lock[w].head;
      lock[w].wake_last := lock[w].count = (FAULT = 1 ? 1 : 0);
    endif;
    lane[i].valid := false;
    undefine lane[i].job;
  end;
end;

-- WAKE
ruleset w: way_t do
  rule "wake read issued"
    lock[w].valid & lock[w].wake_pending
    & (waiters_count + reads_count < WAITERS | FAULT = 3 & reads_count < WAITERS)
    & (FAULT != 6 | !ingress_valid)
  ==>
  var
    s: slot_t;
  begin
    s := lock[w].wake_slot;
    if FAULT = 2 then
      s := lock[w].head;
    endif;
    if free[s] then
      error "wake reads a free slot";
    endif;
    reads[reads_count].way := w;
    reads[reads_count].slot := s;
    reads[reads_count].last := lock[w].wake_last;
    reads[reads_count].data := payload[s];
    if !lock[w].wake_last then
      reads[reads_count].next := next[s];
    else
      undefine reads[reads_count].next;
    endif;
    reads_count := reads_count + 1;
    lock[w].wake_pending := false;
  end;
end;

rule "wake data returns"
  reads_count > 0
==>
var
  r: read_t;
begin
  r := reads[0];
  if !lock[r.way].valid | lock[r.way].state != HANDOFF | lock[r.way].conn != r.data.conn then
    error "wake data for a lock not in HANDOFF";
  endif;
  if !r.last then
    lock[r.way].head := r.next;
  endif;
  assert waiters_count < WAITERS "waiter queue overflow";
  waiters[waiters_count].ev := r.data;
  waiters[waiters_count].way := r.way;
  waiters_count := waiters_count + 1;
  free[r.slot] := true;
  undefine payload[r.slot];
  undefine next[r.slot];
  for k := 1 to WAITERS do
    if k < WAITERS then
      reads[k-1] := reads[k];
    endif;
  end;
  reads_count := reads_count - 1;
  undefine reads[reads_count];
end;

-- DRAINED
rule "idle"
  forall c: conn_t do reported[c] = EVENTS endforall
==>
begin
end;

-- PROPERTIES
invariant "one lock per connection"
  forall a: way_t do forall b: way_t do
    a = b | !lock[a].valid | !lock[b].valid | lock[a].conn != lock[b].conn
  endforall endforall;

invariant "one owner per lock"
  forall c: conn_t do
    (exists i: 0..DISPATCH-1 do i < dispatch_count & dispatch[i].ev.conn = c endexists ->
       !exists k: 0..LANE_ENTRIES-1 do lane[k].valid & lane[k].job.ev.conn = c endexists)
    & forall a: 0..LANE_ENTRIES-1 do forall b: 0..LANE_ENTRIES-1 do
        a = b | !lane[a].valid | !lane[b].valid | lane[a].job.ev.conn != c | lane[b].job.ev.conn != c
      endforall endforall
    & forall a: 0..DISPATCH-1 do forall b: 0..DISPATCH-1 do
        a = b | a >= dispatch_count | b >= dispatch_count | dispatch[a].ev.conn != c | dispatch[b].ev.conn != c
      endforall endforall
  endforall;

invariant "owner holds its lock"
  forall k: 0..LANE_ENTRIES-1 do
    !lane[k].valid | (lock[lane[k].job.way].valid & lock[lane[k].job.way].state = HELD
                      & lock[lane[k].job.way].conn = lane[k].job.ev.conn)
  endforall;

invariant "no slot both free and in a list"
  forall s: slot_t do
    free[s] -> usage(s) = 0
  endforall;

invariant "every used slot in exactly one list"
  forall s: slot_t do
    free[s] | usage(s) = 1
  endforall;

liveness "every accepted event leaves"
  forall c: conn_t do reported[c] = EVENTS endforall;
