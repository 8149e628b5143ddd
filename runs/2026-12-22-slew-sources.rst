Sources of the data slew misses on the second layout
====================================================

The sign-off run of the second routed layout (commit 7aff5bc) failed the
electrical check with 288 pins over the 320 ps Liberty slew limit at SS. The
288 pins hang on 19 nets. ``scripts/slew_sources.tcl`` read the check's
``max_slew.rpt`` for ``func`` at SS, found every pin in the signed-off
database (``build/snap_r5/final.odb`` with ``final.spef``), and looked up
each driver in the flow's stage databases of the same run::

   SLEW_REPORT=build/signoff/full_r5/timing/func/SS/max_slew.rpt \
   SLEW_ODB=build/snap_r5/final.odb SLEW_PARASITICS=build/snap_r5/final.spef \
   SLEW_STAGES="global_place=build/flow/global_place.odb ... eco=build/flow/eco.odb" \
   openroad -threads 4 -no_init -exit scripts/slew_sources.tcl

``make slew-sources`` runs the same on the flow's own outputs. All 288 names
resolved, 216 as printed and 72 after escaping their brackets, which is how
the database keeps names such as
``g_tlb\[2\].u_tlb_bank.u_output_queue.entry_q\[415\]$_DFFE_PP_``. The
slew that the script's own timing computes from the same SPEF matches the
report on every pin to 0.1 ps.

Drivers
-------

.. list-table::
   :header-rows: 1

   * - driver master
     - pins
     - nets
     - largest fanout
     - largest load (fF)
     - worst slew (ps)
   * - BUFx10_ASAP7_75t_L
     - 116
     - 2
     - 115
     - 97.5
     - 364.6
   * - BUFx4f_ASAP7_75t_L
     - 70
     - 9
     - 32
     - 65.8
     - 338.2
   * - BUFx24_ASAP7_75t_L
     - 57
     - 2
     - 100
     - 90.9
     - 353.1
   * - OAI21x1_ASAP7_75t_R
     - 18
     - 2
     - 8
     - 21.0
     - 340.9
   * - INVx1_ASAP7_75t_R
     - 17
     - 3
     - 8
     - 22.2
     - 367.4
   * - BUFx24_ASAP7_75t_R
     - 10
     - 1
     - 43
     - 74.2
     - 352.3

.. list-table::
   :header-rows: 1

   * - driver kind (stage that made it)
     - pins
     - nets
     - largest fanout
     - worst slew (ps)
   * - ``place*`` buffers (timing-driven global placement)
     - 173
     - 4
     - 115
     - 364.6
   * - ``scan_en`` leaf buffers (netlist before placement)
     - 70
     - 9
     - 32
     - 338.2
   * - logic gates (synthesis)
     - 35
     - 5
     - 8
     - 367.4
   * - ``wire*`` buffer (repair on the global routes)
     - 10
     - 1
     - 43
     - 352.3

Every driver but one already existed in ``global_place.odb`` with the master
it has now. No clock tree cell, hold buffer, port buffer or ECO cell drives
a failing pin. The ``place*`` buffers come from the two repair passes inside
``global_placement -timing_driven``, which inserted 4,383 and then 528
buffers at overflows of 0.63 and 0.19 and kept them. Later repair never
resized them.

Cause
-----

Each repair in the flow met the limit on its own wire estimate and left no
margin. On the global-route estimates of ``global_route.odb``, where the
flow last ran ``repair_design``, the worst pin of every one of the 19 nets
was at or below 320 ps (the highest at 319.9 ps). Detailed routing and
extraction then raised these slews by 2% to 28%, and by 185% on one net.
The four ``place*`` nets have 72 to 115 loads in a bounding box of only 24
to 54 um, but 77 to 113 um of routed wire. The ``scan_en`` leaves each drive
32 flip-flops over up to 192 um of wire. The logic nets are x1 gates whose
own output slew is already about 300 ps on 19 to 22 fF.

The worst nets, with slew at SS by each source of parasitics:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - fanout
     - routed wire (um)
     - placement estimate (ps)
     - global routes (ps)
     - sign-off SPEF (ps)
   * - ``net13879``
     - ``place13886`` BUFx10
     - 114
     - 77.4
     - 187.3
     - 285.3
     - 364.6
   * - ``net13860``
     - ``place13867`` BUFx10
     - 115
     - 79.8
     - 217.3
     - 298.8
     - 352.5
   * - ``net12279``
     - ``place12286`` BUFx24
     - 72
     - 112.9
     - 188.4
     - 302.0
     - 353.1
   * - ``net12739``
     - ``place12746`` BUFx24
     - 100
     - 100.8
     - 78.9
     - 113.4
     - 322.9
   * - ``net22432``
     - ``wire22439`` BUFx24
     - 43
     - 308.6
     - 135.1
     - 296.5
     - 352.3
   * - ``g_owner[3]...fault_data[20]``
     - ``_106680_`` INVx1
     - 3
     - 100.6
     - 167.8
     - 310.8
     - 367.4
   * - ``scan_en_leaf_320_net``
     - BUFx4f
     - 32
     - 191.6
     - 299.2
     - 318.7
     - 338.2

The placement estimate is a poor guide for these nets. It reads 1.03 to 4.2
times below the sign-off slew (1.77 on average), so no slew margin at
placement alone can cover them. The global-route estimate is closer, and
the margin it needed per net is the shortfall ``1 - estimate / sign-off``:

.. list-table::
   :header-rows: 1

   * - ``-slew_margin`` on the global routes
     - target (ps)
     - nets covered
     - pins covered
   * - 10%
     - 288
     - 11 of 19
     - 83
   * - 15%
     - 272
     - 14 of 19
     - 140
   * - 20%
     - 256
     - 17 of 19
     - 201
   * - 25%
     - 240
     - 18 of 19
     - 270

``net12739`` would have needed 65%. On the global routes the loads of the
19 nets were within 14% of the routed loads, and above them on the large
nets (93.0 fF against 90.9 fF on ``net12739``). The gap is therefore in the
routed wire's resistance, not in the load. Why ``net12739`` differs this
much was not looked into.

Recommended fix
---------------

The following changes are recommended for the flow. None of them has been
run yet.

1. In ``flow/global_route.tcl``, run ``repair_design -slew_margin 25`` on the
   global-route parasitics. At 25% margin, 18 of the 19 nets and 270 of the
   288 pins would have been repaired. Capacitance passed with room (17.3 fF
   against 23.04 fF on the tightest pin). The global routes put the load of
   one net 14% low, so ``-cap_margin 15`` covers that estimate.
2. Limit fanout before the placement repairs with ``set_max_fanout 32
   [current_design]`` in the flow's stage setup, not in the sign-off SDC.
   The four ``place*`` nets, with 72 to 115 loads, carry 173 of the 288
   pins. Their buffers should be split by location.
3. Rebuild the ``scan_en`` leaves at 16 flip-flops each, clustered by
   location, or let repair size them past BUFx4f. Nine of them miss by up to
   18 ps.
4. Run ``repair_design -slew_margin 15`` on the extracted parasitics in the
   ECO, ahead of timing repair, to catch the rest (such as ``net12739``).

Failing input
-------------

A copy of the report with one name changed (``_083438_/B`` to
``_083438_x/B``) made the script fail with exit code 1::

   Resolved 287 of 288 names (215 as printed, 72 escaped)
     unresolved _083438_x/B
   FAIL: 1 names in the report are not in build/snap_r5/final.odb

The script also fails on a report line it cannot parse, on a report with no
``max slew`` section, and on a missing file or stage database. Only the
unresolved name was tried.

What was not checked
--------------------

Only the ``func`` report at SS was analysed. The ``shift`` report at SS
lists the same 288 pins, and the TT and FF reports were not read. The
global-route figures come from ``build/flow/global_route.odb`` with
``estimate_parasitics -global_routing``, on the netlist before the ECO.
All 288 pins exist there, but the ECO's 231 hold buffers are missing. No
recommendation has been tried in the flow.
