Revision 2 ECO: sign-off runs
=============================

The ECO's layout was judged by one clean-clone ``make signoff`` and by
partial runs of ``signoff/grazer_eco1.toml`` in the working tree. None of
them is yet the whole clean-clone run that would declare release 1.1.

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
and had not reported when this record was written, so setup and hold of
the fixed layout rest on the router stage's figures (+2.54 ps and +6.37 ps,
as for 70cb442's layout, which sign-off timed at +13.2 ps and +5.5 ps).

Not run
-------

- A whole sign-off run of the fixed layout, clean-clone or not. The checks
  not repeated on it (bench, coverage, mutants, faults, gate simulation,
  equivalence and rtl, crossings, placement, routing, drc, lvs, power, IR
  drop, sdc, exceptions, rebuilt, record) passed on 70cb442's layout where
  that run reached them, and the fix changes one net's connection and the
  routing of the changed nets. The record of ``runs/signoff.csv`` for
  grazer-eco1 is not yet written.
