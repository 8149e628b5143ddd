Release 1.1: second read master ECO layout
==========================================

This record covers the second full run of ``make eco ROUTE_THREADS=8``, in
the working checkout, on the release 1.0 final database of the record
*Release 1.1: read master ECO* (rebuilt by ``make final`` from an empty build
folder). The patches in ``eco/`` and the bench figures are the ones of that
record (``reads_per_kcycle`` 500 on the release 1.0 RTL, 675 on release
1.1's); this run changed the ECO's stages only. A trial run of the same
stages without the support comparison (below) was signed off without
``--record`` first, and its failures decided the last change.

Netlist patch
-------------

Sign-off's equivalence check of the trial layout found 25 registers of the
walker (``level_q``, ``read_index_q`` and others) whose next state differed
from the patched netlist, and its RTL check 57. Random simulation had
judged them unchanged: their new function reads ``rd_req_ready`` only in
walker states that 2,048 random values did not reach. The patch now also
compares each endpoint's support, the set of named sources in its cone
(entry 1's registers appear in the support of every register that reads
``rd_req_ready``), and reuses a start net only when its support matches as
well as its values. The patch's own check compares both.

::

   netlist_patch: endpoints with equal values but another support: 25
   netlist_patch: changed or new endpoints: 246
   netlist_patch: new registers: 55, new clock gates: 1
   netlist_patch: cone cells copied: 1066, nets reused from the start design: 331
   netlist_patch: registers renamed to the new netlist's names: 2
   netlist_patch: check: 30525 endpoints of the patched database compared with the new netlist, 0 differ
   netlist_patch: cells added: 1179 (registers 55, clock gates 1, logic 1123)
   netlist_patch: cells removed: 932

The 25 are exactly the registers that sign-off named. With the old change
detection put back in a copy of the script, the new check reported 34
differing endpoints (the 25 registers, a clock-gate enable and its copies,
and the walker's ``busy_count_q``, ``finish_valid_q`` and ``free_one_q``)
and wrote no database.

Placement, clock and scan
-------------------------

Each of entry 1's 49 registers (``NAME1_q``) was put beside its twin in
entry 0 (``NAME_q``), and the new clock gate was split like entry 0's gate
``_135627_``: four copies, each beside one copy of ``_135627_``, on the same
clock net (``clock_pad_54_net``, ``_66_``, ``_65_``, ``_779_``) and scan
enable, driving 12, 12, 13 and 12 registers. The six control registers sit
on ``arvalid_q``'s leaf. The new logic cells were put at the centre of their
placed neighbours and then settled where their nets' squared length is
least (14 rounds); legalization moved no cell more than 9.4 um.

The 55 new registers went into the eight chains as runs of 6 to 8, one run
a chain, so that the chains are now 3,049 or 3,050 long (spread 1; release
1.0's spread was 3). Fourteen links longer than 20 um, the two ends of each
run far from the read master, got a buffer beside their driver.

The trial layout had stitched each new register on its own, ahead of the
nearest register of a chain that still had room, and those scan links ran
130 to 160 um from entry 1's outputs, which shared them with the
``m_axi_ar*`` ports.

Repair and routing
------------------

.. list-table::
   :header-rows: 1

   * - point
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - release 1.0 final on placement estimates
     - +7.1
     - +14.8
     - +157.3
     - -2.0
   * - after ECO placement, placement estimates
     - -258.9
     - +14.8
     - +155.7
     - -2.0
   * - after repair
     - +6.4
     - +16.1
     - +157.0
     - +4.3
   * - routed (ECO's extraction)
     - -19.5
     - +11.7
     - +160.1
     - +3.3
   * - after the timing pass's repair
     - +4.9
     - +11.7
     - +160.1
     - +4.3
   * - timing pass routed
     - -5.0
     - +11.7
     - +160.1
     - +4.3
   * - after the fix round's repair
     - +4.9
     - +11.7
     - +160.1
     - +4.3
   * - fix round routed
     - -2.7
     - +11.7
     - +160.1
     - +4.3
   * - after two threshold swaps
     - +4.5
     - +11.7
     - +160.1
     - +4.3
   * - final (flow extraction)
     - +4.5
     - +11.7
     - +160.1
     - +4.3

The route stage's repair now runs on placement estimates for every net. The
first layout's repair read the start layout's extraction, which gives the
new nets no wires, and lost 183 ps at SS between repair and routing; the
trial of this run lost 36 ps (+5.1 to -31.0) and this one 25.9 ps.

The route stage compared the database with the start layout (1,293 cells
added, 934 removed, 24 resized, 0 moved) and routed 2,496 nets. The router
went from 5,506 violations after its first pass to 641 after the second and
to 0, in 14 min 34 s.

The route stage's repair resized 69 cells, inserted 85 buffers in 46 nets
and 8 hold buffers. The timing pass on the ECO's own extraction resized 33
cells, inserted 3 buffers and 1 hold buffer, and rerouted 98 nets (0
violations). Its repair sees the nets that it changes without wires, so the
routed result fell short of the repair's +4.9 ps by 9.9 ps, with the worst
paths into the enables of clock gate ``_135723_``'s copies.

A fix round (``eco/fix.tcl``) repeats the repair once on the timing pass's
extraction. Its rebuffering failed on the routed database, first with
``[ERROR RSZ-0074] Failed to build tree from global routes for pin
'_122853_/Y'`` and, with the global route not loaded, with a crash in
``GlobalRouter::getPinGridPositions``, so the round sizes and swaps
threshold voltages only: one swap and two pin swaps, 9 nets rerouted
(0 violations), setup -2.7 ps at SS on four gate copies' enables.

The last stage (``eco/swap.tcl``) mends what remains on the routed database
without touching a wire: it gives the cell of the largest stage delay on the
worst path the SLVT master of the same footprint, and takes a swap back if
hold would fall below its margin. Two swaps (``_122597_`` XOR2x2 R to SL,
``place12531`` BUFx2 L to SL) took setup at SS to +4.5 ps, hold unchanged.
The cleanup route found no violation to route again.

Hold cells added by the ECO: 9. Run time of the stages, on 8 threads for
routing: netlist patch 35 s, placement 1 min, route stage 26 min, timing
pass 24 min, fix round 16 min, swaps 2 min, cleanup, fill, final and GDS
about 6 min.

Final timing and clock
----------------------

From the final database and its own extraction (``flow/final.tcl``,
``scripts/clock_report.tcl`` a corner a session):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup WNS, SS / FF (``func``)
     - +5.1 / +155.5 ps
     - +4.5 / +160.1 ps
   * - hold WNS, SS / FF (``func``)
     - +11.8 / +4.1 ps
     - +11.7 / +4.3 ps
   * - ``clk`` insertion, SS / FF
     - 337.8 / 247.2 ps
     - 337.6 / 247.2 ps
   * - ``clk`` skew, SS / FF
     - 67.0 / 57.6 ps
     - 64.3 / 55.7 ps
   * - ``cfg_clk`` insertion at SS
     - 337.0 ps
     - 337.4 ps

Cells against release 1.0's final database (fill and taps aside): 1,295
added (55 registers, 4 clock-gate copies, 1,066 copied cone cells, 57 port
and tie cells of the patch, 14 scan link buffers, 9 hold buffers and the
repair's buffers), 932 removed, 56 resized, 0 moved; two start registers
took the new netlist's names. The layout picture ``runs/eco.png`` draws the
cells that release 1.0 lacks in red.

Sign-off
--------

``make signoff ROUTE_THREADS=8`` ran from a clean clone of commit c0da695
in ``/work/clean``, whose ``build`` is a link to the same cache folder as the
working checkout's, from 06:55 to 08:25 UTC. Every stage of release 1.0 and
of the ECO found its inputs' content unchanged and was skipped; the ECO's
frozen table came out identical to the committed one; both sets of views
were built again (about 8 minutes a corner) and equalled the committed ones
(sign-off's ``rebuilt``). Then both configurations ran with ``--record``
side by side on 7 cores each, beside the project's scripts on each layout::

   SIGNOFF PASS stage2_checker: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff frozen: signoff passed
   frozen: 5 passed, 0 failed
   SIGNOFF PASS stage2_checker-eco: 30 passed; not applicable: antenna, levels, faults, record
   signoff eco: signoff passed
   eco: 5 passed, 0 failed
   make signoff: release 1.0 status 0, release 1.1 status 0

Release 1.0's rows in ``runs/signoff.csv`` came out unchanged, and the ECO's
17 figures were added under ``stage2_checker-eco``. Sign-off's figures for
the ECO layout, from its report:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, ``func``, SS / FF
     - +4.482 ps (``rsp_valid_q`` to ``u_walker.verdict_q[21]``) / +159.6 ps
   * - hold, ``func``, SS / FF
     - +22.7 ps / +4.347 ps (into an SRAM write-data pin)
   * - setup and hold, ``shift``
     - setup +827 ps at SS, +858 ps at FF; hold as in ``func``
   * - goals
     - 4 of 4: ``reads_per_kcycle`` 675 (at least 600), lookups 4,000, hit latency 8
   * - frozen
     - 8 of 8, with the generated table's removals and moves
   * - equiv, rtl, gatesim
     - 6 of 6, 7 of 7, 24 of 24
   * - IR drop
     - VDD 0.97% (6.76 mV), VSS 1.08% (7.57 mV)
   * - clock slew, port skew
     - 47.1 ps at TT, 0 of 24,400 pins over; 21.4 ps at SS
   * - data slew, capacitance
     - 271.8 ps, 15.5 fF worst, 0 pins over
   * - routing, LVS, DRC
     - 0 opens of 105,106 signal nets, 0 shorts, 0 violations; LVS 7 of 7; DRC 3 of 3 (sampled windows)
   * - power on ``workload`` at TT
     - 147.8 mW (release 1.0: 147.5 mW)

The project's scripts on the ECO layout: clock report met at both corners
(figures above), cell shares (hold buffers 9,215 cells, 940.5 um2, 5.48%;
SLVT 7.06%; 59.33% of the core), scan shift simulation of all eight chains
(3,049 or 3,050 flip-flops each, 24,396 in all, 6,100 bits a chain) and the
four-state simulation of the patched RTL: 5 passed, 0 failed.

Not run
-------

- ``make release`` was not run after this ``make signoff``. It ran after the
  next clean ``make signoff`` (commit 07f3941), and both configurations
  passed the release bars (*Clean make signoff and make release of releases
  1.0 and 1.1*).
- The protocol models were not run again: the patch leaves read ordering
  and the walker's state as they were (*Protocol models*).
