Revision 2 ECO on release 1.0: the rounds of the ECO stage
==========================================================

Revision 2 adds the PEAK register and ID revision 0x02 as an ECO on release
1.0's final database (``doc/plan.rst``, Revision 2). This record keeps the
rounds of the ECO stage that decided something, on layout 13 (release 1.0,
``build/grazer13``, whose DEF and netlist equal the release run's). Rounds
1 to 5 ran the stage scripts by hand in ``build/eco-dev``, and rounds 6 to
9 ran them through make in ``build/eco1``. Timing figures are the router
stage's own (laypnr extraction, SS, ``func_aged``), which read 10 ps below
sign-off's on release 1.0 (+2.54 ps against +13.2 ps).

Patch size
----------

The patch module (``eco/1-peak/peak_patch.sv``), synthesized alone with the
release's cell choice, has 108 cells (17 registers, 23 inverters, 16
AO21, 15 OAI22 and 37 others) and 163 nets, 91 inside it and 72 at its
ports. The goals of ``signoff/grazer_eco1.toml`` were set from these before
round 6, the first through make: at most 216 cells added and 326 nets
rerouted, and no release cell removed, resized or moved. The first version
of the module (120 cells, 175 nets; rounds 1 to 4) had given 240 and 350.
The first frozen check (after round 1) missed the net goal of that version
with 374 rerouted nets, because every held net with wire over a new cell
was routed again. That was fixed at its cause in round 2, as below.

Rounds
------

.. list-table::
   :header-rows: 1
   :widths: 6 40 40 14

   * - Round
     - Seen
     - Cause and fix
     - After
   * - 1
     - The router stopped with DRT-0073 (no access point) on a new cell.
       Then, with every held net over a new cell routed again, setup was
       -216.7 ps at the route, and +0.9 ps after the repair, with 374 nets
       rerouted in the frozen check.
     - Held M1 and M2 wire over new cells shut pins in. The answer select
       cells sat at the mean of their nets, pulled 126 um from the answer
       register by the two select nets of 18 loads. Fix: cells that drive
       an answer D pin are placed beside that register, the other targets
       weigh each net by one over its fanout, and held nets are routed
       again only over a cell whose pin the router finds shut in.
     - -81.6 ps, 282 nets routed
   * - 2
     - Select nets with 343 ps of slew; the repair after routing undid its
       rounds because its buffers did not route among the held nets.
     - The repair moved before routing, on placement estimates, with every
       release cell and unchanged net untouchable.
     - -1.8 ps
   * - 3
     - The answer paths ended 2 to 27 ps short. The release D passed the
       slow inputs of AO22 and AO32 cells, and the patch's loads on the
       address registers' QN nets raised their clock-to-output from 67 to
       106 ps, on paths that kept 40 to 60 ps at the answer register.
     - The release D reads 0 at PEAK's address, so the PEAK fields are ORed
       onto it (one AO21 or OR2, release D on the fast input), and each
       address register is tapped through a buffer beside it (12 cells).
     - +7.5 ps on the ECO's paths, worst +2.54 ps (a release path)
   * - 6
     - Through make the patch module came out differently (synthesis at 8
       threads, against 4 by hand), and the detailed route did not converge
       with three M2 spacing violations between new and held wire.
     - The route stops after 120 s (``layout_route_bounded``), and the nets
       in the remaining violations, held ones too, are routed again.
     - 3 violations left
   * - 7
     - An end-of-line violation inside one AO32x1 (``eco1_144``) between
       its pins B1 and B2 that three rounds of routing again did not mend,
       with no held wire near the cell.
     - A site is kept free on each side of every new cell while they are
       legalized.
     - 0 violations, +2.54 ps, hold +6.37 ps
   * - 8
     - Partial sign-off of round 7: ``parasitics`` found 66 nets with no or
       partial parasitics, and ``electrical`` four slew misses at pins of
       new cells.
     - The new registers were named with unescaped bus brackets, which the
       DEF then read as buses, so every net of the 17 registers lost its
       parasitics. The names are now escaped as the release registers'.
     - parasitics passed (commit 70cb442)
   * - 9
     - The partial run of round 8 and the clean-clone run of commit 70cb442:
       ``electrical`` found 4 pins at up to 169 ps of slew at SS, on the
       ``test_mode`` net, which the patch took behind the port buffer, 75 um
       from its cells. The clone's four-state reset simulation expected ID
       revision 0x01.
     - Case analysis holds ``test_mode`` in every mode, so the repair never
       looked at its slew. The patch now takes it from the branch of its
       buffer tree nearest the core reset synchronizer (27 ps on those pins
       at SS without case analysis). The testbench patch sets the reset
       simulation's ID to revision 0x02, and the ECO's own checks run the
       patched copy.
     - commits 1d730bc and 58339e5

Rounds 4 and 5 only repeated round 3's placement with other margins and
decided nothing.

Frozen figures
--------------

The figures are those of the sign-off run of release 1.1
(``runs/2026-12-25-eco-signoff.rst``).

Metal-only version
------------------

Release 1.0 has no spare cells, so the ECO changed every layer. A
metal-only version of the same change would have needed, near the register
unit and between it and the lock table's occupancy registers:

.. list-table::
   :header-rows: 1

   * - Spare cells
     - Count
     - Where
   * - Scan flops (SDFHx1) on ungated ``core_clk`` leaves
     - 17
     - on five of the register unit's leaves, at most four a leaf
   * - Complex gates (AO21, OAI22, AO32, OA222, OA331 and the like)
     - about 50
     - half beside the read-answer register, half between the register
       unit and the lock table
   * - Inverters
     - about 25
     - spread with the gates
   * - Buffers (BUFx2 to BUFx5)
     - about 80
     - along the 80 to 100 um between the lock table's registers and the
       answer register, and beside the address registers

That is about 170 spare cells, about 0.16% of the block's cells, for a
change of this size. Their inputs would be tied and their flops left free
for the tree builder. We recommend that the next base release carry a
spare group of this make-up in the register unit.

Not checked
-----------

- The rounds by hand (1 to 5) were judged by the router stage's timing, not
  by sign-off, apart from the frozen check after round 1.
- Whether the patch module's netlist depends on the synthesis thread count
  was seen (round 6) but not studied; make pins it at 8.
