Sign-off of layout 13 with the release bars
===========================================

Layout 13 (commit ff91a2b) is the design with the context read, the frozen
outline and the repair cells of ``runs/cell-growth-layout-8.rst`` taken
out. We ran ``make signoff SIGNOFF_FLAGS=--release`` in a clone of the
repository with an empty build folder. The clone was made at commit
ff91a2b, where ``make views`` built the layout and its views. The
constraint writer stopped on the flow-only input-hold block of the SDC, so
its fix (commit c0456b2) was run by hand on the same arrivals. The views
that this build wrote were committed (f9b992a), the record was renewed for
two figures (run r13, 05ca6ca), and the clone was fast-forwarded to 05ca6ca
before ``make signoff``, which found the layout and the views up to date.
The clone's layout is identical to ``build/grazer13`` (the DEFs compare
equal), so the run judges layout 13. It took 115 minutes at ``-j 4``.

Result
------

29 checks passed, frozen, antenna, levels and faults had nothing to judge,
and ``record`` failed, so the verdict is SIGNOFF FAIL
(``runs/excerpts/signoff-release-13.txt``)::

   FAIL  record       15 of 19 items passed, 0 s
     fail listed: 1 figures are not in runs/signoff.csv (--record writes
       them): bench_events_per_kcycle_without_reads
     fail bench_workload_end_ns: 14416, recorded as 7077 (within 142)
     fail bench_workload_start_ns: 8962, recorded as 1623 (within 32.5)
     fail excepted_endpoints: 584, recorded as 568 (within 0.02)

A release compares every figure with ``runs/signoff.csv`` and cannot write
it. The workload run now measures twice, without and with context reads,
so its window moved, and the context read adds 16 endpoints under the
register port's exceptions. The bench figures were recorded afterwards
(run b13, ``--only bench --record``). The exceptions figure needs a
``--record`` run of the exceptions check, about 100 minutes, which did not
fit, and stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout 8 (full-8)
     - Layout 13 (this run)
   * - Setup, func_aged at SS
     - +9.6 ps
     - +13.2 ps
   * - Hold, worst mode and corner
     - +9.1 ps
     - +5.5 ps (func_aged at FF)
   * - Clock skew, slew
     - 43.9 ps, 43.5 ps
     - 57.7 ps, 33.8 ps
   * - Power at SS, IR drop
     - 120.1 mW, 2.21%
     - 117.9 mW, 2.20% (13.8 mV)
   * - Standard cells, cell area
     - 109,924, 16,074 um2
     - 104,185, 15,869 um2
   * - Coverage, mutants
     - 99.2% / 99.3%, 27 of 30 and 20 of 20
     - 99.2% / 99.4%, 27 of 30 and 20 of 20
   * - Event rate, wakeup
     - 903, 5 cycles
     - 903 with and without context reads, 5 cycles

The survivors are 7 and 13 (review row D2) and 18 (row D3). Hold fell from
the 6 ps of the routed repair to 5.5 ps because sign-off extracts the wires
itself, which the flow's margin does not fully cover.

Own checks
----------

In the same ``make signoff`` the floorplan and pin check, the scan shift
through 16 chains (20,669 scan flops, 1,474 shift cycles), the SLVT share
(2.53%), the clock layers, the trunk spacing, the clock report and the
four-state reset simulation passed. ``make views-check`` failed::

   FAIL SS func_fresh clock to output, late u_grazer/rp_ack: model +3189.88 ps,
     flat +3185.43 ps, +4.45 ps without a listed reason
   FAIL FF func_fresh clock to output, late u_grazer/rp_ack: model +3541.57 ps,
     flat +3539.41 ps, +2.16 ps without a listed reason

On layout 8 every fresh arc agreed within 1.3 ps. The ``reg_clk`` tree of
layout 13 is about 100 ps deeper, and the fresh model of ``rp_ack`` is now
optimistic by more than the 2 ps bar. The cause has not been traced, so no
reason is listed and the miss stands in ``signoff/pending``. Make stopped
there, so ``make sdc-check`` did not run on layout 13, and the hand-off was
then written by ``make handoff`` (``runs/excerpts/handoff-layout-13.sha256``).

Worst paths and clock insertion
-------------------------------

``make worst-paths clock-levels`` on layout 13 with the release run's
parasitics (``runs/excerpts/worst-paths-layout-13.txt``) lists the ten
worst setup paths at SS in ``func_aged`` and the ten worst hold paths at FF
in each mode, with start, end, unit, slack, depth and the slack lost to the
uncommon clock path. Its worst setup slack is +13.05 ps against sign-off's
+13.21 ps, on a lane path (``g_lane[3].u_lane.run[1]`` to a context
register), and its worst hold +5.61 ps against +5.54 ps, on the read
crossbar's return into a lane's context buffer. The derates take 13.66 ps
of slack per 100 ps of insertion beyond the common point. The mean
``core_clk`` insertion at SS is 430.7 ps (438.4 ps on layout 8); what sets
it, and what a shallower tree would give back, is worked out on layout 8 in
``runs/worst-paths-layout-8.rst``.
