=================================
Grazer-CUE integration notes
=================================

Grazer-CUE is delivered as one hard block, flat, in ASAP7. The chip holds two
instances, one for each 400GbE port, and both use the same views. The block
has no connection to the other instance. Its behaviour at the ports is in the
interface document (``doc/interface.rst``) and its design in the
specification (``doc/plan.rst``).

Each figure below names the layout and the run or target that made it.
Most are of layout 13 (commit ff91a2b, the design with the context read)
and its release sign-off run; the comparisons of the timing models and the
written constraints with flat timing were made on the views of that run.


Revision 2
==========

Revision 2 is an ECO on release 1.0's final layout (``doc/plan.rst``,
Revision 2). It adds the read-only PEAK register at 0x003 and sets ID
[15:8] to 0x02 (``doc/interface.rst``, Registers). For integration:

- The outline, the pins, their layers, positions and order, and the
  abstract are those of release 1.0. ``views/grazer.lef`` and
  ``views/grazer.pins`` equal ``views/release-1.0/``.
- Every release 1.0 cell keeps its place and the clock tree keeps its
  buffers. The 17 PEAK registers are new sinks on five of the register
  unit's ``core_clk`` leaves, so the figures of the clock report move by
  fractions of a picosecond.
- The timing models differ from release 1.0's by the added cell area and on
  the ``core_rst_n`` arcs, which now also reach the PEAK registers through
  the patch's reset gates (up to 7 ps in the SS aged model). Every other
  port arc is within 0.6 ps.
- The constraints are unchanged (``flow/grazer.sdc``), and the written SDC
  of revision 2 is made by the same script from the ECO's layout.

Revision 2's scan chains hold 20,686 flops (17 more), so the tester's
patterns change. Chains 0 to 14 held 1,373 or 1,374 flops each, and now
hold up to 1,386 (chain 3, which took 12 or 13 of the new flops).

Release 1.2
===========

Release 1.2 is an ECO on release 1.1's final layout (``doc/plan.rst``,
Sampled handshake reset). The ``core_clk`` side of the register handshake
takes ``reg_rst_n`` at a ``core_clk`` edge, so its assertion no longer
reaches the registers that a register access writes within a cycle. For
integration:

- The outline, the pins, their layers, positions and order, and the
  abstract are those of releases 1.0 and 1.1. ``views/grazer.lef`` and
  ``views/grazer.pins`` equal ``views/release-1.1/``.
- Every release 1.1 cell keeps its place. One register is a new sink on a
  ``core_clk`` leaf of the register unit, an inverter, an AND and a buffer
  are added, and one inverter of revision 2's patch is removed.
- The timing models differ from release 1.1's by 0.5 um\ :sup:`2` of cell
  area and by up to 2 ps in the minimum pulse width of ``core_clk``. Every
  other figure is within 0.05 ps.
- Register accesses resume three ``core_clk`` edges after the release of
  ``core_rst_n``, one edge later than before (interface document, Resets).
  The reset pins still need no synchronizer at the chip, and their minimum
  length is unchanged.
- The constraints are unchanged.

Release 1.2's scan chains hold 20,687 flops, one more than revision 2's,
which chain 3 took (1,387 flops).

Figures in the sections below are release 1.0's unless they name revision
2 or release 1.2. The run records of revision 2 are
``runs/2026-12-25-eco-1.rst`` and ``runs/2026-12-25-eco-signoff.rst``, and
those of release 1.2 ``runs/2026-12-25-reset-eco.rst`` and
``runs/2026-12-25-release-1.2.rst``.


Outline and placement
=====================

The outline is frozen. The block is an L in a bounding box of
313.632 x 250.560 um with its origin at the south-west corner. The north-east
corner, from x = 188.190 um to the east edge and from y = 137.835 um to the
north edge (125.442 x 112.725 um, 40% of the width by 45% of the height), is
notched out and reserved for the crypto engine. The figures are those of the
floorplan DEF of layouts 8 and 13 alike (``2_floorplan.def``, ``DIEAREA`` and the notch's
blockages). The block has no cells, wires, pins or power straps in the notch.

- The block uses M1 to M7 for its signals and M8 and M9 for its power mesh
  over the whole L, so the chip routes nothing over the L.
- The notch is free on every layer, and the abstract shows it free.
- There are no pins on the east edge or on the two edges of the notch.
- The views are drawn for R0. An instance may also be placed in MY, which
  mirrors the pin sides below between west and east.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Edge
     - Ports
     - Layers
   * - West
     - ``ev_valid``, ``ev_ready``, ``ev_data[127:0]``, ``core_clk``,
       ``reg_clk``, ``core_rst_n``, ``reg_rst_n``
     - M4 and M6
   * - South, over the middle of the south macro row
     - ``res_valid``, ``res_ready``, ``res_data[127:0]``
     - M5 and M7
   * - North edge of the west leg, west end (about 40 um)
     - ``rp_*``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - M5 and M7

The block has 377 signal pins on layout 13, as on layout 8: 134 on the west edge (67 on M4
and 67 on M6, from y = 94.9 to 238.5 um), 130 on the south edge (65 on M5
and 65 on M7, from x = 147.9 to 234.6 um) and 113 on the north edge of the
west leg (57 on M5 and 56 on M7, from x = 2.0 to 37.7 um). The clocks and
resets sit together on the west edge at y = 166.2 to 169.4 um. The pin order
with every pin's edge, layer and position is ``views/grazer.pins``, and the
shapes are in ``views/grazer.lef``. The result pins lie over SRAM macros,
whose own obstructions stop at M4, and are reached from the south on their
own layer.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Clock
     - Functional
     - Scan shift
     - Source and partners
   * - ``core_clk``
     - 1.1 GHz
     - 100 MHz
     - The chip's core clock, shared with the packet classifier, which drives
       ``ev_*``, and with the notification block, which takes ``res_*``
   * - ``reg_clk``
     - 250 MHz
     - 100 MHz
     - The chip's register bus clock, asynchronous to ``core_clk``

The port budgets are taken at the block's pins: 360 ps input and output
delay on ``ev_*``, 410 ps on ``res_*``, 2.0 ns on ``rp_*``, and 40% of the
shift period on the scan ports. They count from the clock's arrival at the
block's registers rather than at its clock pin, so the chip's clock tree must
bring the classifier's and the notification block's clocks to that arrival.
The block's own constraints model every input as driven by
``BUFx4_ASAP7_75t_R`` and every output as loaded with 10 fF. Every clock pin
expects a transition of at most 60 ps.

Insertion delay
---------------

The insertion delay from each clock pin to the block's sinks in
``func_aged`` is given below in ps (minimum, mean and maximum). It comes from
``make clock-report`` on layout 13 (``runs/excerpts/clock-report-layout-13.txt``).

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 22 22 22

   * - Clock
     - Sinks
     - Count
     - SS
     - TT
     - FF
   * - ``core_clk``
     - registers
     - 20,627
     - 233.4, 417.8, 457.6
     - 173.6, 305.4, 332.7
     - 140.1, 242.4, 262.2
   * - ``core_clk``
     - SRAM macros
     - 20
     - 233.4, 317.3, 364.6
     - 173.6, 235.0, 269.1
     - 140.1, 188.8, 214.7
   * - ``reg_clk``
     - registers
     - 74
     - 221.9, 272.3, 274.1
     - 164.2, 200.1, 203.0
     - 131.7, 159.4, 163.2

For balancing, the top should take the mean arrival that the port budgets
count from, midway between the early and the late arrival at the
reference register that the constraints pick. ``make views`` on layout 13
measured it (``arrivals/`` of the views folder) at 396.4 ps at SS, 293.4 ps
at TT and 235.6 ps at FF for ``core_clk``, and 253.2, 187.5 and 151.1 ps for
``reg_clk`` (aged). The fresh figures are 2.8 to 7.3 ps lower. On layout 13
the ``reg_clk`` tree is about 100 ps deeper than on layout 8 (mean 272 ps
against 165 ps at SS), within the clock slew and skew limits.

Hold margin
-----------

The flow repairs hold on extracted wires to a margin of 6 ps at both
corners, and judges the input ports' hold 10 ps early, because its session
of both corners picks another reference register for the port budgets than
sign-off does at each corner (``runs/2026-12-24-layout-12.rst``). The block keeps this slack for the top level, where
flat timing sees the block's paths with the chip's own clock arrival and
parasitics at the block's pins. The top must not spend it on paths of its
own.


Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low and asserted asynchronously.
The block synchronizes them itself, so the chip's reset controller needs no
synchronizer for them. Each reset must be asserted for at least 8 ns (two
``reg_clk`` periods), alone or together with the other, at any phase of
either clock, as the specification derives under Resets.
The two may be asserted and released in any order and at any phase of either
clock, so no sequencing between them is needed.

At power-up the chip asserts both resets and releases them with the clocks
running. After the release of ``core_rst_n`` the block clears its 2,048
contexts, and ``ev_ready`` rises only after that (interface document,
Latencies). Software can also wait for STATUS.zeroed. ``reg_rst_n`` alone affects
only the register handshake, and ``core_rst_n`` alone discards all traffic,
counters and the opcode table. In ``test_mode`` the reset pins drive the
internal resets directly, so the tester controls both.


Power
=====

The block has one supply pair, VDD and VSS, from 0.63 V (SS) to 0.77 V (FF).
The SRAM macros have their power pins on M4 and are tied inside the block by
M5 straps. The chip supplies the block only through its M9 straps at the
flip-chip bumps over the block.

- We assume a staggered area array with each rail at a 50 um pitch and the
  VDD and VSS bumps offset by 25 um in both directions, registered with VDD at
  (12.5 + 50 *i*, 12.5 + 50 *j*) um from the block's south-west corner. This
  gives about 25 feed points per rail over the L.
- The M9 straps of each rail lie on its bump columns, so every bump over the
  L lands on a strap of its own net.
- The static IR drop is held to 3% per rail at SS (18.9 mV at 0.63 V),
  measured from these feed points down. The drop in the package and above the
  bumps is outside this budget and must be held by the chip's own budget.
- The macros are budgeted at 1.5 mW per 256x128 and 0.5 mW per 256x32, 28 mW
  in all, for the IR drop budget.

Sign-off run full-8 of layout 8 gives the power at SS (0.63 V, ``func_aged``) from the
activity of the testbench's workload run. Both rails carry the same current.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 20 30

   * - Rail
     - Power
     - Current
     - Static IR drop
     - Feed points
   * - VDD
     - 120.1 mW
     - 190.7 mA
     - 9.22 mV (1.46%)
     - 29 bumps, 111 points on M9
   * - VSS
     - 120.1 mW
     - 190.7 mA
     - 13.9 mV (2.21%)
     - 26 bumps, 96 points on M9

The release run of layout 13 (``runs/2026-12-24-release-13.rst``) gave
117.9 mW and 2.20% (13.8 mV) of drop on the worse rail, with 91.1 mW in the
macros, 5.7 mW of clock and 4.2 mW of leakage. On layout 8 the power split
into 91.4 mW in the SRAM macros' Liberty views, 6.8 mW of
clock, 11.2 mW of sequential and 10.7 mW of combinational logic, and includes
4.6 mW of leakage. The feed points are listed in ``signoff/grazer.toml``
(``[power]``), three on each M9 strap under each bump pad, with VDD bumps at
(12.5 + 50 *i*, 12.5 + 50 *j*) um and VSS bumps at (37.5 + 50 *i*,
37.5 + 50 *j*) um, and none over the notch. The worst VSS drop lies at the
parking pointer macro ``u_park.u_next_0`` (55.9, 20.8 um).

The bump pitch and registration are assumptions of this block's integration.
ASAP7's M9 is thin, and a coarser array leaves too few feed points for the
18.9 mV budget. They must be confirmed by the package team, and a change to
either needs a new power grid and IR run.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use
   * - ``test_mode``
     - 1 during scan test. It bypasses the reset synchronizers. Tied to 0 in
       functional use.
   * - ``scan_en``
     - 1 during shift. It also enables every clock gate. Tied to 0 in
       functional use.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Heads and tails of the 16 chains

The block has full scan in 16 chains, shifted at up to 100 MHz on both
clocks. On layout 13 they hold 20,669 scan flops and shift in 1,474
cycles (``make scan-sim`` in the release run); on layout 8 they held 20,357,
with chains 0 to 14 of 1,352 or 1,353 flops and chain 15 of 66. Chains 0 to
14 hold the ``core_clk`` flops and chain 15 the ``reg_clk`` flops alone, so no
chain crosses between the clocks and none has a lockup latch.
The chain lengths and order are in the scan report of the hand-off. The SRAMs
are not on the chains.


Timing models
=============

The four timing models (``views/grazer_SS_aged.lib``,
``grazer_SS_fresh.lib``, ``grazer_FF_aged.lib`` and ``grazer_FF_fresh.lib``)
describe the block in the functional mode, one corner and age each. Each is
written in a session with only its corner loaded, from the block's own
constraints less ``set_driving_cell`` and ``set_load``, so that no port driver
or load of the block's own enters the arcs. Every arc is a table over the
transition at the pin and, for outputs, the load, so the top times its own
drivers and loads into them.

The models carry the block's derates in two different ways, and the top must
add exactly what is missing:

- The setup and hold tables of the inputs carry the block's derates, OCV and
  aging included. In the aged models these are the aged derates (1.1235 on
  data cells, 1.092 on clock cells, 1.177 on the SRAMs, early 0.95). The top
  applies no ``-cell_check`` derate to the block, or the aging counts twice.
- The delay tables from the clock pins to the outputs carry no derate. They
  are the same in the aged and the fresh model.
  On the block's instance the top applies ``set_timing_derate -early
  -cell_delay 0.95``, and ``set_timing_derate -late -cell_delay`` of 1.05 in a
  fresh analysis and 1.1235 in an aged one.

The aged late figure is the data cells' aging on the whole arc. The arc
runs through the block's clock tree, which the block ages at only 1.092, so
the model was 4.7 to 16.7 ps pessimistic on the late side of an aged output
on layout 13 (3 to 19 ps on layout 8) and never optimistic. No aging credit is taken on the early side, as in the
block's own sign-off, so aged hold uses the fresh early derate.

Left without the early derate, the aged SS model's ``core_clk`` outputs
came out 25 to 36 ps later on the early side than in flat timing (views
check on layout 8), which a top level would read as that much more hold
slack than it has.

Check against flat timing
-------------------------

``make views-check`` reads each model under a wrapper that drives and
captures every port from its own flop (``scripts/views_wrapper.py``, written
from the pin order), with the derates above. It then times the same wrapper
flat around the routed netlist and its parasitics, and compares the worst
late and early slack of every functional data port (``ev_*``, ``res_*`` and
``rp_*``). A difference of more than 2 ps fails unless
``scripts/views_reasons.txt`` gives its reason and range, and
``make views-check-test`` sees it fail on a model with one setup arc moved by
10 ps. The reset and test ports are not compared, because the block bounds
the resets by exceptions that a model does not carry and holds the test ports
constant in the functional mode.

On layout 13 every port agreed within 0.7 ps, except the aged late output
arcs, whose reason is above, and the fresh late arc of ``rp_ack`` (views
check on the release run's views, with the reasons of
``scripts/views_reasons.txt``). The largest difference of each kind over all
functional data ports, model slack less flat slack in ps, was:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Arc
     - SS aged
     - SS fresh
     - FF aged
     - FF fresh
   * - Input setup
     - -0.26
     - -0.23
     - -0.14
     - -0.12
   * - Input hold
     - +0.21
     - +0.21
     - +0.11
     - +0.11
   * - Clock to output, late
     - -16.66
     - +4.45 (``rp_ack``)
     - -11.34
     - +2.16 (``rp_ack``)
   * - Clock to output, early
     - -0.27
     - -0.27
     - -0.26
     - -0.26

The fresh models are optimistic on ``rp_ack`` alone, by 4.45 ps at SS and
2.16 ps at FF. On that path the synchronized register-port reset and the
core-reset crossing meet at one AND-OR gate. Timed flat inside the wrapper,
the timer adds its multi-input switching delay there (4.6 ps at SS before
derate); the block timed alone, with the same netlist, parasitics and
constraints, and the model written from it do not. With that delay turned
off, flat timing came within 0.7 ps of the model. A top level that times the
block flat will see ``rp_ack`` up to 5 ps later than the model gives; the
port keeps more than 1.4 ns of slack against its output budget. The other
fresh late outputs agreed within 0.64 ps.

The full table, with one compared arc of each kind and clock for every
model, is ``runs/excerpts/views-check-layout-13.rst``
(``runs/excerpts/views-check-layout-8.rst`` for layout 8).

Fresh and aged timing
---------------------

The release 1.0 run of layout 13 (``runs/2026-12-24-release-1.0.rst``) gave
the slacks below (``scripts/fresh_vs_aged.py``, in ps, with the mean
``core_clk`` arrival at the registers). Aging costs 60.4 ps of setup and
6.5 ps of hold at SS, and 1.6 ps of hold at FF; on layout 8 (sign-off run
full-8, ``doc/fresh_vs_aged_full-8.rst``) it cost 36 ps of setup and 10 ps
of hold at SS.

.. include:: fresh_vs_aged_release-1.0.rst


Constraints
===========

``grazer_func.sdc`` and ``grazer_shift.sdc`` are the block's constraints for
the functional and the shift modes. They are written by ``make views`` from
``flow/grazer.sdc`` and read in a plain OpenROAD session, without the
sign-off command. Each needs two Tcl variables or environment variables:
``grazer_age`` (``aged`` or ``fresh``) and ``grazer_corner`` (``SS``, ``TT``
or ``FF``).

The flow's own ``flow/grazer.sdc`` counts each port budget from the clock
arrival at one register, which the sign-off command's sdc.tcl picks once the
tree is built. The written files replace that register by its arrival as a
figure, for each mode, age and corner of layout 13:

- The register is the one whose arrival lies nearest the clock's mean
  arrival at the block's registers, the SRAM macros left out. Its
  early and late arrival of the rising edge, with the tree propagated and
  the block's derates, are listed at the top of each file.
- Against a reference register the timer takes the register's late arrival
  on the max side and its early arrival on the min side, for inputs and
  outputs alike. A max input delay is therefore the budget plus the late
  arrival, and a min input delay the early arrival. A max output delay is
  the budget less the late arrival, and a min output delay the early arrival
  taken negative.
- In ``func_aged`` at SS, for example, ``core_clk`` arrives at 360.8 ps
  early and 431.9 ps late, so the events' max input delay is 791.9 ps and
  the results' max output delay is -21.9 ps. ``reg_clk`` arrives at 232.2
  and 274.3 ps.

The clocks are propagated only where ``clock_tree_built`` is set to 1, as
in the flow after the clock tree. The figures hold for layout 13, and
``make views`` writes them again from each new layout.

``make sdc-check`` reads each written file in a plain OpenROAD session with
the block's routed layout and parasitics, and compares the worst setup and
hold slack, over all paths, over the input paths and over the output paths,
each on its own, with those of ``flow/grazer.sdc`` in the same mode and
corner. On layout 13, in all four modes at SS and FF, all 48 figures agreed
within 0.01 ps (``runs/excerpts/sdc-check-layout-13.rst``).
``make sdc-check-test`` sees the check fail on a file whose ``core_clk``
arrivals at SS were moved by 5 ps, the early one later and the late one
earlier.

Up to layout 8 the written output delays counted from the early arrival on
the max side and the late one on the min side, and the check compared only
the worst slack over the input and output paths together. The output paths
were then too pessimistic by up to the spread between the two arrivals (55
to 69 ps for ``core_clk`` at SS). The check saw 55 to 62 ps of it in the
shift modes at SS, which a listed reason put down to clock reconvergence
credit, and in the functional modes the inputs' worst slack hid it. On layout 13 an output path was the worst port path in the
functional modes for the first time, and the check failed by up to 27.5 ps;
the arrival rule and the check were corrected as above
(``runs/2026-12-24-views-13.rst``). The written files of layout 8
(``runs/excerpts/sdc-check-layout-8.rst``) carry the old rule.


Hand-off views
==============

The Makefile's ``views`` target builds the views that need no sign-off
report from the routed database into the build folder's ``views/``, and
``handoff`` copies them with the rest into ``build/handoff/``. The abstract,
the timing models and the pin order are also committed in ``views/``, and
every sign-off run checks that they equal the ones built from its layout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - The merged layout, with the kit's cell and macro layouts
   * - LEF
     - The abstract: outline, pins with layers, obstructions over the L, the
       notch left free (``views/grazer.lef``)
   * - Liberty
     - Timing models of the block at SS and FF, fresh and aged, in the
       functional mode (``views/*.lib``)
   * - Netlist
     - The scan-inserted, routed Verilog netlist
   * - SPEF
     - Extracted parasitics of the routed block, from the kit's one rules file
   * - SDC
     - The block's constraints for the functional and shift modes, one file
       each, with the port budgets as figures
   * - Pin order
     - Every pin with its edge, layer and position (``views/grazer.pins``)
   * - Reports
     - Fresh and aged timing at every corner, clock wire length by layer, and
       the scan chains

Which views have been built, and from which run, is stated in the README.


Not checked
===========

- No top level has read the views. The models were checked only under the
  wrapper of ``make views-check``, whose flops sit at the block's pins with
  an ideal clock.
- The models' clock tree arcs (``min_clock_tree_path`` and
  ``max_clock_tree_path``), their pulse width and period checks, and the
  arcs of the reset and test ports were not compared with flat timing. The
  clock tree arcs are the same in the aged and the fresh models.
- The model writer leaves out path exceptions given with ``-through`` or
  ``-to`` (its own warning), so a model may be tighter than the block on
  such paths.
- The checks compare the views with the block's own timing in the same
  tools. Neither judges the extraction, which the kit gives in one set of
  rules for every corner.
- The bump pitch and registration are assumptions of this block (Power).
