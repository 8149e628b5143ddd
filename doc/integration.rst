Integration notes
=================

The stage-2 ownership checker is one flat ASAP7 hard block with 20 SRAM
macros, clocked at 1.125 GHz (889 ps). The SoC carries eight instances, one
per root complex, each with its lookup lanes against the IOMMU. The ports and
what is seen at them are specified in :doc:`interface`, and the pipeline,
clocking and floorplan behind them in :doc:`plan`.

These notes describe release 1.2 of the block. Releases 1.0 and 1.1 are
withdrawn. The layout of release 1.2 was built by ``make final views`` from a
clean clone of commit 7321cc0, and its LEF and Liberty models are committed at
commit 4d7cc06. The LEF is byte for byte that of release 1.0. The block is
signed off. Its sign-off run at commit 4d7cc06, with ``--record``, passed 29
checks and ended with SIGNOFF PASS. Each table names the run it comes from. A
later layout will change the figures in the tables, but not the edge of each
port, the port budgets, the supply layers or the set of views.

Outline and pins
----------------

The block is a rectangle 1.6 times as tall as it is wide, with the lanes on
the west edge, the AXI4 read master on the east edge, and the AXI4-Lite slave,
clock, resets and scan on the south edge. The north edge has no pins. Signals
use M1 to M7, and M8 and M9 carry only the supply mesh.

.. list-table:: Outline (release 1.2 layout, clean-clone run of commit 7321cc0)
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die
     - 207.468 x 332.1 um (68,900 um2)
   * - core
     - 205.308 x 329.94 um, 1.08 um inside the die edge on every side
   * - cells, taps and macros
     - 59.1% of the core after routing

Every pin is 0.2 um deep at the die edge. Pins alternate between two layers
and are ordered by lane and bit. The spans are measured from the south-west
corner of the die.

.. list-table:: Pin edges (release 1.2 views, commit 4d7cc06)
   :header-rows: 1
   :widths: 10 22 12 56

   * - edge
     - span (um)
     - layers
     - ports, from the lower end of the span
   * - west
     - 115.16 to 234.38
     - M4, M6
     - ``fault_*`` and ``inval_*`` up to 139.02, ``lane_rsp_*`` to 170.83,
       ``lane_req_*`` to 234.38, lane 3 lowest and lane 0 highest in each
       group
   * - east
     - 87.23 to 116.65 and 204.92 to 234.32
     - M4, M6
     - ``m_axi_r*`` in the lower span and up to 213.32, ``m_axi_ar*`` above.
       The walk cache lies between the two spans.
   * - south
     - 93.37 to 114.13
     - M5, M7
     - ``s_axil_*`` up to 103.31, ``clk`` at 103.89 on M7, ``cfg_phase``,
       ``rst_n``, ``cfg_rst_n``, then ``scan_en``, ``scan_in``,
       ``scan_out`` from 106.13

The lane and IOMMU budgets of 355 ps assume that the IOMMU abuts the west
edge, so place it there, with no long wires to these pins. The read master's
480 ps budget leaves room for repeated wire to a distant fabric port.

Port budgets
~~~~~~~~~~~~

A budget is the part of the period that you may use outside the block, from
the clock edge at your launching flip-flop to an input pin, or from an output
pin to your capturing flip-flop with its setup. Budgets count from the mean
``clk`` arrival at the block's registers, and your flip-flops on these paths
must be clocked at that arrival (see `Clock`_). Every minimum delay is 0 ps,
and every input is driven by a BUFx2_ASAP7_75t_R in the block's constraints.
The budgets are those of the specification, as set in ``constraints/func.sdc``
and ``constraints/shift.sdc``.

.. list-table:: Port budgets in ``func`` (ps)
   :header-rows: 1
   :widths: 16 34 28 10 12

   * - interface
     - inputs
     - outputs
     - budget
     - against, load
   * - lanes
     - ``lane_req_valid``, ``lane_req_data``
     - ``lane_req_ready``, ``lane_rsp_valid``, ``lane_rsp_data``
     - 355
     - ``clk``, 2 fF
   * - fault stream, invalidation
     - ``fault_ready``, ``inval_valid``, ``inval_data``
     - ``fault_valid``, ``fault_data``, ``inval_ready``
     - 355
     - ``clk``, 2 fF
   * - AXI4 read master
     - ``m_axi_arready``, ``m_axi_rvalid``, ``m_axi_rdata``, ``m_axi_rid``,
       ``m_axi_rresp``, ``m_axi_rlast``
     - ``m_axi_ar*`` (valid, addr, id, len, size, burst, cache, prot),
       ``m_axi_rready``
     - 480
     - ``clk``, 4 fF
   * - AXI4-Lite slave
     - ``s_axil_*`` valid, address, data, strobe and ready inputs
     - ``s_axil_*`` ready, valid, read data and response outputs
     - 890 of 1,778
     - ``clk`` at the edges where ``cfg_clk`` rises, chosen by
       ``cfg_phase``, 4 fF
   * - divided-clock phase
     -
     - ``cfg_phase``
     - 445
     - ``clk``, 4 fF
   * - scan data
     - ``scan_in``
     - ``scan_out``
     - 355
     - ``clk``, 4 fF
   * - resets
     - ``rst_n``, ``cfg_rst_n``
     -
     - 889
     - first synchronizer stage

The AXI4-Lite budgets assume that your master runs on ``clk`` with
``cfg_phase`` as its enable, so that it launches and samples only at the
``clk`` edges where ``cfg_clk`` rises (see `Divided clock and cfg_phase`_).
The paths to and from the block's ``cfg_clk`` registers are constrained as
two-cycle paths for setup and as same-edge paths for hold.

``scan_en`` is held low in ``func``. The resets are asynchronous, and their
delay to the first synchronizer stage is a maximum only, without clock latency
and without a hold check. In ``shift`` every port gets 4,000 ps of the 10 ns
period.

In the sign-off run at commit 4d7cc06, the ``clk`` registers on port paths
are within 13.4 ps of the mean arrival at SS and within 8.5 ps at FF. Count
this as skew between your flip-flops and the block's.

Clock
-----

``clk`` enters on the south edge in the middle of the pin gap of the
ownership band, on M7. The clock trunk runs from there to a root in the centre
of the block. The block has no other clock input.

.. list-table:: Clock arrival behind the ``clk`` pin (ps, release 1.2: means from the sign-off run at commit 4d7cc06, the rest from ``scripts/clock_report.tcl`` on the layout of the clean-clone run of commit 7321cc0)
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - clock
     - corner
     - mean at registers
     - earliest
     - latest
     - skew
   * - ``clk``
     - SS
     - 311.5
     - 284.5
     - 333.8
     - 49.3
   * - ``clk``
     - FF
     - 225.8
     - 202.8
     - 242.5
     - 39.7
   * - ``cfg_clk``
     - SS
     - 342.4
     - 339.6
     - 345.3
     - 5.7
   * - ``cfg_clk``
     - FF
     - 242.4
     - 240.2
     - 244.5
     - 4.3

The earliest, latest and skew columns are taken on the final extraction and
count every register and macro clock pin. ``make clock-report`` runs
``scripts/clock_report.tcl``.

Use the mean arrival of ``clk`` as the insertion delay of the ``clk`` pin when
you build the SoC clock tree, and as its source latency when you time the SoC
with a budget model of the block. Your flip-flops that exchange data with the
block are then clocked with its registers, which is what the port budgets
assume.

The Liberty models already contain the block's tree. Their arcs count from
the ``clk`` pin, and ``clk`` carries ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs for your clock tree tool, so add no latency when
you time with them. When you time with the netlist and SPEF, propagate the
block's own tree and add none either.

.. list-table:: Clock tree arcs of ``clk`` in the Liberty models, rising edge (ps, release 1.2 views, commit 4d7cc06)
   :header-rows: 1
   :widths: 30 35 35

   * - model
     - ``min_clock_tree_path``
     - ``max_clock_tree_path``
   * - ``stage2_checker_slow``
     - 254.3
     - 357.0
   * - ``stage2_checker_fast``
     - 184.4
     - 255.2

These include the 5% timing derates of the constraints, so they span wider
than the arrivals in the table above.

Divided clock and ``cfg_phase``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_clk`` is made inside the block by a clock gate whose enable toggles every
``clk`` cycle. It rises on every second rising edge of ``clk`` (1,778 ps) and
is high for half a ``clk`` period. It does not leave the block. The AXI4-Lite
slave runs on it.

``cfg_phase`` is high in the ``clk`` cycle that ends on a rising edge of
``cfg_clk``. Use it as the enable of your AXI4-Lite master on ``clk``, or
align your own divider to it. While ``cfg_rst_n`` is asserted,
``cfg_clk`` follows ``clk`` and ``cfg_phase`` is high. After release it
alternates, starting high in the first cycle.

Resets
------

Both resets are active low, asynchronous at the pins and synchronized to
``clk`` inside, so ``clk`` must run while either is asserted. At power-up:

1. Start ``clk``.
2. Assert ``rst_n`` and ``cfg_rst_n`` together for at least 8 ``clk`` cycles,
   and release them.
3. Write ``OWNER_BASE_LO``, ``OWNER_BASE_HI`` and then ``CONTROL`` with
   ``ENABLE`` set, through the AXI4-Lite slave.
4. Wait for ``STATUS`` bit 0, or for ``lane_req_ready``. The start-up sweep
   ends about 520 cycles after ``rst_n`` is released.

A lookup accepted before ``ENABLE`` is set is answered with the verdict
disabled. Assert both resets together only while the fabric's read port is
idle or in reset, because the read master then drops ``arvalid`` without a
handshake and forgets its reads in flight. Each reset can also be asserted
alone, with the effects below. The
full behaviour is in :doc:`interface`, section "Clocks and resets".

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - interface
     - ``rst_n`` alone
     - ``cfg_rst_n`` alone
   * - lanes, invalidation, fault stream
     - closed. Lookups in flight and queued fault records are lost, and an
       invalidation must be issued again.
     - keep running, but the block reads as disabled
   * - AXI4 read master
     - finishes the address handshakes of the addresses that it holds (up to
       two) and discards every beat of an earlier read
     - keeps running
   * - AXI4-Lite slave, ``cfg_phase``
     - keep running
     - ready low, with a transfer in progress abandoned, and ``cfg_phase``
       high. Reset your AXI4-Lite master with ``cfg_rst_n``.

Supply and power grid
---------------------

The block has one supply, ``VDD`` and ``VSS``. Both nets are pins on M8 and
M9. The M9 straps run across the core from south to north and the M8 straps
from west to east, at the pitches below.

.. list-table:: Supply pins (release 1.2 views, commit 4d7cc06)
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - layer
     - direction
     - width (um)
     - pitch of each net (um)
     - ``VDD`` pins
     - ``VSS`` pins
   * - M9
     - vertical
     - 1.6
     - 10.8
     - 19
     - 19
   * - M8
     - horizontal
     - 0.544
     - 5.4
     - 61
     - 61

Below the mesh the block has M5 straps at 5.4 um, denser M5 straps at 2.7 um
over the macros, and M1 and M2 rails. Connect your grid to every M9 pin,
because the block's IR drop was computed with the supply held at each of
them.

The specification's limit is a static drop of 2% of 0.7 V on each rail, and it
is shared between the block and the SoC grid, because their drops add. The
sign-off run at commit 4d7cc06 analysed the drop with the ``workload`` power
at TT. This is 147.4 mW a block and counts 3 mW on top of the Liberty power of
each macro as its full-load figure. Eight blocks draw about 1.18 W.

.. list-table:: Static IR drop (release 1.2, sign-off run at commit 4d7cc06)
   :header-rows: 1
   :widths: 14 30 28 28

   * - rail
     - block drop
     - worst place
     - left for the SoC grid
   * - ``VDD``
     - 7.87 mV (1.12%)
     - clock buffer ``clock_branch3_5`` at (21.5, 104.5) um
     - 6.13 mV (0.88%)
   * - ``VSS``
     - 7.76 mV (1.11%)
     - clock buffer ``clock_branch3_5`` at (21.5, 104.2) um
     - 6.24 mV (0.89%)

Your grid must deliver both rails at the block's M9 pins within the figures
in the last column.

Placement
---------

Place every instance in orientation N. Other orientations have not been
checked. The block keeps its own rows and tap cells 1.08 um inside the die
edge, and the abstract obstructs every layer from M1 to M9 over the whole
outline except the pins, so you need no halo for the block's own sake. Keep
your rows, taps and end caps as your floorplan requires. Inside the block, rows
stop at least 1 um short of every macro and the supply straps over the macros
have a halo of 1 um. These keep-outs are inside the outline and need nothing
from you.

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains. ``scan_in[i]``
feeds chain i and ``scan_out[i]`` ends it. Shift at 100 MHz, the rate at which
``shift`` is timed, with ``scan_en`` high. While ``scan_en`` is high the clock
gate of ``cfg_clk`` is forced open, so the configuration registers shift on
``clk`` too. Two lockup latches sit where a chain changes clock, both on
chain 4. Each scan flip-flop passes its inverted output along the chain, and
a chain with an odd count therefore inverts.

.. list-table:: Scan chains (release 1.2 layout, clean-clone run of commit 7321cc0)
   :header-rows: 1
   :widths: 20 40 40

   * - chains
     - flip-flops
     - ``scan_out`` against ``scan_in``
   * - 0, 2, 4, 6
     - 3,054 each
     - not inverted
   * - 1, 3, 5, 7
     - 3,055 each
     - inverted

The 24,436 flip-flops load in 3,055 shift cycles, or 30.55 us. The scan shift
simulation of ``make signoff`` in the clean clone, at commit 4d7cc06, passed on
all eight chains of the final netlist and found the lengths and inversions of
the table. The simulation is two-state, without delays and with ``scan_en``
held high, so it checks neither capture nor hold on the shift paths. No test
patterns exist yet.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/flow/views``. The LEF and both Liberty models are also committed in
``views/``. Netlist and SPEF are not committed, so build them with
``make final views``.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - view
     - file
     - use
   * - abstract
     - ``stage2_checker.lef``
     - placement and routing at the SoC, every corner
   * - timing model, slow
     - ``stage2_checker_slow.lib``
     - setup at SS (0.63 V, 100 C), and hold at SS
   * - timing model, fast
     - ``stage2_checker_fast.lib``
     - hold and setup at FF (0.77 V, 0 C)
   * - netlist
     - ``stage2_checker.v``
     - flat timing, equivalence and gate-level simulation
   * - parasitics
     - ``stage2_checker_slow.spef``, ``stage2_checker_fast.spef``
     - with the netlist at SS and at FF (both are the same extraction)
   * - constraints
     - ``stage2_checker_func.sdc``, ``stage2_checker_shift.sdc``
     - with the netlist, one file for each mode
   * - layout
     - ``build/flow/final.gds``
     - merged into the SoC layout

Each Liberty model is written in a session of its own, with the input driver
and the output loads taken out of the constraints, so its arcs hold for your
own driver and load. With that ideal input edge, no input needs hold margin
from you when your flip-flops are clocked at the mean ``clk`` arrival and your
minimum delay is 0 ps. ``scripts/hold_arcs.py`` lists, by interface,
the inputs whose hold arc lies beyond the mean ``clk`` arrival, and exits with
status 1 if it finds one. With the means of the sign-off run at commit 4d7cc06
(see `Clock`_), it finds none in either model and exits with status 0::

   python3 scripts/hold_arcs.py views/stage2_checker_fast.lib 225.8
   python3 scripts/hold_arcs.py views/stage2_checker_slow.lib 311.5

The worst input in ``stage2_checker_fast`` is ``m_axi_arready``, with a hold
arc of 197.5 ps, which is 28.3 ps before the mean. The worst input in
``stage2_checker_slow`` is ``m_axi_rdata[7]``, with a hold arc of 258.8 ps,
which is 52.7 ps before the mean.

The SDC files source ``sdc.tcl`` of the ``signoff`` installation to place the
port budgets on the mean register arrival, so they read only where that file
is present.

The models carry the on-chip variation of the block. Each setup and hold arc
is the flat block's timing with the constraints' derates (0.95 early and
1.05 late, 0.90 and 1.10 on the SRAMs), and the clock-to-output and clock
tree arcs are scaled by the same derates. ``write_timing_model`` leaves every
derate out, so ``flow/views.tcl`` times each port in the flat block with and
without them and moves the arc by the difference. Give the block's cell a
derate of 1.0 at the top, so that it is not derated twice::

   set_timing_derate -early 1.0 -late 1.0 -cell_delay [get_lib_cells stage2_checker_slow/stage2_checker]

``make views-check`` holds 92 arcs of each model to the flat block's own
timing at the same corner, within 1% or 0.5 ps.

``views/1.1/`` holds the LEF and the Liberty models of release 1.1. Do not
use them.

The SRAM macros have no layout in the PDK, and the GDS holds them as empty
cells of the PDK macro names. Your stream-out must find their layout, or leave
them as the same black boxes.

Macro clock arrivals
--------------------

Every SRAM input and output is a fast-corner hold path, so each macro clock
pin is placed against the flip-flops that it exchanges data with. The target
is that the macro is early by at most 35 ps at SS and never late. The offset
is the macro arrival less the mean arrival of those flip-flops, and a negative
offset is early. Each macro is the instance ``u_macro`` inside the wrapper
named.

.. list-table:: Macro clock arrivals in ps (release 1.2 layout, clean-clone run of commit 7321cc0, ``scripts/clock_report.tcl`` on the final extraction)
   :header-rows: 1
   :widths: 22 7 11 11 7 7 11 11 7

   * - wrapper, pin
     - SS
     - drivers at SS
     - receivers at SS
     - offset at SS
     - FF
     - drivers at FF
     - receivers at FF
     - offset at FF
   * - ``g_owner[0]`` record, ``clk``
     - 301.1
     - 303.1 to 333.8
     - 307.5 to 316.5
     - -12.2
     - 215.4
     - 219.9 to 242.1
     - 223.8 to 231.6
     - -12.7
   * - ``g_owner[0]`` tag, ``clk``
     - 291.6
     - 303.1 to 333.8
     - 307.5 to 316.5
     - -20.7
     - 209.0
     - 219.9 to 242.1
     - 223.8 to 231.6
     - -17.4
   * - ``g_owner[1]`` record, ``clk``
     - 304.5
     - 301.4 to 333.7
     - 309.0 to 313.0
     - -9.6
     - 218.2
     - 219.0 to 242.1
     - 223.7 to 227.5
     - -11.5
   * - ``g_owner[1]`` tag, ``clk``
     - 304.5
     - 301.4 to 333.7
     - 309.0 to 313.0
     - -9.9
     - 219.2
     - 219.0 to 242.1
     - 223.7 to 227.5
     - -7.7
   * - ``g_owner[2]`` record, ``clk``
     - 306.8
     - 301.4 to 326.5
     - 315.8 to 319.0
     - -4.3
     - 220.5
     - 218.9 to 234.7
     - 226.4 to 228.1
     - -5.6
   * - ``g_owner[2]`` tag, ``clk``
     - 308.0
     - 301.4 to 320.5
     - 315.8 to 319.9
     - -5.6
     - 222.7
     - 218.9 to 232.0
     - 226.4 to 234.7
     - -4.7
   * - ``g_owner[3]`` record, ``clk``
     - 306.7
     - 301.9 to 325.5
     - 317.0 to 318.7
     - -9.2
     - 224.0
     - 218.6 to 235.3
     - 229.2 to 231.4
     - -2.9
   * - ``g_owner[3]`` tag, ``clk``
     - 306.0
     - 301.9 to 324.9
     - 314.6 to 318.7
     - -8.1
     - 216.8
     - 218.6 to 233.4
     - 229.2 to 231.4
     - -10.7
   * - ``g_tlb[0]`` descriptor, ``clk``
     - 285.0
     - 298.4 to 323.2
     - 300.8 to 311.6
     - -21.9
     - 203.4
     - 217.7 to 229.0
     - 219.7 to 226.4
     - -19.2
   * - ``g_tlb[0]`` tag, ``clk``
     - 303.9
     - 298.4 to 323.3
     - 300.8 to 318.2
     - -6.6
     - 214.4
     - 217.7 to 229.1
     - 219.7 to 226.4
     - -9.5
   * - ``g_tlb[1]`` descriptor, ``clk``
     - 293.3
     - 300.8 to 324.4
     - 303.2 to 314.5
     - -15.9
     - 211.3
     - 219.3 to 232.5
     - 219.9 to 228.7
     - -12.6
   * - ``g_tlb[1]`` tag, ``clk``
     - 293.0
     - 300.8 to 326.1
     - 303.2 to 324.4
     - -18.2
     - 210.5
     - 219.3 to 233.8
     - 219.9 to 232.5
     - -14.6
   * - ``g_tlb[2]`` descriptor, ``clk``
     - 285.6
     - 300.2 to 321.8
     - 300.4 to 316.1
     - -22.5
     - 203.6
     - 218.8 to 227.6
     - 218.0 to 228.5
     - -19.0
   * - ``g_tlb[2]`` tag, ``clk``
     - 284.5
     - 300.2 to 323.9
     - 300.4 to 321.5
     - -24.8
     - 202.8
     - 218.8 to 228.6
     - 218.0 to 228.5
     - -19.5
   * - ``g_tlb[3]`` descriptor, ``clk``
     - 287.4
     - 301.1 to 320.9
     - 299.6 to 310.1
     - -20.2
     - 205.9
     - 218.1 to 226.8
     - 217.0 to 226.2
     - -16.6
   * - ``g_tlb[3]`` tag, ``clk``
     - 288.9
     - 301.1 to 323.5
     - 299.6 to 316.6
     - -20.1
     - 207.8
     - 218.0 to 229.4
     - 217.0 to 226.2
     - -14.6
   * - ``u_fault_queue`` high, ``wclk``
     - 301.4
     - 304.7 to 330.8
     - 313.7 to 323.6
     - -16.3
     - 215.8
     - 219.9 to 237.1
     - 224.8 to 230.7
     - -12.3
   * - ``u_fault_queue`` high, ``rclk``
     - 299.9
     - 304.7 to 330.8
     - 313.7 to 323.6
     - -17.7
     - 214.4
     - 219.9 to 237.1
     - 224.8 to 230.7
     - -13.7
   * - ``u_fault_queue`` low, ``wclk``
     - 299.1
     - 304.7 to 330.6
     - 308.4 to 324.0
     - -18.5
     - 213.4
     - 219.9 to 236.7
     - 223.4 to 231.1
     - -15.6
   * - ``u_fault_queue`` low, ``rclk``
     - 298.9
     - 304.7 to 330.6
     - 308.4 to 324.0
     - -18.6
     - 213.2
     - 219.9 to 236.7
     - 223.4 to 231.1
     - -15.7
   * - ``u_walk_cache`` way 0, ``clk``
     - 298.9
     - 303.5 to 326.1
     - 307.1 to 321.5
     - -19.0
     - 211.3
     - 219.0 to 234.7
     - 219.0 to 232.3
     - -16.9
   * - ``u_walk_cache`` way 1, ``clk``
     - 298.8
     - 303.5 to 326.1
     - 307.1 to 321.5
     - -19.1
     - 211.2
     - 219.0 to 234.7
     - 219.0 to 232.3
     - -17.0

Drivers are the flip-flops that feed the macro's inputs, and receivers those
that take its outputs. Every macro clock pin meets the target at SS. The
``g_owner[2]`` record macro comes closest to late at -4.3 ps, and the
``g_tlb[2]`` tag macro is the earliest at -24.8 ps. These arrivals are
inside the block and need nothing from you, but they bound the hold margin of
every macro path, which you see only through the Liberty models.

Estimates and open items
------------------------

Some figures rest on models that are not final:

- The SRAM macros have typical timing views only. The constraints derate them
  by 10% at every corner, and every path through a macro, the macro arrivals
  above and the Liberty arcs that include them are estimates at SS and FF.
- The macros' power is only what their Liberty views and the 3 mW full-load
  figure state, so the power and the IR drop are estimates. The drop is
  static, and the switching activity comes from a simulation without cell
  delays.
- The sign-off run at commit 4d7cc06 applied the DRC deck to 143 of the
  714 windows of the die, with the macros as black boxes by their LEF pins.
- The PDK has no LVS deck, so sign-off traced the metal to the cell pins
  instead of extracting devices. It has no antenna rules, so antennas were not
  checked.

Release 1.2 meets the clock limits of 350 ps insertion delay at SS and 80 ps
skew at SS and FF, as the latest arrival and skew in `Clock`_ show. The
sign-off run at commit 4d7cc06 reports a hold slack of +4.1 ps at FF and a
setup slack of +4.5 ps at SS. No miss is open. Because the hold margin at FF
is small, leave the port budgets of the block as they are.
