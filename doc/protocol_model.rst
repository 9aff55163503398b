Lock, park and wake protocol model
==================================

The lock table, the parking lists and the wake scheduler decide per-connection
order, so we check their rules in two Murphi models before the lock table and
parking RTL exist. Both are in ``model/protocol`` and run under rumur.

* ``messages.m`` treats each message (event, park, release, wake read, wake
  data, requeue) as one atomic step, in any interleaving. A message that finds
  its lock or slot in a state that does not expect it stops the run with an
  error.
* ``pipeline.m`` steps one ``core_clk`` cycle per transition. It contains the
  lock table, the wake state, the free-slot bitmap, the payload and pointer
  macros split into two halves, the waiter and dispatch queues, the completion
  pipeline (release at W = grant + 2) and the wake pipeline with the pick in t,
  the macro access in t+1, the data register at the end of t+2 and the optional
  register stage. It has only the stalls the specification states (set full,
  park full, dispatch credit, pointer-macro conflict, waiter behind a full
  dispatch queue) and no bypass.

Environment choices (arrival, lane acceptance, completion grant) and the
choices the rules leave open (which pending wake, which legal free slot) are
nondeterministic, so every order of them is explored.

Running
-------

``make -C model/protocol model`` builds each model with rumur (2 threads),
compiles the verifier with ``cc -O2 -mcx16`` and runs it with a 300 s limit.
A model fails on an error trace, a non-zero exit, a missing "No error found"
line or the time limit. rumur comes from the Debian package ``rumur``, which
the target does not install. ``make -C model/protocol faults`` runs the fault
variants below and fails unless each ends in an error trace. Neither target
runs in CI.

Properties
----------

=============================== ==========================================================
Property                        Check
=============================== ==========================================================
Single ownership                at most one valid lock per connection, at most one event
                                per connection in dispatch, lanes and completion, and
                                that event's lock is valid and HELD
Order                           every dispatch and every result carries the next sequence
                                number of its connection in acceptance order
Data                            a woken payload belongs to the lock's connection, a wake
                                never reads a free slot, and no undefined pointer is read
Slots                           no slot both free and in a list, and every used slot held
                                exactly once by a list, a pending wake or the wake pipeline
Macro access                    no payload or pointer macro half sees two accesses in one
                                cycle (pipeline model only)
Deadlock                        no state without a successor, and from every reachable
                                state some path reports every accepted event
=============================== ==========================================================

The deadlock check is reachability (from every state a drained state can be
reached), not a proof under fair scheduling. Idle fields (free slots, invalid
ways, empty queue entries) are undefined, which keeps the state count down and
turns any read of stale data into an error.

Sizes and results
-----------------

All connections hash to one set. The waiter queue depth stands for LANES and
is cut to 1, so a single waiter of another lock delays a wake. Figures are from
``make model`` on this machine with 2 threads.

==================== ============================================================ ========== ====== ======
Run                  Size                                                         States     Time   Result
==================== ============================================================ ========== ====== ======
messages             3 connections x 3 events, 2 ways, 3 slots, waiter queue 1,     808,336    15 s  pass
                     dispatch 2, 2 lane entries
pipeline             2 connections x 3 events, 2 ways, 4 slots in 2 halves,         532,422   104 s  pass
                     waiter queue 1, dispatch 2, 2 lane entries, register stage
pipeline_two_waiters as pipeline with a waiter queue of 2                           555,046   111 s  pass
==================== ============================================================ ========== ====== ======

About 80 s of each pipeline run is rumur's liveness pass, and exploration
takes about 25 s.

The context read of the register port (doc/plan.rst, Context read for the
register port) takes context-bank slots only and changes no lock, park or
wake rule, so the models were not extended for it. They were run again at
commit bc726fe, which adds it, and gave the same states and results (9 s,
98 s and 95 s with rumur at 8 threads).

Each check was seen to fail on a faulty rule. The ``faults`` target holds these
variants, and each ends in the error shown. With two threads the first error
found can change from run to run where two checks fail on the same trace.

==================== ========================================================== ==========================================
Variant              Faulty rule                                                First error
==================== ========================================================== ==========================================
messages_fault1      waiter count decremented at the requeue, not the release   every used slot in exactly one list
messages_fault2      wake reads the live head instead of the captured slot      no slot both free and in a list
messages_fault3      wake issued without waiter queue room                      waiter queue overflow
messages_fault4      new event dispatched on its own lock in HANDOFF             dispatch out of acceptance order
messages_fault5      a lock in HANDOFF counts as no lock                        dispatch out of acceptance order
messages_fault6      wake issued only while the ingress register is empty       deadlock
pipeline_fault1      no hold on a pointer-macro conflict                        parking macro sees two accesses
pipeline_fault2      park slot taken from either half                           parking macro sees two accesses
pipeline_fault3      wake reads the live head                                   every used slot in exactly one list
pipeline_fault4      waiter count decremented at the requeue                    either slot invariant
==================== ========================================================== ==========================================

Two further one-off runs showed the other checks firing. With the order
assertion removed, messages_fault5 stops on "one lock per connection".
messages_fault6 with a no-op rule always enabled stops on the liveness
property. "One owner per lock" and "owner holds its lock" were never seen to
fail, so their strength is not shown.

Decisions
---------

The rules left these points open, and the models fix them as follows. The RTL
should follow them or the model must be changed with it.

* The dispatch credit counts the waiter queue entries, the wake reads in the
  pipeline and the read picked in the same cycle. Leaving the same-cycle pick
  out changed no result at these sizes.
* The head is loaded from the next pointer on the edge that registers the macro
  data (end of t+2). A release of the same lock cannot fall in that cycle, and
  the model asserts it.
* A slot returns to the free bitmap on the edge at which its waiter enters the
  waiter queue, so a park in that cycle cannot take it.
* The data register feeds the optional stage, which feeds the waiter queue.
  There is no bypass of an empty queue.
* A new lock takes the first free way of its set. A park may take any free
  slot of the legal half, which covers find-first.
* The wake scheduler always issues when a lock is eligible and the queue has
  room. Which eligible lock it takes is left free.
* The ingress register loads a new event only when it was empty at the start
  of the cycle.
* Lanes are two entries that finish in any order. A grant may be withheld in
  any cycle, which stands for egress backpressure.

Findings
--------

No rule of the specification's lock, park and wake section failed at these
sizes. The cases of design review findings R1 and R2 and the park that starts
a new list before a delayed last wake all pass with the rules as written. The
following points came out of the runs and need changes to the documents.

A waiter can meet a full dispatch queue
  The architecture's Normal operation section says the credit keeps a waiter
  from meeting a full dispatch queue. This is false, because the wake scheduler
  does not look at the dispatch queue. Neither main size can show it, because
  with two ways there are never more owners than dispatch entries. A variant
  of the messages model with 3 connections, 3 ways and 2 events each, plus an
  error on this case, gives the trace below (6,725 states).

  ::

    conn 0 event 0 takes way 1, conn 1 event 0 takes way 0 (dispatch 2 of 2)
    conn 0 event 1 parks in slot 0
    a lane takes conn 0 event 0 (dispatch 1 of 2, no waiter in flight)
    conn 2 event 0 takes way 2, credit 1 > 0 (dispatch 2 of 2)
    conn 0 releases, wake of slot 0 issues and returns
    the waiter reaches the check with the dispatch queue full

  The waiter is held at the head of the waiter queue and no event is lost, so
  the rules are safe. While it is held no new event is checked. The
  specification should say that the waiter waits there for a dispatch entry
  and that the wakeup figure assumes a free entry. No fix was modelled.

The wake starts a cycle later than the plan's timeline
  A release in W is eligible from W+1. With the register timing above the
  waiter reaches the lock check in W+5, or W+6 with the optional register
  stage, which is the requirements' limit of 6 cycles with no margin. The
  architecture's Wakeup paragraph counts four or five because it picks at W.
  A pick at W needs the release forwarded from the completion pipeline into the
  scheduler, which the plan does not state, so it is not modelled. The RTL
  should leave out the optional stage unless that forwarding is added and
  modelled.

Pointer-write forwarding has no use
  The architecture's Parking lists section forwards a pointer write held back by
  a conflict to a wake of the same slot. Under the specification a conflicting
  park is held whole and retried, so no pointer write is ever pending, and a
  wake never reads the next pointer of a list's tail. The models have no
  forwarding and pass.

Waiter priority is not needed for order
  A new event of a connection whose lock is in HANDOFF parks behind its list,
  so letting it take the check ahead of a waiter keeps every property. The
  priority matters for wakeup latency only.

Directed tests
--------------

Each trace becomes a directed sequence in the testbench. Cycles count from W,
the cycle of the write-back and release. messages_fault1 and messages_fault2
give the same cases as pipeline_fault4 and pipeline_fault3 without the cycle
timing.

========================= ===================================================================================
Source                    Sequence
========================= ===================================================================================
pipeline_fault4 (R1)      Connection A holds its lock with one waiter (slot 0). A new event of A reaches the
                          check in W, and in separate runs in W-1, W+1, W+2 and W+3. The park in W must start a
                          new list. All three events of A are reported in order and both slots are freed.
pipeline_fault3           As above with the park in W, and the wake picked in W+1. In a second run the waiter
                          queue is filled by waiters of other locks so that the last wake is delayed past the
                          park. The wake must read slot 0, not the new head.
pipeline_fault2 (R2)      A one-waiter release in W, a wake picked in W+1, and a park of another event of the
                          same connection checked in W+1 while the only free slots lie in the half of the woken
                          slot. The park must be held (park_full) for that cycle. The macro access assertion
                          must stay quiet.
pipeline_fault1           Lock A has two waiters with the head in pointer half 0. Lock B has one waiter in half
                          0. A releases in W. In W+1 the wake of A is picked and an event of B parks. The park
                          must be held for one cycle and then link behind B's tail.
dispatch full (above)     Three connections on three ways, the dispatch queue filled by new events while no
                          waiter is in flight, then a release with a waiter. The waiter is held at the head of
                          the waiter queue, no new event is checked until a lane takes an entry, and order holds.
========================= ===================================================================================

Left out
--------

* More than one set, the hash and the 64-entry table. Set full occurs only in
  the messages model (3 connections on 2 ways). The pipeline model never fills
  its set.
* Real sizes. LANES, the 4-entry dispatch queue, 512 slots and the 3-entry lane
  queues are cut to the sizes above, and every connection has 2 or 3 events.
* The context SRAMs, the crossbars, the micro-operations and the egress FIFO,
  which are replaced by lanes that finish in any order.
* The forwarding of a pending release into the wake pick, and any bypass of an
  empty waiter queue.
* Resets and the register port.
