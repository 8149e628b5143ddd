Release 1.2: base reload, AXI4-Lite budgets from clk, new layout
================================================================

Release 1.2 mends two defects of releases 1.0 and 1.1 and lays the whole
block out again in release 1.0's outline, flow and settings, with release
1.1's read master in the RTL.

Cause and fix
-------------

The walker loaded its copy of the ownership table base only in cycles where
``lanes_idle`` was high, and each lane port counted every outstanding lookup,
disabled ones included. After the start-up sweep, or a ``cfg_rst_n`` alone
with idle lanes, the copy took the register's reset value 0, and lookups
arriving in every cycle then held ``lanes_idle`` low, so the copy was never
loaded with the written base. Each lane port now also counts its outstanding
lookups accepted with ``ENABLE`` set (a response whose verdict is not
disabled ends one), and the walker reloads the copy while no lane holds one
(``checks_idle``). Lookups in flight at a ``cfg_rst_n`` alone still keep the
old base.

The AXI4-Lite input and output delays counted from the mean ``cfg_clk``
arrival, behind the clock gate. They now count from the mean ``clk``
arrival, the clock of the SoC's master, with two-cycle setup paths and
same-edge hold paths to and from the ``cfg_clk`` registers.
``make check-axil-paths`` checks the block's half of that argument on the
synthesized netlist.

Tests before and after
----------------------

The frozen testbench's runs ``config`` and ``cfg_reset``, with
``eco/testbench.patch`` applied, through ``signoff run --only
lock,design,bench``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - result
   * - release 1.1 (rtl/ of fb2f4e3 with ``eco/read_master.patch``)
     - bench 13 of 15: ``config`` fails at cycle 774 (lane 0, lookup
       accepted at 698, wrong response), ``cfg_reset`` at cycle 2096 (lane
       1, lookup accepted at 2049)
   * - release 1.2 (commit 1c7bce8)
     - bench 15 of 15; with coverage and mutants: lines 728 of 728,
       branches 392 of 393, mutants 100%

``scripts/hold_arcs.py`` on the fast models against the mean ``clk``
arrival (exit status 1 when an input needs hold beyond it)::

   release 1.0 at 212.1 ps:  s_axil  worst s_axil_wvalid 223.4 ps (+11.3), 37 inputs beyond the mean   exit 1
   release 1.1 at 212.1 ps:  39 inputs need hold beyond the mean clk arrival                           exit 1
   release 1.2 at 225.8 ps:  0 inputs need hold beyond the mean clk arrival (worst m_axi_arready -28.3) exit 0
   release 1.2 slow at 311.5 ps: 0 inputs (worst m_axi_rdata[7] -52.7)                              exit 0

``make check-axil-paths`` passed on the synthesized netlist (0 paths from the
port to ``clk`` registers or outputs, 77 input and 39 output endpoints on
``cfg_clk``) and failed, exit status 1, on a copy with
``u_config_regs.awready_q`` moved onto ``clk``.

How the layout ran
------------------

A fresh clone of commit 7321cc0 with ``build`` a link to an empty folder
ran ``make -j2 final views ROUTE_THREADS=12`` (OpenROAD stages at 4
threads), from 05:22 to 08:10 UTC. The LEF came out equal to the committed
one; the Liberty models and ``runs/routed.png`` were committed as 4d7cc06,
pulled into the clone, and ``make signoff SIGNOFF_CORES=12`` ran from 08:13
to 08:59, then ``make release``. No flow input changed between the clone's
commit and the release's.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - time
     - stage
   * - 05:25
     - synthesis, 85,061 cells
   * - 05:32
     - placement; setup +7.3 ps at SS after repair
   * - 05:40
     - clock tree
   * - 06:51
     - global route, 0 overflow; 4,541 hold buffers
   * - 07:16
     - detailed route, 0 violations (20 min at 12 threads)
   * - 07:54
     - routed ECO and second timing pass
   * - 08:10
     - fill, final database, GDS and views

Timing by stage, with one corner loaded as sign-off does (own scripts on
each stage's database and extraction; ps):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - setup at SS
     - hold at FF
     - flow's report, both corners loaded
   * - detailed route
     - -8.3
     - -8.0
     - -8.3 / +3.4
   * - routed ECO
     - -2.2
     - +3.9
     - -21.4 / +3.9
   * - second timing pass
     - +4.5
     - +4.1
     - +4.5 / +4.1
   * - sign-off
     - +4.529
     - +4.074
     -

With both corners loaded, ``cfg_clk`` gets the other corner's latency up to
its clock gate. The flow's -21.4 ps after the routed ECO was such a path,
from the ``cfg_rst_n`` synchronizer to ``u_config_regs.fault_clear_q``,
which hold repair had padded with four hold buffers for a fast-corner miss
that one corner alone does not show. The same effect made the flow's hold
repair pad the AXI4-Lite inputs: after the clock tree their worst
fast-corner hold was +73.6 ps with one corner loaded, where the flow's hold
repair, with both loaded, started from -148.8 ps.

make signoff
------------

``signoff run signoff/stage2_checker.toml --out build/signoff/full -j 12
--record``::

   SIGNOFF PASS stage2_checker: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_lookups_per_kcycle=4000 bench_hit_latency_cycles=8 bench_reads_per_kcycle=675
   synth_cells=85061 die_area_um2=68900 cell_area_um2=17019 power_mw=147.42
   setup_slack_ns=0.004529 hold_slack_ns=0.004074 timed_endpoints=1.0921e+05

The project's scripts passed (``release: 5 passed, 0 failed``): clock tree
at SS 284.5 to 333.8 ps (skew 49.3 ps), ``cfg_clk`` 339.6 to 345.3 ps, 22
of 22 macro clock pins 4.3 to 24.8 ps early, and at FF 202.8 to 242.5 ps
(skew 39.7 ps); hold buffers 5.06% of cell area, SLVT 9.92% of cells,
59.13% routed utilization; the scan shift simulation on 8 chains of 3,054
to 3,055 flip-flops (24,436 in all); and the four-state simulation.

make release
------------

``signoff run signoff/stage2_checker.toml --release --out
build/signoff/release -j 12``, 09:00 to 09:54::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stage2_checker: 30 passed; not applicable: frozen, antenna, levels, faults

``git status`` in the clone was clean after it, so ``runs/signoff.csv`` came
out as committed at bdf98cb. ``make views-check`` then passed at both
corners.

Not run
-------

- The protocol models were not run again. The message model leaves out the
  configuration domain, ``ENABLE`` and the table base with its copy, and the
  pipeline model leaves out reset (Protocol models), so neither holds what
  the RTL change touches.
- No second clean run of the final commit was made; the views and figures
  were committed from this run.
