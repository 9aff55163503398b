Sampled handshake reset: the ECO on release 1.1 and the clock-tree stage
========================================================================

Release 1.1's RTL and flow had two faults (``doc/design_review.rst``, F1
and F2). F1: ``reg_rst_n`` clears ``u_reg_reset_to_core`` asynchronously,
and the handshake reset was used combinationally in the access strobes, so
its assertion reached ``core_clk`` registers of the core reset's domain by
separate paths within one cycle. F2: the clock-tree stage stopped on a NULL
net when a later tier of a macro buffer's tap search found no free net.
This record keeps the runs that decided the mend, in ``build/`` of the
working tree at the commits named.

Clock-tree stage
----------------

The stage now keeps the tap and its lead in variables of their own, set
only when a tier connects the buffer. On release 1.0's placement
(``5_3_place.odb``, rebuilt at commit 9047f01) the stage before the change
and after it wrote byte-identical ``6_1_tree.odb`` files and the same tap
for each of the 20 macros, and the rebuilt ``8_final.v`` and
``8_final.gds`` carry release 1.0's hand-off checksums (``ff4124...`` and
``e313c4...``). Revision 2's ECO on that database gave release 1.1's GDS
checksum (``b47ef5...``).

A probe ran both versions of the stage on the same placement with the third
tier moved out of reach (2,000 to 2,600 ps ahead of the registers) and the
lead bound raised to 700 ps, so that every macro tries all three tiers and
the last finds no net. The stage before the change stopped at its first
macro::

    Error: cts_old.tcl, 344 invalid command name "NULL": a call before this one found nothing

The mended stage placed all 20 macro buffers on their second-tier taps and
wrote its database. The probe's scripts were scratch copies and are not
kept.

Mend of the reset
-----------------

The first mend considered took the handshake reset out of the access
strobes alone. It was set aside before any layout: the held address and
data registers are cleared through the same reset, so an assertion just
before the edge that captures them could leave a partly cleared address
with ``access_valid`` at 1, and without the reset in the strobes that
access would be performed. A register of the joined reset that feeds the
whole ``core_clk`` side keeps both cases clean: the capture then sees the
reset only at an edge, and the access that is in flight is performed or
dropped as one.

.. list-table::
   :header-rows: 1
   :widths: 6 40 40 14

   * - Round
     - Seen
     - Cause and fix
     - After
   * - 1
     - The register drove the handshake net directly (a flop and an
       inverter, 10 nets). Routing: 11 nets, no violation, +2.54 ps and
       hold +6.37 ps at the router. ``signoff --only rtl``: 2 of 20,699
       registers' next states differ from the RTL, ``u_regs.ctx_busy``
       and ``u_xbar_rd.ctx_pending``.
     - The release netlist sets ``ctx_busy`` through an AO32 whose set term
       holds the handshake reset and no core reset, which is correct only
       while the handshake reset implies the core reset. A register of the
       joined reset lags the core reset by one edge, so in the first cycle
       of a core reset a CTX_CONN write could set both registers. Fix: the
       register is ANDed with the core reset (``rtl.patch``), so the core
       reset acts at once as before and ``reg_rst_n`` at an edge.
     - rtl passes
   * - 2
     - A flop, an inverter and an AND2 added with one buffer of the insert
       stage's repair, ``eco1_093`` removed, 12 nets changed and 13 routed
       (one held net released beside a rule violation). Router violations
       0, setup +2.54 ps, hold +6.37 ps, as release 1.1 at the same stage.
       ``signoff --only`` passed rtl (20,699 of 20,699 registers' next
       states proved), crossings, frozen, structure, size and bench.
       ``make eco2-equiv`` (the ECO's netlist against the patched RTL, with
       the patched RTL's synthesis stages as hints) ended INCONCLUSIVE:
       no relation between the registers within 1,200 s.
     - The patched RTL's synthesis came out 787 cells larger than revision
       2's (71,118 against 70,331 cells) with another critical path, so its
       stages do not lead to the ECO's netlist, which keeps release 1.0's
       synthesis. Revision 2's stages (917 s) and no hints (870 s) ended
       the same, and revision 2's own ECO netlist against its RTL without
       hints did too (907 s), where with its hints it passes in about 3
       minutes. Fix: two proofs, the patched RTL against its synthesis
       (equivalent, with its stages) and that netlist against the ECO's
       with the registers paired by name (equivalent in 18 s). The second
       proof reports release 1.1's netlist not equivalent (the unpaired
       sampled register and a differing trace), which ``make
       eco2-equiv-test`` requires.
     - eco2-equiv passes

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran in the working build at commit
5df0089 from 23:49 to 01:44 UTC, beside the first CI run and three
equivalence trials. It ended SIGNOFF PASS on ``signoff/grazer_eco2.toml``
(31 passed; antenna, levels and record not applicable), wrote the 18
figures of ``grazer-eco2`` into ``runs/signoff.csv``, and every own check
of ``make eco2-own-checks`` passed (floorplan and scan, PEAK unit bench,
register-reset access test, scan shift through 16 chains of 20,687 flops,
SLVT share 2.55%, clock layers, trunk spacing, clock report at SS, TT and
FF, four-state reset, views against flat timing, written constraints).
``faults`` planted ``eco/2-reset/faults/unsampled_reset.patch`` and saw
``make reg-reset-sim`` exit 2 with ``REG RESET ACCESS FAIL``. The verdict
lines are in ``runs/excerpts/signoff-eco2-5df0089.txt`` and the hand-off
checksums in ``runs/excerpts/handoff-eco2-5df0089.sha256``. A clean clone
of commit a0f67d3 (the CI run, 24.6 minutes) built the same
``eco_final.def`` and ``eco_final.v`` byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run of 176ca14)
     - Release 1.2 (this run)
   * - Setup, func_aged at SS
     - +13.2 ps
     - +13.2 ps
   * - Hold, worst (func_aged and shift_aged at FF)
     - +5.5 ps
     - +5.5 ps
   * - Recovery and removal, worst (func_aged at SS)
     - not listed
     - +569.6 ps and +69.4 ps
   * - Power at SS, func_aged
     - 117.92 mW
     - 117.92 mW
   * - Static IR drop
     - 2.20%, 13.8 mV
     - 2.20%, 13.8 mV
   * - Placed standard cells / scan flops
     - 104,367 / 20,686
     - 104,370 / 20,687
   * - Cell area
     - 15,890 um\ :sup:`2`
     - 15,890 um\ :sup:`2`
   * - Clock slew at TT (signoff clocks)
     - 39.4 ps
     - 40.7 ps
   * - Coverage, lines / branches
     - 99.2% / 99.4%
     - 99.2% / 99.4%
   * - Mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - Frozen figures (added / removed / resized / moved, nets rerouted)
     - 182 / 0 / 0 / 0, 279 (against release 1.0)
     - 4 / 1 / 0 / 0, 14 (against release 1.1)
   * - Synthesized cells (the patched RTL, for equivalence only)
     - 70,311
     - 71,098

The worst setup and hold paths are release paths, and the ECO left them
alone. The worst clock slew rose by 1.3 ps and stays under the 60 ps bar.
The frozen check counts 14 rerouted nets against the 13 that the route
stage routed; the difference was not traced.

Not checked here: no gate-level simulation cuts a register access with
``reg_rst_n`` on the routed netlist with delays, so the parting that F1
describes is shown by the strobes' timing in zero-delay simulation and by
the netlist structure (the reach check of the insert stage), not by a
timed simulation.
