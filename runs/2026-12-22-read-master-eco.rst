Release 1.1: read master ECO
============================

Release 1.1 lets the AXI read master take a read in every cycle. The change
is made as an ECO on release 1.0's final database, as ``make final`` builds
it from the frozen sources, and nothing of release 1.0 is edited. This record
covers the first run of ``make eco ROUTE_THREADS=8``, in the working checkout
with the sources of commit b9ef409 and the stages as committed with this
record, on a release 1.0 database that ``make final`` rebuilt from an empty
build folder (its final timing repeated release 1.0's: setup +5.1 ps at SS,
hold +4.1 ps at FF, and its views equal the committed ones byte for byte).
The ECO's layout does not sign off yet. The record *Release 1.1: second
read master ECO layout* covers the next layout.

Patch
-----

``eco/read_master.patch`` replaces the single address register with two
entries used in turn. ``rd_req_ready`` stays a function of registers, and
``m_axi_arready`` selects between next values prepared for the six control
registers (two valid bits, the read pointer, two presence flags and
``arvalid``), which are kept apart in synthesis so that the handshake stays
one gate from them. The first version of the patch put ``m_axi_arready``
four gates from the registers, and a trial on the tree database left the
handshake path at -103 ps after repair, so the select was moved last.
``eco/testbench.patch`` extends ``miss_storm`` and ``core_reset``.

.. list-table::
   :header-rows: 1

   * - bench figure or check
     - release 1.0 RTL
     - release 1.1 RTL
   * - ``reads_per_kcycle`` (``miss_storm``, default seed, latency 1 to 2)
     - 500
     - 675
   * - two waiting reads on consecutive cycles
     - ``BENCH FAIL cycle 7220: the first two reads after arready rose left 2 cycles apart, expected consecutive cycles``
     - passed
   * - both held addresses sent after a core reset
     - ``BENCH FAIL cycle 2620: expected both held addresses sent after the core reset, saw 1``
     - passed
   * - coverage, mutants (sign-off, patched copy)
     - not run
     - 100% of lines, 99.74% of branches; 30 of 30 and 20 of 20 mutants caught

Netlist patch
-------------

Synthesis of the patched RTL gave a netlist whose logic differs from release
1.0's far beyond the read master, because ABC maps the flat design afresh:
comparing cones by structure, even with sizes and threshold voltages set
aside, marked 10,996 of 28,589 endpoints as changed. The patch therefore
compares by function. Both netlists are simulated on the same 2,048 random
values of every register, port and macro output, taken by name, and an
endpoint (register input, clock-gate enable, macro input or output port)
has changed when its values differ. One register pair was merged the other
way round by synthesis (``g_tlb[3].u_tlb_bank.stage_valid_q`` against
``u_input_queue.credit_q``) and is matched by its next-state function.

::

   netlist_patch: changed or new endpoints: 221
   netlist_patch: new registers: 55, new clock gates: 1
   netlist_patch: cone cells copied: 935, nets reused from the start design: 280
   netlist_patch: cells added: 1048 (registers 55, clock gates 1, logic 992)
   netlist_patch: cells removed: 762

The changed endpoints are the read master's registers and ``m_axi_ar*``
outputs, and the walker's read arbiter, state and read request registers
and the walk cache's request registers, which read ``rd_req_ready``.

Placement, clock and scan
-------------------------

The 49 registers of entry 1 hang on the new clock gate, split into four
copies, each on the nearest clock-gate net (1.7 to 6.5 um away). The six
other new registers sit on ``arvalid_q``'s leaf beside it. The new
registers went into all eight chains, which are now 3,047 to 3,050 long (the
spread of 3 flip-flops is release 1.0's); the longest scan hop added is
160 um, the median 73 um.

Repair and routing
------------------

.. list-table::
   :header-rows: 1

   * - point
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - release 1.0 final (flow extraction)
     - +5.1
     - +11.8
     - +155.5
     - +4.1
   * - after placement, start nets extracted, new nets without wires
     - -5.8
     - -20.8
     - +159.6
     - -20.2
   * - after repair
     - +5.1
     - +11.8
     - +159.6
     - +4.1
   * - routed (ECO's extraction)
     - -183.1
     - +11.5
     - +151.1
     - +3.3
   * - after the timing pass's repair
     - +4.1
     - +11.5
     - +156.7
     - +4.0
   * - timing pass routed (ECO's extraction, 154 router violations left)
     - -47.1
     - -17.2
     - +158.0
     - -13.0
   * - final, after the cleanup route (flow extraction)
     - -46.7
     - -16.8
     - +157.9
     - -12.8

The first repair saw the changed nets with the start layout's parasitics,
which do not hold their new loads. The reused output of
``u_core_reset_sync.second_stage`` took eight new loads across the walker,
and once routed its slew reached 384 ps and the lane ports' ready registers
missed by 183 ps. The timing pass on the ECO's own extraction buffered 72
nets (127 buffers) and resized 78 cells, which took setup back to +4.1 ps.

The route stage compared the database with the start layout and routed
2,381 nets (1,108 new, 1,268 with changed pins, 5 on resized cells); the
router went from 10,202 violations after its first pass to 0 in 13 min 42 s.
The timing pass rerouted 355 nets (129 cells added, 73 resized).

The timing pass's routing stopped twice on a pin without an access point::

   [ERROR DRT-1231] Pin u_walker.ipa_page_q\[232\]$_DFFE_PP_/SI does not have access point
   eco route: attempt 1 found 1 pins without access point, removed the wires of 5 nets
   [ERROR DRT-1231] Pin u_walker.ipa_page_q\[108\]$_DFFE_PP_/SI does not have access point
   eco route: attempt 2 found 1 pins without access point, removed the wires of 5 nets
   eco route: router violations 154

Each round removed the wires of every net on that flip-flop, its clock leaf
and its scan enable among them, and the third attempt stayed at 154
violations (66 cut spacing, 46 shorts) from its fifth to its 64th iteration.
A cleanup stage (``eco/clean.tcl``) then routed the 60 nets named in those
violations again from new guides: 1,018, 53, 35, 21, 17, 17 and 0 violations
in 12 min 43 s.

Final timing
------------

The final extraction reads setup -46.7 ps at SS, hold -16.8 ps at SS and
-12.8 ps at FF (design area 40,209 um2, 59%, against 40,140 um2 for release
1.0). The misses have two causes.

- Setup: the worst paths end at the ``m_axi_ar*`` outputs (``arsize[1]``
  -46.7 ps, ``araddr[38]`` -34.2 ps, eight outputs in all), then the walker's
  ``verdict_q`` registers (-8.5 ps). Entry 1 launches late: its registers
  were placed at the centre of their loads, up to 100 um from entry 0, and
  their clock-gate copies hang on the nearest clock-gate nets of other
  units, so they are clocked about 100 ps after the walker registers that
  feed them.
- Hold: the same late clock gives the walker's ``read_page_q`` to
  ``araddr1_q`` paths too little hold (``araddr1_q[41]/D`` -16.8 ps at SS),
  and the timing pass's hold repair ran on parasitics that still held the
  154 routing violations, so it saw one violation only.

The next run must place entry 1 beside entry 0 and hang its gate copies on
the clock nets of entry 0's gate, keep clock nets out of the DRT-1231
rounds, and repair hold and setup once more after the cleanup route.

Sign-off of the first layout
----------------------------

``signoff run signoff/stage2_checker_eco.toml --out build/signoff/eco_full
-j 11`` ran on this layout without ``--record``. Passed: lock, rebuilt, size,
structure, crossings, bench (15 of 15, figure 675), design, coverage,
mutants, placement, corners, grid and drc (sampled windows). N/A: antenna.
Failed::

   FAIL  frozen       7 of 8 items passed
           fail listed: 1 frozen.except names that match no change: FILLER*
   FAIL  equiv        4 of 6 items passed
           fail registers: 89 of 24396 registers' next states differ from the synthesised netlist
   FAIL  gatesim      12 of 24 items passed
           fail final/test=workload: ... BENCH FAIL axi_memory cycle 619: arid 1 reused while its read is outstanding
   FAIL  parasitics   0 of 3 items passed
           fail SS: 952 of 104803 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: m_axi_arready, m_axi_rvalid
   FAIL  slack        28 of 36 items passed
           fail setup/func/SS: -0.008482 ns ... to u_walker.verdict_q[21]$_DFFE_PP_/D
           fail output_setup/func/SS: -0.043645 ns ... to m_axi_arsize[1]
           fail hold/func/SS: -0.016822 ns ... to u_read_master.araddr1_q[41]$_DFFE_PP_/D
   FAIL  lvs          6 of 7 items passed
           fail opens: 952 of 105277 nets open

The frozen table's one miss was its own ``FILLER*`` entry (sign-off does not
compare filler). With it, ports, pins, pin order, outline, the M8 and M9
mesh and placement held, with 777 listed removals and moves.

The route stage left 954 new nets without wires (counted afterwards in
``route.odb``): its incremental global route gave them no guides, and the
router skips a net without guides, so it reported 0 violations. The stage
must count the listed nets without guides and stop, as its list check
stops on an empty list.

The equivalence and gate-level failures show a logic fault in the copied
cones: the walker's read request registers and entry 0's address registers
take the wrong next state, and the AXI ID of an outstanding read is reused.
Register ``u_read_master.araddr_q[3]`` kept release 1.0's instance name,
whose synthesis suffix (``$_SDFFCE_PP0P_``) differs from the patched
netlist's (``$_DFFE_PP_``), so sign-off found no partner for it. The
netlist patch reused the port nets of ``m_axi_arready`` and
``m_axi_rvalid`` themselves, not the nets behind their port buffers.

Fixes after the run
-------------------

The ECO's stages were changed after this run and have not run in full since.

- The netlist patch matched a clock gate's copies by stripping
  ``__split_N`` from their names, but the tree stage names them
  ``NAME_split_N``, so only the first copy of each changed gate took the new
  enable (``_135627_`` kept three copies, ``_135721_`` six, on the old
  enable). This is the fault behind equiv and gatesim. The patch now strips
  ``_split_N``.
- The patch now ends with its own check: it simulates the patched database
  and the new netlist on the same values and compares all 30,525 register
  inputs, clock-gate enables, macro inputs and outputs, and writes no
  database when one differs. With the fix it reported 0 differences; with
  the old matching put back in a copy of the script it reported 9 (the nine
  gate copies) and stopped.
- Input ports are taken behind their port buffers, and start registers
  whose synthesis suffix changed take the new netlist's names (2 of them).
- The routing round builds every listed net again inside the incremental
  session, so that global routing gives it guides, and stops when a listed
  net has none. The DRT-1231 rounds leave clock nets alone.

Still to do before the next full run: place entry 1 beside entry 0 and hang
its gate copies on the clock nets of entry 0's gate, and repair once more
after the cleanup route.

Not run
-------

- ``make signoff`` from a clean clone and ``make release`` were not run for
  release 1.1, and the ECO's figures are not recorded in
  ``runs/signoff.csv``.
- Frozen has not run again with the corrected table.
- The netlist patch decides which endpoints changed by random simulation;
  sign-off's equivalence check is the proof, and it failed as above.
