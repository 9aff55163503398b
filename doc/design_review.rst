========================
Grazer-CUE design review
========================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets.
Only faults that a case could show are kept. R1 to R9 come from that review,
S1 and S2 from a second review of the fixed plan, and D1 from the
testbench work, as does D3. C1 to C4 come from a review of the context read (row D1's
fix) before its RTL, from the requirements, the plan, the interface
document and the change. E1 to E5 come from a review of revision 2, the
first ECO on release 1.0, from the requirements, the plan's revision 2, the
interface document and the sign-off command's notes on frozen layouts and
ECOs. F1 and F2 are faults of release 1.1's RTL and flow found after its
sign-off. The fixes are written into the specification (``doc/plan.rst``).
A finding stays open until the run or check that covers it passes.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 31 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1
     - Lock *L* has one waiter in slot 5. An event of the same connection
       parks in *W*, *W* + 1 or *W* + 2 and writes ``next[5]`` while the wake
       loads the head from it. The new event is never woken and its slot
       leaks.
     - High
     - The count is decremented at the release. A park onto a count of zero
       starts a new list and writes no pointer, and the last waiter's wake
       never loads the head. A park whose pointer write meets a wake's read
       is held for a cycle, so no pointer write is ever delayed.
     - Order run with a same-connection park in each cycle from *W* - 1 to
       *W* + 3, pipeline model
     - closed: order run and pipeline model pass
   * - R2
     - A new event parks into slot 7 while a release wakes slot 3, both in
       macro half 0. One single-port parking macro must write and read in
       one cycle (about 0.7% of cycles at full rate).
     - High
     - Wakes have priority. A park takes its slot from the half that no
       wake reads and is held for a cycle on a pointer-macro conflict. A
       slot is freed only after its payload has entered the waiter queue.
     - Pipeline model, assertion of one access per parking macro per cycle,
       order and park_full runs
     - closed: pipeline model, assertion and runs pass
   * - R3
     - With one event per lane at a time, each event takes 8 to 9 cycles, so
       four lanes give 0.44 to 0.50 events per cycle against 0.541.
     - High
     - Each lane queues three events and issues a read on arrival, and
       dispatch uses any lane with room. LANES is chosen for 0.541 with 10%
       margin.
     - Workload run (``FIGURE events_per_kcycle``, at least 541), performance
       model
     - closed: 903 events per 1,000 cycles at LANES 5
   * - R4
     - With the dispatch queue full, two waiters woken in consecutive cycles
       find no room. One is dropped, its lock stays in HANDOFF, parking fills
       and ``ev_ready`` stays low.
     - High
     - A wake read is issued only while the waiter queue has room after
       counting reads in flight. New events are granted only while free
       dispatch entries exceed the waiters in flight.
     - Both models, backpressure and park_full runs, testbench watchdog
     - closed: both models, backpressure and park_full pass
   * - R5
     - A reset arrives with the egress full and ``res_ready`` low. The
       egress clock gate stays closed, its flops see no edge, and
       ``res_valid`` is still 1 after the release.
     - High
     - Every clock gate is enabled while its domain is in reset, and the
       zeroing controller keeps its gates enabled until the last row.
     - Resets run, four-state reset simulation
     - closed: resets run passes, and the four-state reset simulation
       (``make reset-sim``) sees no unknown control output after each reset
   * - R6
     - Opcode 3 is rewritten while a lane is at its second micro-operation
       of an opcode-3 event, which then runs a mix of both rows. A 48-bit
       counter read in halves tears.
     - Medium
     - Dispatch copies the whole row with the event, and a row write is
       committed in one cycle. HI words are read from a snapshot taken at
       the LO read.
     - Regs run
     - closed: regs run passes
   * - R7
     - ``core_rst_n`` falls just before an edge with ``ev_valid`` and
       ``ev_ready`` high, and the event is lost. A 2 ns reset of one domain
       during a register write replays or loses the access.
     - High
     - ``ev_ready``, ``res_valid`` and ``rp_ack`` are gated by the reset,
       including at the assertion edge. Each side of the register handshake
       stays in reset until the other side's release is synchronized. The
       minimum reset length is 8 ns.
     - Resets run
     - closed: resets run passes
   * - R8
     - Static IR drop was judged at TT, where 20 mV passes (2.9% of 0.7 V),
       but it is 3.2% of 0.63 V at SS.
     - Medium
     - The power and IR corner is SS, with a budget of 18.9 mV. Lowering the
       cell ceiling to 80,000 was not adopted, because synthesis settings
       alone move the count by half. It stays at 160,000, and each synthesis
       stays under the machine's fit of about 110,000.
     - Sign-off power and IR at SS
     - closed: 1.38% (VDD) and 2.20% (VSS) at SS on layout 2, fed at the
       bumps (run full-2), after 6.6% and 7.1% on layout 1 with the M7 to M9
       straps at 21.6 um
   * - R9
     - The south macro row filled 305 of 312 um. With 9,800 um\ :sup:`2` of
       cells the box is 306.7 um wide, narrower than the row.
     - Medium
     - The result pins sit on M5 and M7 over C2 and C3, so the row needs no
       pin gap and leaves about 35 um. The floorplan script fails below
       15 um.
     - Floorplan script, floorplan check in CI
     - closed: 36.9 um spare, checked in CI
   * - S1
     - A release sets a wake that is delayed by a full waiter queue. A park
       onto the now empty list starts a new list and overwrites the head,
       and a wake from the live head would read the new event instead of the
       old waiter.
     - High
     - The wake uses the slot and last-waiter flag captured in the lock's
       wake registers at the release, never the live head.
     - Order run, pipeline model
     - closed: order run and pipeline model pass
   * - S2
     - A lane's read is delayed by a bank conflict while its next read to
       another bank is not, and both banks return to the lane in one cycle.
     - High
     - The read path is scheduled at grant. Each bank takes one access per
       cycle and the write granted in the same cycle wins, so a granted read
       is never delayed and returns five cycles after its grant. A lane has
       at most one grant per cycle.
     - Workload and order runs, assertion of one return per lane per cycle
     - closed: backpressure run passes, one-return assertion holds
   * - D1
     - Seven context fields (``snd_nxt``, ``rcv_wnd``, ``snd_wnd``,
       ``bytes``, ``state``, ``flags_seen``, ``errors``) are updated but
       reach no result field and no register, so a fault in them cannot be
       seen at the ports. A mutant inverting one ``snd_wnd`` bit in a lane
       survives every run.
     - Medium
     - The register port reads a whole context (doc/interface.rst, Context
       read), reviewed in rows C1 to C4.
     - Context read run, mutant survivor 24 of the mutants check
     - closed: the ctx and workload runs read every field, and the
       inverted ``snd_wnd`` bit of lane 0 (number 25 of the new draw) is
       caught by the workload run (run signoff-tb2) and fails the ctx run
       with 20 errors when planted by hand. The release run of layout 13
       (``runs/2026-12-24-release-13.rst``) passed bench and mutants with
       the same survivors 7, 13 and 18
   * - C1
     - A context read turns urgent on a bank that lanes and write-backs
       have kept busy for 16 cycles, and takes the slot while lanes 1 and 2
       request it. Write-backs then hold the bank for two cycles, so lane 1
       is granted three cycles late and lane 2 one cycle late. The draft's
       bound of one lane read delayed by one cycle is false, and neither
       bound can be seen at the ports.
     - Medium
     - The plan states the true bound: one bank slot per read, and waiting
       event reads granted one free slot later. At the ports the workload
       with back-to-back context reads must keep 541 events per 1,000
       cycles. Crossbar assertions hold that a read goes ahead of a lane
       only when urgent and is granted only while pending.
     - Workload run with context reads, assertions ``a_ctx_ahead_urgent``
       and ``a_ctx_grant_pending``
     - closed: the workload run gives 903 events per 1,000 cycles with and
       without back-to-back reads (seeds 1 to 5 equal), and no assertion
       fires (run signoff-tb1)
   * - C2
     - A read under traffic is pending when ``reg_rst_n`` pulses, and a
       CTX_CONN write of another connection in the first ``reg_clk`` cycle
       after it is ignored. Polling then shows done = 1, and the draft's
       three-step procedure returns the first connection's context as the
       second's. After a core reset, polling for done never ends, and a
       core reset between two CTX_DATA reads mixes old words with zeros.
     - Medium
     - Four steps: write CTX_CONN, poll until busy is 0, accept only if
       done is 1 and ``conn`` is the index written, and read CTX_CONN again
       after the eight words to see that done and ``conn`` are unchanged.
     - Context read run, with each reset alone during a read and a start in
       the first cycle after each reset
     - closed: the ctx run passes, and its four-step check rejected 19
       fetches that a core reset had cut (run signoff-tb1). A write held
       across a ``reg_rst_n`` release meets a pending read only while the
       read waits for zeroing, so that case shows in ``conn`` and busy
       alone
   * - C3
     - An INIT event on connection 5 is delivered, a core reset follows,
       and a read of connection 5 after zeroing returns zeros. The draft's
       rules require the INIT in the returned context, so a testbench
       written from them fails a correct design.
     - Low
     - The rules count only events accepted since the last core reset, and
       the core reset row of Where requests meet names CTX_CONN.
     - Context read run, reset cases
     - closed: ctx run passes (run signoff-tb1)
   * - C4
     - The draft bounds done at 40 cycles from the CTX_CONN write's
       performance, which no port shows. Judged from ``rp_ack`` and a later
       poll, a design whose urgency waits 24 cycles also passes.
     - Low
     - The bound is stated at the ports: a poll sampled 7 ``reg_clk``
       cycles after the write's ``rp_ack`` and 312 ``core_clk`` cycles
       after the core reset's release returns done = 1. The plan derives
       the 38 cycles behind it. A directed case saturates one bank so that
       the urgent path is taken.
     - Context read run, saturated bank case
     - closed: the ctx run polls a saturated bank exactly 7 ``reg_clk``
       cycles after the write's ``rp_ack`` and passes (run signoff-tb1)
   * - D2
     - Two mutants change nothing that a port can show within the
       specification. Without ``!rst_n`` in the ingress gate enable only
       ``new_event`` and ``new_set`` keep old values after a reset, and every
       use of them is qualified by the reset ``new_valid``. Without the reset
       of ``u_sync_answer.q`` the flop still loads 0, because the
       synchronized reset lasts two ``reg_clk`` edges after any pulse.
     - Low
     - None. The specification does not make these states visible.
     - Mutant survivors 7 and 13 of the mutants check
     - open: kept as survivors
   * - D3
     - A mutant holds the ``a != b`` term of ``after`` at 1 where lane 1
       compares the acknowledgment with ``snd_nxt``. When the two are equal
       the lane then writes ``snd_nxt`` with its own value, which changes
       no state, so no run can fail. The mutants check could not prove it
       within its time and keeps it as a survivor.
     - Low
     - None. The mutant is equivalent where it is placed.
     - Mutant survivor 18 of the mutants check
     - open: kept as a survivor
   * - E1
     - Connections 0x000, 0x011, 0x022 and 0x033 hash to set 0 and hold its
       four ways. An event of 0x044 is held for set full, STALLS counts and
       ``ev_ready`` falls, while PEAK reads 4 locks. Software reads the
       table as nearly empty.
     - Medium
     - The locks field is a total over the table, and the interface
       document (Peak occupancy) says that a full set shows only in STALLS.
     - Directed case of the set_full run, which fills set 0 and a random
       set and checks PEAK and STALLS together
     - closed: the patched bench passes (CI, and the sign-off runs of
       commits 70cb442 and d7d92c4)
   * - E2
     - About 23 sinks hang on each ungated ``core_clk`` leaf of the release
       layout. Seventeen PEAK registers on one leaf nearly double its load,
       and scan hops into it from a neighbouring leaf keep about 7 ps of
       hold in ``shift_fresh``.
     - High
     - The ECO hangs the registers on the register unit's existing
       ``core_clk`` leaves, at most four on any one (five leaves), and adds
       no leaf buffer. The clock report and hold in all four modes are run
       again.
     - Clock report and the ECO's sign-off run
     - closed: the clock report passes on the ECO layout, and the
       clean-clone sign-off run of commit d7d92c4 passed hold in all four
       modes at SS, TT and FF (worst +5.5 ps, as release 1.0)
   * - E3
     - Copying the changed registers' fan-in cones and sweeping the old read
       mux removes release 1.0 cells, and the 17 registers join the clock
       tree, so the frozen check fails.
     - High
     - The patch enters at the D pins of the read-answer register. The
       release D net stays and feeds the patch, so no release cell is
       removed. The frozen table keeps ports, pins, pin order, outline,
       placement and clock tree, lists the PEAK registers under ``except``
       and bounds cells resized at 0.
     - Frozen check and goals of the ECO's sign-off run
     - closed: frozen passes and the goals hold (182 added, 0 removed,
       resized or moved, 279 nets rerouted; commit 1d730bc)
   * - E4
     - The router moves neighbouring nets and the clock trunks whatever
       their wire type, and a pin without access point (DRT-1231) can force
       untouched nets to be ripped up, as the trunk repair saw on layouts 7
       and 8.
     - Medium
     - The ECO route holds every unchanged net as a special net, with
       keep-outs beside the trunks, and releases only the nets over a new
       cell whose pin the router finds shut in, or that break a rule
       against a new pin. The trunk check of the trunk repair stage is run
       again. The goals were set from the patch before the first round.
     - Clock-layer and trunk-spacing checks, and the frozen figures of the
       ECO's sign-off run
     - closed: both checks pass on the ECO layout, no trunk left M6 and
       M7, and the rerouted nets stay within the goal
   * - E5
     - A ``core_clk`` register inserted next to a ``reg_clk`` register of
       the register unit's chain gives an unlatched hop, with ``reg_clk``
       arriving about 159 ps and ``core_clk`` about 242 ps at FF, and shift
       hold fails by 60 to 80 ps.
     - Medium
     - The release chains never mix the clocks: chains 0 to 14 hold only
       ``core_clk`` registers and chain 15 only ``reg_clk`` ones, with no
       lockup latch. Each new register goes ahead of a ``core_clk``
       register on its own leaf.
     - Scan shift simulation and shift-mode hold of the ECO's sign-off run
     - closed: the scan shift passes through all 16 chains (20,686
       flops), and the clean-clone sign-off run of commit d7d92c4 passed
       shift-mode hold (+5.5 ps aged, +7.1 ps fresh, at FF)
   * - F1
     - ``reg_rst_n`` falls late in the ``core_clk`` cycle of a register
       write. ``u_reg_reset_to_core`` clears at once, and the handshake
       reset's fall reaches ``ctx_busy``, ``ctx_pending``, CTRL, the clock
       gates of the opcode table, the counters, the snapshot and
       ``ctx_conn``, and the counter clear, by separate paths within the
       cycle. They can part on one write: busy set with no read pending, an
       opcode row half written, a clear in some counter bits.
     - High
     - The ``core_clk`` side takes ``reg_rst_n`` through a register ANDed
       with the core reset (Resets; Sampled handshake reset).
     - ``make reg-reset-sim``, which fails on revision 2's RTL, and the rtl
       and equiv checks of the ECO's sign-off run
     - closed: the test passes on release 1.2's RTL and fails on revision
       2's, and the sign-off run of commit 5df0089 passed rtl (every
       register's next state proved) and equiv
   * - F2
     - In the clock-tree stage a macro buffer connected at an early tier
       with a lead under 70 ps, whose later tier finds no free net, leaves
       the tier's net NULL, and the stage stops on it.
     - Medium
     - The tap and its lead are kept apart from each tier's query.
     - The release netlist rebuilt through the stage, and a probe run with
       the last tier empty (``runs/2026-12-25-reset-eco.rst``)
     - closed: the stage writes release 1.0's database byte for byte, and
       the probe completes where the earlier stage stopped

Lesser remarks adopted:

- The context read keeps its request, urgency count and returned context in
  the read crossbar, beside the elbow registers, and selects the word there,
  so that 32 bits rather than 256 run to the register unit.
- A CTX_CONN write that meets the end of a read may be ignored or start a
  new read, and ``conn`` tells the two apart. The context read costs about
  1,800 cells.

- The lock is released when the write reaches the SRAM, not when it is
  issued, and completion is granted round-robin.
- The port registers of ``ev_*`` and ``res_*`` are not clock gated.
- The flow reads an SDC variant with ``scan_en`` and ``test_mode`` free, so
  that shift paths get hold repair.
- The budgets use 257 ps for an aged SRAM read, about 36 ps of clock derate
  on cross-die paths, crossbar legs up to 300 um, and leaf buffers of about
  ``BUFx12f`` strength on macro clock pins.
