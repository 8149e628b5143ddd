Runs
====

Each row is a run of the flow that decided something. Slack is at SS for
setup and at FF for hold, in ps; area is standard-cell area in um2 (after placement it includes taps and
repair buffers). A dash
means the figure does not exist at that stage, and "not run" that it was not
measured.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 8 8 8 8 8 10 12

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - d090bbb
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 12,913
     - :doc:`2026-12-21-first-synthesis`
   * - early constraints
     - d090bbb
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 12,913
     - :doc:`2026-12-21-early-constraints`
   * - CI check after global placement
     - d090bbb
     - global placement
     - not run
     - not run
     - 
     - 
     - 
     - not run
     - :doc:`2026-12-21-ci-place-check`
   * - scan enable tree
     - d090bbb
     - global placement
     - not run
     - not run
     - 
     - 
     - 
     - not run
     - :doc:`2026-12-21-scan-enable-tree`
   * - first placement
     - 164d5ad
     - placement
     - +6.5
     - 0
     - not run
     - 
     - 
     - 15,112
     - :doc:`2026-12-21-first-placement`
   * - scan chain stitching
     - 717779e
     - scan chains
     - not run
     - not run
     - -58.0 (first run)
     - 
     - 
     - not run
     - :doc:`2026-12-21-scan-stitch`
   * - scan shift simulation
     - 5b45185
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`2026-12-21-scan-shift-sim`
   * - designed clock tree
     - 8728527
     - clock tree
     - +5.4
     - 0
     - +4.4
     - 
     - 
     - 16,187
     - :doc:`2026-12-21-clock-tree`
   * - global route
     - 8728527
     - global route
     - -1.7
     - -1.7
     - +2.0
     - 0
     - 
     - 16,224
     - :doc:`2026-12-21-global-route`
   * - global route, clock on M6 and M7
     - 3097ed0
     - global route
     - +0.3
     - 0
     - -6.6
     - 0
     - 
     - 16,237
     - :doc:`2026-12-21-global-route`
   * - detailed route, fill, final
     - see record
     - GDS
     - -34.8
     - -424.6
     - -1.3
     - 0
     - 4
     - 16,237
     - :doc:`2026-12-21-detail-route`
   * - first sign-off run
     - c3a53da
     - sign-off
     - -34.8
     - -424.6
     - -8.3
     - 0
     - 267 (sampled windows)
     - 15,970
     - :doc:`2026-12-21-first-signoff`
   * - second layout, ECO and sign-off run
     - 7aff5bc
     - sign-off
     - +2.5
     - 0
     - -2.0
     - 0
     - 0
     - 16,370
     - :doc:`2026-12-22-second-layout`
   * - RTL freeze
     - 164d5ad
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`2026-12-22-rtl-freeze`
   * - data-slew sources on the second layout
     - 7aff5bc
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`2026-12-22-slew-sources`
   * - CI time
     - e8578d2
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`2026-12-22-ci-time`
   * - hand-off views of the second layout
     - a511364
     - views
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`2026-12-22-views`
   * - third layout, routed ECO and second timing pass
     - 5e6ac59
     - GDS
     - +5.1
     - 0
     - +4.1
     - 0
     - 0
     - 17,105
     - :doc:`2026-12-22-third-layout`
   * - clean make signoff and release run of the third layout
     - 131ec0a
     - sign-off, SIGNOFF PASS
     - +5.1
     - 0
     - +4.1
     - 0
     - 0
     - 17,105
     - :doc:`2026-12-22-clean-signoff`
   * - release 1.1 read master ECO, first layout
     - b9ef409 and the ECO stages committed with its record
     - sign-off (ECO), FAIL
     - -46.7
     - -283.9
     - -12.8
     - 0
     - 0
     - not run
     - :doc:`2026-12-22-read-master-eco`
   * - release 1.1 read master ECO, second layout, clean make signoff
     - c0da695
     - sign-off (ECO), SIGNOFF PASS
     - +4.5
     - 0
     - +4.3
     - 0
     - 0
     - 17,157
     - :doc:`2026-12-23-read-master-eco-layout`
   * - releases 1.0 and 1.1, clean make signoff and make release
     - 07f3941
     - sign-off and release bars (both), SIGNOFF PASS
     - +4.5
     - 0
     - +4.3
     - 0
     - 0
     - 17,157
     - :doc:`2026-12-23-clean-release`
   * - area audit of release 1.1's synthesized netlist
     - 07f3941
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 14,789
     - :doc:`2026-12-23-area-audit`
   * - sketch with a shared third crossbar entry and three-entry TLB input queues (no release)
     - 7ed50e7
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 14,027
     - :doc:`2026-12-23-area-audit`
   * - releases 1.0 and 1.1 rebuilt with per-release flow settings, clean make signoff
     - d483d97
     - sign-off (both), SIGNOFF PASS
     - +4.5
     - 0
     - +4.3
     - 0
     - 0
     - 17,157
     - :doc:`2026-12-23-flow-settings-rebuild`
   * - release 1.2: walker base reload, AXI4-Lite budgets from clk, new layout from a clean clone, make signoff
     - 7321cc0
     - sign-off, SIGNOFF PASS
     - +4.5
     - 0
     - +4.1
     - 0
     - 0
     - 17,019
     - :doc:`2026-12-24-release-1.2`
