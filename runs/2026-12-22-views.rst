Hand-off views of the second layout
===================================

The views that chip integration places eight times were built from the
signed-off second layout (``build/snap_r5/final.odb`` and ``final.spef``,
the database of commit 7aff5bc) in a folder of their own, one OpenROAD
session a corner::

   BACKEND_DIR=build/views_dev BACKEND_CORNER=slow openroad -threads 4 -no_init -exit flow/views.tcl
   BACKEND_DIR=build/views_dev BACKEND_CORNER=fast openroad -threads 4 -no_init -exit flow/views.tcl
   BACKEND_DIR=build/views_dev BACKEND_CORNER=slow openroad -threads 4 -no_init -exit scripts/check_views.tcl
   BACKEND_DIR=build/views_dev BACKEND_CORNER=fast openroad -threads 4 -no_init -exit scripts/check_views.tcl

``make views`` and ``make views-check`` run the same on ``build/flow``, and
``make views-commit`` copies the abstract and both models into ``views/``,
where sign-off holds them to the built ones. With two threads a view
session took 17 minutes and 2.9 GB on a loaded machine, most of it timing
the ports for the derates, and a check session about 4 minutes.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``stage2_checker.lef``
     - abstract, 201.528 by 322.380 um
   * - ``stage2_checker_slow.lib``, ``stage2_checker_fast.lib``
     - timing model at SS and at FF
   * - ``stage2_checker_slow.spef``, ``stage2_checker_fast.spef``
     - parasitics, the flow's one extraction for both corners
   * - ``stage2_checker.v``
     - final netlist
   * - ``stage2_checker_func.sdc``, ``stage2_checker_shift.sdc``
     - constraints of each mode, as sign-off reads them

The abstract is 64,968.6 um2, the die of the layout, against the fixed
outline of at most 69,300 um2 at 1.6:1 (its aspect is 1.600). It has 1,316
signal pins, each on a single edge shape: 488 on M4 and 488 on M6 at the
west edge, 107 on M4 and 106 on M6 at the east edge, 63 on M5 and 64 on M7 at
the south edge. VDD and VSS are pins of 59 M8 shapes each and of 18 and 19 M9
straps. M1 to M7 are covered by one obstruction over the whole outline, since
the one that OpenROAD writes stops 0.337 um below the top edge. M8 and M9
are covered everywhere except the supply pins (121 and 112 rectangles), so
the top can land its grid on the straps but route nothing else over the
block on those layers. The check reads the abstract back and finds no area
of M8 or M9 that is neither covered nor pin, and no obstruction over a pin.

Timing model
------------

Two faults of ``write_timing_model`` were found by comparing it with the
flat block.

The AXI4-Lite ports had no arcs at all. The model writes arcs only for
clocks that enter at a port, and cfg_clk is generated on the clock gate's
output. The views SDC now drops that generated clock, so clk reaches the
configuration registers through the gate. An arc does not depend on the
period, but the model then times these ports against every clk edge, where
the block clocks them on every other one. The top must give the AXI4-Lite
paths their second cycle.

The model also left out the on-chip variation derates of the SDC (0.95
and 1.05 on cells and nets, 0.90 and 1.10 on the SRAM macros), so every arc
equalled the flat block's timing without them. ``write_timing_model`` has
no option for derates and ignores every form of ``set_timing_derate``. With
``-clock`` and ``-data`` derates in place of the plain ones, and with a
``-cell_check`` derate of 1.5, the SS model came out the same to the last
digit (129.61996 ps for the rising hold arc of ``lane_req_data[100]``).

The view session therefore times the flat block after writing the model,
once with the SDC's derates and once without, and moves each arc by the
difference. It times every port that has an arc (666 inputs, 408 outputs
and the clock tree) from and to clk with no external delay, because the
SDC's port delays count from a register's clock pin, whose arrival is
derated too. Setup and hold arcs get the difference added. Clock to output
and clock tree tables are scaled by the derated to nominal ratio instead,
because the output stage, whose delay grows with load, is derated like the
rest of the path. Transition tables are left as written, since derates do
not change slews. The largest moves were:

.. list-table::
   :header-rows: 1

   * - arc
     - SS (ps)
     - FF (ps)
   * - setup
     - 52.9 (``s_axil_araddr[5]``)
     - 29.8 (``s_axil_araddr[5]``)
   * - hold
     - 31.2 (``s_axil_araddr[3]``)
     - 18.8 (``s_axil_araddr[4]``)
   * - clock to output
     - 38.8 (``lane_rsp_data[230]``)
     - 24.3 (``lane_rsp_data[230]``)
   * - clock tree, earliest
     - -13.9
     - -9.6
   * - clock tree, latest
     - 19.3
     - 13.9

Note that the model's delay arcs now carry the block's own derates, so the
top must not derate the block's cell again. Give it a derate of 1.0, for
example ``set_timing_derate -early 1.0 -late 1.0 -cell_delay [get_lib_cells
stage2_checker_slow/stage2_checker]``. Setup and hold arcs take no derate
at the top unless it sets ``-cell_check``.

Check figures
-------------

The check times 15 inputs and 14 outputs of every interface (lanes, fault
and invalidation, AXI4 read master, AXI4-Lite) in the flat block with the
views SDC and SPEF, from an input delay of zero against clk and with the
functional SDC's load on each output (2 or 4 fF). The model's clock to
output is read at that load plus the pin's own capacitance. An arc passes
within 1% or 0.5 ps of the flat block's timing with the SDC's derates. The
earlier models, without derates, missed it by the derate gap (before), and
the derated models of this run pass (after):

.. list-table::
   :header-rows: 1

   * - corner
     - kind
     - arcs
     - before (ps)
     - after (ps)
   * - SS
     - setup
     - 30
     - 50.2 (``s_axil_araddr[4]``)
     - 0.00
   * - SS
     - hold
     - 30
     - 30.2 (``s_axil_araddr[4]``)
     - 0.00
   * - SS
     - clock to output
     - 28
     - 37.6 (``lane_rsp_data[200]``)
     - 1.62 (``fault_data[0]``)
   * - SS
     - clock tree
     - 4
     - 19.3
     - 0.00
   * - FF
     - setup
     - 30
     - 28.2 (``s_axil_araddr[4]``)
     - 0.00
   * - FF
     - hold
     - 30
     - 18.8 (``s_axil_araddr[4]``)
     - 0.00
   * - FF
     - clock to output
     - 28
     - 22.6 (``lane_rsp_data[5]``)
     - 1.22 (``lane_req_ready[1]``)
   * - FF
     - clock tree
     - 4
     - 13.9
     - 0.00

Both corners pass all 92 arcs. The clock to output differences are those
of ``write_timing_model`` at nominal delay (1.54 and 1.16 ps) scaled by the
derate. A copy of the derated SS model with 5 ps added to the rising hold
arc of ``lane_req_data[100]`` (``TIMING_MODEL`` pointing at the copy)
fails::

   lane_req_data[100] hold_rising rise   model 156.33  flat 151.33  diff 5.00  FAIL   nominal 129.62  OCV 21.71
   Views check at slow FAILED: 1 failures

Not checked
-----------

The check times 29 ports a corner apart from the view session. The other
ports' derate moves come from the view session alone, and the scaled clock
to output tables are compared at 2 and 4 fF only. The earlier models were
not run through the new check, so the before column is the derate gap that
this check prints, which they matched to 1.54 ps. No top-level run with the
block's derate set to 1.0 has been made.

``make views`` has not been run on ``build/flow``, and ``signoff run --only
rebuilt`` has not been run, since it empties the sign-off build folder. The
``[[rebuilt]]`` entries were only read by ``signoff validate``. They fail
until the views in ``build/flow/views`` are rebuilt with this script. The
netlist, SPEF and SDC are written but not compared with anything, and the
abstract has not been placed in a top-level run.
