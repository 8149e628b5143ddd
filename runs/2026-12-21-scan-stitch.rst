Scan chain stitching
====================

The scan stitching stage (``flow/scan_stitch.tcl``) reads the placed and
setup-repaired database and links all 23,731 scan flip-flops into eight chains
from ``scan_in[i]`` to ``scan_out[i]``. The flip-flops are sorted into eight
vertical strips of equal count. Each chain climbs the west half of its strip
and comes down the east half in bands of 3 um, so that both of its ends lie
near the scan ports on the south edge. SDFH has only a QN output, so a chain
inverts once for each flip-flop it passes. ``build/flow/reports/scan_chains.txt``
lists every chain in order for the shift simulation.

First run
---------

The first run kept the 76 ``cfg_clk`` flip-flops of each chain together at the
place of the first of them, which took four lockup latches. Chain 4 then began
with a ``cfg_clk`` flip-flop, ``u_config_regs.bresp_error_q``. After the clock
tree, hold repair could not close its scan input at the fast corner::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
     fast setup WNS    175.7 TNS        0.0   hold WNS    -58.0 TNS      -58.0

The ``scan_in`` ports are timed against ``clk`` at its mean arrival, and the
``cfg_clk`` flip-flops are clocked about 50 ps after the mean, behind the
configuration gate. Such a register is also outside the 30 ps that sign-off
allows between a port register and the mean.

Fix
---

The ``cfg_clk`` group now goes after the first flip-flop of a chain at the
earliest and before its last at the latest, so that every chain starts and
ends on ``clk``. Three chains hold a ``cfg_clk`` group, so six lockup latches
(``DLLx1``, transparent while the launching clock is low) are placed.

.. list-table::
   :header-rows: 1

   * - run
     - chains
     - flip-flops a chain
     - lockup latches
     - chain wire
     - chain starting on cfg_clk
   * - first
     - 8
     - 2,966 or 2,967
     - 4
     - 38,523 um
     - chain 4
   * - ends on clk
     - 8
     - 2,966 or 2,967
     - 6
     - 38,545 um
     - none

Each reset synchronizer's first stage is followed in its chain by its own
second stage, so its output feeds that one flip-flop only. Chain 4 ends on
``u_clock_reset.u_cfg_reset_sync.second_stage``. All 277 clock gates take
``SE`` from ``scan_en`` through the buffer tree that scan replacement built.
The shift simulation through the chains has not been run yet.
