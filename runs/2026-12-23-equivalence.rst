Equivalence of the netlists against the RTL
===========================================

We ran ``tools/equiv.sh`` (mode replace, both clocks, both resets for four
cycles, ``scan_en`` and ``test_mode`` held at 0, 4 threads) three times:

====================================  =========  =========================================
Netlist                               Hints      Verdict
====================================  =========  =========================================
synthesized, commit 48f7053           none       inconclusive, stopped by hand after 8 min
synthesized, commit 510ab17           stages     inconclusive after 2,163 s (budget used up)
placed with scan, commit 5143117      none       stopped by hand after 30 min, no verdict
====================================  =========  =========================================

The second run's verdict line::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no-proof no relation
   between the registers was found; the reset leaves registers unset, so it
   may hold with unset_registers: chosen_after_reset

No difference was found, and nothing was proved. The datapath registers
without reset (context buffers, payloads) leave the search no starting
relation. The next attempt adds ``unset_registers: chosen_after_reset`` as the
checker suggests, and takes the design unit by unit if that still runs out.
Until a run passes, the equivalence job stays outside ``make ci`` and is listed
in ``signoff/pending``.
