Clock tree, scan order and layout 2
===================================

The first tree (layout 1) hung the macro clock pins on leaf buffers at
register depth. Every macro input has 50 ps of hold, so the clock-tree stage
added 14,334 hold buffers, nearly all on macro data pins, and the shift paths
of chains stitched by placement missed hold at 8,878 scan inputs, because
neighbouring flops sat on unrelated branches of a 400 ps tree.

Changes, each judged at the clock-tree stage or global route:

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - Chains stitched again in depth-first tree order
     - 8,878 scan inputs under 0 ps hold
     - 2
   * - Macro clocks tapped 70 to 140 ps ahead of their registers
     - 14,334 hold buffers at the tree stage
     - 1,475 (layout 2: 2,228)
   * - Leaf nets on M4 and M5, clusters under 30 um
     - leaf slews up to 700 ps at global route
     - 62 ps
   * - Egress gate enable without res_ready
     - -59.9 ps at the tree stage
     - +5 ps

The trunk rule was meant to be double width and double spacing. The router
reported that wide wire on M6 and M7 is written back at the least width
(the kit's width table has no width between 0.032 and 0.16 um), so the rule
is double spacing alone.

The sign-off rtl check on the second try at this layout found 330 registers
whose next state differed from the RTL. The scan reorder had rewired a
repair buffer at a chain's end that also drove the last flop's functional
fanout. The walk back from the scan output now stops at a net with other
loads, and the equivalence job proves layout 2's final netlist equal to the
RTL in 31 s.

Layout 2 at the end of ``make route`` (commit 2113925), as the router's
extraction reads it::

   setup_ps 4.18
   hold_ps 6.10
   router violations 0

Its own checks: SLVT share 9.64% (10,841 of 112,447 standard cells), scan
shift through all 16 chains (20,357 flops) passes, the four-state reset
simulation passes, and the clock-layer check fails on 25 trunk nets with
jogs of up to 1.2 um on M4 and M5 away from any pin::

   clock     kind     nets        M4        M5        M6        M7
   core_clk  trunk     835      75.3     154.9   23084.0   22317.1
   core_clk  leaf     2027   17707.1   18682.8       0.0       0.0

The jogs are left to an ECO of the routed database, which is not written yet.

Sign-off run full-2 on layout 2 (``signoff run signoff/grazer.toml -D
build=build/grazer-c -j 4 --record``, started with the pending list of the
first run, so every row that no longer fails shows as a failure of its
check). Its console output is in ``runs/excerpts/signoff-full-2.txt``.
Results up to the DRC check, which came after 69 minutes:

- Setup and hold met in all four modes at SS, TT and FF, the shift modes
  included now that the resets are held released there.
- IR drop at SS, fed at the bumps: 1.38% on VDD (8.7 mV) and 2.20% on VSS
  (13.8 mV), against 3%.
- Equivalence with the synthesized netlist and with the RTL, gate simulation
  on both netlists, power, placement, macros, grid, LVS, parasitics,
  coverage and mutants passed.
- Electrical: one port, ``core_rst_n``, meets logic without a buffer.
- Crossings: the reset entry fails on ``core_rst_n`` (see
  ``signoff/pending``).
- DRC: two V0.M1.AUX.3 markers.

The routing, clock and record checks had not reported when this record was
written, so runs/signoff.csv is not renewed by this run.
