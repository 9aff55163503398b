Layouts 9 to 12: the context read, the frozen outline and fewer repair cells
============================================================================

The RTL gained the context read of design-review row D1 (commit bc726fe,
interface document, Context read), the outline was frozen at the figures of
the freeze synthesis (commit c16725d), and the repair cells that the
cell-origin record of layout 8 found unjustified were taken out of the flow
(commit 384b8b6, ``runs/cell-growth-layout-8.rst``). Each layout below was
built by ``make final`` at 8 threads in its own build folder.

Synthesis
---------

The context read adds 1,726 cells to the freeze synthesis (68,560), close to
the review's estimate of 1,800. Synthesis reports 70,286 cells with 20,681
registers. The floorplan places them in the frozen outline at 58.60%
starting utilization, against 58.09% at freeze (``make check``).

Layout 9
--------

Layout 9 was built from the first draft of the RTL, which carried the
returned 256 bits to the register unit. It ended routing at +14.67 ps setup
and +7.95 ps hold. The review of the change asked for the request state and
the word selection beside the elbow registers, so that 32 bits rather than
256 run to the register unit, and the RTL was changed before it was
committed. Layout 9 was not taken further.

Layout 10
---------

Layout 10 is the committed RTL on the flow of layout 8 with the frozen
outline. It ended routing at +6.31 ps setup and +9.06 ps hold with no router
violation, and its final netlist is equivalent to the RTL (``make equiv``).
A sign-off run of the timing checks alone (run t10, ``--only
corners,slack,electrical,parasitics``, 27 minutes) gave +10.6 ps setup and
+9.0 ps hold, and failed parasitics::

   FAIL  parasitics   0 of 3 items passed, 1589 s
     fail SS: 6 of 118599 loaded nets have no or partial parasitics
       (unrouted or open?): ev_data[110], rp_addr[0], rp_addr[4],
       ev_data_110__port48080, rp_addr_0__port48082 and 1 more

Setup repair had rebuffered three bus inputs, so the late port buffers of
``flow/place_detail.tcl`` were put on them, and the buffers took the bit's
name with its brackets inside (``ev_data[110]_port_buf49598``). The
extraction wrote the instance as ``ev_data\[110\]_port_buf49598``, and
neither net of the buffer was matched. On layout 8 only ``test_mode`` had a
late buffer, so the fault did not show. The buffers now take the name with
the brackets replaced (commit 92b9b67). Layout 11 is layout 10 with that
change, and gave the same slack at the end of routing.

Layout 12
---------

Layout 12 adds the two changes that the cell-origin record justified. Global
placement keeps none of its trial buffers, and the hold repair on global
routes is dropped. The repair on extracted wires then mends hold with a 6 ps
margin, which the block keeps for flat timing at the top (trial D of the
record had kept 4.2 ps with the margin at 2 ps).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Layout 8
     - Layout 11
     - Layout 12
   * - Standard cells placed and routed
     - 109,924
     - 115,801
     - 104,649
   * - Setup, end of routing
     - +2.09 ps
     - +6.31 ps
     - +11.92 ps
   * - Hold, end of routing
     - +9.25 ps
     - +9.06 ps
     - +6.45 ps
   * - Flow time, synthesis to GDS
     - not recorded
     - 8.4 minutes
     - 4.7 minutes

``make cell-origin`` on layout 12 gives 11,164 placement repair buffers,
18,120 setup repair buffers, 1,582 rebuilt cells and 2,818 hold buffers
(1,563 of them on SRAM inputs), against 4,170, 6,212 and 25,072 kept from
global placement, 2,182 rebuilt and 3,991 hold buffers on layout 8. With no
trial buffers kept, the later setup repair adds more of its own, but the
layout has 11,152 cells fewer than layout 11 from the same netlist, and
5,275 fewer than layout 8 with 1,726 fewer synthesized cells. The hold buffers on the SRAM inputs rise
from 134 to 1,563, because the trial buffers of global placement had
delayed those paths before. The other own checks pass on layout 12: the
floorplan and pins, scan shift through 16 chains (20,669 scan flops, 1,474
shift cycles), SLVT share 4.64%, clock layers, trunk spacing, the clock
report and the four-state reset simulation (``make own-checks``).

Sign-off of layout 12 without the bench checks
----------------------------------------------

Run p12 ran every check of layout 12 but the bench, coverage, mutants,
gate simulation and the long timing-report checks (``--only
design,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,electrical,goals``,
48 minutes at ``-j 4``). Everything passed but slack, and goals, which
wanted the bench's figures. Setup kept +24.7 ps, power was 118.3 mW, and
drc, lvs, ir and routing passed. Hold missed at one endpoint::

   FAIL  slack        82 of 84 items passed, 2170 s
     fail hold/func_aged/FF: -8.1e-05 ns (at least 0), ev_data[99] to
       u_ingress.skid_data[1][99]$_SDFFE_PP0P_/D; 1 of 43951 endpoints miss

The flow had timed the same path at +6.49 ps. Its port budgets are set
against a reference register, and the flow's one session of both corners
takes the register that suits both, while sign-off takes one at each
corner. At FF sign-off's reference clock arrived 3.7 ps earlier and the
capture clock 2.3 ps later than in the flow. With the hold repair on global
routes gone, the input paths were the ones that the routed repair left at
its 6 ps margin, so the difference showed there first. The flow's SDC now
sets the minimum input delay of every functional input 10 ps early in the
flow mode only (commit ff91a2b), which sign-off does not read.

Layout 13
---------

Layout 13 is layout 12 with that change. It ended routing at +2.54 ps setup
and +6.37 ps hold in 7.6 minutes. In the flow's own timing the worst input
path now has +6.37 ps with the 10 ps counted, so about +9.8 ps as sign-off
reads it, and ``ev_data[99]`` has +11.63 ps.
