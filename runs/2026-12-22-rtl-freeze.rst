RTL freeze
==========

The RTL is frozen at commit 164d5ad, the last commit that changed ``rtl/``.
From here on an RTL change needs a reason from a report, a review finding or
a failing test, and the commit names it.

No run of the first full pass called for an RTL change:

.. list-table::
   :header-rows: 1

   * - finding
     - run
     - fix
   * - worst setup path from a sweep register shared by four banks
     - :doc:`2026-12-21-first-signoff`
     - synthesis keeps each bank's sweep registers apart (``flow/synth.tcl``)
   * - hold at the macro inputs
     - :doc:`2026-12-21-clock-tree`, :doc:`2026-12-22-second-layout`
     - macro clock pins hung early on the register tree, hold repair in the
       flow and the routed ECO
   * - coverage
     - :doc:`2026-12-22-second-layout`
     - 100% of lines and 99.7% of branches, above the 90% bar
   * - scan
     - :doc:`2026-12-21-scan-shift-sim`, :doc:`2026-12-22-second-layout`
     - eight chains stitched by the flow; the shift simulation of the final
       netlist passes

The synthesized netlist of the frozen RTL has 84,496 cells. Placement of the
second layout measured 38,158 um2 of cells, taps and macros (15,410 um2
without the 22,748 um2 of macros). At 56% utilization in a 1.6:1 outline that
needs a core of about 206.4 x 330.2 um (68,139 um2) and a die of about
208.5 x 332.4 um (69,300 um2), with the 1.08 um margin on each side.

Known weaknesses that stay in the frozen RTL: the AXI read master issues at
most one read every second cycle, which the bench's throughput goal does not
notice; 30 of 77,711 compare points of sign-off's RTL check rest on random
cycles rather than a proof.
