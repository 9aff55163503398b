First placement
===============

``make place`` on commit 4a52930: synthesis, floorplan, grid, scan swap,
global placement, chain stitching and detailed placement at full size.

- Outline 314.064 x 250.560 um, L of 64,527 um2, starting utilization 58.02%
  over the L (cells 11,144 um2, taps 311, macros 25,983), 63.6% placed.
- South-row spare 36.9 um; the north row ends 18.1 um short of the notch.
- 16 chains: 15 on core_clk of 1,352 or 1,353 flops and one of 66 reg_clk
  flops, so no chain changes clock and no lockup latch is needed.

Timing in func_aged with ideal clocks (``5_3_place_func_aged.rpt``)::

   slow setup WNS 31.7 ps TNS 0.0 ps, hold WNS -0.2 ps TNS -0.2 ps
   fast setup WNS 212.6 ps TNS 0.0 ps, hold WNS -18.4 ps TNS -21452.8 ps

The closest endpoints are in the lanes, the egress and the parking unit
(31.7 to 35.1 ps). The worst path of an earlier run of the same stage was the
free-slot search in ``u_park``, 24 gate levels.

What is not good yet:

- Cells grew from 69,228 after synthesis to 100,980 placed. Most are buffers
  from timing-driven placement and repair (``rebuffer*``, ``load_slew*``), for
  example a chain of six buffers on the reset synchronizer's output on its way
  to ``u_regs``. At this size sign-off may not fit the machine; the next run
  must find out why repair adds so many buffers.
- Hold at FF is not repaired; that waits for the clock tree.
- The clock derates across the die are not in these figures, because the
  clocks are ideal.
