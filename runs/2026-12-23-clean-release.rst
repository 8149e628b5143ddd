Clean make signoff and make release of releases 1.0 and 1.1
===========================================================

This run built both releases from a fresh clone with an empty build folder,
judged them with ``--record`` and then with the release bars. It is the
source of the releases table's verdicts in the README.

How it ran
----------

``git clone`` of commit 07f3941 into a new folder inside the workspace, with
``build`` a link to an empty folder, then, in one shell, ``make -j2 signoff
ROUTE_THREADS=8`` followed by ``make release`` (OpenROAD stages at 4 threads,
detailed routing and the ECO's routing rounds at 8, sign-off at 7 cores for
each configuration, both configurations side by side). The checkout was not
moved during the run, and nothing in it changed: ``git status`` was clean
after ``make signoff`` and after ``make release``, so ``runs/signoff.csv``
came out as committed.

A first start at commit 019635d stopped at once: with ``-j2`` on an empty
build folder, make wrote the ECO's KLayout technology file before any ECO
stage had made ``build/eco/flow`` (``FileNotFoundError``). Commit 07f3941
makes that folder in the rule, and the run above started again from an
empty build folder.

Times (UTC, from the run's log and the files' dates):

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - time
     - step
   * - 08:46
     - start; both syntheses (1.0's and the patched copy's) side by side
   * - 11:15
     - release 1.0 to GDS and its views (2 h 29 min)
   * - 12:28
     - the ECO's stages on 1.0's final database to GDS, and 1.1's views
       (1 h 12 min)
   * - 13:18
     - ``make signoff`` ended: both configurations with ``--record`` and the
       project's scripts on both layouts (50 min)
   * - 14:08
     - ``make release`` ended (50 min)

What came out the same
----------------------

- Release 1.0's LEF and both Liberty views, and release 1.1's, equal the
  committed ones byte for byte (``cmp``), and each configuration's
  ``rebuilt`` group passed.
- The ECO's netlist patch found the same 246 changed endpoints, 25 of them
  by cone support only; its route stage and its final database gave the
  recorded slacks (route stage -19.5 ps setup at SS before its fix rounds;
  final +4.48 ps setup at SS, +4.35 ps hold at FF in the flow's report).
- The ECO's generated frozen table came out unchanged.

make signoff
------------

``signoff run signoff/stage2_checker.toml --out build/signoff/full -j 7
--record``::

   SIGNOFF PASS stage2_checker: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/stage2_checker_eco.toml --out build/signoff/eco_full
-j 7 --record``::

   SIGNOFF PASS stage2_checker-eco: 30 passed; not applicable: antenna, levels, faults, record

Figures of the ECO layout (sign-off's)::

   bench_reads_per_kcycle=675 bench_lookups_per_kcycle=4000
   bench_hit_latency_cycles=8 cell_area_um2=17157 power_mw=147.8
   setup_slack_ns=0.004482 hold_slack_ns=0.004347 timed_endpoints=1.0915e+05

Release 1.0's figures were those of its earlier runs (setup +5.054 ps, hold
+4.062 ps, cell area 17,105 um2, 147.55 mW). The project's scripts (clock
tree, cell shares, scan shift, four-state) passed on each layout::

   frozen: 5 passed, 0 failed
   eco: 5 passed, 0 failed

make release
------------

``signoff run signoff/stage2_checker.toml --release --out
build/signoff/release -j 7``::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stage2_checker: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/stage2_checker_eco.toml --release --out
build/signoff/eco_release -j 7``::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS stage2_checker-eco: 31 passed; not applicable: antenna, levels, faults

Both releases are signed off with the release bars: every recorded figure
of each configuration matched ``runs/signoff.csv``.

Not run
-------

- The protocol models were not run again; release 1.1 leaves read ordering
  and the walker's state as they were.
- CI was not run as part of this run; it runs on each landing.
