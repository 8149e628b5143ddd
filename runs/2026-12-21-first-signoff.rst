First sign-off run on the routed layout
=======================================

``signoff run signoff/stage2_checker.toml`` ran on a copy of the first
routed, filled and streamed layout (commit c3a53da, RTL of commit 164d5ad),
in ``build/snap_c3a5``, with 6 cores. It took 54 minutes and ended in
SIGNOFF FAIL with 16 checks passed. The figures line read::

   synth_cells=84359 die_area_um2=64738 core_area_um2=63613 cell_area_um2=15970
   wire_length_um=1.0835e+06 power_mw=145.12 period_ns=0.889
   setup_slack_ns=-0.034772 hold_slack_ns=-0.014135

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - check
     - result
     - finding and cause
   * - lock, size, design, bench, coverage, mutants, goals
     - pass
     - the function checks, and coverage above 90%, as in CI
   * - equiv, rtl, gatesim
     - pass
     - compared with ``scan_en`` at 0; 30 of 75,884 compare points of the
       RTL check rest on 20,000 random cycles instead of a proof
   * - placement, grid, parasitics, corners, power, lvs
     - pass
     - power 145.1 mW on the ``workload`` run; LVS traces metal and vias to
       the cells' pins, since the kit has no LVS deck
   * - structure
     - fail
     - 111 constant outputs and 5 unread inputs not listed. All are
       reserved or fixed fields of the interface (response bits 39 and
       63:48, fault record bits 127:105, the fixed AXI fields, the byte
       offset of register addresses, ``rresp[0]``). They are now listed
       under ``[[allow]]`` with reasons.
   * - crossings
     - fail
     - the shift-mode entry for the reset inputs matched nothing, since the
       shift mode is not searched; removed
   * - slack
     - fail
     - setup -34.8 ps at SS, from the merged sweep register of the
       ownership banks (52 endpoints, TNS -424.6 ps); hold -14.1 ps at SS
       from ``scan_in[0]`` to an ``SI`` pin and -8.3 ps at FF on
       ``m_axi_rdata[22]``, 3 and 7 endpoints
   * - electrical
     - fail
     - 3,578 pins over the 320 ps slew limit, all on the ``scan_en`` tree:
       its leaves were grouped by name before placement, the split clock
       gates put up to 249 ``SE`` pins on one leaf, and repair never sized
       the tree under the SDC's case analysis (worst 3.72 ns)
   * - ir
     - fail
     - 6.26% on VDD and 3.75% on VSS (limit 2%) at the fault queue's
       register files, which draw about 9 mW each through an 8 um footprint
       with one M5 strap pair and two M8 crossings
   * - drc
     - fail
     - 222 M6.W.2 and 45 V7.M7.EN.1 markers on 139 of 693 windows, at the
       M5 to M8 via stacks: each stack's M6 pad takes the 1.6 um width of
       the M8 strap, above the deck's 0.64 um
   * - routing
     - fail
     - the 4 router markers at the TLB tag macros, and 40 shorts: the M1 and
       M2 rails crossed every macro, since the grid was built before the
       rows were cut
   * - macros, sdc, exceptions, clocks, constrained
     - error
     - ``openroad`` exited with no output. The wrapper on the machine's path
       had been overwritten with a one-line script that exits 1 while the
       run was going; it was restored and these checks run again on the
       same layout (below)
   * - record
     - error
     - no row in ``runs/signoff.csv`` yet

Fixes for the next layout
-------------------------

All of these go into one run of the flow from tap cells on:

- Synthesis keeps each bank's sweep registers apart: 52 registers, 729
  flip-flops in the netlist (commit 01ed355).
- The TLB tag and descriptor macros stand 1 um apart.
- Tap cells and the cut rows come before the power grid, so the rails stop
  1.08 um short of each macro.
- M8 straps are 0.544 um wide every 5.4 um, M9 every 10.8 um, and the
  macros get 0.216 um M5 straps every 2.7 um. A DRC run of the signoff deck
  on the tap-cell database with this grid found no judged marker but the
  expected misplaced cells.
- The back-end stages lift the case analysis on ``scan_en``, so the tree is
  sized for slew and the shift paths get hold repair.
- A new ECO stage repairs setup and hold on the extracted routed layout.
