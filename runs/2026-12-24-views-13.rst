Views check and written constraints of layout 13
=================================================

The release run of layout 13 (``runs/2026-12-24-release-13.rst``, commit
05ca6ca) stopped its own checks at ``make views-check``, so
``make sdc-check`` did not run. This record traces both on that run's views
and layout, without a new layout: the release clone's ``8_final.def``, its
parasitics and its clock arrivals were read again.

Views check: rp_ack in the fresh models
---------------------------------------

The check failed on one arc of each fresh model::

   FAIL SS func_fresh clock to output, late u_grazer/rp_ack: model +3189.88 ps, flat +3185.43 ps, +4.45 ps
   FAIL FF func_fresh clock to output, late u_grazer/rp_ack: model +3541.57 ps, flat +3539.41 ps, +2.16 ps

Both views give the same worst path, from the reg_clk flop that carries the
core reset into the register-port domain (``u_core_reset_to_reg.second``)
through 15 cells to ``rp_ack``. Cell by cell at SS fresh, the paths agree
within 0.3 ps except at one AO221 where that signal meets the synchronized
register-port reset (``u_reg_reset_sync.second``): 45.61 ps there, wire
and cell, in the flat wrapper against 40.76 ps in the model's writing
session. The timer's
delay calculation in the wrapper adds its multi-input switching delay to
that gate (4.62 ps at SS, before derate); the block's own session does
not, and neither does the block alone with the same netlist, parasitics
and constraints (765.63 ps to ``rp_ack`` in both). The same flat sessions
with that delay turned off gave:

.. list-table::
   :header-rows: 1

   * - Model
     - Model slack
     - Flat slack
     - Flat slack, delay off
   * - SS fresh
     - 3189.88
     - 3185.43
     - 3190.50
   * - FF fresh
     - 3541.57
     - 3539.41
     - 3541.82
   * - SS aged
     - 3136.15
     - 3141.37
     - 3146.79
   * - FF aged
     - 3511.75
     - 3516.48
     - 3519.06

With the delay off, the fresh models are within 0.7 ps of flat timing;
the aged models stay pessimistic, as their listed reason says. What makes
the wrapper add the delay and the block's session not was not found. The
fresh late arc of ``rp_ack`` is listed in ``scripts/views_reasons.txt``
for 0 to 6 ps, and a reason line now names a port pattern, so that it
covers no other port. ``rp_ack`` keeps 1,439 ps of slack against its output
budget at SS fresh. ``views_compare.py`` with that reason passes on the
release run's results (``runs/excerpts/views-check-layout-13.rst``): every
other functional data port within 0.7 ps, aged late outputs 4.7 to 16.7 ps
pessimistic.

Written constraints: output delays
----------------------------------

``make sdc-check`` on the release clone's views (run sdc13) failed seven
figures, all setup, the written files up to 27.5 ps worse::

   FAIL func_aged SS setup ports: flow +39.36 ps, written +11.82 ps, -27.54 ps
   FAIL func_fresh SS setup ports: flow +72.26 ps, written +49.19 ps, -23.07 ps

The worst port path with the written file was ``res_valid`` (49.19 ps at
SS fresh), which had 107.53 ps with the flow's file. Against a reference
register the timer reads the register's late arrival at setup and its early
arrival at hold, for output delays as for input delays (required time 890.31
ps = 909 + 418.31 late arrival - 27 - 410 at SS fresh). The writer took the
early arrival for a max output delay and the late one for a min output
delay, so every output path was too pessimistic by the spread between the
two (58.3 ps at SS fresh). The check compared only the worst slack over the
input and output paths together, and on layout 8 the inputs were worse in
the functional modes, so it passed; in the shift modes at SS it saw 55 to
62 ps of the spread (55.1 to 69.0 ps on layout 8), and a listed reason put
that down to clock reconvergence credit, wrongly.

Fixed in ``scripts/write_sdc.py`` (max output delay = budget - late
arrival, min = -early arrival) and in the check, which now compares the
input paths and the output paths each on its own (``setup inputs``,
``setup outputs``, ``hold inputs``, ``hold outputs``). The shift reason
is removed. Run sdcfix wrote the files again from the release run's
arrivals and timed them in the eight modes and corners of the check:

- all 48 figures agree within 0.01 ps (``runs/excerpts/sdc-check-layout-13.rst``);
- the check fails on the release run's written file of the old rule
  (func_fresh SS: setup outputs -58.34 ps, hold outputs -58.33 ps, setup
  all -14.65 ps);
- the check fails on the new file with the ``core_clk`` arrivals of SS moved
  by 5 ps (``tests/cases/move_arrival.py``): inputs +5.00 ps, outputs
  -5.00 ps, in setup and hold. ``make sdc-check-test`` looks for these lines.

The feed-point script
---------------------

``scripts/bump_sources.py`` held the outline of an earlier floorplan
(314.064 um wide, notch at 188.406 um). It now holds the frozen outline
(313.632 um, notch at 188.190, 137.700 um); its output is unchanged, byte
for byte, and equals the feed points in ``signoff/grazer.toml``. The M9
straps east of the notch end at 136.835 um on layout 13, as the script
assumes.

Runs
----

- views-check of the release run (05ca6ca): the model and flat results
  that the comparison above reads.
- Sessions of this record: the model-writing session and flat sessions with
  full path reports and delay-calculation reports of the AO221 (SS fresh),
  and the four flat sessions with the switching delay off.
- sdc13: ``make sdc-check`` in the release clone, 11 minutes.
- sdcfix: ``scripts/write_sdc.py`` and 16 sessions of
  ``scripts/sdc_timing.tcl`` (flow and written, four modes, SS and FF), then
  the moved and old files, at commit 3a644da with these changes.
