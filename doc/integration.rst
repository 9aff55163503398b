=================================
Grazer-CUE integration notes
=================================

Grazer-CUE is delivered as one hard block, flat, in ASAP7. The chip holds two
instances, one for each 400GbE port, and both use the same views. The block
has no connection to the other instance. Its behaviour at the ports is in the
interface document (``doc/interface.rst``) and its design in the
specification (``doc/plan.rst``).

Sizes below are estimates until the outline is frozen after the first
synthesis. The frozen figures and the runs that made them are in ``runs/``
and the README.


Outline and placement
=====================

The block is an L in a 1.25:1 bounding box of about 312 x 250 um. The
north-east corner, 40% of the width by 45% of the height (about 125 x 112 um),
is notched out and reserved for the crypto engine. The block has no cells,
wires, pins or power straps in the notch.

- The block uses M1 to M7 for its signals and M8 and M9 for its power mesh
  over the whole L, so the chip routes nothing over the L.
- The notch is free on every layer, and the abstract shows it free.
- There are no pins on the east edge or on the two edges of the notch.
- The views are drawn for R0. An instance may also be placed in MY, which
  mirrors the pin sides below between west and east.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Edge
     - Ports
     - Layers
   * - West
     - ``ev_valid``, ``ev_ready``, ``ev_data[127:0]``, ``core_clk``,
       ``reg_clk``, ``core_rst_n``, ``reg_rst_n``
     - M4 and M6
   * - South, over the middle of the south macro row
     - ``res_valid``, ``res_ready``, ``res_data[127:0]``
     - M5 and M7
   * - North edge of the west leg, west end (about 40 um)
     - ``rp_*``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - M5 and M7

The block has 377 signal pins. The exact pin order and positions are in the
pin order file and the LEF of the hand-off. The result pins lie over SRAM
macros, whose own obstructions stop at M4, and are reached from the south on
their own layer.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Clock
     - Functional
     - Scan shift
     - Source and partners
   * - ``core_clk``
     - 1.1 GHz
     - 100 MHz
     - The chip's core clock, shared with the packet classifier, which drives
       ``ev_*``, and with the notification block, which takes ``res_*``
   * - ``reg_clk``
     - 250 MHz
     - 100 MHz
     - The chip's register bus clock, asynchronous to ``core_clk``

The port budgets are taken at the block's pins against the clock at the
block's clock pin: 360 ps input and output delay on ``ev_*``, 410 ps on
``res_*``, 2.0 ns on ``rp_*``, and 40% of the shift period on the scan ports.
The block's own insertion delay is in its Liberty model, and the chip's clock
tree must balance it against the classifier and the notification block.
Every clock pin expects a transition of at most 60 ps. The SDC models every
input as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with
10 fF.


Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low and asserted asynchronously.
The block synchronizes them itself, so the chip's reset controller needs no
synchronizer for them. Each reset must be asserted for at least the minimum
length given in the specification (Resets), alone or together with the other.
The two may be asserted and released in any order and at any phase of either
clock, so no sequencing between them is needed.

At power-up the chip asserts both resets and releases them with the clocks
running. After the release of ``core_rst_n`` the block clears its 2,048
contexts, and ``ev_ready`` rises only after that (interface document,
Latencies). Software can also wait for STATUS.zeroed. ``reg_rst_n`` alone affects
only the register handshake, and ``core_rst_n`` alone discards all traffic,
counters and the opcode table. In ``test_mode`` the reset pins drive the
internal resets directly, so the tester controls both.


Power
=====

The block has one supply pair, VDD and VSS, from 0.63 V (SS) to 0.77 V (FF).
The SRAM macros have their power pins on M4 and are tied inside the block by
M5 straps. The chip supplies the block only through its M9 straps at the
flip-chip bumps over the block.

- We assume a staggered area array with each rail at a 50 um pitch and the
  VDD and VSS bumps offset by 25 um in both directions, registered with VDD at
  (12.5 + 50 *i*, 12.5 + 50 *j*) um from the block's south-west corner. This
  gives about 25 feed points per rail over the L.
- The M9 straps of each rail lie on its bump columns, so every bump over the
  L lands on a strap of its own net.
- The static IR drop is held to 3% per rail at SS (18.9 mV at 0.63 V),
  measured from these feed points down. The drop in the package and above the
  bumps is outside this budget and must be held by the chip's own budget.
- The macros are budgeted at 1.5 mW per 256x128 and 0.5 mW per 256x32, 28 mW
  in all. The block's total power comes from the sign-off power analysis of
  the workload run and is reported in the README.

The bump pitch and registration are assumptions of this block's integration.
ASAP7's M9 is thin, and a coarser array leaves too few feed points for the
18.9 mV budget. They must be confirmed by the package team, and a change to
either needs a new power grid and IR run.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use
   * - ``test_mode``
     - 1 during scan test. It bypasses the reset synchronizers. Tied to 0 in
       functional use.
   * - ``scan_en``
     - 1 during shift. It also enables every clock gate. Tied to 0 in
       functional use.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Heads and tails of the 16 chains

The block has full scan in 16 chains of about 1,010 flops each (estimate),
shifted at up to 100 MHz on both clocks. The ``reg_clk`` flops sit in one
chain behind a lockup latch, so in shift both clocks must be driven in
phase from the tester's shift clock.
The chain lengths and order are in the scan report of the hand-off. The SRAMs
are not on the chains.


Hand-off views
==============

The Makefile's ``handoff`` target builds the views from the routed database
into ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - The merged layout, with the kit's cell and macro layouts
   * - LEF
     - The abstract: outline, pins with layers, obstructions over the L, the
       notch left free
   * - Liberty
     - Timing model of the block at SS and FF, fresh and aged, in the
       functional mode
   * - Netlist
     - The scan-inserted, routed Verilog netlist
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - The block's constraints for the functional and shift modes
   * - Pin order
     - Every pin with its edge, layer and position
   * - Reports
     - Fresh and aged timing at both corners, clock wire length by layer, and
       the scan chains

Which views have been built, and from which run, is stated in the README.
