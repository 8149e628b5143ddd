Second routed layout and its sign-off run
=========================================

The flow ran again from synthesis with the fixes that the first sign-off run
called for (see :doc:`2026-12-21-first-signoff`): each bank's sweep registers
kept apart, 1 um between stacked TLB macros, rows cut before the power grid,
the denser supply mesh, ``scan_en`` free in the back end, and the new ECO
stage on the routed layout. The layout is that of commit 7aff5bc. The RTL is
that of commit 164d5ad.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - note
   * - placement (repair_timing)
     - not reported
     - not reported
     - 38,158 um2 of cells, taps and macros, 60% of the core
   * - clock tree, after repair
     - -5.4 ps
     - +4.0 ps
     - 22 macro clock pins hung with 12 delay buffers
   * - global route, after repair
     - -2.8 ps
     - +1.5 ps
     - no overflow, 1.286 m of estimated wire
   * - detailed route
     - -31.8 ps
     - -7.3 ps
     - 25 min 46 s on 8 threads, 0 router violations
   * - ECO, flow extraction
     - +2.5 ps
     - -1.2 ps
     - 4 macro clock pins moved, 18 clock drivers upsized, 231 hold buffers

The worst path on the routed layout before the ECO ran from
``g_owner[1].u_owner_bank.sweep_read_q`` to the address of the bank's own tag
macro (-31.8 ps). It was no longer the merged register of the first layout,
but the register's clock arrived 82 ps after the macro's. The ECO resized 50
cells and met setup.

The first ECO attempt stopped in the router with ``checkConnectivity break``
on nets that the ECO had not touched. The stage had extracted the layout
before its edits, and extraction drops the router's patches. Extraction now
runs in a stage of its own (``flow/route_extract.tcl``) after the database
is saved, and the ECO saves before it measures.

Project checks
--------------

``make clock-report`` with the final SPEF, at SS::

   clk        24306      274.4      362.1      350.0     87.7     80.0  MISSED
   cfg_clk       79      363.0      369.3      420.0      6.4     80.0  met
   g_owner\[1\].u_owner_bank.u_tag_ram.u_macro/clk    320.1  ...   1.7  MISSED
   g_owner\[2\].u_owner_bank.u_tag_ram.u_macro/clk    325.2  ...  14.5  MISSED

At FF, insertion is 259.7 ps and skew 67.8 ps, both met. Insertion grew from
347.7 ps and skew from 79.3 ps on the first layout. The 18 clock drivers that
the ECO upsized for slew load the stage above them more, and the 22 macro
clock buffers hang on the register tree. For ``g_owner[2]``'s tag macro the
ECO found no tap within 60 um that would bring it inside the window.

``make cell-shares``::

   hold buffers (area)                  5146        525.2    3.21%    10.0%  met
   SLVT cells (count)                   6347                 6.70%    25.0%  met
   utilization of the core                        63841.6   61.69%

``make scan-sim`` on the final netlist passed all eight chains, which hold all
24,341 scan flip-flops, in 210 s. ``scripts/four_state_sim.sh`` passed.

Sign-off run
------------

``signoff run signoff/stage2_checker.toml -D flow=build/snap_r5 -j 8 --record``
on a copy of this layout took 55 minutes and wrote ``runs/signoff.csv``. It
ended in SIGNOFF FAIL with 25 checks passed and three failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - first layout
   * - slack
     - setup +2.5 ps at SS; hold -2.0 ps at FF on 9 endpoints from
       ``m_axi_rdata`` (TNS -5.6 ps)
     - setup -34.8 ps, hold -14.1 ps
   * - clocks
     - clock slew 87.2 ps at TT on 11 of 24,347 pins (limit 60 ps)
     - 106.2 ps on 115 pins
   * - electrical
     - 288 pins over the 320 ps slew limit at SS (worst 367.4 ps), 182 at TT
     - 3,578 pins
   * - ir
     - 1.07% (7.5 mV), passed
     - 6.26%
   * - drc
     - 0 judged markers on 139 of 693 windows, passed
     - 267
   * - routing, lvs, macros, sdc, crossings, structure
     - passed
     - failed or did not run

Other figures: 84,496 synthesized cells, 16,370 um2 of standard cells,
die 201.528 x 322.38 um (64,969 um2), 1.081 m of wire, 145.5 mW on the
``workload`` run (129.3 mW of it in the macros' Liberty power), clock skew
87.7 ps and port skew 35.2 ps at SS by sign-off's count.

Of the 288 slew misses at SS, 173 are on nets driven by BUFx10 and BUFx24
repair buffers from placement, which drive long, heavily loaded nets, and 31
on logic gates; 72 pins have escaped names that this count did not resolve.
The flow's repair met the Liberty limit on estimated wires, and the ECO did
not repair slew. The ECO now repairs slew first, with 15 ps of margin, and
gives hold 8 ps of margin, since the 3 ps it had were 4 ps short at FF once
the new wires were routed.

ECO attempts that failed
------------------------

Two further ECO runs on the same routed layout tried to clear the three
failed checks, and both stopped in the router. Neither is committed, and the
layout above stays the one signed off.

.. list-table::
   :header-rows: 1

   * - ECO
     - slew repair
     - hold margin
     - hold buffers
     - nets to route
     - result
   * - as committed
     - none
     - 3 ps
     - 231
     - 660
     - 0 router violations
   * - first attempt
     - 158 buffers in 115 nets
     - 8 ps
     - 2,976
     - 6,360
     - DRT-1231 in the second optimization pass
   * - second attempt
     - 158 buffers in 115 nets
     - 5 ps
     - 646
     - 1,739
     - DRT-1231 in the second optimization pass

Both stopped on the same pin::

   [ERROR DRT-1231] Pin u_response_crossbar.g_lane\[0\].g_source\[2\].u_queue.entry_q\[98\]$_DFFE_PP_/SI does not have access point

The second attempt also named
``u_owner_crossbar.g_owner\[0\].g_source\[0\].u_queue.entry_q\[13\]$_DFFE_PP_/D``.
It tried to take up the wires of such pins' nets and route again, but read
the pins from the log file, which the router had not yet flushed, so it
found none. A next attempt must find those pins another way, or take up the
wires of every net at the cells that the ECO placed beside them.

A third run, a probe outside the flow with the committed ECO and 5 ps of hold
margin but no slew repair, inserted 641 hold buffers, routed 1,478 nets with
0 router violations, and measured with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - ECO
     - setup WNS at SS
     - hold WNS at SS
     - hold WNS at FF
   * - as committed (3 ps)
     - +2.5 ps
     - +9.5 ps
     - -1.2 ps
   * - probe (5 ps)
     - -0.2 ps (TNS -0.2 ps)
     - +13.3 ps
     - +1.0 ps

It trades the hold miss for a setup miss of the same size and leaves the slew
misses, so it was not taken and has no sign-off run. A next ECO needs setup
margin as well as hold margin, and slew repair without the unreachable pins.
