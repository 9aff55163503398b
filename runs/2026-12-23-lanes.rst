LANES from the first synthesis
==============================

The performance model (``python3 model/grazer_perf.py``, seed 1, 100,000
cycles) gives 0.523, 0.764, 0.905 and 0.904 events per cycle for LANES 2 to 5.
LANES 3, 4 and 5 meet the need of 0.541 with 10% margin (0.595). At 4 and 5
lanes the lock check is busy in 99% of cycles, so a fifth lane adds no rate.

We synthesized the full RTL at LANES 4 and 5 with ``tools/synth.tcl``
(8 threads in all, SS libraries, registers kept):

======  ======  =========  =========
LANES   cells   registers  area um2
======  ======  =========  =========
4       62,168  18,616     35,434
5       69,169  20,369     36,591
======  ======  =========  =========

LANES 5 is nearest the planned 80,000 cells, so LANES is 5. The planned
12,800 cells a lane came out at about 7,000 with its share of the crossbars,
which is why the block sits below the estimate. The bench confirms the rate at
LANES 5 (``FIGURE events_per_kcycle 903``).

Both trials missed core_clk by 113 ps on the synthesis tool's layout estimate;
placement with repair met it (see the placement record).
