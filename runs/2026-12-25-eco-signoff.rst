Revision 2 ECO: sign-off runs
=============================

The ECO's layout was judged by clean-clone runs of ``make signoff`` and by
partial runs of ``signoff/grazer_eco1.toml`` in the working tree. The
clean-clone run of commit d7d92c4 is the first whole run of the final ECO
layout, and it ended SIGNOFF PASS.

Clean-clone run of commit d7d92c4
---------------------------------

We cloned commit d7d92c4 into an empty folder beside ``../shared``, linked
``build/`` to an empty folder under /var/cache, and ran::

   make signoff SIGNOFF_FLAGS=--record

It ended with exit status 0 after 128 minutes 25 seconds (06:16 to 08:25
UTC), peak resident memory 17.3 GB. Release 1.0's layout, the patched copy,
the ECO stages and the views took about 40 minutes, and the sign-off run at
``-j 4`` about 90, with the own checks beside it. CI of another commit ran
beside it for 17 minutes. The clone's ``eco_final.def`` equals the one built
in the working tree with the fix of commit 1d730bc, so this run judges the fixed ECO
layout.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 326 s
   PASS  slack        84 of 84 items passed, 2362 s
   PASS  electrical   25 of 25 items passed, 2357 s
   PASS  clocks       32 of 32 items passed, 5471 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 134 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grazer-eco1: 31 passed; not applicable: antenna, levels, record

Every check line is in ``runs/excerpts/signoff-eco1-d7d92c4.txt``. The
figures written to ``runs/signoff.csv`` were committed in 176ca14. The own
checks of the ECO passed: floorplan and pins, scan shift (16 chains, 20,686
scan flops, 1,486 shift cycles), SLVT share, clock wire by layer, trunk
spacing, the clock report at SS, TT and FF, the four-state reset with the
patched testbench, the views check (32 arcs) and the written-constraints
check (48 figures). ``make eco-handoff`` wrote the hand-off
(``runs/excerpts/handoff-eco1-d7d92c4.sha256``). Its abstract and pin order
are byte for byte those of release 1.0, and every other view differs.

Against release 1.0, on the figures of the two runs' reports (release 1.0
from ``runs/2026-12-24-release-1.0.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Revision 2 (commit d7d92c4)
   * - Setup slack, worst (func_aged, SS)
     - +13.2 ps
     - +13.2 ps
   * - Setup slack, func_fresh at SS
     - +73.6 ps
     - +73.6 ps
   * - Hold slack, worst (func_aged and shift_aged, FF)
     - +5.5 ps
     - +5.5 ps
   * - Hold slack, shift_fresh at FF
     - +7.1 ps
     - +7.1 ps
   * - Power at SS, func_aged (leakage, clock)
     - 117.90 mW (4.23, 5.74)
     - 117.92 mW (4.24, 5.75)
   * - Static IR drop
     - 2.20%, 13.8 mV
     - 2.20%, 13.8 mV
   * - Placed standard cells / registers
     - 104,185 / 20,681
     - 104,367 / 20,698
   * - Cell area
     - 15,869 um\ :sup:`2`
     - 15,890 um\ :sup:`2`
   * - Wire length (M6 and M7)
     - 1,201,878 um (338,056)
     - 1,206,536 um (339,456)
   * - Clock skew / slew
     - 57.7 ps / 33.8 ps
     - 57.7 ps / 39.4 ps
   * - Coverage, lines / branches
     - 99.2% / 99.4%
     - 99.2% / 99.4%
   * - Mutants caught, all / control
     - 27 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - Frozen figures (added / removed / resized / moved, nets rerouted)
     - none
     - 182 / 0 / 0 / 0, 279

The worst setup and hold paths are release paths, so the ECO left them
alone. The clock slew rose by the new flops on five leaves and stays under
the 60 ps bar. The placed-cell count grew by the 182 added cells.

Clean-clone run of commit 70cb442
---------------------------------

We cloned commit 70cb442 into an empty folder beside ``../shared``, linked
``build/`` to an empty folder under /var/cache, and ran::

   make signoff SIGNOFF_FLAGS=--record

It built release 1.0 (its DEF and netlist equal layout 13's), the patched
copy, the ECO stages and the views in 42 minutes, so the ECO is
reproducible from the committed files: the clone's ``eco_final.def`` equals
the working tree's of the same commit, and its views equal the committed
ones. The sign-off run then started at ``-j 4``, with the own checks beside
it.

When this record was written (05:57 UTC, 105 minutes after the start),
the sign-off run had not ended. It had passed lock, rebuilt (the committed
views), size, structure, bench (11 runs with the PEAK checks), design,
coverage, equiv (against the patched RTL synthesized again), grid, frozen,
lvs, rtl, crossings, placement and macros, and antenna was not applicable.
Gate simulation, mutants, faults, routing, drc, power, IR drop, timing,
goals and record were still running; the session ends before they report,
so their verdict for this commit is not known.

Own checks of that run: the floorplan and pin check (20,686 scan flops in
16 chains), the scan shift through every chain, the SLVT share (2.55%),
clock wire by layer, trunk spacing and the clock report at SS, TT and FF
passed. The four-state reset simulation failed, because it ran the release
testbench, which expects ID revision 0x01 (``ID reads 475a0205`` after each
reset). Make stopped the own checks there, so the views check and the
written-constraints check did not run in the clone.

Partial runs on commit 70cb442's layout
---------------------------------------

A run of ``--only parasitics,electrical,slack,clocks`` on the same layout
in the working tree passed ``slack`` in all four modes at SS, TT and FF and
``parasitics``, and failed ``electrical``:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 2319 s
   FAIL  electrical   13 of 25 items passed, 2311 s
           fail slew/func_aged/SS: 4 pins over; worst eco1_097/A2 0.1689 ns (at most 0.1), eco1_094/A2 0.1686 ns (at most 0.1)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Revision 2, layout of 70cb442
   * - Setup slack, worst (func_aged, SS)
     - +13.2 ps
     - +13.2 ps
   * - Setup slack, func_fresh at SS
     - +73.6 ps
     - +73.6 ps
   * - Hold slack, worst (func_aged, FF)
     - +5.5 ps
     - +5.5 ps
   * - Hold slack, shift modes at FF (aged / fresh)
     - not recorded here
     - +5.5 ps / +7.1 ps
   * - Standard cells added / removed / resized / moved
     - none
     - 186 / 0 / 0 / 0
   * - Nets rerouted
     - none
     - 281

The slew failure is the ``test_mode`` net, which the patch took behind the
port buffer (round 9 of ``runs/2026-12-25-eco-1.rst``).

Partial runs on the fixed layout (commit 1d730bc)
-------------------------------------------------

With ``test_mode`` taken from its buffer tree, ``--only
parasitics,electrical,frozen,goals`` gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 228 s
   PASS  electrical   25 of 25 items passed, 4315 s
   PASS  parasitics   3 of 3 items passed, 4321 s
   figures: cells_added=182 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=279

``goals`` reported an error only for the figures that such a partial run
does not measure (bench rate, wakeup, die area); the five ECO goals passed.
The own checks of the ECO (``make eco-own-checks``, with the patched reset
testbench of commit 58339e5) on the fixed layout gave CHECK PASSED, SCAN
SHIFT PASS (16 chains, 20,686 flops), SLVT share 2.55%, CLOCK LAYERS
PASSED, TRUNK SPACING PASSED, CLOCK REPORT PASSED at each corner, RESET
FOUR-STATE PASS and VIEWS CHECK PASS (32 arcs), and SDC CHECK PASS (48 figures). The ECO's
netlist is equivalent to the patched RTL (``make eco-equiv``) and the
router's check is clean with setup +2.54 ps and hold +6.37 ps at the end of
the repair stage.

A run of ``--only slack,clocks`` on the fixed layout was started at 05:37
and had not reported when that session ended. The clean-clone run of
commit d7d92c4 timed the fixed layout at +13.2 ps setup and +5.5 ps hold.

Not run
-------

- The ``--only slack,clocks`` run of the fixed layout started at 05:37 did
  not report, and the clean-clone run of commit d7d92c4 above took its
  place.
