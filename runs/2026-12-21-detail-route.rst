Detailed routing, fill and the first GDS
========================================

The detailed router ran on the second global routes (clock trunk and upper
tree on M6 and M7) with 8 threads. It took 38 min 39 s, with a peak of 24 GB,
and left 4 violations::

   0th pass 28,377   1st 3,520   2nd 2,013   3rd 67   then 9, 8 and 4 up to pass 57
   violation type: Metal Spacing
     srcs: inst:g_tlb\[0\].u_tlb_bank.u_desc_ram.u_macro net:g_tlb\[0\].u_tlb_bank.g_write\[0\].kept_tag\[0\]
     bbox = (34.2940, 273.9360) - (34.3300, 273.9840) on Layer M4

The four markers are the same on each TLB bank. The tag macro sits directly
on its descriptor macro, the lowest tag pins lie 0.048 um above that edge,
and the descriptor macro's M4 obstruction reaches up to it, so no route to
those pins keeps M4 spacing. The fix is a gap of about 1 um between the two
macros in ``flow/macro_place.tcl``, which needs the flow run again from macro
placement. The wire length is 1.083 m with 1,133,323 vias, signals on M2 to M7
(25,254 um on M7), and ``check_antennas`` finds nothing.

Fill and final stage
--------------------

``filler_placement`` with the LVT fillers alone stopped with ``[ERROR
DPL-0050] No fillers found for RVTN``. The rows take the filler of the
threshold voltage beside them, so the stage now offers FILLER and FILLERxp5
in LVT, RVT and SLVT, and placed 784,236 fillers.

The first extraction read back with 1,001 warnings such as::

   [WARNING STA-1652] build/flow/final.spef line 1006223, pin scan_en_leaf_651:146 not found.

The clock tree and ``scan_en`` buffers drive nets of their own names, and the
SPEF reader took the nodes of such a net for pins of the instance, dropping
their parasitics. The final stage now renames those 1,967 nets before it writes
the database, so that the SPEF reads cleanly.

.. list-table::
   :header-rows: 1

   * - figure
     - first extraction
     - nets renamed
   * - SPEF warnings
     - 1,001 (limit reached)
     - 0
   * - setup WNS, TNS at SS
     - -43.1 ps, -151.5 ps
     - -34.8 ps, -424.6 ps
   * - hold WNS at SS
     - -6.9 ps
     - -8.7 ps
   * - hold WNS, TNS at FF
     - -10.2 ps, -99.7 ps
     - -1.3 ps, -2.0 ps

The worst setup paths end on the address pins of ownership banks 1 and 3
(-34.8 ps at ``g_owner[1].u_owner_bank.u_tag_ram.u_macro/addr_in[0]``). The
worst hold path at FF is ``u_read_master.rsp_data_q[22]`` (-1.3 ps).

Clock tree on the extracted layout
----------------------------------

With the trunk and the H tree on M6 and M7, the insertion delay comes under
its limit on the extracted layout:

.. list-table::
   :header-rows: 1

   * - corner
     - clk (ps)
     - skew
     - cfg_clk (ps)
     - macros early
   * - SS
     - 268.5 to 347.7
     - 79.3
     - 319.5 to 326.4
     - -27.1 to +8.9 ps
   * - FF
     - 184.2 to 245.7
     - 61.5
     - 214.5 to 220.3
     - met

One macro clock pin, ``g_owner[1].u_owner_bank.u_tag_ram.u_macro/clk``,
comes 8.9 ps after the mean of its registers at SS, so ``clock_report.tcl``
fails at SS. Hold buffers take 3.19 % of the cell area, SLVT cells are 7.86 %
of the cells, and the core is 61.28 % used.

GDS
---

``final.gds`` was streamed from ``final.def`` with the platform's layer map
and ``GDS_ALLOW_EMPTY='fake.*'``. KLayout found every kit cell in the three
cell libraries and reported no orphan cell, and the GDS holds shapes on every
via layer from V1 to V6. Sign-off (DRC, LVS, extracted timing in both modes,
IR drop) has not been run on it.

.. image:: routed.png
   :width: 240
