Clean make signoff of the third layout
======================================

This run built the third layout from a fresh clone with an empty build
folder and judged it. It is the source of the figures in the README.

How it ran
----------

``git clone`` of commit 0ab879f into a new folder, with ``build`` a link to
an empty folder, then ``make signoff ROUTE_THREADS=8 SIGNOFF_CORES=12``
(OpenROAD stages at 4 threads, detailed routing and the ECO at 8). Synthesis
through detailed routing and extraction ran at that commit. While the router
ran, the checkout was moved forward by fast-forward pulls to commits that
changed only ``flow/eco.tcl``, the views scripts and documents, so that the
stage inputs of everything already built stayed the same (each stage hashes
the content of its inputs):

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - commit
     - what the run took from it
   * - 0ab879f
     - synthesis, placement, clock tree, global and detailed routing,
       extraction
   * - 1c40d2f
     - the ECO, restarted once its first start (b92683a to 12634a4) had
       shown that it looked only at unpadded clock gates
   * - 5e6ac59
     - the second timing pass (``eco_timing``), fill, final database, GDS
   * - b39637a
     - the hand-off views, whose LEF and models were copied into ``views/``
       and committed as b39637a before sign-off, since sign-off holds the
       committed views to the built ones

The two corners' views ran side by side by hand (the same command as the
make rule), and the sign-off run was started by hand from a second clone of
b39637a inside the workspace, so that sign-off found the locked limits to
compare; the first start from the clean folder could not see them and
reported the lock check as not applicable. ``make signoff`` had been
changed to pass ``--release`` with ``--record``, which sign-off refuses
(``SIGNOFF ERROR: CI and releases compare figures with the record``); it
records again now, and ``make release`` runs the release bars afterwards.

First sign-off run (commit b39637a)
-----------------------------------

``signoff run signoff/stage2_checker.toml --out build/signoff/full -j 12
--record``::

   SIGNOFF FAIL
   26 passed; failed: slack, clocks, electrical
   not applicable: frozen, antenna, levels, faults, record

Its figures are in ``runs/signoff.csv`` as that run wrote them: setup slack
+5.054 ps, hold slack +4.062 ps, 108,920 timed endpoints, die area
68,900.1 um2, cell area 17,105.1 um2, power 147.549 mW, wire length
1.08417e+06 um. The clock group failed 2 of its 18 items.

The three groups that failed are the three that still had rows in the
pending list from the second layout (hold at FF, clock slew at TT, slew at
SS). The sign-off rules fail a pending row under which nothing fails, and
the run's figures show the first of those closed (hold +4.062 ps against the
second layout's -2.0 ps). The run's report was lost with the build machine
before its items were read one by one, so which items failed is not known
from this run; the pending rows were removed and the layout was built again
from the same inputs for a second run (below).

Second build and sign-off run (commits 691dfdf and 131ec0a)
-----------------------------------------------------------

The build machine was replaced, and the build folder was lost with it. A
fresh clone of commit 691dfdf, whose flow, constraints, RTL and views equal
those of b39637a (only the Makefile's sign-off targets and documents
differ), with ``build`` a link to an empty folder, ran ``make final
ROUTE_THREADS=8`` from 10:52 to 13:10 (synthesis to GDS), then ``make -j2
views`` (both corners side by side, 7 minutes). Every stage gave the figures
of the first build: global route setup +3.9 ps at SS, hold +7.6 ps at FF
after repair; 0 router violations; after the second timing pass setup
+5.1 ps at SS, hold +4.1 ps at FF. The built LEF and both Liberty models are
byte for byte the committed ones.

``scripts/signoff_all.sh`` with ``SIGNOFF_CORES=7`` ran from a clone of
131ec0a (the pending rows removed) with its build link on the same build
folder, and beside it, from a second clone of 131ec0a, ``signoff run
signoff/stage2_checker.toml --release --out build/signoff/release -j 7``.
The record run wrote the same 16 figures to ``runs/signoff.csv`` as the
first run. The project's scripts: clock report, cell shares, scan shift and
four-state simulation passed (5 passed, 0 failed).

Record run::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  structure    7 of 7 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 377 s
   PASS  crossings    3 of 3 items passed, 421 s
   PASS  lvs          7 of 7 items passed, 485 s
   PASS  equiv        6 of 6 items passed, 582 s
   PASS  placement    4 of 4 items passed, 633 s
   PASS  gatesim      24 of 24 items passed, 842 s
   PASS  electrical   13 of 13 items passed, 1258 s
   PASS  parasitics   3 of 3 items passed, 1264 s
   PASS  corners      11 of 11 items passed, 1265 s
   PASS  slack        36 of 36 items passed, 1268 s
   PASS  grid         7 of 7 items passed, 1303 s
   PASS  power        3 of 3 items passed, 1371 s
   PASS  mutants      2 of 2 items passed, 1438 s
   PASS  rtl          7 of 7 items passed, 1460 s
   PASS  drc          3 of 3 items passed, 1548 s
   PASS  exceptions   3 of 3 items passed, 2264 s
   PASS  clocks       16 of 16 items passed, 2265 s
   PASS  constrained  19 of 19 items passed, 2265 s
   PASS  sdc          20 of 20 items passed, 2266 s
   PASS  macros       19 of 19 items passed, 2277 s
   PASS  ir           2 of 2 items passed, 2450 s
   PASS  routing      6 of 6 items passed, 2910 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stage2_checker: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release run::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  structure    7 of 7 items passed, 41 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 263 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  gatesim      24 of 24 items passed, 1009 s
   PASS  grid         7 of 7 items passed, 1011 s
   PASS  crossings    3 of 3 items passed, 1052 s
   PASS  power        3 of 3 items passed, 1162 s
   PASS  placement    4 of 4 items passed, 1186 s
   PASS  lvs          7 of 7 items passed, 1254 s
   PASS  electrical   13 of 13 items passed, 1314 s
   PASS  parasitics   3 of 3 items passed, 1320 s
   PASS  corners      11 of 11 items passed, 1321 s
   PASS  slack        36 of 36 items passed, 1324 s
   PASS  mutants      2 of 2 items passed, 1464 s
   PASS  rtl          7 of 7 items passed, 1518 s
   PASS  drc          3 of 3 items passed, 1601 s
   PASS  exceptions   3 of 3 items passed, 2259 s
   PASS  clocks       16 of 16 items passed, 2261 s
   PASS  constrained  19 of 19 items passed, 2261 s
   PASS  sdc          20 of 20 items passed, 2262 s
   PASS  macros       19 of 19 items passed, 2263 s
   PASS  ir           2 of 2 items passed, 2312 s
   PASS  routing      6 of 6 items passed, 2823 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stage2_checker: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table:: Sign-off figures of the second run
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - SS
     - FF
   * - setup slack, func / shift (ps)
     - +5.1 / +827.3
     - +155.7 / +857.5
   * - hold slack, func / shift (ps)
     - +23.2 / +23.2
     - +4.1 / +4.1
   * - mean clk arrival at registers (ps)
     - 298.0
     - 212.1
   * - port register skew against the mean, clk (ps)
     - 21.9 (limit 44.45)
     - 14.6
   * - clock slew at TT (ps)
     - 47.2 (limit 60), 0 of 24,345 pins over
     -
   * - worst data slew (ps)
     - 269.3 (limit 320), 0 pins over
     - 254.9
   * - static IR drop
     - VDD 0.97% (6.76 mV), VSS 1.08% (7.56 mV)
     -
   * - DRC, LVS, routing
     - 0 DRC violations on the sampled windows; LVS 7 of 7; 0 router violations, 0 opens, 0 shorts
     -
   * - power on ``workload`` at TT
     - 147.5 mW, 129.3 mW of it in the macros
     -

