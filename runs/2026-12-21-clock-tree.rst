Clock tree
==========

The clock tree stage (``flow/cts.tcl``) starts from the stitched placement
with 23,731 scan flip-flops, 276 clock gates, the configuration gate and 22
macro clock pins. Every figure below comes from ``scripts/clock_report.tcl``
with one corner loaded, placement parasitics and clock wires estimated on M5.
Arrivals are the midpoint of early and late, and skew counts every register
and macro clock pin of a clock.

Stock tree builder
------------------

The first runs kept the trunk (three BUFx24 from the south pin to a root in
the centre) and let ``clock_tree_synthesis`` build the rest. The tree builder
found no latency on ``cfg_clk``, a generated clock, and balanced it by putting
21 delay buffers in front of the configuration gate::

   [WARNING CTS-0179] No paths found for pin u_config_regs.base_high_q\[0\]$_SDFFE_PP0P_/CLK.
   [INFO CTS-0036]  inserted 103 delay buffers

With ``cfg_clk`` deleted while the tree is built, and read again from the SDC
afterwards, the configuration registers came back into line. The insertion
delay stayed far above the limit, for three reasons seen in the paths:

- Between the root and the clock gates the builder made a binary tree of five
  to six levels, about 25 ps each at SS.
- Below each gate of 100 to 160 registers it added two or three more levels.
- Its latency balancing then delayed every shorter branch to the longest.

The gates were clocked about 190 ps before their own registers, so the enable
paths into them missed setup by up to 130 ps. Hold repair inserted 10,745
cells and still left -44.8 ps at FF.

Designed tree
-------------

The tree is now built by the script itself:

- Every clock gate but the configuration gate is split into one ICGx4 for
  each cluster of at most 20 of its registers, placed at the cluster. A gate
  then drives its registers without a buffer behind it. The copies share the
  enable and the test enable, so 276 gates become 1,746.
- The ungated registers and those of the configuration gate get a BUFx4f
  leaf in clusters of 20, which stands in for the gate stage.
- Gates and leaves are buffered in 230 groups of at most 12 in tiles of
  25 x 40 um, and the groups are driven from an H tree of three levels (2, 8
  and 31 buffers) below the root.
- Gates and leaves whose registers come early are delayed by chains of BUFx2
  up to the 97th percentile of the latest arrivals (828 cells).
- Each macro clock pin gets a BUFx4f of its own beside the pin, tapped on an
  ungated net where it lands about 15 ps before the registers it exchanges
  data with.

.. list-table::
   :header-rows: 1

   * - run
     - clk at SS (ps)
     - skew at SS
     - clk at FF (ps)
     - skew at FF
     - cfg_clk at SS
     - hold cells
   * - stock, LVT buffers
     - 425 to 543
     - 118
     - not run
     - not run
     - 974 to 990
     - not run
   * - stock, cfg_clk left out, SLVT BUFx8 to BUFx16f
     - 382 to 463
     - 81
     - 271 to 341
     - 70
     - 403 to 404
     - not run
   * - same, macros hung, repaired
     - 382 to 477
     - 95
     - 271 to 341
     - 71
     - 402 to 403
     - 10,745 (6.5 %)
   * - designed tree, repaired
     - 310 to 367
     - 56.5
     - 220 to 264
     - 44.1
     - 377 to 385
     - 4,559 (2.9 %)

After repair the designed tree gives +5.4 ps of setup at SS and +4.4 ps of
hold at FF in the flow's two-corner session. Every macro clock pin is between
1 and 32 ps early at SS and between 2 and 22 ps early at FF. Larger group and
branch buffers and smaller clusters of 14 or 16 registers were tried and
left the latest arrival at 366 to 371 ps.

Open
----

The insertion delay at SS misses its limit by 17 ps on placement estimates.
About 110 ps of it is the trunk and 160 ps the H tree, where the estimate puts
every clock wire on M5. The two-corner session also gives ``cfg_clk`` the slow
latency up to the configuration gate at FF, so hold repair delays about 80
paths into the configuration registers by some 110 ps more than a one-corner
analysis asks for. The scan shift mode was not timed.
