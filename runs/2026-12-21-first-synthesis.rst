First synthesis of the full RTL
===============================

The first synthesis of the whole block ran on the RTL of commit d090bbb, with
``flow/config.mk`` and ``flow/synth.tcl`` as committed: flat, slow corner,
LVT, RVT and SLVT cells, no adder map, ABC run once after mapping, and clock
gates inferred by Yosys. It took 2 min 25 s in Yosys on one core.

The log ends cleanly::

   88404 3.57E+04 cells
   24406  7116.79   DFFHQNx1_ASAP7_75t_L
     294   90.017   ICGx4_ASAP7_75t_L
   Chip area for module '\stage2_checker': 35661.085100
     of which used for sequential elements: 7116.789600 (19.96%)
   Found and reported 0 problems.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - measured
   * - standard cells
     - 48,000
     - 88,384
   * - standard cell area
     - 9,000 to 10,000 um2
     - 12,913 um2
   * - flip-flops
     - 11,000
     - 24,406 (7,117 um2)
   * - clock gates
     - one an enable
     - 294 ICGx4 and the configuration clock gate
   * - SLVT share of cells
     - at most 25 %
     - 11.0 %
   * - macros
     - 20, 22,748 um2
     - 20, 22,748 um2

The cell count is 1.84 times the plan's estimate. It stays within the size
limit, which allows 1.5 times the planned ceiling of 96,000 cells in the
synthesized netlist. The flip-flops count for most of the difference. Their
names keep the RTL hierarchy, so they can be counted by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
   * - ``u_owner_crossbar``
     - 6,228
   * - ``g_tlb`` (four banks)
     - 4,611
   * - ``u_walker``
     - 4,034
   * - ``g_owner`` (four banks)
     - 3,478
   * - ``u_response_crossbar``
     - 2,916
   * - ``u_fault_queue``
     - 1,637
   * - ``g_lane`` (four lanes)
     - 860
   * - everything else
     - 642

The two crossbars after the TLB banks hold 9,144 flip-flops between them,
which is more than the plan gave to the whole block outside the banks and the
walker.

Consequences
------------

The floorplan is sized from the measured area. It counts each cell by its LEF
footprint, which comes to 13,432 um2 against Yosys's 12,913 um2 from Liberty,
so at 56 % utilization the core needs (13,432 + 22,748) / 0.56 = 64,607 um2:
200.6 x 322.1 um in the 1.6 to 1 outline, against the plan's 190 x 304 um.
Replacing every flip-flop by SDFHx1 adds 0.0729 um2 each, about 1,780 um2,
after the core is sized, so placement starts near 59 %.

Not checked here: timing, which the synthesized netlist does not show with
placement, and whether the crossbar register count is what the RTL intends.
