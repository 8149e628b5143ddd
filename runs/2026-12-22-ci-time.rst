CI time
=======

``make check`` ran its five steps one after another, and a run at
``CI_CORES=4`` in a fresh clone of commit 382e796 took 23 min 38 s. The
function checks through sign-off and the flow through global placement do
not depend on each other, and neither keeps its cores busy. The sign-off
bench build waits about 165 s for one large testbench file that compiles
alone, and the flow stages are mostly single-threaded, so global placement
took 204 s with ``-threads 2`` against 223 s with 4. The serial run spent
its time here::

   02:51:25 PASS  bench        15 of 15 items passed, 380 s
   02:57:32 PASS  mutants      2 of 2 items passed, 748 s
   03:06:26 check: flow passed in 532 s
   03:08:40 check: early passed in 134 s

Change
------

The function checks now start in the background with ``-j CI_CORES``. Beside
them, the four-state simulation and the flow run in turn, and early sign-off
and the floorplan check then run together on the placed database. The flow's
OpenROAD stages and early sign-off take half of ``CI_CORES``, which at
``CI_CORES=4`` keeps the run at six threads. Each line of output carries the
name of its step, and each step prints its elapsed time. No check was
dropped, and the sign-off calls, their ``--only`` lists and the verdict
handling are the same. A step in the background is counted by its exit
status when it is waited for, so its failure still fails the run, as the
function step's failure did in the second run below.

Result
------

Both runs used ``HOME=$(mktemp -d) CI_CORES=4 bash .ci/run`` in a fresh clone
with its own ``build/``. The second run was made at commit e8578d2. Times are
in seconds.

.. list-table::
   :header-rows: 1

   * - step
     - serial, 382e796
     - side by side, e8578d2
   * - function (sign-off ``-j 4``)
     - 749
     - 844
   * - of which bench
     - 380
     - 422
   * - of which mutants
     - 748
     - 841
   * - four-state
     - 1
     - 1
   * - flow (``make ci-place``)
     - 532
     - 496
   * - of which synthesis
     - 111
     - 126
   * - of which power grid
     - 131
     - 102
   * - of which global placement
     - 224
     - 209
   * - of which placement check
     - 21
     - 20
   * - early sign-off
     - 134
     - 260
   * - floorplan check
     - 2
     - 3
   * - whole ``.ci/run``
     - 1,418
     - 844
   * - CPU time, user and system
     - 2,423
     - 2,579

The run now takes 14 min 4 s, and the function checks are its critical
path. They are 95 s slower than alone because the flow shares the cores.
Early sign-off with ``-j 2`` runs its two timing audits one after the other,
since each takes two cores, so it took 260 s instead of 134 s. It still ended
87 s before the function checks. Synthesis gave the same database in both
runs.

Open points
-----------

- The function step failed in both runs, because the goals check finds no
  ``die_area_um2``. Only the placement check of a full run on the final
  database measures that figure, and commit 382e796 made it a goal. CI stays
  red until the goal is judged where the figure exists.
- ``.ci/run`` sets no ``CI_CORES``, so CI uses the default of 8 (sign-off
  ``-j 8``, four threads for the flow and early sign-off). That setting was
  not measured.
- Each figure comes from one run on a machine that other OpenROAD jobs were
  using (load average 4 to 7 on 15 cores), so a step can vary by about 10%.
- Synthesis and the placed database were not reused from an earlier CI
  run, because CI would then no longer build the commit under test. The flow
  is no longer the critical path, so reuse would gain little.
