-- SIZES
const
  CONNS: 2;
  EVENTS: 3;                 -- per connection
  WAYS: 2;                   -- one set shared by both connections
  SLOTS: 4;                  -- two per macro half
  WAITERS: 1;                -- waiter queue depth, stands for LANES
  DISPATCH: 2;
  LANE_ENTRIES: 2;
  REGISTER_STAGE: true;      -- optional stage between the macro data register and the waiter queue

  -- Fault injection for the faults target: 0 runs the rules as specified.
  -- 1 drops the pointer-conflict hold, 2 takes the park slot from either half,
  -- 3 wakes from the live head, 4 leaves the release count undecremented until the wake.
  FAULT: 0;

type
  conn_t: 0..CONNS-1;
  seq_t: 0..EVENTS-1;
  total_t: 0..EVENTS;
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  half_t: 0..1;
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
    count: count_t;
    head: slot_t;
    tail: slot_t;
    wake_pending: boolean;
    wake_slot: slot_t;
    wake_last: boolean;
  end;

  entry_t: record
    valid: boolean;
    job: job_t;
  end;

  wake_t: record
    valid: boolean;
    way: way_t;
    slot: slot_t;
    last: boolean;
    data: event_t;
    next: slot_t;
  end;

  write_t: record
    valid: boolean;
    slot: slot_t;
    data: event_t;           -- payload write
    next: slot_t;            -- pointer write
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

  payload_write: write_t;    -- registered by the check, written next cycle
  pointer_write: write_t;

  wake_address: wake_t;      -- macro access this cycle
  wake_output: wake_t;       -- macro read data
  wake_data: wake_t;         -- registered beside the macro
  wake_stage: wake_t;

  waiters: array [0..WAITERS-1] of job_t;
  waiters_count: 0..WAITERS;
  dispatch: array [0..DISPATCH-1] of job_t;
  dispatch_count: 0..DISPATCH;
  lane: array [0..LANE_ENTRIES-1] of entry_t;
  completion_1: entry_t;     -- granted last cycle
  completion_w: entry_t;     -- cycle W: write, release and commit

-- HELPERS
function half(s: slot_t): half_t;
begin
  return s >= (SLOTS+1)/2 ? 1 : 0;
end;

function lock_of(c: conn_t): 0..WAYS;
begin
  for w: way_t do
    if lock[w].valid & lock[w].conn = c then
      return w;
    endif;
  end;
  return WAYS;
end;

function reads_in_flight(): 0..4;
var
  n: 0..4;
begin
  n := 0;
  if wake_address.valid then n := n + 1; endif;
  if wake_output.valid then n := n + 1; endif;
  if wake_data.valid then n := n + 1; endif;
  if wake_stage.valid then n := n + 1; endif;
  return n;
end;

function wake_may_issue(): boolean;
begin
  return waiters_count + reads_in_flight() < WAITERS;
end;

-- Wake of lock w read but its pointer not yet loaded into head
function before_head_load(w: way_t): boolean;
begin
  return lock[w].wake_pending
    | (wake_address.valid & wake_address.way = w)
    | (wake_output.valid & wake_output.way = w);
end;

function usage(s: slot_t): usage_t;
var
  n: usage_t;
  p: slot_t;
  steps: 0..SLOTS+1;
  skip: boolean;
begin
  n := 0;
  for w: way_t do
    if lock[w].valid then
      steps := lock[w].count;
      skip := false;
      if lock[w].wake_pending & lock[w].wake_slot = s then
        n := n + 1;
      endif;
      if before_head_load(w) & !lock[w].wake_last then
        steps := steps + 1;
        skip := true;
      endif;
      if steps > 0 then
        p := lock[w].head;
        for i := 1 to steps do
          if p = s & !(skip & i = 1) then
            n := n + 1;
          endif;
          if i < steps then
            if isundefined(next[p]) & !(pointer_write.valid & pointer_write.slot = p) then
              return SLOTS+2;
            endif;
            p := pointer_write.valid & pointer_write.slot = p ? pointer_write.next : next[p];
          endif;
        end;
      endif;
    endif;
  end;
  if wake_address.valid & wake_address.slot = s then n := n + 1; endif;
  if wake_output.valid & wake_output.slot = s then n := n + 1; endif;
  if wake_data.valid & wake_data.slot = s then n := n + 1; endif;
  if wake_stage.valid & wake_stage.slot = s then n := n + 1; endif;
  return n;
end;

-- Slot s is a legal park slot this cycle given the wake picked for next cycle
function park_slot_legal(s: slot_t; pick: 0..WAYS): boolean;
begin
  if !free[s] then
    return false;
  endif;
  if pick = WAYS | FAULT = 2 then
    return true;
  endif;
  return half(s) != half(lock[pick].wake_slot);
end;

function pick_legal(pick: 0..WAYS): boolean;
begin
  if pick = WAYS then
    return !wake_may_issue()
      | !exists w: way_t do lock[w].valid & lock[w].wake_pending endexists;
  endif;
  return wake_may_issue() & lock[pick].valid & lock[pick].wake_pending;
end;

procedure clear_wake(var r: wake_t);
begin
  r.valid := false;
  undefine r.way;
  undefine r.slot;
  undefine r.last;
  undefine r.data;
  undefine r.next;
end;

procedure clear_write(var r: write_t);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.data;
  undefine r.next;
end;

procedure clear_entry(var r: entry_t);
begin
  r.valid := false;
  undefine r.job;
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

procedure check_dispatch_order(e: event_t);
begin
  assert e.seq = dispatched[e.conn] "dispatch out of acceptance order";
  dispatched[e.conn] := dispatched[e.conn] + 1;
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
  clear_write(payload_write);
  clear_write(pointer_write);
  clear_wake(wake_address);
  clear_wake(wake_output);
  clear_wake(wake_data);
  clear_wake(wake_stage);
  undefine waiters;
  waiters_count := 0;
  undefine dispatch;
  dispatch_count := 0;
  for i := 0 to LANE_ENTRIES-1 do
    clear_entry(lane[i]);
  end;
  clear_entry(completion_1);
  clear_entry(completion_w);
end;

-- CLOCK CYCLE
-- Each firing is one core_clk cycle. The parameters are the environment's
-- choices (arrival, lane acceptance, completion grant) and the choices the
-- plan leaves free (which pending wake, which free slot).
ruleset arrive: 0..CONNS; take: boolean; grant: 0..LANE_ENTRIES; pick: 0..WAYS; slot: slot_t do
  rule "cycle"
    (arrive = CONNS | !ingress_valid & accepted[arrive] < EVENTS)
    & (!take | dispatch_count > 0 & exists i: 0..LANE_ENTRIES-1 do !lane[i].valid endexists)
    & (grant = LANE_ENTRIES | lane[grant].valid)
    & pick_legal(pick)
    & (park_slot_legal(slot, pick)
       | slot = 0 & !exists s: slot_t do park_slot_legal(s, pick) endexists)
  ==>
  var
    dispatch_start: 0..DISPATCH;
    waiters_start: 0..WAITERS;
    in_flight: 0..5;
    payload_use: array [half_t] of 0..2;
    pointer_use: array [half_t] of 0..2;
    read: wake_t;
    issue: wake_t;
    released: entry_t;
    push_dispatch: entry_t;
    pop_waiter: boolean;
    parked: boolean;
    w: 0..WAYS;
    j: job_t;
    pushed: wake_t;
    taken: entry_t;
  begin
    dispatch_start := dispatch_count;
    waiters_start := waiters_count;
    in_flight := reads_in_flight();
    clear_entry(push_dispatch);
    pop_waiter := false;

    -- PARKING MACRO ACCESSES
    for h: half_t do
      payload_use[h] := 0;
      pointer_use[h] := 0;
    end;
    clear_wake(read);
    if wake_address.valid then
      read := wake_address;
      if free[read.slot] then
        error "wake reads a free slot";
      endif;
      payload_use[half(read.slot)] := payload_use[half(read.slot)] + 1;
      read.data := payload[read.slot];
      if !read.last then
        pointer_use[half(read.slot)] := pointer_use[half(read.slot)] + 1;
        read.next := next[read.slot];
      endif;
    endif;
    if payload_write.valid then
      payload_use[half(payload_write.slot)] := payload_use[half(payload_write.slot)] + 1;
      payload[payload_write.slot] := payload_write.data;
    endif;
    if pointer_write.valid then
      pointer_use[half(pointer_write.slot)] := pointer_use[half(pointer_write.slot)] + 1;
      next[pointer_write.slot] := pointer_write.next;
    endif;
    for h: half_t do
      assert payload_use[h] <= 1 & pointer_use[h] <= 1 "parking macro sees two accesses in one cycle";
    end;
    clear_write(payload_write);
    clear_write(pointer_write);

    -- WAKE PICK
    -- Decided on the start-of-cycle table, so this cycle's release is not eligible.
    clear_wake(issue);
    if pick < WAYS then
      issue.valid := true;
      issue.way := pick;
      issue.slot := FAULT = 3 ? lock[pick].head : lock[pick].wake_slot;
      issue.last := lock[pick].wake_last;
      lock[pick].wake_pending := false;
    endif;

    -- RELEASE AT W
    released := completion_w;
    if released.valid then
      j := released.job;
      if !lock[j.way].valid | lock[j.way].state != HELD | lock[j.way].conn != j.ev.conn then
        error "release for a lock not HELD by this connection";
      endif;
      if lock[j.way].wake_pending then
        error "release while a wake is pending";
      endif;
      assert j.ev.seq = reported[j.ev.conn] "result out of acceptance order";
      reported[j.ev.conn] := reported[j.ev.conn] + 1;
      if lock[j.way].count = 0 then
        free_lock(j.way);
      else
        lock[j.way].state := HANDOFF;
        if FAULT != 4 then
          lock[j.way].count := lock[j.way].count - 1;
        endif;
        lock[j.way].wake_pending := true;
        lock[j.way].wake_slot := lock[j.way].head;
        lock[j.way].wake_last := lock[j.way].count = (FAULT = 4 ? 1 : 0);
      endif;
    endif;

    -- LOCK CHECK
    if waiters_start > 0 then
      -- requeued waiter has priority
      j := waiters[0];
      if dispatch_start < DISPATCH then
        if !lock[j.way].valid | lock[j.way].state != HANDOFF | lock[j.way].conn != j.ev.conn then
          error "requeue for a lock not in HANDOFF";
        endif;
        lock[j.way].state := HELD;
        if FAULT = 4 then
          lock[j.way].count := lock[j.way].count - 1;
        endif;
        check_dispatch_order(j.ev);
        push_dispatch.valid := true;
        push_dispatch.job := j;
        pop_waiter := true;
      endif;
    elsif ingress_valid then
      w := lock_of(ingress.conn);
      if w = WAYS then
        -- new lock in the first free way
        for k: way_t do
          if w = WAYS & !lock[k].valid then
            w := k;
          endif;
        end;
        if w < WAYS & DISPATCH - dispatch_start > waiters_start + in_flight + (issue.valid ? 1 : 0) then
          assert !lock[w].wake_pending "free way with a wake pending";
          lock[w].valid := true;
          lock[w].state := HELD;
          lock[w].conn := ingress.conn;
          lock[w].count := 0;
          check_dispatch_order(ingress);
          push_dispatch.valid := true;
          push_dispatch.job.ev := ingress;
          push_dispatch.job.way := w;
          ingress_valid := false;
          undefine ingress;
        endif;
      elsif park_slot_legal(slot, pick) then
        parked := true;
        if lock[w].count = 0 then
          lock[w].head := slot;
        elsif FAULT != 1 & issue.valid & !issue.last & half(issue.slot) = half(lock[w].tail) then
          -- pointer write would meet the wake read, so hold for a cycle
          parked := false;
        else
          pointer_write.valid := true;
          pointer_write.slot := lock[w].tail;
          pointer_write.next := slot;
        endif;
        if parked then
          lock[w].tail := slot;
          lock[w].count := lock[w].count + 1;
          payload_write.valid := true;
          payload_write.slot := slot;
          payload_write.data := ingress;
          free[slot] := false;
          ingress_valid := false;
          undefine ingress;
        endif;
      endif;
    endif;

    -- DISPATCH AND LANES
    clear_entry(taken);
    if take then
      taken.valid := true;
      taken.job := dispatch[0];
      for k := 1 to DISPATCH do
        if k < DISPATCH then
          dispatch[k-1] := dispatch[k];
        endif;
      end;
      dispatch_count := dispatch_count - 1;
      undefine dispatch[dispatch_count];
    endif;
    if push_dispatch.valid then
      dispatch[dispatch_count] := push_dispatch.job;
      dispatch_count := dispatch_count + 1;
    endif;

    -- COMPLETION PIPELINE
    completion_w := completion_1;
    clear_entry(completion_1);
    if grant < LANE_ENTRIES then
      completion_1 := lane[grant];
      clear_entry(lane[grant]);
    endif;
    if taken.valid then
      for k := 0 to LANE_ENTRIES-1 do
        if taken.valid & !lane[k].valid then
          lane[k] := taken;
          taken.valid := false;
        endif;
      end;
    endif;

    -- WAITER QUEUE POP
    if pop_waiter then
      for k := 1 to WAITERS do
        if k < WAITERS then
          waiters[k-1] := waiters[k];
        endif;
      end;
      waiters_count := waiters_count - 1;
      undefine waiters[waiters_count];
    endif;

    -- WAKE PIPELINE
    if REGISTER_STAGE then
      pushed := wake_stage;
      wake_stage := wake_data;
    else
      pushed := wake_data;
    endif;
    if pushed.valid then
      if !lock[pushed.way].valid | lock[pushed.way].state != HANDOFF
         | lock[pushed.way].conn != pushed.data.conn then
        error "wake data for a lock not in HANDOFF";
      endif;
      assert waiters_count < WAITERS "waiter queue overflow";
      waiters[waiters_count].ev := pushed.data;
      waiters[waiters_count].way := pushed.way;
      waiters_count := waiters_count + 1;
      free[pushed.slot] := true;
      undefine payload[pushed.slot];
      undefine next[pushed.slot];
    endif;
    wake_data := wake_output;
    if wake_output.valid & !wake_output.last then
      -- head loads on the edge that registers the macro data
      if released.valid & released.job.way = wake_output.way then
        error "head load in the cycle of a release of the same lock";
      endif;
      lock[wake_output.way].head := wake_output.next;
    endif;
    wake_output := read;
    wake_address := issue;

    -- INGRESS
    if arrive < CONNS then
      ingress_valid := true;
      ingress.conn := arrive;
      ingress.seq := accepted[arrive];
      accepted[arrive] := accepted[arrive] + 1;
    endif;
  end;
end;

-- PROPERTIES
invariant "one lock per connection"
  forall a: way_t do forall b: way_t do
    a = b | !lock[a].valid | !lock[b].valid | lock[a].conn != lock[b].conn
  endforall endforall;

function owners(c: conn_t): 0..DISPATCH+LANE_ENTRIES+2;
var
  n: 0..DISPATCH+LANE_ENTRIES+2;
begin
  n := 0;
  for i := 0 to DISPATCH-1 do
    if i < dispatch_count & dispatch[i].ev.conn = c then n := n + 1; endif;
  end;
  for i := 0 to LANE_ENTRIES-1 do
    if lane[i].valid & lane[i].job.ev.conn = c then n := n + 1; endif;
  end;
  if completion_1.valid & completion_1.job.ev.conn = c then n := n + 1; endif;
  if completion_w.valid & completion_w.job.ev.conn = c then n := n + 1; endif;
  return n;
end;

invariant "one owner per lock"
  forall c: conn_t do owners(c) <= 1 endforall;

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
