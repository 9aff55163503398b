Release 1.1: clean-clone sign-off of commit 176ca14
=====================================================

Commit 176ca14 holds revision 2 as an ECO on release 1.0 (the patches and
ECO stages of ``eco/1-peak/``, ``signoff/grazer_eco1.toml``), the PEAK unit
testbench (commits fc825ba and 6c5fe9e) and the grazer-eco1 figures in
``runs/signoff.csv`` from the run of commit d7d92c4
(``runs/2026-12-25-eco-signoff.rst``). We cloned it into an empty folder
beside ``../shared``, linked ``build/`` to an empty folder under
/var/cache, and ran::

   make signoff SIGNOFF_FLAGS=--release

That one command built release 1.0's layout from the committed files, ran
the ECO on it, wrote the views, ran ``signoff run
signoff/grazer_eco1.toml --release`` at ``-j 4`` with the ECO's own checks
beside it, and wrote the hand-off with ``make eco-handoff``. It ended with
exit status 0 after 149 minutes 38 seconds (08:26 to 10:55 UTC), peak
resident memory 18.8 GB.

Layout
------

The clone's ``eco_final.def`` equals that of the run of commit d7d92c4, and
so the working tree's with the fix of commit 1d730bc. The release run
judges the same ECO layout.

Verdict
-------

``SIGNOFF PASS grazer-eco1: 32 passed; not applicable: antenna, levels``
(``runs/excerpts/signoff-release-1.1.txt``). ``record`` passed 20 of 20
items against the figures of commit d7d92c4's run, and every figure of the
two reports is equal apart from the RTL simulation time. ``frozen`` passed
7 of 7 and ``goals`` 8 of 8, and ``signoff/pending`` is empty.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 397 s
   PASS  slack        84 of 84 items passed, 2875 s
   PASS  faults       2 of 2 items passed, 179 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS grazer-eco1: 32 passed; not applicable: antenna, levels

Own checks
----------

All passed: floorplan and pins, the PEAK unit testbench (168 register
checks), scan shift (16 chains, 20,686 scan flops, 1,486 shift cycles),
SLVT share, clock wire by layer, trunk spacing, the clock report at SS, TT
and FF, the four-state reset with the patched testbench, the timing models
against flat timing (32 arcs) and the written constraints against the
flow's (48 figures).

Hand-off
--------

``make eco-handoff`` wrote ``build/handoff/`` with the GDS, netlist, SPEF,
abstract, pin order, four timing models, the two written constraint files,
clock wire by layer, scan chains and the fresh-versus-aged table. The
checksums (``runs/excerpts/handoff-release-1.1.sha256``) equal those of the
run of commit d7d92c4. Against release 1.0
(``runs/excerpts/handoff-release-1.0.sha256``) the abstract ``grazer.lef``
and the pin order ``grazer.pins`` are equal and every other file differs.

Not covered
-----------

- No top level has read the views (``doc/integration.rst``, Not checked).
- Design-review rows D2 and D3 stay open: mutants 7 and 13 survive and 18
  is set aside, above the bars (28 of 30, 20 of 20 in control logic).
- The top-level testbench checks PEAK's locks field up to 20 locks, which
  is as far as the block's ports fill the lock table at LANES = 5. The
  unit testbench covers 64 locks and 512 parked events at the lock table's
  own ports.
