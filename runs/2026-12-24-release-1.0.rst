Release 1.0: clean-clone sign-off of commit bbd2442
=====================================================

Commit bbd2442 holds layout 13's design and flow (unchanged since ff91a2b),
the excepted-endpoint record of run x13 (3a644da), the fixed views check
and written constraints (``runs/2026-12-24-views-13.rst``) and an empty
``signoff/pending``. We cloned it into an empty folder beside
``../shared``, linked ``build/`` to an empty folder under /var/cache, and
ran::

   make signoff SIGNOFF_FLAGS=--release

That one command synthesized, laid out and wrote the views, ran
``signoff run signoff/grazer.toml --release`` at ``-j 4``, then
``make own-checks`` and ``make handoff``. It ended with exit status 0 after
172 minutes 44 seconds (from 14:43 UTC; synthesis and layout 10 minutes,
views 30, the sign-off run 108, own checks and hand-off 26), on the same
host while CI ran beside it for 17 minutes.

Layout
------

The clone's ``1_synth.v`` and ``8_final.def`` compare equal to those of
``build/grazer13``, so the run judges layout 13 again, now built from
nothing but the committed files.

Verdict
-------

``SIGNOFF PASS grazer: 30 passed; not applicable: frozen, antenna, levels,
faults`` (``runs/excerpts/signoff-release-1.0.txt``). ``record`` passed 20
of 20 items against ``runs/signoff.csv``, and ``rebuilt`` found the
committed ``views/`` equal to the views built here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner (func_aged, SS)
     - +13.2 ps
   * - Hold slack, worst (func_aged, FF)
     - +5.5 ps
   * - Power at SS, func_aged
     - 117.9 mW (macros 91.1, clock 5.7, leakage 4.2)
   * - Static IR drop
     - 2.20%, 13.8 mV
   * - Clock skew / slew
     - 57.7 ps / 33.8 ps
   * - Coverage, lines / branches
     - 99.2% / 99.4%
   * - Mutants caught, all / control
     - 90% (27 of 30) / 100% (20 of 20)
   * - Bench events per kcycle, with / without context reads
     - 903 / 903
   * - Uncontended wakeup
     - 5 cycles
   * - Synthesized cells / die area
     - 70,266 / 78,584 um\ :sup:`2`
   * - Excepted endpoints
     - 584 (recorded)

Own checks
----------

All passed: floorplan and pins, scan shift (16 chains, 20,669 scan flops,
1,474 shift cycles), SLVT share 2.53%, clock wire by layer, trunk spacing,
clock report at SS, TT and FF, four-state reset, the timing models against
flat timing (32 arcs in the table, every functional data port within 2 ps
or a listed reason) and the written constraints against the flow's (48
figures within 1 ps; every one within 0.01 ps).

Hand-off
--------

``make handoff`` wrote ``build/handoff/`` with the GDS, netlist, SPEF,
abstract, pin order, four timing models, the two written constraint files,
clock wire by layer, scan chains and the fresh-versus-aged table
(``doc/fresh_vs_aged_release-1.0.rst``, written from this run's report by
``scripts/fresh_vs_aged.py``). Their checksums are
``runs/excerpts/handoff-release-1.0.sha256``. Against the hand-off of the
first release run (``runs/excerpts/handoff-layout-13.sha256``) only
``grazer_func.sdc`` and ``grazer_shift.sdc`` differ, by the corrected
output delays.

Not covered
-----------

- No top level has read the views (``doc/integration.rst``, Not checked).
- Design-review rows D2 and D3 stay open: mutants 7 and 13 (D2) and 18 (D3,
  an equivalent mutant) survive, above the bars.
- The fresh models are up to 5 ps optimistic on ``rp_ack`` against flat
  timing in the check's wrapper (listed reason; cause of the timer's
  difference between the two sessions not found).
