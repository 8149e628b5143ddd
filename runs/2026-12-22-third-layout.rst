Third layout: fixed outline, clock tree to a budget
====================================================

The third layout is built from the frozen RTL (commit 164d5ad) by the flow of
commit 0ab879f, in the fixed 1.6:1 outline at 56% and with a clock tree that
is sized and balanced in its own stage. This record covers the trial runs on
the way there. The layout that signs off is built from a fresh clone of
that commit by ``make signoff``, recorded in
``runs/2026-12-22-clean-signoff.rst``.

Outline
-------

The netlist as it enters placement (second layout's scan replacement, same
synthesis) measured::

   tap      9823    286.439
   scan    24341   8872.294
   macro      20  22748.320
   logic   60673   5925.589
   icg       277     85.206

37,918 um2 at 56% gives the core of 205.308 x 329.940 um and the die of
207.468 x 332.100 um (68,900 um2) that the floorplan script now holds as
numbers (derivation in the plan's floorplan section). Placement then read
``Design area 38204 um^2 56% utilization`` after repair, against 62% for the
second layout at the same stage.

Placement
---------

Two changes came from the second layout's slew misses. The flow now limits
fanout to 32 (the sign-off SDC sets no limit), and repair works 20% inside
the slew and capacitance limits at placement and 25% inside on the
global-route estimate.

A first try also freed ``scan_en`` in the placement stages, so that repair
would size its tree early. The timing-driven placer then strung the enable
tree into chains of more than 13 buffers, and the scan stitch stage stopped::

   Error: scan_stitch.tcl, 285 Clock gate _135627_ does not take SE from scan_en

``scan_en`` stays held in placement, as before, and is freed from the clock
stage on, where repair on global-route parasitics sizes its tree.

Clock tree
----------

The clock stage was rebuilt to a budget (plan, clock tree). Placement
estimates at SS from ``make clock-report`` on the clock stage's database:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - tree
     - clk latest
     - clk skew
     - cfg_clk latest
   * - second layout's tree, same placement (trial)
     - 366.7
     - 42
     - 411
   * - gates balanced to the 95th percentile, repair kept off tree cells
     - 360.4
     - 46.6
     - 383.2
   * - fourth H-tree level in place of the groups (trial)
     - 376.7
     - not measured
     - not measured

In the first trial, timing repair had resized the configuration gate to an
RVT ICGx4DC (67 ps slew, ``cfg_clk`` registers at 411 ps), and the balancing
had aimed every ``clk`` gate at the configuration gate's latest arrival.
The tree stage now restores every tree cell's size after repair, leaves the
configuration gate out of the balancing, and aims at the 95th percentile of
the ``clk`` gates, upsizing those later than that.

A fourth H-tree level of BUFx16f in place of the tile groups left 52 of its
99 buffers over the slew target at BUFx24 and put the latest arrival at
376.7 ps, so the groups stayed.

On global-route parasitics the upper tree is about 30 ps faster than the
placement estimate, which puts every clock wire at M5 resistance, and the
nets from the third H-tree level to the groups are slower::

   root            1     60.8-60.8         97.3-97.3       36.5-36.5
   branch3        31    202.8-209.5       230.3-244.2      26.6-36.8
   group         261    232.3-267.7       246.5-293.6      14.2-29.9
   macro          22    237.0-263.4       279.0-303.8      40.2-46.6
   registers   24365    282.7-360.1       282.7-360.1       0.0-0.0

Global route and detailed route
-------------------------------

The global route of the clean run (identical to the trial, same inputs and
thread counts) had no overflow (24% of the M2 to M7 tracks used). Repair on
its parasitics inserted 239 buffers for slew and load, 4,845 hold buffers to
the 10 ps margin, and turned the port buffers of 10 inputs into delay cells::

   Delayed 10 input ports, 0 of them still under 15 ps of hold slack
   Timing after repair on the global routes
     slow setup WNS      3.9 TNS        0.0   hold WNS     25.9 TNS        0.0
     fast setup WNS    145.0 TNS        0.0   hold WNS      7.6 TNS        0.0
   Design area 40140 um^2 59% utilization.

Detailed routing (8 threads, 27 minutes, 21.7 GB at its peak) ended with no
violation. On the flow's extraction of the routed layout, before the ECO::

   slow setup WNS    -24.8 TNS     -223.5   hold WNS     11.8 TNS        0.0
   fast setup WNS    149.6 TNS        0.0   hold WNS     -1.1 TNS       -2.1

Hold at FF lost 8.7 ps from the global-route estimate, as on the second
layout (8.8 ps), and setup at SS lost 28.7 ps (29 ps).

Clock tree after routing
------------------------

``clock_report.tcl`` on the routed layout before the ECO::

   clk        24305      265.3      356.3      350.0     91.0     80.0  MISSED    (SS)
   clk        24305      186.3      256.9      350.0     70.6     80.0  met       (FF)

The upper tree came out faster than the tree stage's estimate, which puts
every clock wire at M5 resistance (root output 95.6 ps against 115.7 ps),
but the nets from the third H-tree level to the groups came out slower: the
group inputs span 219.0 to 262.4 ps behind third-level outputs of 217.5 to
233.4 ps, where the estimate had them at most 12 ps apart. The delay buffers that the tree stage
had put in front of gates under near groups were therefore too many: the
registers below unpadded gates ended at 315.6 ps at most, those below padded
gates at up to 356.3 ps.

A first ECO looked only at the gates that the groups drive directly and
found nothing above 342 ps. It was stopped, and the ECO now takes away as
many delay buffers as bring every ``clk`` gate and leaf under 330 ps.

ECO and second timing pass
--------------------------

The ECO (``flow/eco.tcl``, commit 1c40d2f) on the routed layout::

   Registers below 2361 clk gates and leaves up to 356.3 ps at the slow corner: 38 made faster (38 delay buffers removed), 0 delayed
   u_walk_cache.u_way0_ram.u_macro/clk    -31.5 ps at the slow corner, +1 delay buffers
   g_owner\[0\].u_owner_bank.u_tag_ram.u_macro/clk    -3.0 ps at the slow corner, -1 delay buffers
   [INFO RSZ-0094] Found 57 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 18 hold buffers.
   Removed the wires of 94 nets
   Router violations: 0
   Timing on the routed layout after the ECO
     slow setup WNS     -2.1 TNS       -4.5   hold WNS     11.8 TNS        0.0
     fast setup WNS    149.6 TNS        0.0   hold WNS      2.8 TNS        0.0

No pin lost its access point, so the router's DRT-1231 handling did not
come into play in this run. It did in a trial on the second layout's routed
database, where three rounds of clearing the nets of the named cells each
found another pin, so the third round now routes every net again from the
guides.

The ECO's own routing took back the setup margin that it had repaired, so a
second pass (``flow/eco_timing.tcl``, commit 5e6ac59) repaired setup to a
4 ps margin on the ECO's extraction::

   [INFO RSZ-0051] Resized 24 instances: 3 up, 0 up match, 0 down, 21 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   Router violations: 0
   Timing on the routed layout after the second pass
     slow setup WNS      5.1 TNS        0.0   hold WNS     11.8 TNS        0.0
     fast setup WNS    155.5 TNS        0.0   hold WNS      4.1 TNS        0.0

Its list of nets to reroute came out empty although, as a comparison of the
two databases shows, three cells changed width and two moved by a row. The
router found and rerouted those nets (324 violations in its first pass, none
at the end), and sign-off's LVS check passed on the result.

.. list-table:: Before and after, flow extraction
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - second layout
     - routed, before ECO
     - final
   * - setup WNS at SS (ps)
     - +2.5
     - -24.8
     - +5.1
   * - hold WNS at FF (ps)
     - -1.2
     - -1.1
     - +4.1
   * - clk insertion at SS (ps)
     - 362.1
     - 356.3
     - 337.8
   * - clk skew at SS / FF (ps)
     - 87.7 / 67.8
     - 91.0 / 70.6
     - 67.0 / 57.6
   * - macro pins outside their window
     - 2
     - 0
     - 0
   * - hold buffers (share of cell area)
     - 3.21%
     - 
     - 5.49%
   * - utilization
     - 61.69%
     - 59%
     - 59.26%
