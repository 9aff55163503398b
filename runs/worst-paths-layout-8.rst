Worst paths and clock insertion of layout 8
===========================================

Layout 8 passed sign-off with 9.6 ps of setup slack at SS in ``func_aged``
and 9.1 ps of hold slack at FF (run full-8). To see which paths hold those
margins and how much of them the clock tree's insertion costs under the
derates, we timed the signed-off layout again path by path. Run paths-8 is

::

   make worst-paths clock-levels BUILD_DIR=build/grazer8 \
     SIGNOFF_RUN=build/signoff/full-8 PATHS_DIR=build/paths-8

at commit 330c672, with the layout tool at 4 threads. Each session reads
``8_final.odb``, the corner's Liberty (sign-off's own copies where the run
folder holds one), the run's SPEF of that corner and ``flow/grazer.sdc`` in
one mode, with clocks propagated and on-chip variation, and reads the SPEF
again after the constraints, as sign-off does. Setup is listed at SS in
``func_aged``. Sign-off judges hold in all four modes, so hold is listed at
FF in each of them. Every session took about 5 s.

Agreement with sign-off
-----------------------

=====================  ===========  ============  ==========
Session                paths-8      full-8        Difference
=====================  ===========  ============  ==========
setup, func_aged, SS   +10.52 ps    +9.57 ps      +0.96 ps
hold, func_aged, FF    +9.10 ps     +9.10 ps      0.00 ps
hold, func_fresh, FF   +10.04 ps    +10.04 ps     0.00 ps
hold, shift_aged, FF   +9.10 ps     +9.10 ps      0.00 ps
hold, shift_fresh, FF  +10.04 ps    +10.04 ps     0.00 ps
=====================  ===========  ============  ==========

Both runs find the same worst path in each session. The setup difference
comes from the port budget's reference register. The constraints count
``res_ready``'s 410 ps from the register nearest the mean clock arrival,
and the two timers pick different registers, 0.9 ps apart::

   full-8   0.4396 ^ g_lane[0].u_lane.g_context[0].stored_context[251]$_DFF_P_/CLK
   paths-8  438.6761 ^ u_xbar_rd.g_lane[0].data[221]$_DFF_P_/CLK

The rest of the path matches within the 0.1 ps rounding of sign-off's
report. The port's driver delay and the input buffer's delay are split
differently (20.7 and 27.4 ps against 16.3 and 31.8 ps), with the same sum.

Worst setup paths, func_aged, SS
--------------------------------

Depth counts logic cells, inverters and buffers between the launching and
the capturing cell. Insertion is the clock arrival at the launching and
capturing register without derates. Beyond is the same part of the clock
path below the common point. Loss is the slack that the derates take on the
launch and capture clock beyond the common point. Timed adds any derate on
the common stretch that the reconvergence credit (CRPR) does not return.
All figures are in ps.

.. list-table::
   :header-rows: 1
   :widths: 4 7 30 9 9 9 6 7 7

   * - #
     - Slack
     - Startpoint, endpoint (unit)
     - Depth
     - Insertion L / C
     - Beyond L / C
     - CRPR
     - Loss
     - Timed
   * - 1
     - 10.52
     - ``res_ready``, ``u_egress.res_data[120]`` (port to u_egress)
     - 3/8/8
     - 403.9 / 401.0
     - 268.7 / 270.7
     - 0.00
     - 36.99
     - 54.85
   * - 2
     - 11.40
     - ``res_ready``, ``u_egress.res_data[116]`` (port to u_egress)
     - 3/8/8
     - 403.9 / 400.9
     - 268.7 / 270.7
     - 0.00
     - 36.99
     - 54.85
   * - 3
     - 12.92
     - ``g_event_store[2].stored_event[103]``, ``credit_delta[15]`` (u_lane[0])
     - 15/19/1
     - 407.7 / 391.9
     - 272.6 / 261.6
     - 22.72
     - 37.13
     - 37.13
   * - 4
     - 13.27
     - ``g_event_store[0].stored_event[103]``, ``credit_delta[15]`` (u_lane[1])
     - 14/14/4
     - 403.5 / 398.5
     - 307.3 / 305.8
     - 16.31
     - 41.98
     - 41.98
   * - 5
     - 17.25
     - ``res_ready``, ``u_egress.res_data[119]`` (port to u_egress)
     - 3/8/8
     - 403.9 / 410.0
     - 268.7 / 279.7
     - 0.00
     - 37.44
     - 55.30
   * - 6
     - 17.36
     - ``run[2]``, ``g_context[0].stored_context[61]`` (u_lane[2])
     - 16/2/6
     - 415.7 / 385.9
     - 280.6 / 255.6
     - 22.72
     - 37.55
     - 37.55
   * - 7
     - 17.59
     - ``res_ready``, ``u_egress.res_data[87]`` (port to u_egress)
     - 2/9/7
     - 403.9 / 401.0
     - 268.7 / 270.7
     - 0.00
     - 36.99
     - 54.85
   * - 8
     - 19.16
     - ``run[0]``, ``g_context[0].stored_context[67]`` (u_lane[0])
     - 14/2/5
     - 417.8 / 383.8
     - 282.6 / 253.5
     - 22.72
     - 37.50
     - 37.50
   * - 9
     - 19.20
     - ``run[1]``, ``g_context[0].stored_context[73]`` (u_lane[3])
     - 15/4/5
     - 411.4 / 382.4
     - 276.3 / 252.1
     - 22.72
     - 36.89
     - 36.89
   * - 10
     - 19.24
     - ``run[2]``, ``g_context[0].stored_context[59]`` (u_lane[2])
     - 16/2/6
     - 415.7 / 385.7
     - 280.6 / 255.4
     - 22.72
     - 37.54
     - 37.54

Lane names are within ``g_lane[N].u_lane``. Four of the ten paths run from
``res_ready`` into the result register of ``u_egress``, through a tree of
8 inverters and 8 buffers with 2 or 3 logic cells. The other six are lane
paths of 14 to 16 logic cells into the credit and context registers. The
clock paths diverge at the third or fourth tree cell
(``clkbuf_2_0_0_core_clk``, ``clkbuf_3_1__f_core_clk``). Each path loses
about 37 ps to the derates below that point. The port paths lose 18 ps more,
because a budget counted from the reference register gets no reconvergence
credit for the stretch it shares with the capture clock.

Every one of the ten paths also carries one or two buffers of the hold
repair (``hold*``) near its endpoint. From the path report's arrivals they
take about 18 to 47 ps at SS (35 ps on path 1, ``hold58068`` and
``hold58069``), which is more than any path's slack. A scratch probe in
the build folder timed hold at FF in ``func_aged`` into the same ten
endpoints. They keep 33.9 to 43.7 ps of hold slack with the buffers in
place, on short register paths from the ``u_egress`` entries and the
``u_xbar_rd`` data registers. Whether some of these buffers could go was
not tried, and hold into them at SS and TT and in the other modes was not
probed.

Worst hold paths, FF
--------------------

``func_aged`` and ``shift_aged`` list the same ten paths and slacks, apart
from the two port paths, which gain 0.02 ps in ``shift_aged``.
``func_fresh`` and ``shift_fresh`` list the same ten as each other.

.. list-table::
   :header-rows: 1
   :widths: 4 7 30 9 9 9 6 7 7

   * - #
     - Slack
     - Startpoint, endpoint (unit)
     - Depth
     - Insertion L / C
     - Beyond L / C
     - CRPR
     - Loss
     - Timed
   * - 1
     - 9.10
     - ``g_entry[3].stored_lock[5]``, ``g_entry[3].stored_event[113]/SI`` (u_dispatch)
     - 0/0/0
     - 227.0 / 239.5
     - 21.4 / 25.8
     - 36.42
     - 3.30
     - 3.30
   * - 2
     - 9.26
     - ``g_event_store[2].stored_event[53]``, ``stored_event[52]/SI`` (u_lane[3])
     - 0/0/0
     - 229.8 / 242.2
     - 21.2 / 24.3
     - 38.14
     - 3.12
     - 3.12
   * - 3
     - 9.33
     - ``g_entry[6].word[1]``, ``g_entry[6].word[9]/SI`` (u_egress)
     - 0/0/0
     - 234.0 / 245.2
     - 29.3 / 31.3
     - 37.22
     - 3.93
     - 3.93
   * - 4
     - 9.39
     - ``g_lane[3].data[181]``, ``g_lane[3].data[185]/SI`` (u_xbar_rd)
     - 0/0/0
     - 229.2 / 241.5
     - 25.1 / 29.0
     - 36.32
     - 3.69
     - 3.69
   * - 5
     - 9.42
     - ``g_context[0].stored_context[4]``, ``stored_context[3]/SI`` (u_lane[4])
     - 0/0/0
     - 232.4 / 245.2
     - 38.9 / 42.6
     - 35.59
     - 5.48
     - 5.48
   * - 6
     - 9.45
     - ``ev_data[117]``, ``u_ingress.skid_data[1][117]`` (port to u_ingress)
     - 1/4/1
     - 231.6 / 239.9
     - 174.1 / 180.6
     - 0.00
     - 24.01
     - 31.70
   * - 7
     - 9.51
     - ``out_data[172]``, ``out_data[161]/SI`` (u_bank[5])
     - 0/0/0
     - 234.4 / 246.0
     - 22.3 / 25.5
     - 37.27
     - 3.32
     - 3.32
   * - 8
     - 9.79
     - ``g_event_store[0].stored_event[25]``, ``stored_event[105]/SI`` (u_lane[1])
     - 0/0/0
     - 232.2 / 244.2
     - 25.6 / 28.8
     - 37.03
     - 3.66
     - 3.66
   * - 9
     - 10.00
     - ``ev_data[86]``, ``u_ingress.skid_data[1][86]`` (port to u_ingress)
     - 1/4/1
     - 231.6 / 240.1
     - 174.1 / 180.8
     - 0.00
     - 24.19
     - 31.87
   * - 10
     - 10.18
     - ``held_wdata[17]``, ``acknowledge/SI`` (u_regs, reg_clk)
     - 0/0/0
     - 83.8 / 90.5
     - 37.3 / 42.4
     - 7.80
     - 5.68
     - 5.68

Hold insertion is the early launch and the late capture arrival, both
without derates. At the common point of path 1 the timer's early and late
arrivals differ by about 8 ps even without derates (its early and late
slews differ), and the CRPR credit returns that as well. Eight of the ten
are scan hops from a flop's output to the scan input of its neighbour on
the same branch, with no cell between them. They lose only 3 to 6 ps to
the derates, since their clock paths part 21 to 43 ps above the registers. In ``func_fresh`` the scan hops lose 1.4 to 4.1 ps
(10.00 ps per 100 ps of insertion against 13.62 aged). Path 1 loses 0.94 ps
more aged than fresh, which is the whole difference between the aged and
fresh worst hold slack.

Clock insertion at SS
---------------------

``make clock-levels`` walks the ``core_clk`` tree from its port to each of
the 20,297 register clock pins and splits the late arrival at SS in
``func_aged``. On sign-off's parasitics the mean is 438.4 ps. The clock
report's 424.8 ps (``runs/excerpts/clock-report-layout-8.txt``) comes from
OpenROAD on its own extraction, which sets no via resistance, and we did
not separate those two effects.

================================  ========  =======
Part of the mean insertion        ps        Share
================================  ========  =======
Port driver and wire to the root  5.1       1.2%
Trunk buffers                     319.7     72.9%
Trunk wires (M6 and M7)           47.4      10.8%
Clock gates                       28.7      6.5%
Cell driving the sink net         36.5      8.3%
Sink net wire (M4 and M5)         1.0       0.2%
================================  ========  =======

A sink sits 11 to 14 tree cells below the port (12.4 on average: 390 sinks
at 11, 11,270 at 12, 8,568 at 13, 69 at 14). 15,341 sinks pass one clock
gate (``ICGx1_ASAP7_75t_R``, about 38 ps each) and 4,956 none. Each buffer
stage costs about 30 ps at SS, so the insertion is set by the number of
stages and not by wire. The 909 trunk nets carry 48.2 mm of wire, of which
47.9 mm is on M6 and M7 (``runs/excerpts/clock-layers-layout-8.txt``), and
all of it adds 47 ps.

===== ====== ======== ======== ======== ==========================================
Level Cells  Wire um  Cell ps  Wire ps  Cell types (most frequent)
===== ====== ======== ======== ======== ==========================================
1     1      80.4     30.1     7.4      BUFx24 (root)
2     1      64.5     25.1     6.3      BUFx12f
3     1      125.4    30.3     7.6      BUFx12f
4     2      114.6    32.6     5.6      BUFx12f
5     5      35.7     31.9     2.6      BUFx12f 2, BUFx8, BUFx4, BUFx16f
6     9      80.6     29.4     4.4      BUFx16f 4, BUFx12f 4, ICGx1 1
7     35     11.4     29.0     0.9      ICGx1 11, BUFx12f 8, BUFx6f 7, BUFx4 5
8     58     34.8     31.4     3.0      ICGx1 29, BUFx12f 11, BUFx24 11
9     107    53.4     33.2     3.4      BUFx24 27, BUFx12f 25, BUFx6f 17, ICGx1 12
10    191    60.7     31.0     3.3      BUFx12f 85, BUFx6f 39, BUFx8 24
11    467    51.8     31.6     2.3      BUFx12f 171, BUFx6f 141, BUFx4 111
12    1,594  19.8     34.0     1.3      BUFx4 813, BUFx6f 589, BUFx8 144
13    599    16.4     37.7     1.0      BUFx4 400, BUFx6f 141 (8,637 sinks)
14    14     9.7      23.9     0.6      BUFx6f 12, BUFx4 2 (69 sinks)
===== ====== ======== ======== ======== ==========================================

Wire is the mean length of the nets that a level drives. Cell and wire
delay are means over the sinks whose clock passes the level. Levels 1 to 4
are one or two cells that carry the clock across the die. From level 5 to
level 12 the cell count roughly doubles per level, so the tree branches
about two ways per stage on its way to the 2,176 leaf nets. Level 7 drives
nets of 11 um on average, and its 35 cells (11 of them clock gates) add a
stage with little reach.

Setup given back by a shallower tree
------------------------------------

The late clock derate (1.092 on cells aged, 1.05 on wires) and the early
one (0.95) make each ps of insertion below the common point cost about
0.14 ps of setup on cells and 0.10 ps on wires. Over the ten setup paths
above, the loss is 13.83 ps per 100 ps of insertion taken off launch and
capture alike. For the ten hold paths at FF it is 13.62 ps aged and 10.00 ps
fresh.

The worst paths part at the third or fourth tree cell, so only the stages
below that count. From the two cells of level 4, a tree that branched four
to six ways would reach the 2,176 leaf nets in four or five stages, where
levels 5 to 12 now take eight. Three or four stages of about 33 ps (cell
and wire) would go, 100 to 130 ps of insertion below the common point.
At 13.83 ps per 100 ps that gives back 14 to 18 ps of setup on each of the
ten paths, and the mean insertion would drop to about 310 to 340 ps. This
is an estimate, not a trial layout. The port paths gain the same, since
the stages removed lie below their common point too, and the 18 ps that
they lose on the shared stretch stays. For the scan hops at FF a shallower
tree changes little, since their clock paths part at most 43 ps above the
registers. The two ``ev_data`` hold paths part 174 to 181 ps above theirs
and would gain about as much as the setup paths.

Not checked or not run
----------------------

- Sign-off enables recovery and removal checks and gated-clock checks by
  its own timer's commands, which the layout tool lacks. Recovery and
  removal checks appear in the layout tool's reports anyway. Gated-clock
  checks were not enabled. The tree holds only buffers and ``ICGx1``
  cells, whose checks come from Liberty, so we expect none to be missing,
  but this was not run.
- The path report gives times to four digits. Slacks and clock arrivals
  are therefore read from the timer itself and checked against the report
  (within 0.1 ps), and the session fails where they differ.
- The shallower tree is an estimate from the derate factor and the stage
  delay. No tree was built with a larger fanout, and its slew at 60 ps and
  the trunk rule on M6 and M7 are untested.
- TT, and setup in the other modes, were not listed.
- As a cross-check of the 0.96 ps, the same session ran in OpenROAD on
  sign-off's own database (``layout/final.odb`` of full-8). Its path report
  gives 9.569 ps on the same path, sign-off's figure, so the difference
  lies in the layout tool's timer and not in what the session loads. The
  script itself failed there, as it should: OpenROAD writes a warning
  (STA-1010) into the JSON file, which then does not parse. The script is
  meant for the layout tool alone.
