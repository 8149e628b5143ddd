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
where sign-off holds them to the built ones. A view session takes about
1.5 minutes and 2.9 GB, a check session about 3.5 minutes.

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

The model also leaves out the on-chip variation derates of the SDC (0.95
and 1.05). Every arc equals the flat block's timing without them to 0.01 ps,
and setting the derates on the library cells instead changed nothing. The
top derates the model's delay arcs (clock to output, clock tree) like any
cell, but not its setup and hold arcs, so these are optimistic by the gap
in the last column below. The check therefore compares each arc with the
flat block's timing without derates, and prints the derated figure beside
it.

Check figures
-------------

The check times 15 inputs and 14 outputs of every interface (lanes, fault
and invalidation, AXI4 read master, AXI4-Lite) in the flat block with the
views SDC and SPEF, from an input delay of zero against clk and with the
functional SDC's load on each output (2 or 4 fF). The model's clock to
output is read at that load plus the pin's own capacitance. An arc passes
within 1% or 0.5 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - arcs
     - kind
     - largest difference (ps)
     - largest derate gap (ps)
   * - SS
     - 30
     - setup
     - 0.00
     - 50.2 (``s_axil_araddr[4]``)
   * - SS
     - 30
     - hold
     - 0.00
     - 30.2 (``s_axil_araddr[4]``)
   * - SS
     - 28
     - clock to output
     - 1.54 (``fault_data[0]``)
     - 37.6
   * - SS
     - 4
     - clock tree
     - 0.00
     - 19.3
   * - FF
     - 30
     - setup
     - 0.00
     - 28.2
   * - FF
     - 30
     - hold
     - 0.00
     - 18.8 (``s_axil_araddr[4]``)
   * - FF
     - 28
     - clock to output
     - 1.16
     - 22.6
   * - FF
     - 4
     - clock tree
     - 0.00
     - 13.9

Both corners pass all 92 arcs. A copy of the SS model with 5 ps added to
the rising hold arc of ``lane_req_data[100]`` (``TIMING_MODEL`` pointing at
the copy) fails::

   lane_req_data[100] hold_rising rise   model 134.62  flat 129.62  diff 5.00  FAIL  derated 151.33  OCV 21.71
   Views check at slow FAILED: 1 failures

Not checked
-----------

``make views`` has not been run on ``build/flow``, and ``signoff run --only
rebuilt`` has not been run, since it empties the sign-off build folder. The
``[[rebuilt]]`` entries were only read by ``signoff validate``. They fail
until the views in ``build/flow/views`` are rebuilt with this script. The
netlist, SPEF and SDC are written but not compared with anything, and the
abstract has not been placed in a top-level run.
