First placement of the full RTL
===============================

This run took the RTL of commit 164d5ad from synthesis to placed timing with
``make place``, in 11 min 19 s on four threads. Every stage after synthesis
is one of the flow's own OpenROAD scripts, and the timing is at the slow
corner (SS, 0.63 V, 100 C) with placement parasitics, ideal clocks, 5 %
derates and 10 % on the SRAMs.

The first synthesis of the full RTL (commit d090bbb) gave 88,384 cells and
12,913 um2 by Liberty area. The RTL has since shed some registers, and this
run's netlist holds 84,359 cells, 12,869 um2 by LEF footprint.

Floorplan
---------

The floorplan stage measures the netlist and sizes the core for 56 %
utilization, 1.6 times as tall as wide with a margin of 1.08 um::

   standard cells    84359 cells    12869.2 um2
   macros               20          22748.3 um2
   core area        (12869.2 + 22748.3) / 0.56 = 63602.7 um2
   core             198.990 x 319.680 um
   die              201.150 x 321.840 um, aspect 1.600
   utilization      55.99 %

The macro script finds the 20 macros by master and instance name and places
them by the data flow:

.. list-table::
   :header-rows: 1

   * - band
     - macros
     - arrangement
   * - north, 93.6 um
     - TLB tag and descriptor, four banks
     - each bank's tag above its descriptor, flush with the north edge, pins
       east into a 16.5 um channel
   * - middle, west
     - fault queue
     - flush with the west edge on top of the ownership band, facing each
       other across 14 um
   * - middle, east
     - walk cache
     - flush with the east edge, centred in the band, facing each other
       across 16 um
   * - south, 84 um
     - ownership tag and record, four banks
     - flush with the south edge, each pair facing an 18.4 um channel, with
       a 25 um gap in the middle for the south pins

Pins are placed in order on tracks, alternating the two layers of their
edge: 976 lane, invalidation and fault pins on the west edge between the
fault queue and the TLB band (M4, M6), 213 AXI4 read pins on the east edge
above and below the walk cache (M4, M6), and 127 pins in the south gap
(M5, M7) with ``clk`` in its middle.

The grid has M1 and M2 rails, M5 straps every 5.4 um over the rows and the
macros (which reach the macros' M4 pins), and an M8 and M9 mesh of 1.6 um
straps every 21.6 um that carries the block's supply pins. Tap cells stand
at both ends of every row and every 25 um. Scan replacement swapped 23,731
flip-flops to SDFH, which took their area from 6,920 to 8,650 um2, and gave
``scan_en`` a tree of 775 buffers (see the record of the scan enable tree).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before repair_timing
     - after repair_timing
   * - WNS at SS
     - -43.3 ps
     - +6.5 ps
   * - TNS at SS
     - -2,523 ps
     - 0
   * - utilization
     - not measured
     - 60 % (37,860 um2)
   * - cells LVT, RVT, SLVT
     - not measured
     - 37.6 %, 56.3 %, 6.0 %

The worst path of each crossing after repair:

.. list-table::
   :header-rows: 1

   * - crossing
     - start
     - end
     - slack
   * - 1, lane to TLB bank
     - ``g_lane[1].u_lane_port.head_valid_q``
     - ``g_tlb[2].u_tlb_bank.u_input_queue.entry_q[72]``
     - 136.7 ps
   * - 2, TLB bank to ownership bank
     - ``g_tlb[2].u_tlb_bank.u_output_queue.valid_q[0]``
     - ``u_owner_crossbar.g_owner[1].g_source[2].u_queue.valid_q[0]``
     - 354.0 ps
   * - 3, ownership bank to lane
     - ``g_owner[2].u_owner_bank.u_output_queue.entry_q[103]``
     - ``u_response_crossbar.g_lane[3].u_arbiter.above_q[3]``
     - 150.7 ps

The crossings are not where the slack goes. The worst path of ``clk`` runs
from an ownership bank's sweep register to the address of another bank's tag
macro, which must arrive 50 ps before the macro's clock::

   g_owner[2].u_owner_bank.sweep_read_q$_SDFF_PP0_/QN      77.9
   ...
   g_owner[1].u_owner_bank.u_tag_ram.u_macro/addr_in[7]   807.5   data arrival time
                                                         814.0   data required time
                                                           6.5   slack (MET)

In an earlier run of the same flow, with repair_timing at no margin,
detailed placement took back what repair had won and left -0.1 ps. It now
repairs to a margin of 10 ps.

The same databases passed the CI checks: ``make ci-place`` on the global
placement, the floorplan and scan check, and ``signoff run --early`` on both
the global and the detailed placement (lock, placement, exceptions,
constrained, sdc; SIGNOFF PARTIAL).

Not checked here: the clock tree, hold at the fast corner, routing, the scan
chains (not stitched yet), IR drop, and DRC of the grid's via arrays above
M5, whose cut pitch was taken from the kit's known traps and not yet run
through the deck.
