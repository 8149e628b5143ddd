Global route after the designed clock tree
==========================================

The global routing stage (``flow/global_route.tcl``) ran on the clock-tree
database of commit 8728527, with signals on M2 to M7 and the power mesh on M8
and M9. It repaired timing on the global routes at both corners and saved
``build/flow/global_route.odb``. The final congestion report shows no overflow
on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              999595        357650           35.78%             0 /  0 /  0
   M3             1442180        693341           48.08%             0 /  0 /  0
   M4             1108556        299595           27.03%             0 /  0 /  0
   M5             1312579        309600           23.59%             0 /  0 /  0
   M6             1170875        168734           14.41%             0 /  0 /  0
   M7             1192191         39447            3.31%             0 /  0 /  0
   Total          7225976       1868367           25.86%             0 /  0 /  0

   Timing after repair on the global routes
     slow setup WNS     -1.7 TNS       -1.7   hold WNS      7.4 TNS        0.0
     fast setup WNS    162.1 TNS        0.0   hold WNS      2.0 TNS        0.0
   Design area 38972 um^2 61% utilization.

M3 carries the most demand, as the vertical layer next to the cell pins, and
M7 is nearly empty. Setup at SS is 1.7 ps short on one path after repair,
against +5.4 ps after the clock tree, so the global routes cost a few ps
against the placement estimate.

The detailed routing that followed ended its first pass with 27,992
violations and was stopped during the second. The clock trunk and the upper
levels of the H tree were then moved to M6 and M7 for the global router
(commit 3097ed0), and global routing was run again. Its result, the detailed
routing and the GDS were not reached in this session.

Not checked here: timing with extracted parasitics, antennas, and the
sign-off checks of the routed design.
