Layouts 3 and 4: reset bypass, port buffers, routing from M2
=============================================================

Layout 2's sign-off run full-2 left three sign-off items open: the reset
crossing entry, the port buffer of ``core_rst_n`` and two DRC markers. This
record gives what each was traced to, the change made, and how layouts 3
and 4 were judged. The build folder of this session began empty, so layout 2
was first rebuilt from commit e4261d7 (with a first try at the port buffer).

Reset crossing
--------------

``signoff run --only crossings`` on the rebuilt layout 2 failed as full-2
did: ``core_rst_n`` reached the clock-gate enables and 5,416 more pins. The
final netlist showed why. The test-mode bypass of each reset synchronizer,
``rst_out_n = test_mode ? rst_in_n : second``, was mapped to one
OA222x2 cell in consensus form, ``(!tm | !rst) & (tm | !sec) & (!rst | !sec)``,
whose third term keeps the raw pin live with ``test_mode`` at 0.

Change (commit 54adcd3, with the tool-layer commit 73cdfd5): the raw pin
passes one instantiated OR cell with ``!test_mode``, whose output is 1 in
functional mode, and synthesis keeps that cell. The crossings check on
layout 3 then passed every entry; the bench passed 13 of 13 and the
equivalence job proved layout 3's final netlist equal to the new RTL.

Port buffer
-----------

The flow's port-buffer step does put a buffer on ``core_rst_n``, but the
setup repair after it rebuffered the port net, so that the port drove a
buffer and a flop directly again. Change (commit 7c41beb): after the last
setup repair of placement every read input that does not drive exactly one
buffer gets one, and every read input's port net is set dont_touch, so that
no later repair puts logic back on it. On layout 4 ``core_rst_n`` drives one
buffer.

DRC markers
-----------

``signoff run --only drc`` on the rebuilt layout 2 (run drc3, 167 of 832
windows) found two V0.M1.AUX.3 markers again, at (157.55, 111.38) and
(259.50, 134.06). At the second the DEF holds a routed M1 wire of net
``_009023_`` over a cell pin, which widens the pin's M1 beside its V0. The
flow routed from M1 up, where the kit's stock flow starts at M2. Change
(commit 7c41beb): detailed routing starts at M2, and M1 carries only the
ways into pins. Layout 4's clock nets hold no M1 wire.

Layout 4
--------

Layout 4 is what ``make final`` builds from commit 714a162 (build folder
``build/grazer4``). Its first route was run with the script from before the
M2 change, and ``make picture-final`` rerouted it with the committed script
while sign-off run full-4 had just started, which then read a DEF and a GDS
of different routes and failed LVS. That run was stopped and started again
on the finished layout; only the second run is reported here.

At the end of ``make route``, as the router's extraction reads it::

   setup_ps 4.06
   hold_ps 9.37
   router violations 0

Own checks on layout 4: floorplan and pins pass (utilization over the L
58.08% at the start), SLVT share 9.14% (10,243 of 112,085 standard cells),
the scan shift simulation passes through all 16 chains (20,357 flops), the
four-state reset simulation passes, the equivalence job proves the final
netlist equal to the RTL, and the new clock report
(``runs/excerpts/clock-report-layout-4.txt``) passes at SS, TT and FF with
at most 28.6 ps of clock slew.

Clock trunks off M6 and M7
--------------------------

The clock-layer check fails on layout 4 with 36 trunk nets that keep wire
below M6 away from any pin, the longest 2.6 um, against 45.6 mm of trunk wire
on M6 and M7. The wire of such nets was read back segment by segment. ``clknet_0__022766_``
(layout 3 after the ECO below) runs on M6 in a staircase of track changes,
each an M7 step, and where an M7 step is not free it drops to M5 and M4 for
under 0.1 um. At one jog of ``clknet_4_3__f__022778_`` (rebuilt layout 2),
the M6 track is taken by another trunk over the jog's 0.96 um, and five trunk
nets share the M6 tracks between y = 98.38 and 98.96 um, just above an M6
strap of the grid, with the double spacing of the trunk rule.

Attempts (the last two after layout 4):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Trunk nets with jogs
   * - Trunk rule (double spacing on M6 and M7) and trunk layers M6 to M7
       from the tree stage, as in the flow (layouts 2 and 4)
     - 25 (layout 2), 36 (layout 4)
   * - All 909 trunk nets routed first in the detailed route
       (``detailed_route -first_nets``)
     - not finished: 10 router violations left after 25 iterations
   * - ECO: the jogged nets' wire removed and routed again first, every
       other wire kept (``make route-eco``), with timing
     - 30 to 26 (layout 3)
   * - The same without timing, so that the first nets keep their guides'
       layers
     - 30 to 26 (layout 3)
   * - Detailed route with wires off the track grid and more tracks on the
       upper layers (``-spread_off_track``)
     - 35 (layout 4's global route)
   * - Global route with M6 and M7 at half their capacity (layer adjustment
       0.5 in place of 0.25), so that fewer signals take the trunk layers
     - 36 (layout 6's tree; setup +5.5 ps, hold +2.2 ps at the end of routing)

None reached zero, so the row stays in ``signoff/pending`` with the best
figure, 25 nets with jogs up to 1.2 um (layout 2).

Sign-off run full-4 on layout 4
-------------------------------

``signoff run signoff/grazer.toml -D build=build/grazer4 -j 4 --record``
took 106 minutes and ended SIGNOFF FAIL, with 24 checks passed. Its console
output, notes left out, is in ``runs/excerpts/signoff-full-4.txt``.

- Passed: lock, size, design, structure, bench, equiv, rtl, placement,
  coverage (99.2% of lines, 99.3% of branches), crossings (8 of 8, with the
  reset entry), grid, LVS, gate simulation, power (120.1 mW), IR drop (2.21%,
  13.9 mV, on the worse rail), macros,
  parasitics, slack (84 of 84: setup +10.9 ps at SS func_aged, hold +7.7 ps at
  FF), corners, constrained, sdc, routing, mutants (survivors 7, 13 and 24,
  those of the review rows D2 and D1: 27 of 30 and 20 of 20).
- Electrical and clocks: eight register clock pins had 160 to 223 ps of
  clock slew at every corner. The tree builder had hung each of them 37 to
  41 um from the rest of its leaf. Fixed in layout 6 (commit 27a41f3).
- DRC: no V0.M1.AUX.3 marker on the sampled windows, so the check failed only
  on the pending row, which is dropped.
- Exceptions: the SDC change of commit b539ab2 was committed while the run
  went on, and its timer sessions read the new file, so the check paired
  exceptions by line numbers of two versions of the file and failed on five
  of them. The audit table of func_aged at SS shows that each register-port
  exception of the new file covers 32 or 33 paths. This check is to be read
  from the next run.

The own clock report's first version had not annotated the timer with the
extracted wires and reported at most 28.6 ps of clock slew on layout 4. The
fixed report (commit 574b445) finds the same eight pins, up to 204 ps at SS
(``runs/excerpts/clock-report-layout-4.txt``).

Fresh against aged timing
-------------------------

Generated by scripts/fresh_vs_aged.py from sign-off run full-4, in ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup fresh
     - Setup aged
     - Hold fresh
     - Hold aged
     - core_clk arrival fresh
     - core_clk arrival aged
   * - func
     - SS
     - +62.8
     - +10.9
     - +29.8
     - +21.1
     - 395.7
     - 403.1
   * - func
     - TT
     - +162.0
     - +138.9
     - +17.5
     - +14.9
     - 295.5
     - 300.8
   * - func
     - FF
     - +211.7
     - +193.9
     - +9.6
     - +7.7
     - 239.2
     - 243.2
   * - shift
     - SS
     - +782.2
     - +775.1
     - +29.8
     - +21.1
     - 395.7
     - 403.1
   * - shift
     - TT
     - +822.1
     - +817.2
     - +17.5
     - +14.9
     - 295.5
     - 300.8
   * - shift
     - FF
     - +843.5
     - +839.9
     - +9.6
     - +7.7
     - 239.2
     - 243.2

Aging costs 52 ps of setup at SS in the functional mode (about 6% of the
period) and 2 to 9 ps of hold. The shift modes run at 10 ns and keep
775 ps of setup.

Layout 6
--------

Layout 6 is what ``make final`` builds from commit 27a41f3 (build folder
``build/grazer6``): the SDC without the stale exception, and the distant
sinks of 23 leaves moved to buffers of their own. At the end of ``make
route``::

   setup_ps 1.34
   hold_ps 9.35
   router violations 0

Own checks: floorplan and pins pass, SLVT share 6.39% (7,022 of 109,871
standard cells), the scan shift simulation passes through all 16 chains, the
equivalence job proves the final netlist equal to the RTL, the clock report
passes at SS, TT and FF (largest clock slew 54.7 ps at SS), and the
clock-layer check fails on 37 trunk nets with jogs of up to 1.3 um. The
electrical check alone (``signoff run --only electrical``) passed 25 of 25
items on layout 6.

Sign-off run full-6 on layout 6
-------------------------------

``signoff run signoff/grazer.toml -D build=build/grazer6 -j 4 --record``
(started 2026-12-24 00:17 UTC from the tree of commit b48ab60) took 106
minutes and ended **SIGNOFF PASS**: 28 checks passed, none failed, and
frozen, antenna, rebuilt, levels, faults and record do not apply. Its
console output, notes left out, is in ``runs/excerpts/signoff-full-6.txt``,
and its figures are in ``runs/signoff.csv``.

- Slack: setup +9.6 ps at SS func_aged, hold +9.3 ps (signoff's worst hold
  figure), every mode and corner met.
- Clocks: 32 of 32 items; clock skew 45.3 ps and clock slew 43.6 ps as
  signoff measures them, mean insertion 401 ps, port skew 32.3 ps.
- Electrical 25 of 25, exceptions 3 of 3, DRC 3 of 3 (167 of 832 windows),
  LVS, crossings, equivalence with the synthesized netlist and the RTL, gate
  simulation, routing, IR drop 2.21% (13.9 mV), power 120.1 mW, coverage
  99.2% / 99.3%, mutants 27 of 30 and 20 of 20.

The own clock-layer check still fails on layout 6 (37 trunk nets with jogs
below M6), and stays in ``signoff/pending``; signoff does not judge it.

Fresh against aged timing on layout 6:

Generated by scripts/fresh_vs_aged.py from sign-off run full-6, in ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup fresh
     - Setup aged
     - Hold fresh
     - Hold aged
     - core_clk arrival fresh
     - core_clk arrival aged
   * - func
     - SS
     - +46.2
     - +9.6
     - +30.0
     - +20.7
     - 393.7
     - 401.1
   * - func
     - TT
     - +148.0
     - +122.3
     - +17.0
     - +15.8
     - 293.4
     - 298.6
   * - func
     - FF
     - +200.0
     - +180.1
     - +10.1
     - +9.3
     - 237.0
     - 241.0
   * - shift
     - SS
     - +781.8
     - +774.6
     - +30.0
     - +20.7
     - 393.7
     - 401.1
   * - shift
     - TT
     - +821.8
     - +816.8
     - +17.0
     - +15.8
     - 293.4
     - 298.6
   * - shift
     - FF
     - +843.3
     - +839.6
     - +10.1
     - +9.3
     - 237.0
     - 241.0
