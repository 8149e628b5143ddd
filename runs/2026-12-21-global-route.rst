Global routing
==============

The global routing stage (``flow/global_route.tcl``) reads the clock-tree
database, keeps a quarter of the tracks of M2 to M7 back for the detailed
router, routes every net and stops on overflow. It then repairs slew and
capacitance, setup at SS and hold at both corners on the routed parasitics,
with an incremental route after each repair.

First run
---------

The first run gave clock nets the layers M4 to M7. The router left no
overflow and used 25.9 % of the tracks, most of them on M3 (48 %) and M2
(36 %), with M7 at 3 %. The trunk from the south pin to the root was routed
on M4 and M5::

   clock_trunk_south: M1 2 M2 2 M3 2 M4 5 M5 2
   clock_root: M1 3 M2 3 M3 3 M4 7 M5 3

The plan puts the trunk on M7. The router counts only nets that drive clock
buffers and gates as clock nets, so in the second run their layers are M6 and
M7, while the nets into the registers keep M2 to M7. The trunk's long run then
lies on M7 and the H tree on M6 and M7::

   clock_trunk_south: M1 2 M2 2 M3 2 M4 2 M5 2 M6 5 M7 2
   clock_branch2_1: M6 13 M7 4 M5 4 M4 4 M3 4 M2 4 M1 4

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - tracks used
     - setup WNS at SS, before repair
     - hold WNS at FF, before repair
     - setup WNS at SS, after
     - hold WNS at FF, after
     - hold cells added
   * - clock on M4 to M7
     - 0
     - 25.9 %
     - -70.4 ps (TNS -1,474)
     - -41.4 ps
     - -1.7 ps
     - +2.0 ps
     - 168 in the last pass
   * - clock on M6 and M7
     - 0
     - 25.9 %
     - -72.8 ps (TNS -1,957)
     - -37.0 ps
     - +0.3 ps
     - -6.6 ps (one endpoint)
     - 439

The setup misses after the tree were mostly the enables of the split clock
gates, each of which now fans out to several gates across its registers. The
wire length is 1.285 m. The kit's technology LEF has no antenna rules, and
``check_antennas`` found 0 net and 0 pin violations.

The first detailed routing run, on the first global routes, ended its first
pass with 27,992 violations after 16 minutes at 22 GB on 8 threads. It was
stopped to route the second global routes instead.
