Layout 8: where the added cells come from
=========================================

Synthesis gives 68,560 standard cells, and the routed layout 8 has 109,924
(sign-off run full-8, which leaves out macros, taps, end caps and fill).
We listed the instances of every stage checkpoint of ``build/grazer8``
(flow of commit 599ddd0) with ``make cell-origin`` and placed each cell of
the final layout by the stage at which it first appears and by the name
that its command gives it. Power is the sum over each row of run full-8's
per-instance power table (SS, the sign-off workload), whose total is
92.1 mW with the macros. The script fails on a cell of no known origin and
on totals that disagree with the sign-off report; here both counts agree
(``make cell-origin BUILD_DIR=build/grazer8
SIGNOFF_REPORT=build/signoff/full-8/report.json``, output in
``runs/excerpts/cell-origin-layout-8.txt``).

Origin of the cells
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 16 10 10 12 12

   * - Origin
     - First stage
     - Cells
     - Area (um2)
     - Power (uW)
     - Leakage (uW)
   * - Synthesized cells, kept
     - synthesis
     - 64,871
     - 12,341.4
     - 14,620.8
     - 1,102.9
   * - Port buffers (``buffer_ports`` and the late ``test_mode`` buffer)
     - 5_3
     - 359
     - 30.4
     - 177.4
     - 6.5
   * - Electrical repair kept by timing-driven global placement
     - 5_1
     - 25,072
     - 1,892.8
     - 4,550.2
     - 506.8
   * - Electrical repair (``repair_design``), buffers
     - 5_3, 6_3, 7_1, 7_2
     - 4,170
     - 427.2
     - 1,137.8
     - 117.3
   * - Electrical repair, tie cells split
     - 5_3
     - 51
     - 2.2
     - 0.0
     - 0.0
   * - Setup repair, buffers
     - 5_3, 6_3, 7_2
     - 6,212
     - 369.4
     - 641.0
     - 97.0
   * - Setup repair, rebuilt logic
     - 5_3, 6_3, 7_1
     - 2,182
     - 233.5
     - 325.7
     - 63.3
   * - Hold repair, SRAM macro inputs
     - 5_3 to 7_2
     - 134
     - 9.9
     - 8.3
     - 1.5
   * - Hold repair, scan shift paths
     - 6_3, 7_1
     - 38
     - 3.0
     - 0.9
     - 0.5
   * - Hold repair, other pins
     - 6_3 to 7_2
     - 3,810
     - 305.1
     - 490.7
     - 48.8
   * - Hold repair, loads of more than one kind
     - 6_3, 7_1
     - 9
     - 0.7
     - 0.3
     - 0.1
   * - Clock tree buffers
     - 6_1
     - 2,973
     - 450.5
     - 6,377.2
     - 106.9
   * - Clock tree, distant sink buffers
     - 6_1
     - 23
     - 2.3
     - 11.1
     - 0.5
   * - Clock tree, SRAM macro clock buffers
     - 6_1
     - 20
     - 5.2
     - 327.2
     - 0.8
   * - Clock gate clones
     - none
     - 0
     - 0
     -
     -
   * - **Standard cells of the layout**
     -
     - **109,924**
     - **16,073.7**
     - **28,668.6**
     - **2,052.9**
   * - Tap and end cap cells
     - 2_floorplan
     - 10,684
     - 311.5
     - 0
     - 0
   * - Fill (fillers only, no decap)
     - 8_final
     - 680,812
     - 19,347.2
     - 0
     - 0

Of the 68,560 synthesized cells, 3,689 were removed (1,543 buffers and
inverters by global placement, 1,785 at detailed placement, where setup
repair rebuilt 1,298 cones of logic, and 361 later) and 7,268 of those kept were
resized or moved to another threshold. The 20,357 flops that the scan swap
turned into their scan twins are counted as resized only where their drive
or threshold changed as well. The repairs name their cells ``rebuffer``,
``load_slew``, ``wire``, ``remap`` and ``hold``; timing-driven global
placement also names its buffers ``rebuffer``, so the stage tells them
apart. The log gives the electrical repair's reasons only as counts (at
detailed placement, 1,771 slew and 5 capacitance violations), so that row
is not split by reason.

More than half of the growth (25,072 of 45,053 added standard cells) is the
electrical repair that timing-driven global placement runs and keeps
(``GPL-1013 Total timing-driven delta area: 2233.74 (+17.90%)``).

Setup repair on paths with slack
--------------------------------

``scripts/report_repair_timing.tcl`` read run full-8's final database,
its SPEF and the libraries of its timing runs, with ``flow/grazer.sdc`` in
each mode, and took the slack through the output pin of every added
one-input cell, in four sessions (func_aged and shift_aged, SS and FF,
``build/cells-timing8``). The sessions reproduce the sign-off figures
(func_aged SS setup +9.57 ps, FF hold +9.10 ps).
``scripts/repair_timing_summary.py`` sums them
(``runs/excerpts/repair-timing-layout-8.txt``). Setup slack through the
cell, func_aged at SS:

.. list-table::
   :header-rows: 1
   :widths: 34 9 9 9 9 9 9 12

   * - Cells
     - < 20 ps
     - 20-50
     - 50-100
     - 100-200
     - 200-400
     - >= 400
     - Slack less own delay >= 100 ps
   * - Setup repair buffers (6,212, 74 untimed)
     - 16
     - 102
     - 421
     - 1,396
     - 1,443
     - 2,760
     - 5,321
   * - Electrical repair in global placement (25,072, 1,806 untimed)
     - 33
     - 452
     - 1,273
     - 4,948
     - 7,520
     - 9,040
     - 20,219
   * - Electrical repair buffers (4,170, 197 untimed)
     - 20
     - 16
     - 67
     - 518
     - 1,031
     - 2,337
     - 3,772

The setup repair buffers form 2,019 chains of two or more (4,502 buffers).
1,913 of these chains (4,271 buffers) end at 100 ps of slack or more, and
1,754 chains (3,803 buffers) keep 100 ps with their whole delay taken off.
At the end of routing these paths do not need the buffers for setup. The
figures do not tell whether the buffers serve slew or load instead; setup
repair also rebuffers whole nets, and a net that loses its buffers may then
break the 100 ps slew limit. The setup repair at detailed placement
(``2b`` row: 3,044 buffers removed, 2,756 inserted) and after the clock
tree (2,484 removed, 4,053 inserted) is where they come from, both before
the paths had routed wires.

Hold buffers beyond the hold need
---------------------------------

Hold slack through each hold buffer, the least of func_aged and shift_aged
at FF and SS (no hold buffer's binding session was a shift mode):

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - Hold buffers
     - < 10 ps
     - 10-20
     - 20-30
     - 30-50
     - 50-100
     - >= 100
   * - SRAM macro inputs (134)
     - 0
     - 4
     - 39
     - 9
     - 80
     - 2
   * - Scan shift paths (38)
     - 0
     - 3
     - 27
     - 8
     - 0
     - 0
   * - Other pins (3,810, 6 untimed)
     - 0
     - 200
     - 1,022
     - 2,051
     - 531
     - 0

The flow's hold margin is 5 ps after the clock tree and at global route,
and 2 ps on extracted wires; the sign-off limit is 0 ps with the 8 ps hold
uncertainty. No hold-buffered path is under 12 ps, while the design's worst
hold is 9.10 ps (FF) on a path without hold buffers. Taking off each
chain's smallest delays while every session keeps 5 ps would remove 3,541
of the 3,954 chained hold buffers (129 of 134 at the SRAM inputs, 28 of 38
on shift paths, 3,376 of 3,773 elsewhere). This is an estimate from the
buffers' own delays, not a rerun. Their loads are mostly lane flops
(1,750 ``SDFH/D`` pins, 1,085 of all loads in ``g_lane``). By stage, the
hold buffers of the final layout were added at detailed placement (83,
all at SRAM inputs under ideal clocks), after the clock tree (982), at
global route (2,388) and on extracted wires (538).

The global-route repair is the large one. Its log shows one endpoint under
0 (-0.69 ps), and it inserts 2,364 hold buffers to bring every endpoint to
the 5 ps margin. The 2,388 hold buffers of that stage in the final layout
have a median of 37 ps hold slack at sign-off. The repair on extracted wires adds 538 more, though it finds no
violation (``RSZ-9495 537 endpoints meet hold too narrowly for coupling
and variation``); their median slack at sign-off is 30 ps.

The SRAM macros' early clocks
-----------------------------

Each macro clock pin is driven by a ``BUFx12f`` tapped from the register
tree ahead of the registers beside it (``flow/cts.tcl``). At sign-off
(func_aged, SS, run full-8's SPEF) the 20,297 core_clk register clock
pins have a mean arrival of 438.5 ps, and the macros clock 47 to 158 ps
before it. The tree stage aims at 70 to 140 ps ahead of the registers
nearest each macro, so against the mean of all registers the spread is
wider. The what-if sessions are in ``build/cells-shift8``, and their
tables in ``runs/excerpts/sram-clock-lead-layout-8.txt``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - func_aged, SS
     - As built
     - Macros at the registers' mean
   * - Lead of the macro clocks
     - 47 to 158 ps
     - 0
   * - Read paths from the macros, worst slack (2,322 endpoints)
     - +319.1 ps
     - +187.5 ps
   * - Paths into the macros, worst setup slack (2,522 endpoints)
     - +184.9 ps
     - +287.8 ps
   * - Paths into the macros, worst hold slack
     - +71.4 ps
     - -22.5 ps (TNS -968 ps)
   * - Same, func_aged at FF
     - +12.6 ps
     - -42.0 ps (TNS -35,589 ps)
   * - Design setup WNS
     - +9.57 ps
     - +9.57 ps

The what-if stretches each macro clock buffer's delay by an instance
derate until its macro's clock pin arrives at the registers' mean (late
and early arrivals apart), in one timing session with the sign-off SPEF
and the derates of the func_aged mode. It moves nothing else; wires and
cells are as built.

Without the lead the worst read path keeps 187.5 ps at SS, so the lead is
not what meets the read paths' setup; it gives them 132 ps that they do not
need. What it does meet is hold at the macro data inputs. Without it, hold there
fails at seven macros at SS (worst -22.5 ps, ``g_bank[2]`` high) and at all
20 at FF (worst -42.0 ps, TNS -35.6 ns over the 2,522 input endpoints). At
the 10 ps that a hold buffer of this layout gives at FF (median), that TNS
alone is about 3,600 buffer delays, an estimate with no sharing of
buffers between pins.

The early clocks cost 20 ``BUFx12f`` cells (5.2 um2 and 327 uW, which is
two thirds of the 500 uW of all 3,991 hold buffers) and the 134 hold
buffers that the SRAM inputs still carry (9.9 um2, 8.3 uW). Of those, 83
were added at detailed placement, before the tree existed, and 80 keep 50
to 100 ps of hold slack at sign-off.

Trials
------

Each trial ran the flow's stage scripts, copied with one change, from a
checkpoint of layout 8 to the trunk repair stage (``build/cells-trial*``,
flow figures at ``7_3_trunks``, with the flow's extraction). Trial D
alone went on to the sign-off slack and electrical checks.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Run
     - Standard cells
     - Cell area (um2)
     - Hold buffers
     - Setup (ps)
     - Hold (ps)
   * - Layout 8
     - 109,924
     - 16,073.7
     - 3,991
     - +2.09
     - +9.25
   * - A: ``-keep_resize_below_overflow 0`` at global placement
     - 100,487
     - 15,452.4
     - 3,911
     - +1.14
     - +8.82
   * - B: hold margins 0, 0 and -0.1 ps (from 6_2)
     - 111,704
     - 16,041.6
     - 3,989
     - +7.30
     - +8.37
   * - C: no hold repair at global route (from 6_3)
     - 108,753
     - 15,979.9
     - 2,842
     - +1.94
     - +8.96
   * - D: A and C together (from 4_scan)
     - 98,264
     - 15,277.3
     - 1,687
     - +4.75
     - +3.91

In trial A the electrical repair at detailed placement inserts 13,865
buffers (layout 8: 3,557) and setup repair 13,350 (2,756), so setup repair
buffers rise to 15,871. The net saving is 9,437 cells. Trial B adds cells:
with less hold margin after the clock tree, setup repair at global route
buffers more (8,809 setup buffers against 6,212) and hold repair there
still adds 3,204 cells. Trial C's repair on extracted wires adds 1,753
hold buffers instead of the 2,902 that global route and that repair added
together.

In trial D the repair on extracted wires found setup and hold met
(``RCX-0910 Routed: setup slack 4.747, total 0.000, hold slack 3.914``)
and added nothing; its hold is 5.3 ps thinner than layout 8's at the
flow's extraction. After the fill stage, ``signoff run signoff/grazer.toml
-D build=build/cells-trialD --only slack,electrical`` passed both checks
(84 of 84 slack items, 25 of 25 electrical items; folder
``build/cells-signoff-D``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Sign-off, worst slack
     - Layout 8 (full-8)
     - Trial D
   * - Setup, func_aged SS
     - +9.57 ps
     - +17.73 ps
   * - Hold, func_aged FF
     - +9.10 ps
     - +4.19 ps
   * - Hold, func_aged SS
     - +19.99 ps
     - +15.04 ps
   * - Hold, func_fresh FF
     - +10.04 ps
     - +7.69 ps

The other sign-off checks were not run on trial D.

Proposed flow changes
---------------------

- ``flow/route_global.tcl``: drop ``repair_timing -hold -hold_margin 5``
  after the repair on global routes, and leave hold to the repair on
  extracted wires. Trial C: 1,149 fewer hold buffers and 1,171 fewer
  standard cells, hold +8.96 ps and setup +1.94 ps at the flow's
  extraction. The step adds 2,364 hold buffers for one endpoint at
  -0.69 ps, and their paths keep a median 37 ps of hold slack at sign-off.
- ``flow/place_global.tcl``: add ``-keep_resize_below_overflow 0`` to
  ``global_placement``, so that timing-driven placement weights nets but
  keeps no repair cells. Trial A: 9,437 fewer standard cells and 621 um2
  less cell area, setup +1.14 ps, hold +8.82 ps. Of the 25,072 cells that
  global placement keeps now, 20,219 lie on paths with 100 ps of setup
  slack beyond their own delay at sign-off. The later repairs then add
  more buffers (setup repair buffers 15,871 against 6,212), so those rows
  are the ones to watch.
- Both together (trial D): 98,264 standard cells (11,660 fewer, 10.6%),
  15,277.3 um2 of cells (5.0% less), 1,687 hold buffers. Sign-off slack
  and electrical checks pass on it, with setup +17.73 ps at SS and hold
  +4.19 ps at FF (func_aged). The next step is a full sign-off run of a
  layout built this way.
- ``flow/place_detail.tcl``: the setup repairs of this stage run under
  ideal clocks and repair hold as well, which added 89 hold buffers at the
  SRAM data inputs (``wd_in``, -18.3 ps) before the tree gave the macros
  their lead; 83 remain, 80 of them with 50 to 100 ps of hold slack at
  sign-off. The change to try is ``-hold_margin -60`` on the three
  ``repair_timing -setup`` calls there, so that no hold cell is placed
  before the clock tree. Not tried.
- ``flow/route_detail.tcl``: the repair on extracted wires pads 537
  endpoints that meet hold (``RSZ-9495``) with 538 buffers, whose paths
  keep a median 30 ps at sign-off. A hold margin just under 0
  (``layout_repair_routed -0.1``) leaves the padding out, as in trial B,
  where the step added no hold cell. It was not tried alone, and it lets
  the flow end on a hold miss of up to 0.1 ps that only sign-off would
  catch, so the first two changes come first.

The figures do not justify these cells, and no change is proposed for
them yet:

- 3,803 setup repair buffers in 1,754 chains that keep 100 ps of setup
  slack with their whole delay taken off. A slew report on the nets that
  they drive would tell whether they serve slew; none was run.
- Hold buffers beyond a 5 ps margin: 3,541 of the 3,954 chained ones by
  the estimate above. Trial D goes part of the way in the flow (2,304
  fewer hold buffers, hold +4.19 ps at sign-off).

The 20 macro clock buffers are justified by hold at the macro inputs
(what-if above), not by the read paths.

Not run or not checked
----------------------

- Trials A to C did not go through fill or sign-off, and their timing is
  the flow's own extraction at the trunk repair stage. Trial D went
  through fill and the sign-off slack and electrical checks only; its
  power, IR drop, DRC, LVS, equivalence and own checks were not run.
- The hold-buffer removal count is an estimate from the buffers' own
  delays, not a rerun; the setup figures do not show whether a buffer
  serves slew or load.
- The power column is run full-8's table; no trial has one.
- The early-clock what-if changes arrivals only; it does not re-time the
  tree or repair the design without the lead.
