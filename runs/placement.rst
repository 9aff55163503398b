Placement on the real RTL
=========================

We ran ``make place picture`` on the LANES = 5 netlist (69,228 cells, 20,369
registers) through floorplan, power grid, scan swap, global placement, scan
stitching and detailed placement, and then the early sign-off on
``build/grazer/5_3_place.def``. Timing below is from
``build/grazer/5_3_place_func_aged.rpt`` (``func_aged``, placement parasitics,
ideal clocks).

SLVT share
----------

The first placement met setup at the slow corner with 9.0 ps to spare, but
27.0% of its cells were SLVT, above the 25% cap. Setup repair had moved cells
to SLVT on paths with ample slack as well as on the late ones.

We added a recovery step to ``flow/place_detail.tcl``. Every SLVT cell whose
worst pin slack is above 40 ps goes back to its LVT twin, and setup repair
runs again with SLVT allowed where a path needs it. Legalization then cost
a few ps on the fanout of ``res_ready`` (-4.6 ps at
``u_egress.res_data[0]``), so a last setup repair and legalization follow.

==============================  ==========  ==========  ========  =======
Run                             Setup WNS   Setup TNS   Cells     SLVT
==============================  ==========  ==========  ========  =======
Setup repair only               9.0 ps      0           100,884   27.01%
Recovery, repair without SLVT   -1.9 ps     -1.9 ps     100,922   1.64%
Recovery, repair with SLVT      -4.6 ps     -4.6 ps     101,027   2.97%
Repair after legalization       31.7 ps     0           100,980   3.04%
==============================  ==========  ==========  ========  =======

Early sign-off
--------------

The functional modes first set the scan port delays with no budget in the
limits, and the ``sdc`` check failed on ``scan_in`` and ``scan_out``. Taking
the delays out of those modes failed ``constrained`` instead (16 inputs and 16
outputs without a delay). The delays are set in every mode again, and
``signoff/grazer.toml`` gives the scan ports 40% of their clock's period in the
functional modes. The final early run gave::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          43 of 43 items passed
    SIGNOFF PARTIAL grazer (not signed off): 5 passed

Open items
----------

- Hold is not repaired at placement. The fast corner misses by up to 18.4 ps
  (TNS -21.5 ns), almost all into the SRAM ``wd_in`` pins, and is left to the
  repair after the clock tree.
- Five data pins are over the 100 ps slew limit after the last repair (worst
  120 ps at ``g_bank[3].u_bank.out_data[158]``).
- No clock tree, routing, scan shift simulation or equivalence check has been
  run on this placement.
