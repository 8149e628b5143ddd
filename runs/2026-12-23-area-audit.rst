Area audit of release 1.1
=========================

The SoC carries eight of these blocks, so the die of 68,900 um2 was audited
for storage that the requirements do not need. The aim was a die of at most
64,000 um2 (200.0 x 320.0 um), about 2,700 um2 less placed area than release
1.0, with a new layout only if the cuts reach at least 3% of the die (a die of
66,800 um2 or less).

The audit reads the synthesized netlist of release 1.1 from the clean-release
run of commit 07f3941 (``build/eco/flow/synth/1_synth.v``, written by the
flow's synthesis at 08:49 UTC on 2026-12-23) with
``python3 scripts/area_audit.py build/eco/flow/synth/1_synth.v --groups 60``.
A flip-flop counts at the LEF area of the scan flip-flop that the flow puts
in its place (SDFHx1, 0.3645 um2). A logic cell counts for the register
groups whose D-input cones hold it, split evenly where cones share it.
Macros, clock gates and the logic that no flip-flop cone holds (macro inputs
and output ports) are listed apart. On release 1.0's netlist the same script
gives 8,872.3 um2 of scan flip-flops and 37,538.7 um2 in all, which with the
taps (286.4 um2) and the 92.7 um2 of cells that the floorplan stages add is
the 37,917.8 um2 that fixed release 1.0's outline.

Synthesis lines of release 1.1::

    84444 3.52E+04 cells
    24396 7.11E+03   DFFHQNx1_ASAP7_75t_L
      277   84.812   ICGx4_ASAP7_75t_L
   Chip area for module '\stage2_checker': 35240.277140

By unit
-------

Placed (LEF) area in um2 of each unit's flip-flops and of the logic in their cones, for release 1.1
and for the sketch below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - unit
     - flip-flops 1.1
     - area 1.1
     - flip-flops sketch
     - area sketch
   * - ``owner_crossbar``
     - 6,228
     - 3,191.6
     - 4,636
     - 2,819.7
   * - ``tlb_bank`` x4
     - 4,988
     - 3,078.6
     - 4,580
     - 2,849.2
   * - ``owner_bank`` x4
     - 3,788
     - 2,114.3
     - 3,788
     - 2,146.5
   * - ``walker``
     - 3,233
     - 1,910.0
     - 3,233
     - 1,920.7
   * - ``response_crossbar``
     - 2,976
     - 1,542.9
     - 2,192
     - 1,357.3
   * - ``fault_queue``
     - 1,635
     - 1,045.1
     - 1,635
     - 1,055.1
   * - ``lane_port`` x4
     - 876
     - 438.6
     - 876
     - 437.9
   * - ``walk_cache``
     - 227
     - 144.2
     - 227
     - 143.7
   * - ``read_master``
     - 246
     - 125.4
     - 246
     - 127.8
   * - ``config_regs``, ``inval_engine``, ``request_crossbar``, ``clock_reset``
     - 199
     - 117.8
     - 195
     - 112.5
   * - clock gates
     -
     - 85.5
     -
     - 74.5
   * - logic outside flip-flop cones
     -
     - 995.2
     -
     - 982.2
   * - SRAM macros
     -
     - 22,748.3
     -
     - 22,748.3
   * - total
     - 24,396
     - 37,537.5
     - 21,608
     - 36,775.5

Release 1.1 places 37,537.5 um2 in all. The two crossbars hold 9,204
flip-flops, 38% of them, and 4,734 um2.

By register group
-----------------

The groups above 250 flip-flops, with what holds their depth. Synthesis
removes a register that nothing reads, so every counted bit has a reader.

.. list-table::
   :header-rows: 1
   :widths: 26 9 9 18 38

   * - group
     - flip-flops
     - area
     - width x depth
     - depth set by, and whether it can be cut
   * - ownership bank input queues (``owner_crossbar``)
     - 6,132
     - 3,116
     - 103 x 3 x 5 senders x 4
     - the three-cycle credit loop of each sender; two entries a sender must
       stay for the 8-cycle hit, the third can be shared (below)
   * - lane response queues (``response_crossbar``)
     - 2,820
     - 1,420
     - 47 x 3 x 5 senders x 4
     - as the ownership bank input queues
   * - TLB bank output queues
     - 1,680
     - 1,139
     - 105 x 4 x 4
     - the read in the macros and the bank's own credit loop; four entries
       sustain one read a cycle, so none can go
   * - TLB bank input queues
     - 1,616
     - 977
     - 101 x 4 x 4
     - the credit loop of crossing 1 (three) and one entry that absorbs a
       cycle of stall, which no requirement counts; the fourth entry can go
       (sketch below)
   * - ownership bank output queues
     - 1,664
     - 960
     - 104 x 4 x 4
     - as the TLB bank output queues
   * - ownership fill buffers
     - 1,280
     - 617
     - 160 x 2 x 4
     - one queue for the walker at each bank, already below its credit loop
   * - fault merge buffer
     - 840
     - 685
     - 105 x 8
     - specified at the ports (eight entries, then records drop)
   * - walker miss queues (TLB and ownership)
     - 1,600
     - 771
     - 100 x 2 x 8
     - one queue for each bank, already below its credit loop
   * - TLB fill buffers
     - 736
     - 350
     - 92 x 2 x 4
     - as the ownership fill buffers
   * - fault input registers
     - 517
     - 200
     - 105 x 5 (8 bits unread)
     - the register stage between the banks and the merge buffer
   * - lane input and skid registers
     - 824
     - 389
     - 103 x 2 x 4
     - the registered ``lane_req_ready``
   * - ownership and TLB bank stage registers
     - 816
     - 493
     - 103 and 101 x 4
     - a pipeline stage each
   * - walker page and IPA registers
     - 576
     - 376
     - 36 x 2 x 8 contexts
     - ``WALKS`` = 8, which stays

No payload can be narrowed: the check (103 bits) and the response (47 bits)
are read in full, and the TLB bank already carries the root in the page field
on a miss.

Sketch
------

The plan's section *Crossbar storage* derives the smallest crossbar storage
that keeps the requirements: two entries for each sender at each receiver and
one shared entry, lent at a send. Fewer entries make the second lookup of a
stream wait for a credit, so hits take 9 cycles under sustained traffic. The
scheme was written as RTL in ``area/``: the receiver queues in
``credit_pool.v``, both crossbars rewritten around it, a patch that gives the
senders' credit counters a reset count of two, and a patch that cuts the TLB
bank input queue and its credit count to three. ``make area-synth``
synthesizes it with release 1.0's script and settings::

    83583 3.47E+04 cells
    21608  6.3E+03   DFFHQNx1_ASAP7_75t_L
      241   73.789   ICGx4_ASAP7_75t_L
   Chip area for module '\stage2_checker': 34681.498640

The first version of the sketch had the crossbar change alone and lent the
shared entry only while it was free. The review of the plan showed that a
sender starting in the cycle another sender's stream ends then misses its
third credit (finding A1 of the design review), so the entry is now also lent
in the cycle it is taken back.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14

   * - netlist
     - flip-flops
     - placed (um2)
     - less than 1.1
   * - release 1.1
     - 24,396
     - 37,537.5
     - 
   * - first sketch, crossbars only
     - 22,020
     - 36,983.7
     - 553.8
   * - sketch, crossbars with the review's fix and the input queues
     - 21,608
     - 36,775.5
     - 762.0

The crossbars give 557.5 um2 of the final figure and the TLB bank input
queues 234.4 um2 (``tlb_bank`` and ``request_crossbar`` together); the other
units move by a few um2 between syntheses. The crossbars save little because
each receiver gains a five-way multiplexer into the shared entry and a
two-way one into each sender's second entry: their flip-flops fall by 2,376
but their logic rises from 1,379.6 to 1,688.2 um2. ``make area-bench`` ran
release 1.1's testbench on the sketch through release 1.1's sign-off
configuration with the design file pointed at it: design 14 of 14 and bench
15 of 15 passed, with ``bench_lookups_per_kcycle=4000``,
``bench_hit_latency_cycles=8`` and ``bench_reads_per_kcycle=668`` (release
1.1: 675). The first sketch gave the same first two figures and 671.

Die
---

The outline follows the floorplan rule: the placed area at 56%, 1.6:1, the
1.08 um margin, whole sites and rows, with taps scaled to the core and the
92.7 um2 of cells that the floorplan stages add.

.. list-table::
   :header-rows: 1
   :widths: 40 16 18 12

   * - case
     - placed (um2)
     - die (um)
     - die (um2)
   * - release 1.0 and 1.1
     - 37,917.8
     - 207.468 x 332.100
     - 68,900
   * - first sketch, crossbars only
     - 37,358.6
     - 205.956 x 329.670
     - 67,898 (1.5% less)
   * - sketch
     - 37,149.0
     - 205.416 x 328.860
     - 67,553 (2.0% less)
   * - aim
     - 
     - 200.0 x 320.0
     - 64,000
   * - largest die worth a new layout
     - 
     - 
     - 66,800

The review also weighed a pool of credits on request at crossing 3, since the
ownership bank knows the lane two cycles before it answers. By flip-flops
alone it would bound the die cut near 3.4%. A credit taken that way stays
bound while its response waits behind an ownership miss in the bank's output
queue, so another bank's hits into that lane would take more than 8 cycles;
a pool that prevents this is larger than the sketch's queues.

The cuts that keep the requirements give 2.0% of the die, short of the 3%
that a new layout needs, so no release 2.0 was built and releases 1.0 and 1.1
keep their outline.

Not checked
-----------

The sketch was not placed, so its timing, in particular the shared entry's
multiplexer and the lend decision on crossings 2 and 3, is not measured.
Coverage, mutants and gate-level runs were not run on it, the protocol models
were not changed for its credit rules, and no bench case drives the cycle in
which one sender's stream ends and another's starts. The die figures take
the cells that the floorplan stages add from release 1.0, and hold buffers
and repair cells of a new layout are not estimated.
