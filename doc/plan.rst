==========================
Grazer-CUE specification
==========================

Grazer-CUE is the connection context update engine of one 400GbE port of the
DPU. It takes 128-bit events from the packet classifier, keeps a 256-bit
context for each of 2,048 connections, updates the context of each event by
a short program of micro-operations chosen by the event's opcode, and sends a
128-bit result to the notification block. Results of one connection leave in
the order of their events, and different connections proceed out of order.
The chip holds two instances, one per port.

The block is one flat level in ASAP7 at 1.1 GHz. It is signed off at end of
life: aged, at SS, 0.63 V and 100 C with OCV, and hold is also checked at FF,
fresh and aged (Grazer-CUE requirements, Targets). What is visible at the
ports and registers is specified in the interface document
(``doc/interface.rst``), and what chip integration needs is in
``doc/integration.rst``.

Every size, area and delay below that does not name a run is an estimate
taken from the Grazer-CUE architecture (Units, Budgets). The estimates are
replaced by the figures of the first synthesis and of the runs recorded in
``runs/``.


Data flow
=========

An event passes through the following units in order.

::

   ev_*  -> ingress -> lock check --dispatch--> dispatch queue -> lane 0..LANES-1
                          |    ^                                   |  ^      |
                          park |                          read req |  | ctx  | completion
                          v    | waiter                            v  |      v
                        parking (4 macros)              read crossbar  write crossbar
                                                               |  ^      |
                                                               v  |      v
                                                        8 context banks (16 macros)
                                                                         |
                                                              release, commit
                                                                         v
                                                                      egress -> res_*

The lock check decides in one cycle whether an event dispatches or parks. An
event whose connection holds no lock takes a lock and goes to the dispatch
queue. An event whose connection is locked is parked at the tail of that
lock's list of waiters. When the lock is released, the head waiter is read
back from the parking memories and checked again ahead of new events.

An update lane reads the context over the 256-bit read crossbar, runs the two
to four micro-operations of its opcode, and asks for completion. The granted
completion crosses the write crossbar to the bank, and in the cycle in which
the write reaches the SRAM the lock is released and the result is committed to
the egress FIFO. The next event of the same connection can only be checked
from that cycle on, so it always reads the updated context.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 20 50 14

   * - Unit
     - Module and instance
     - Function
     - Cells (estimate)
   * - Ingress
     - ``grz_ingress``, ``u_ingress``
     - Two-entry skid buffer, event register with the registered set hash
     - 1.5 k
   * - Lock table
     - ``grz_lock_table``, ``u_lock_table``
     - 64 locks in flops, 16 sets of 4 ways, one park or dispatch decision per
       cycle
     - 9 k
   * - Parking
     - ``grz_park``, ``u_park``
     - 512 slots in two payload and two pointer macros, free-slot bitmap, wake
       registers, wake scheduler, waiter queue of LANES entries
     - 5 k
   * - Dispatch
     - ``grz_dispatch``, ``u_dispatch``
     - Four-entry queue of granted events, each with its copied opcode row,
       round-robin lane choice
     - 2 k
   * - Update lane
     - ``grz_lane``, ``g_lane[i].u_lane``
     - Three-entry queue with context buffers, micro-operation unit, result
       record. LANES copies
     - 9.6 k each
   * - Read crossbar
     - ``grz_xbar_rd``, ``u_xbar_rd``
     - Bank arbitration at grant, 8 banks to LANES lanes, 256 bits, registered
       at the elbow and at the lane
     - 7 k
   * - Write crossbar
     - ``grz_xbar_wr``, ``u_xbar_wr``
     - Completion arbitration, LANES lanes to 8 banks, 256 bits, release and
       commit
     - 6 k
   * - Context bank
     - ``grz_bank``, ``g_bank[b].u_bank``
     - Two 256x128 macros as one 256 x 256-bit bank, input and output
       registers beside the macros, zeroing after reset. 8 copies
     - 1.2 k each
   * - Egress
     - ``grz_egress``, ``u_egress``
     - Eight-entry result FIFO and the result port register
     - 2 k
   * - Registers
     - ``grz_regs``, ``u_regs``
     - Register port on ``reg_clk``, toggle handshake into ``core_clk``,
       control, opcode table, counters
     - 3 k
   * - Top
     - ``grazer``
     - Reset synchronizers, scan ports
     - 0.5 k

At LANES = 4 the sum is about 84 k cells. One lane with its share of the two
crossbars is about 12.8 k cells, so LANES from 2 to 5 spans about 58 k to
97 k. SRAMs, clock gates and synchronizers are used only through their
wrappers (``grz_sram_256x128``, ``grz_sram_256x32``, ``grz_clock_gate``,
``grz_sync``, ``grz_reset_sync``).

The connection index selects the context bank with bits [2:0] and the row
with bits [10:3]. The lock set is ``conn[3:0] ^ conn[7:4] ^ {0, conn[10:8]}``
(``grz_pkg::set_hash``), computed in the ingress and registered with the
event.


Pipeline
========

Cycle *n* is the clock period that begins at rising edge *n* of
``core_clk``. All SRAM inputs come straight from a register beside the macro,
and all SRAM outputs go straight into a register beside it. A macro performs
at most one access per cycle, and read data is valid only in the cycle after
the access.

Event path
----------

With no contention an event moves as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Step
   * - *k*
     - The event is transferred at the port at edge *k* into the skid buffer.
   * - *k* + 1
     - The event register holds the event and its set. The lock check decides
       dispatch and pushes the event with its lock number into the dispatch
       queue at the end of the cycle.
   * - *k* + 2
     - Dispatch copies the opcode row into the entry at the push and hands the
       oldest entry to a lane with room, in round-robin order over the lanes.
   * - *k* + 3 on
     - The lane queues the event and presents its context read from a
       register. The read is granted in cycle *G* and returns in *G* + 5.
   * - *G* + 5 on
     - The micro-operation unit runs one micro-operation per cycle on the
       oldest entry whose context has arrived. The write-back of one entry
       overlaps the micro-operations of the next.
   * - then
     - The lane presents a completion request. The completion is granted in
       cycle *G'*, and the write reaches the SRAM in *W* = *G'* + 2.
   * - *W* + 1
     - The result is on ``res_data`` when the egress is empty.

Only the steps that the interface document names as latencies (the ingress,
the egress and the wakeup) are fixed at the ports. The cycles between
dispatch and completion depend on lane choice and arbitration.

Context read
------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Step
   * - *G* - 1
     - The lane registers ``rd_req``, ``rd_bank``, ``rd_row`` and ``rd_tag``
       for its oldest entry that wants a read. A lane issues at most one
       request per cycle, in arrival order.
   * - *G*
     - The read crossbar grants each bank to at most one requesting lane, in
       round-robin order, and never grants the bank of the write granted in
       the same cycle (``write_slot_valid``, ``write_slot_bank``).
       ``rd_grant`` returns to the lane in the same cycle. Row, lane and tag
       are registered per bank at the elbow at the end of *G*.
   * - *G* + 1
     - ``bank_rd_*`` drive the bank, whose input register captures the read
       at the end of the cycle.
   * - *G* + 2
     - Both macros of the bank are read at the same row.
   * - *G* + 3
     - The read data is captured into the bank's output register with lane
       and tag at the end of the cycle.
   * - *G* + 4
     - ``bank_out_*`` cross the crossbar leg. For each lane the one bank whose
       ``out_lane`` names it is selected and registered at the end of the
       cycle.
   * - *G* + 5
     - ``ctx_valid``, ``ctx_tag`` and ``ctx_data`` are at the lane.

The read path is scheduled at grant. Each bank takes one access per cycle,
and the write granted in the same cycle wins, so a granted read is never
delayed and returns exactly five cycles after its grant. Because a lane has at
most one grant per cycle, it receives at most one context per cycle, and two
banks can never return to one lane in the same cycle.

Context read for the register port
----------------------------------

A CTX_CONN write (doc/interface.rst, Context read) sets ``ctx_busy`` and
the connection in the register unit and starts the request in the read
crossbar, which keeps the request, its urgency count and the returned
context beside the elbow registers. Once zeroing has finished, the
crossbar grants the request in a cycle in which no lane requests that
bank and the write slot is elsewhere. After 16 cycles without such a cycle
the request turns urgent and goes ahead of the lanes' requests for that
bank, never ahead of the write slot, so a write-back in the cycle in which
the read would take the bank goes first and the read sees it.

The granted read passes the elbow, the bank's input register, the macros
and the bank's output register like a lane read, marked by a register flag
in place of a lane. The crossbar selects the flagged bank's data into one
256-bit register, and the register unit sets done on the cycle after.
CTX_DATA reads select one word of that register in the crossbar, so only
32 bits run to the register unit. Both macros of a bank are read in one
cycle, and a write-back writes both in one cycle, so the eight words never
mix two updates.

The bounds follow from the pipeline. With the write performed in cycle
*P*, the request stands from *P* + 1 and turns urgent at *P* + 17. From
then on no lane read of that bank is granted, so only the events whose
contexts were already read can write it back, at most 3 x LANES = 15.
The grant *G* therefore comes by *P* + 32, and done is 1 from *G* + 6, by
*P* + 38. At the ports, the write's ``rp_ack`` rises at least 8.9 ns after
*P*, and a poll is performed at least 1.8 ns after its ``rp_req`` is
sampled, so a poll sampled 7 ``reg_clk`` cycles after that ``rp_ack`` is
performed at *P* + 43 or later. A read started during zeroing counts from
the end of zeroing, which is at most 272 cycles after the reset's release.

Each read takes one bank slot. Event reads that wait for the bank are
granted one free slot of it later, which is one cycle when the bank is
otherwise idle and at most 3 x LANES cycles when it is saturated with
write-backs. Each read needs a register access, which takes at least five
``reg_clk`` cycles (22 ``core_clk`` cycles), so reads take at most one slot
in 22 of one bank.

The request, the urgency count, the 256-bit register with its 8-to-1
selection and the word selection cost about 1,800 cells. Assertions in the
crossbar hold that a register read is granted only while pending and after
zeroing, goes ahead of a lane only when urgent, never meets a lane grant or
the write slot on its bank, and returns from one bank at a time.

Write, release and commit
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Step
   * - *G'*
     - The write crossbar grants completion to at most one lane, in
       round-robin order, when the free egress entries less the commits in
       flight are at least one. The lane frees the entry at the grant edge.
       Bank, row, context, result and lock are registered at the elbow at the
       end of the cycle.
   * - *G'* + 1
     - ``bank_wr_*`` drive the bank, whose input register captures the write.
   * - *W* = *G'* + 2
     - The context is written into both macros of the bank.
       ``release_valid`` and ``release_lock`` reach the lock table, and
       ``commit_valid`` and ``commit_result`` reach the egress, all from
       registers.
   * - *W* + 1
     - The result is in the egress FIFO, or in the output register when the
       FIFO and the output register were empty.

The lock is released when the write reaches the SRAM, not when it is issued.
An event of the same connection is checked at *W* at the earliest, so its read
reaches the bank several cycles after the write.

Wake
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Step
   * - *W*
     - The lock check applies the release of lock *L*, whose list is not
       empty. *L* goes to HANDOFF, its waiter count is decremented, and the
       parking unit sets ``wake_pending``, ``wake_slot`` (the head) and
       ``wake_last`` (the count is now zero) for *L*.
   * - *W* + 1
     - The wake scheduler picks *L*, if the waiter queue entries plus the
       wake reads in flight are fewer than LANES. The pick is known early in
       the cycle, because the lock check of the same cycle uses it. The
       addresses are registered beside the macros at the end of the cycle.
   * - *W* + 2
     - The payload macro of ``wake_slot`` is read, and unless ``wake_last``
       is set, the pointer macro of the same half too.
   * - *W* + 3
     - Payload and pointer are registered beside the macros.
   * - *W* + 4
     - The waiter enters the waiter queue and its slot returns to the free
       bitmap. The returned pointer becomes the head of *L*
       (``head_valid``). The last waiter's wake never loads the head.
   * - *W* + 5
     - The waiter takes the lock check, ahead of any new event.

The plan allows one more register stage after the parking macros, which would
move the check to *W* + 6. That is still within the wakeup target of six
cycles (Grazer-CUE requirements, Targets) and is kept as a timing reserve.


Lock, park and wake rules
=========================

The rules decide per-connection order, so they are checked by two Murphi
models in ``model/`` before the lock table and parking RTL are written. The
models, what they leave out and their results are described with them.

State
-----

Each of the 64 lock entries holds ``valid``, ``state`` (HELD or HANDOFF),
``conn``, ``count`` (waiters in its list, 0 to 512), ``head`` and ``tail``
(slot numbers). The parking unit holds ``wake_pending``, ``wake_slot`` and
``wake_last`` for each lock, the free-slot bitmap, the waiter queue (LANES
entries of event and lock) and the payload and pointer of each of the 512
slots. Slot *s* lives in macro half *s*\ [8], and its payload and next pointer
are in the payload and pointer macros of that half.

The check
---------

The lock check takes exactly one event per cycle and is not pipelined. It
takes the head of the waiter queue when that queue is not empty, and otherwise
the registered new event. It sees the table as at the start of the cycle, so a
lock taken in the previous cycle is seen without a bubble, together with the
release presented in the same cycle. There is at most one release per cycle.

A release of lock *R* in cycle *t* does the following:

- If ``count(R)`` is zero, *R* is freed in *t*. A new event of the same
  connection checked in *t* sees no lock and can take a free way, *R*'s own
  included.
- Otherwise *R* goes to HANDOFF and its count is decremented. The parking
  unit records ``wake_pending``, ``wake_slot`` = ``head(R)`` and
  ``wake_last`` = (count after the decrement is zero). The head is not
  changed by the release.

A new event of connection *c* checked in cycle *t*, after *t*'s release:

- If *c* holds no lock in its set and the set has a free way, and the free
  dispatch entries exceed the waiters in flight (waiter queue entries plus
  wake reads not yet in the queue), the event takes the way as HELD with a
  count of zero and is pushed into the dispatch queue.
- If *c* holds no lock and its set is full, or dispatch has too little room,
  the event is held in the event register.
- If *c* holds a lock *L*, HELD or HANDOFF, the event is parked at the tail
  of *L*'s list, as described below.

A waiter of lock *L* at the head of the waiter queue moves *L* from HANDOFF to
HELD and is pushed into the dispatch queue, if the queue has a free entry.
Otherwise it is held. A held event or waiter is checked again in the next
cycle, and a waiter always takes the check ahead of a new event.

Parking
-------

Each parking macro takes one access per cycle, and wakes have priority over
parks. A park decided in cycle *t* writes in *t* + 1, and its slot and
pointer are chosen against the wake read issued for *t* + 1.

- The slot comes from the macro half that the wake read of *t* + 1 does not
  use, or from either half when no wake reads. If that half has no free slot,
  the event is held (parking full).
- If ``count(L)`` after *t*'s release is zero, the park starts a new list:
  head and tail become its slot and no pointer is written.
- Otherwise the park writes ``next[tail(L)]`` = slot in *t* + 1 and moves the
  tail. If that pointer write falls in the pointer macro that the wake reads
  in *t* + 1, the event is held for the cycle and checked again. A pointer
  write is therefore never delayed, and no forwarding to a wake is needed.
- The payload is written in *t* + 1, the count is incremented and the slot is
  marked used.

A wake reads ``wake_slot`` and uses ``wake_last`` as captured at the release,
never the live head. A park that starts a new list between the release and a
delayed wake therefore cannot redirect the wake. A slot returns to the free
bitmap only after its payload has entered the waiter queue.

The wake scheduler issues at most one parking read per cycle, for a lock whose
``wake_pending`` was set at the start of the cycle, and only while the waiter
queue entries plus the reads in flight are fewer than LANES, so a woken
waiter always has a place in the waiter queue and is never dropped. The
dispatch room rule for new events keeps new events from taking the dispatch
entries that the waiters in flight need.

Properties
----------

The models and the testbench must show these properties:

- Each lock is owned by at most one event in flight (in dispatch or in a
  lane).
- Every accepted event is processed exactly once and gives exactly one
  result.
- Events of one connection are processed and reported in acceptance order.
- No parking macro sees two accesses in one cycle.
- No slot is both free and in a list.
- Every accepted event eventually leaves while ``res_ready`` is high
  (no deadlock).


Throughput
==========

The requirement is 595 M events/s, the event rate of 400GbE at minimum frame
size, which is 0.541 events per cycle at 1.1 GHz. We size for 0.595, which is
10% above it. The figures below are estimates. The performance model and the
workload run (``FIGURE events_per_kcycle``, goal at least 541) replace them.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Resource
     - Load
     - Capacity (estimate)
   * - Lock check
     - One check per new event, and a second one for each colliding event. At
       a tenth of events colliding that is 1.1 checks per event.
     - 1/1.1 = 0.91 events per cycle
   * - Update lanes
     - One micro-operation per cycle per lane, three per event on average. A
       queued event spends about 11 cycles in a lane without contention (one
       to issue, five for the read, three micro-operations, two for
       completion), and three entries cover that.
     - min(1/3, 3/11) = 0.27 per lane, about 1.09 at LANES = 4, 0.82 at 3,
       0.55 at 2
   * - Context banks
     - One read and one write per event, spread over 8 banks by ``conn[2:0]``.
       At 0.85 events per cycle that is 1.7 accesses per cycle, about 0.21 per
       bank.
     - One access per bank per cycle
   * - Completion port
     - One grant per event, 0.54 per cycle at the requirement.
     - One grant per cycle
   * - Parking macros
     - At a tenth colliding and 0.541 events per cycle, 0.054 parks and 0.054
       wakes per cycle. A park meets a wake on one macro in about 0.7% of
       cycles at full rate, and waits one cycle.
     - One access per macro per cycle

The lock check is the binding limit. With 1,024 busy connections and a tenth
of events colliding, four lanes sustain about 0.85 events per cycle
(Grazer-CUE requirements, Size parameter), which leaves the slots above 0.541
for requeued waiters and set-full stalls. At LANES = 2 the lanes alone fall
below the 10% margin. LANES is the smallest count that meets 0.595 in the
performance model and in the workload run, and within that the count whose
first synthesis comes nearest 80,000 cells. It is 5
(``runs/2026-12-23-lanes.rst``, LANES from the first synthesis).


Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size and reason
   * - Locks
     - 64, as 16 sets of 4 ways. At most 4 + 3 x LANES + 2 events are in
       flight (dispatch, lane queues, completion pipeline), which is 21 at
       LANES = 5. The remaining ways serve locks in HANDOFF and uneven sets.
   * - Waiter count
     - 10 bits, 0 to 512, because one list can hold every slot.
   * - Parking slots
     - 512, in two halves of 256, so that a park can always avoid the half
       that a wake reads.
   * - Waiter queue
     - LANES entries, which bounds the waiters in flight. A wake read is
       issued only when its waiter has a place, and new events leave the
       dispatch entries to the waiters in flight.
   * - Dispatch queue
     - 4 entries.
   * - Lane queue
     - 3 entries, enough to hide the five-cycle read behind three
       micro-operations.
   * - Egress FIFO
     - 8 entries. Completion is granted only when the free entries less the
       commits in flight are at least one, so a commit is never refused.
   * - Zeroing
     - 256 rows per bank, all banks in parallel, one row per cycle.

Outline
-------

The outline was derived once, from the synthesis at RTL freeze (commit
54adcd3), at 58% starting utilization over the L-shaped core, counting
cells, taps and macros. It is frozen: ``flow/floorplan.tcl`` takes the
figures below and no longer recomputes them from each netlist, and the
floorplan check (``scripts/check_floorplan.tcl``) holds the die to them and
reports each netlist's starting utilization over the frozen L.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Standard-cell area at freeze
     - 11,134 um\ :sup:`2`
   * - Macro area
     - 18 x 16.72 x 84 + 2 x 8.36 x 42 = 25,983 um\ :sup:`2`
   * - Taps and end caps
     - one 0.108 um cell per 15 um of row, 0.72% of the rows
   * - L area at 58%
     - (11,134 + 25,983 x 0.9928) / (0.58 - 0.0072) = 64,472 um\ :sup:`2`
   * - Bounding box
     - 64,472 / (1 - 0.40 x 0.45) = 78,625 um\ :sup:`2` at 1.25:1. The
       height is rounded to 2.16 um steps (eight rows and the M4 pitch of
       the SRAM pins) and the width to 0.432 um: 313.632 x 250.560 um,
       78,584 um\ :sup:`2`
   * - Notch (north-east)
     - from (188.190, 137.700) to the die corner, 125.442 x 112.860 um, on
       the site and row grid
   * - L area
     - 64,426 um\ :sup:`2`
   * - Starting utilization at freeze
     - (11,134 + 312 + 25,983) / 64,426 = 58.09%

The specification's goal holds the die at 78,600 um\ :sup:`2` at most. Each
later RTL change is placed in this outline. The floorplan check fails above
60% starting utilization, two points over the freeze, because the placement
and routing margins below were judged at 58%. Beyond that the outline would
have to be derived again, within the specification's goal.

The south macro row is the tightest fit. Its groups are the payload pair
(43.4 um), the pointer column (8.4 um) and five context pairs (5 x 43.4 um),
269 um in all. With halos and the pointer column's channel the row takes
about 277 um and leaves about 35 um of the 313.6 um.


Floorplan
=========

The die is the 1.25:1 bounding box, and the core is the L that remains after
the north-east notch is cut away. The notch is reserved for the crypto engine.
It carries placement and routing blockages on every layer and has no rows,
pins or power straps. The floorplan script reports utilization over the L.

Macros
------

Every SRAM has all its pins on its west edge on M4, so each macro is placed
R0 or MY and faces a channel. A pair is a macro in MY, a channel of about
10 um holding the bank's input and output registers and control, and a macro
in R0.

- The south row sits flush with the south edge. From west to east it holds
  the parking payload pair, the pointer column (the two 256x32 macros
  stacked), the context pairs C0, C1 and C2, then C3 and C4.
- The north row sits flush with the north edge of the west leg. The register
  and scan pins take about 40 um at its west end, followed by C5, C6 and C7
  and a margin to the notch edge.
- Pair C\ *b* holds bank *b* (``g_bank[b]``).

Logic
-----

Logic fills the corridor between the rows. The ingress and lock table sit at
the west edge beside the event and clock pins, and the parking control sits
by the parking macros. Dispatch, the lanes and the crossbar centres sit at the
elbow. The egress sits above C2 and C3 under the result pins, and the register
block sits in the north-west pocket under the register pins. The crossbar legs
run from the elbow north to C5 to C7 and along the south row to C0 to C4, up
to 300 um, and turn the corner of the L past the sixteen context macros. In
the west leg the corridor is about 82 um high, and under the notch it is about
54 um.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Edge
     - Ports
     - Layers
   * - West
     - ``ev_*``, ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``
       (134 pins)
     - M4 and M6
   * - South, above C2 and C3
     - ``res_*`` (130 pins)
     - M5 and M7
   * - North of the west leg, west end
     - ``rp_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
       (113 pins)
     - M5 and M7
   * - East and notch edges
     - none
     -

The result pins lie over C2 and C3, whose obstructions stop at M4, so the
south row needs no gap for them. The floorplan script fails if the south row
leaves less than 15 um.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps at 5.4 um, and M7, M8 and M9
straps that carry each rail every 10.8 um, M8 and M9 for power only. M5 straps also run over the macros to
tie their M4 power pins. Taps lie within 30 um of every cell and every row is
filled. Signals use M1 to M7.

The grid is fed at the chip's flip-chip bumps over the block, not at every
strap. We assume a staggered area array with each rail at a 50 um pitch and
the VDD and VSS bumps offset by 25 um in both directions, so that a bump of
one rail sits at the centre of each square of the other. We register the
array with VDD at (12.5 + 50 *i*, 12.5 + 50 *j*) um from the south-west
corner, which gives 29 VDD and 24 VSS bumps over the L. We assume a 16 um
pad, under which at least one M9 strap of the bump's own net lies wherever
the bump lands, and the sign-off IR analysis feeds each rail at three points
6 um apart on every such strap (``scripts/bump_sources.py`` writes them).

The pitch is chosen because ASAP7's M9 is thin and the budget is 3% of
0.63 V (18.9 mV) per rail at SS. A coarser array leaves too few feed points
over a 312 x 250 um block. The pitch and registration are assumptions of this
block's integration and must be confirmed by the package team. The macros are
budgeted at 1.5 mW per 256x128 and 0.5 mW per 256x32, 28 mW for the twenty.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - Functional
     - Scan shift
     - Loads (estimate)
   * - ``core_clk``
     - 1.1 GHz (0.909 ns)
     - 100 MHz
     - About 16 k flops and the 20 macros
   * - ``reg_clk``
     - 250 MHz (4.0 ns), asynchronous to ``core_clk``
     - 100 MHz
     - About 150 flops in the register block

Both clocks enter on the west edge. Every clock net above the leaf buffers is
a trunk net and is routed on M6 and M7, apart from pin access, with double
spacing. A double-width rule cannot be kept on these layers, because the
kit's width table for M6 and M7 has no width between 0.032 um and 0.16 um, so
the router writes such wire back at the least width. The project's own clock
script builds the register tree, marks every trunk net and gives leaf nets M4
and M5. Leaves on M2 and M3 reached several hundred ps of slew at global
route, and sink clusters are kept under 30 um across so that no leaf has to
route round a macro. The tree builder still hangs a single sink far from its
cluster now and then, so every sink more than 30 um from its leaf buffer
moves to a buffer of its own beside it, driven from the leaf buffer's input
net, and the long stretch becomes trunk wire. The trunks are routed before
any other net, and then held, with the track beside each trunk wire blocked
for other nets, while the signals are routed and timing is repaired, so that
the router neither moves them off M6 and M7 nor tapers their spacing. Clock
nets keep a transition of at most 60 ps at every corner.

The macro clock pins (25 fF each) hang on ``BUFx12f`` buffers beside the
macros, tapped from the ungated register tree at the net nearest to the pin
that arrives 90 to 140 ps (slow corner) before the registers next to the
macro, with at most two macros on one net. The macros then clock 70 to
140 ps ahead of their registers. Every macro input has 50 ps of hold, and
with the macros at register depth its data pins took about 14,000 delay
buffers. The lead gives the same time to the 257 ps aged read path, and the
register paths into the macros are short. Register groups of 32 bits or more
with an enable are clocked through ``grz_clock_gate``
(``ICGx1_ASAP7_75t_R``). The port registers of ``ev_*`` and ``res_*`` are not
gated, to keep their skew low.

After the tree is built the scan chains are stitched again in the order in
which a depth-first walk of the tree reaches the flops, so that nearly every
shift hop joins two flops on one leaf buffer or on sibling leaves. On the
first tree this took the shift paths' hold misses from 8,878 to 2.

The register port crosses into ``core_clk`` by a toggle handshake with the
address and data held stable while the toggle crosses (a qualified crossing).
The answer and read data return the same way. The crossing paths are bounded
by ``set_max_delay -ignore_clock_latency`` of 0.909 ns with
``set_false_path -hold``, and the SDC uses no clock groups.


Resets
======

``core_rst_n`` resets the ``core_clk`` domain and ``reg_rst_n`` the
``reg_clk`` domain. Both are active low, asserted asynchronously and released
through a two-flop synchronizer in their own clock (``u_core_reset_sync``,
``u_reg_reset_sync``). Each pin is also synchronized into the other clock
(``u_core_reset_to_reg``, ``u_reg_reset_to_core``), and each side of the
register handshake is held in reset by either pin until the release has been
synchronized into its own clock. The ``core_clk`` side takes the two
synchronized resets through one more register
(``handshake_sampled_rst_n``) and ANDs its output with the core reset, so
``reg_rst_n`` reaches that side at a clock edge and ``core_rst_n`` at once.
The registers that a register access writes are reset by the core reset
alone, and an asynchronous assertion of ``reg_rst_n`` would reach them by
separate paths within one cycle and could part them on one write. All other
flops reset synchronously, because
no ASAP7 scan flop has an asynchronous reset. Every clock gate is enabled while
its domain is in reset, and the zeroing controller keeps its gates enabled
until its last row is written, so that gated flops receive edges.

``ev_ready``, ``res_valid`` and ``rp_ack`` are ANDed with the reset at the
port. They fall as soon as the logic behind them enters reset, including at
the assertion edge, and no port accepts a transfer while that logic is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect when asserted alone
   * - ``core_rst_n``
     - Every event in the block, every lock, parked event and pending result,
       the counters, the snapshots, CTRL, the opcode rows and CTX_CONN
       return to reset, and a pending context read is abandoned.
       ``ev_ready`` and ``res_valid`` fall at once. Both sides of the
       register handshake are reset, so ``rp_ack`` falls at once as well.
       After the release every context is zeroed, and ``ev_ready`` rises only
       when zeroing has finished.
   * - ``reg_rst_n``
     - Both sides of the register handshake return to idle and ``rp_ack``
       falls at once. Traffic, counters, snapshots, CTRL, the opcode rows and
       a context read are not affected. A pending read goes on in the
       ``core_clk`` domain and sets done as without the reset.

The minimum length of each reset is 8 ns (two ``reg_clk`` periods), for either
reset alone or both together, at any phase of either clock. The reasons are:

- Both pins clear their synchronizers in both clock domains asynchronously,
  so any pulse that meets a flop's minimum pulse width resets both sides of
  the register handshake, the ``core_clk`` side at the next ``core_clk``
  edge when the pulse is on ``reg_rst_n`` alone.
- A pulse of 8 ns contains at least one edge of the slower clock, so each
  synchronizer holds its cleared state across a clock edge and its release
  is ordered after that edge.
- After the release each synchronized reset stays asserted for two more edges
  of its clock, so every synchronously reset flop, gated flops included, sees
  reset at a clock edge however short the pulse was.

The port-visible rules for resets, for an access in flight and for the first
cycle after a reset, are in the interface document (Resets).


Test
====

The block has full scan in 16 chains. Flops are swapped to ``SDFHx1`` by
script after the floorplan and stitched by placement after the first global
placement. At about 16,150 flops (estimate) a chain holds about 1,010 flops, so one load
takes about 10 us at 100 MHz. Chains 0 to 14 hold the ``core_clk`` flops and
chain 15 the ``reg_clk`` flops alone, so no chain crosses between the clocks
and none has a lockup latch.

Flops with an asynchronous clear (the reset synchronizers and the crossing
synchronizers) have no scan twin in the kit and stay off the chains, and no
chain ends on a synchronizer's first stage. In ``test_mode`` the reset
synchronizers pass the pins straight through, so the tester controls both
resets. The bypass is one instantiated OR cell per synchronizer, whose
output is 1 while ``test_mode`` is 0, so that in functional mode the raw pin
ends at a constant and reaches no logic past the synchronizer; a plain
multiplexer was mapped to an OA222 cell in consensus form, through which the
raw pin stayed live (signoff crossings, run full-2). Every clock gate takes
``scan_en`` on its test enable. The SRAMs are
not on the chains. Their inputs and outputs are registered beside them and
those registers are on the chains.

Until the chains are stitched, ``scan_in`` is unused and ``scan_out`` is 0.


Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Budget
   * - Core-clock path
     - 909 ps less 27 ps uncertainty, about 20 ps setup and about 20 ps skew
       leaves 842 ps. Across the die the clock derates cost about 36 ps more,
       leaving 806 ps, which is about 717 ps of SS cell and wire delay at the
       aged late derate of 1.1235.
   * - Lock check
     - About 20 gate levels, 500 ps before derate, 562 ps aged, about 660 ps
       with the wire to the elbow.
   * - Crossbar leg
     - Bank output register, up to 300 um on M5 and M6 with repeaters, 8:1
       selection, lane register, about 400 ps. One more register stage at the
       elbow is allowed and would add one cycle to the read.
   * - SRAM read
     - 218 ps typical, 257 ps aged (1.177), into the register beside the
       macro. Setup 50 ps into the macro.
   * - Event port
     - 360 ps input and output delay. ``ev_data`` and ``ev_valid`` land in
       the skid buffer, and ``ev_ready`` comes from a flop through the reset
       gate.
   * - Result port
     - 410 ps input and output delay. ``res_valid`` and ``res_data`` come from
       flops, and ``res_ready`` only selects the output register's reload.
   * - Register port
     - 2.0 ns input and output delay on ``reg_clk``.
   * - Scan ports
     - 40% of the 10 ns shift period each way.
   * - Crossings and reset pins
     - At most 0.909 ns.
   * - Placement milestone
     - Slow corner, aged, with scan flops, clock gates, OCV and uncertainty,
       worst slack no worse than -45 ps (5% of the period).
   * - Cells
     - About 80,000 at the first synthesis with LANES set. The limits carry a
       ceiling of 160,000, and each synthesis stays under the machine's fit
       of about 110,000.
   * - Threshold voltage
     - SLVT at most 25% of cells. Flops, clock buffers and most logic use LVT.
   * - Transition
     - At most 60 ps on clock nets and 100 ps on data nets, at every corner.
   * - IR drop
     - At most 3% per rail at SS (18.9 mV at 0.63 V).

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF in the
SDC.


Modes and corners
=================

The SDC is one file that branches on the mode. It works in ps and fF.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Mode
     - Clocks
     - Case analysis
     - Late derates (data cells, clock cells, macros)
   * - ``func_aged``
     - ``core_clk`` 0.909 ns, ``reg_clk`` 4.0 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
     - 1.1235, 1.092, 1.177
   * - ``func_fresh``
     - as ``func_aged``
     - as ``func_aged``
     - 1.05, 1.05, 1.10
   * - ``shift_aged``
     - both 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
     - 1.1235, 1.092, 1.177
   * - ``shift_fresh``
     - both 10 ns
     - as ``shift_aged``
     - 1.05, 1.05, 1.10

OCV is 5% early and late on cells and nets. The SRAMs have a typical Liberty
view only, so they carry 10% each way. The aged late derates add the aging
of data cells (7%) and clock cells (4%) to the OCV. The early derates stay at
0.95 (0.90 on the macros) in every mode, because no credit is taken for aging
on early paths, so aged hold sees the slower late capture clock.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - Conditions
     - Checks
   * - SS
     - 0.63 V, 100 C
     - Setup and hold in every mode, power and IR drop
   * - FF
     - 0.77 V, 0 C
     - Hold in every mode, fresh and aged

The flow also reads a variant of the SDC with ``scan_en`` and ``test_mode``
left free, so that shift paths get hold repair.


Verification
============

The reference model and this specification come before the RTL. The
self-checking testbench is written from the interface document, and its
scoreboard follows the reference model. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Purpose
   * - workload
     - Sustained traffic with 1,024 busy connections and a tenth colliding.
       Gives ``FIGURE events_per_kcycle`` and the activity for power.
   * - wakeup
     - Gives ``FIGURE wakeup_cycles``, from *W* to the waiter's lock check,
       without contention.
   * - order
     - Same-connection events timed against releases, parks and wakes.
   * - backpressure
     - Long periods of ``res_ready`` low.
   * - park_full
     - Fills the parking slots, with parks timed against wakes.
   * - set_full
     - Fills lock sets through colliding hashes.
   * - regs
     - Register accesses, opcode rows rewritten under traffic, counters read
       while they count.
   * - resets
     - Each reset alone and both together, mid-traffic, at the minimum length,
       from a random start, in each cycle of a register transfer, and with an
       access in the first cycle after each reset.
   * - ops
     - Every micro-operation and opcode row against the reference model.
   * - ctx
     - Context reads of every field after known updates, of locked and
       parked connections, against write-backs at every edge, on a
       saturated bank, with a second start, and across each reset. The
       workload run also reads contexts back to back while it measures.

Each finding of the design review has a run or an assertion, listed in
``doc/design_review.rst``.

Revision 2
==========

Release 1.0 (commit ``bbd2442``, layout 13) is the base of every change
until a new base release is declared. Revision 2 adds the PEAK register and
sets the revision field of ID to 0x02 (``doc/interface.rst``, Peak
occupancy). It is an ECO on release 1.0's final database. The release RTL,
testbench and flow stay as they are, so make still builds release 1.0, and
``eco/1-peak/`` holds the change:

- ``rtl.patch``, ``tb.patch`` and ``model.patch`` make the revision 2 copy
  of the RTL, the testbench and the reference model in the build folder.
  The RTL change lies in ``grz_regs`` on ``core_clk``: two registers of 7
  and 10 bits that keep the highest ``locks_held`` and ``events_parked``
  since a core reset or clear, and a read of them at 0x003.
- ``peak_patch.sv`` is the same change as it enters release 1.0's netlist.
  It reads the access, occupancy and reset synchronizer registers of the
  release netlist, and drives bits [14:8] and [25:16] of the read-answer
  register's D pins. Its access and occupancy inputs are the QN pins of
  those registers, so they carry inverted values, and its reset inputs are
  the inverted second stages and the test-mode bypass outputs of the two
  synchronizers (``u_core_reset_sync`` and ``u_reg_reset_to_core``). The
  release D of those bits becomes an input of the patch, so no release cell
  loses its load or is removed. The release D reads 0 at 0x003 and in
  handshake reset, so the PEAK fields are ORed onto it, and the late
  read-mux path passes one gate.
- ``insert.tcl``, ``route.tcl``, ``repair.tcl`` and ``finish.tcl`` are the
  ECO stages, described below. Equivalence compares the ECO's netlist with
  the patched RTL synthesized again.

The ECO stages run on release 1.0's final database and write their own
databases (``eco_1_insert.odb`` to ``eco_final.odb``) in ``build/eco1``:

- Insert. The patch module is synthesized alone and its cells are added
  under new names, with the 17 registers as scan flops of the patched RTL's
  names. The 12 address registers feed the read mux's late paths with 40
  to 60 ps of slack, so the patch taps each through a buffer placed beside
  it. ``test_mode`` is taken from the branch of its buffer tree nearest the
  core reset synchronizer, because case analysis holds it and no repair
  mends its slew. Cells that drive an answer D pin are placed beside that register, and
  the others at the mean place of their nets, weighted by one over fanout.
  The registers hang on the register unit's ungated ``core_clk`` leaves, at
  most four a leaf, and each enters a ``core_clk`` chain just ahead of a
  register of its own leaf. Release cells are locked while the new cells
  are legalized into the gaps of the removed fill, with a free site on each
  side of every new cell, and limits and timing
  are repaired on placement estimates with every release cell and
  unchanged net untouchable.
- Route. Only the changed nets are routed. Every other net is held as a
  special net, with keep-outs beside the trunks as in the detailed-route
  stage. Where the router finds a new pin shut in by held wire, the held
  nets over that cell are routed again, and so are held nets that break a
  rule against a new wire. The trunk check of the trunk repair stage runs
  again and must find no trunk below M6.
- Repair. Timing on the extracted wires is repaired with the same holds,
  so that only the new cells and the changed nets can change.
- Finish. The gaps are filled and the DEF, netlist and GDS are written.

The ECO's sign-off configuration, ``signoff/grazer_eco1.toml``, includes
the same locked limits and has a [frozen] table whose start is release
1.0's final DEF. It keeps ports, pins, pin order, outline, placement and
clock tree, and lists the 17 PEAK registers as the only new clock sinks.
Its goals were set from the patch module before the first round of the ECO
stage: cells added at most 216 and nets rerouted at most 326 (twice the
module's 108 cells and 163 nets), and no cell removed, resized or moved.


Sampled handshake reset
=======================

Release 1.2 is an ECO on release 1.1's final database. The ``core_clk`` side
of the register handshake takes ``reg_rst_n`` through the register
``handshake_sampled_rst_n`` (Resets), and ``eco/2-reset/`` holds the change:

- ``rtl.patch`` makes the copy of revision 2's RTL, testbench and model,
  with that register and its AND in ``grazer.sv``.
- ``insert.tcl`` finds the handshake reset at the clear of the request
  synchronizer and, up its buffer tree, the gate that joins the two
  synchronized resets. That gate then drives only the D pin of a new scan
  flop of the patched RTL's name, and an inverter on the flop's QN and an
  AND with the join gate's core reset input drive the release net, so every
  load of the ``core_clk`` side keeps its net. In revision 2's patch cells,
  the gates that join the resets again for the PEAK clear and the answer
  select (``eco1_094``, ``eco1_098``) take the sampled reset on the three
  inputs that carried ``reg_rst_n``, and the inverter of
  ``u_reg_reset_to_core.second`` (``eco1_093``) loses its only load and is
  removed. The stage fails unless the synchronizer of ``reg_rst_n`` then
  reaches the new flop's D pin alone. The flop hangs on the nearest
  ``core_clk`` leaf of the register unit and enters that leaf's chain ahead
  of the nearest scan flop. Legalization and repair are those of revision
  2's insert stage.
- ``route.tcl``, ``repair.tcl``, ``finish.tcl`` and ``held_nets.tcl`` are
  revision 2's stages with this ECO's cell names.

The new flop samples a reset that asserts asynchronously, as the first
stage of a synchronizer does, and the slack of its paths is the time left
for metastability to settle: 96 ps on the worst, to the read-answer
register, at SS in ``func_aged`` on the router's extraction of the ECO's
layout. A capture of the held
address and data can still meet the ``reg_clk`` side clearing them, but
only at a ``reg_clk`` edge after the reset fell. The reset reaches the new
flop through a synchronizer's clear and two gates, and a held register only
through the same kind of clear and gates, a ``reg_clk`` edge, its
clock-to-output delay and the crossing wire, so the flop sees the reset
first and the access is dropped. This order is reasoned from the netlist,
since the timer does not follow the asynchronous clears.

``tb/reg_reset_access_tb.sv`` (``make reg-reset-sim``) asserts ``reg_rst_n``
in the middle of the ``core_clk`` cycle that performs a CTX_CONN write, an
opcode row write, a clear and a counter read, and fails on any change of
the access strobes, the clear and the enables of the table, counter,
snapshot and CTX_CONN clock gates between two ``core_clk`` edges. Zero-delay
simulation cannot show registers parting, so it judges when those signals
change. ``make reg-reset-sim-test`` runs it on revision 2's RTL, where it
fails.

The ECO's sign-off configuration, ``signoff/grazer_eco2.toml``, includes
the same locked limits and has a [frozen] table whose start is release
1.1's final DEF. It keeps ports, pins, pin order, outline, placement and
clock tree, and lists the new flop and the removed inverter. Its goals were
set from the ECO's edits before its first round: at most 6 cells added and
22 nets rerouted (twice the 3 cells and 11 nets), at most 1 cell removed,
and no cell resized or moved.
