Rebuild of releases 1.0 and 1.1 with per-release flow settings
==============================================================

Commit d483d97 moved the flow's build folder, RTL sources, outline and macro
channel values into per-release settings, with release 1.0's values as the
defaults (``flow/settings.tcl`` and the ``FLOW_*`` variables of
``flow/flow.mk``). This run shows that releases 1.0 and 1.1 come out of the
changed flow as they were.

How it ran
----------

``git clone`` of commit d483d97 into a new folder inside the workspace, with
``build`` a link to an empty folder, then ``make -j2 signoff
ROUTE_THREADS=8`` (OpenROAD stages at 4 threads, detailed routing and the
ECO's routing rounds at 8, sign-off at 7 cores for each configuration, both
side by side), started at 16:30 UTC on 2026-12-23. Other work shared the
machine during the run (CI of commit 7ed50e7 and three syntheses of the area
sketch), which changes times but not results at a fixed thread count.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - time
     - step
   * - 16:30
     - start; both syntheses side by side
   * - 19:22
     - release 1.0 to GDS and its views (2 h 52 min)
   * - 20:51
     - the ECO's stages on 1.0's final database to GDS, and 1.1's views
       (1 h 29 min)
   * - 21:54
     - ``make signoff`` ended: both configurations with ``--record`` and the
       project's scripts on both layouts (1 h 3 min)

What came out the same
----------------------

- Release 1.0's LEF and both Liberty views, and release 1.1's, equal the
  committed ones byte for byte (``cmp``), and each configuration's
  ``rebuilt`` group passed (3 of 3 items).
- The routed layout of release 1.0 is the one of the earlier runs: the SPEF
  of its route extraction and of its routed ECO stage equal those of the
  clean-release run of 07f3941 but for the date line, and the scan chain
  report is equal.
- The ECO's route stage met the recorded -19.475 ps setup at SS before its
  fix rounds. Its generated frozen table was written again and came out
  unchanged, and the ``frozen`` group passed (8 of 8 items).
- ``git status`` was clean after ``make signoff``, so ``runs/signoff.csv``
  and every other committed file came out as committed.

``signoff run signoff/stage2_checker.toml --out build/signoff/full -j 7
--record``::

   SIGNOFF PASS stage2_checker: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/stage2_checker_eco.toml --out build/signoff/eco_full
-j 7 --record``::

   SIGNOFF PASS stage2_checker-eco: 30 passed; not applicable: antenna, levels, faults, record

The figures equal the recorded ones (release 1.0: setup +5.054 ps, hold
+4.062 ps, cell area 17,105 um2, 147.55 mW; release 1.1: setup +4.482 ps,
hold +4.347 ps, cell area 17,157 um2, 147.8 mW, ``bench_reads_per_kcycle``
675). The project's scripts (clock tree at SS and FF, cell shares, scan
shift, four-state) passed on each layout::

   frozen: 5 passed, 0 failed
   eco: 5 passed, 0 failed
   make signoff: release 1.0 status 0, release 1.1 status 0

The make commands that ``make signoff``, ``make release`` and ``make check``
run are the same at commit 7ed50e7, which adds the area study, as at
d483d97 (``make -n`` on clean clones of both, compared after the checkout
path), so this run stands for 7ed50e7 too.

Not run
-------

- ``make release`` (the release bars) was not run; the flow change needs the
  rebuilt views, the frozen table and the ``--record`` verdicts.
- The protocol models were not run again, since no RTL changed.
