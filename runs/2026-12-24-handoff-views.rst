Hand-off views of layout 8: timing models and written constraints
=================================================================

The hand-off of layout 8 had two faults for chip integration. Its timing
models were written from constraints that drive every port with
``BUFx4_ASAP7_75t_R``, which was taken to enter every arc and to make the
block's hold look about 20 ps better at a top level than flat timing. Its
constraint file sourced the sign-off command's sdc.tcl for the port budgets,
so it could not be read without that command. This record gives the runs
on layout 8 (``build/grazer8``, flow of commit 599ddd0) that settled both.
The views were built by ``make views`` into a views folder of their own
(``VIEWS_DIR``), apart from the build folder.

Port driver
-----------

The views session now drops ``set_driving_cell`` and ``set_load`` from a
copy of ``flow/grazer.sdc``. The four models came out the same as those of
the earlier hand-off, line for line apart from the first, and so did the
LEF. The model writer tables every arc over the pin's transition and load,
so the driver never entered the arcs.

The hold error came from the derates. The models' delay arcs (clock to
output) carry no derate in either age, while their setup and hold tables
carry the block's derates and aging. The wrapper check below, run on the
slow aged model with no derate on the block's instance, showed the size of
it over the 145 ``core_clk`` outputs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Derate on the model's instance
     - Clock to output, early
     - Clock to output, late
   * - none
     - +24.7 to +36.4 ps
     - +49.1 to +76.2 ps
   * - early 0.95, late 1.092
     - -0.3 to +0.0 ps
     - +1.3 to +6.8 ps
   * - early 0.95, late 1.1235
     - -0.3 to +0.0 ps
     - -18.6 to -14.3 ps

The figures are the model's slack less the flat slack, so a positive figure
is optimistic. A late derate of 1.092 left some outputs up to 6.8 ps
optimistic, so the integration notes ask for 1.1235, which is pessimistic
by 9 to 19 ps on the late side and exact on the early side. In the fresh
models 0.95 and 1.05 gave every output within 0.7 ps.

Flat view
---------

The first flat view read the block's parasitics under the wrapper's
instance. Every ``reg_clk`` arc then differed by 3.7 to 4.8 ps, because a
port net merges with the wrapper's net there and loses its wire, and
``reg_clk`` has about 700 ohm and 5.8 fF between its pin and its first
buffer. ``scripts/views_wrapper.py`` now moves each port node of the
parasitics onto the pin of its wrapper flop, and the ``reg_clk`` arcs agree
within 0.3 ps.

Results
-------

``make views-check`` passed on all four models, every functional data port
within 1.3 ps, apart from the aged late outputs with their listed reason
(``runs/excerpts/views-check-layout-8.rst``). ``make views-check-test``
failed the check on a copy of the slow aged model with the setup arcs of
``ev_data[5]`` moved by 10 ps, as it should:

::

   FAIL SS func_aged input setup u_grazer/ev_data[5]: model +961.60 ps, flat +971.80 ps, -10.20 ps without a listed reason
   VIEWS CHECK FAIL: 1 arcs

``signoff run signoff/grazer.toml --only rebuilt -D build=build/grazer8``,
with ``-D views`` naming that views folder, passed with the committed views (6 of 6
items). Against ``build/grazer8/views``, left by an earlier views session
with the writer's stamp on each file's first line and only the slow aged
model, the same check failed on all three entries.

Written constraints
-------------------

``make views`` timed ``flow/grazer.sdc`` once for each of the four modes at
SS, TT and FF in OpenROAD, took the early and late arrival at the register
that the sign-off command's sdc.tcl picks for each clock, and wrote
``grazer_func.sdc`` and ``grazer_shift.sdc`` with the budgets resolved
against those arrivals. Each of the twelve sessions took 7 to 9 minutes on
one thread, and each session of the check about 5.
``make sdc-check`` then read each written file in a plain OpenROAD session
at SS and FF.

The first comparison failed on two figures:

::

   FAIL shift_aged SS setup ports: flow +5522.46 ps, written +5460.12 ps
   FAIL shift_fresh SS setup ports: flow +5555.49 ps, written +5500.42 ps
   SDC CHECK FAIL: 2 figures

The path to ``scan_out[14]`` showed the cause. Against the reference
register the timer adds 28.87 ps of clock reconvergence pessimism to the
required time, for the clock path that the launching register shares with
the reference register, and each output gets a different required time.
With a figure every output has the same required time and no credit. The
written files are the more pessimistic, and the difference is listed with
its reason in ``scripts/sdc_reasons.txt`` rather than removed. The worst
slack over all paths agreed within 0.01 ps in every mode and corner, and
over the port paths within 0.12 ps in the functional modes
(``runs/excerpts/sdc-check-layout-8.rst``).

``make sdc-check-test`` moved the ``core_clk`` arrivals of ``func_aged`` at
SS in ``grazer_func.sdc`` by 5 ps, the early one later and the late one
earlier, and the check failed there as it should:

::

   FAIL func_aged SS setup ports: flow +11.16 ps, written +16.04 ps, +4.88 ps without a listed reason
   FAIL func_aged SS hold ports: flow +36.82 ps, written +39.85 ps, +3.03 ps without a listed reason
   SDC CHECK FAIL: 2 figures

Not checked
-----------

- No top level has read the models. The wrapper's flops sit at the block's
  pins on an ideal clock, so the check covers the block's side of each arc
  and not a top's clock tree or wires.
- The reset and test ports were not compared (integration notes,
  Timing models).
- In both views the wrapper's own nets have no wire: the 375 flops hang on
  the clock ports without parasitics (an ideal clock), and the ``seed``
  input that feeds their data pins is not timed.
