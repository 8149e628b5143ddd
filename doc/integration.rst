Integration notes
=================

The stage-2 ownership checker is one flat ASAP7 hard block with 20 SRAM
macros, clocked at 1.125 GHz (889 ps). The SoC carries eight instances, one
per root complex, each with its lookup lanes against the IOMMU. The ports and
what is seen at them are specified in :doc:`interface`, and the pipeline,
clocking and floorplan behind them in :doc:`plan`.

The block is signed off: sign-off gave SIGNOFF PASS with the release bars on
the third routed layout, which ``make final`` built from a clean checkout of
commit 691dfdf in the fixed 1.6:1 outline (run record "Clean make signoff of
the third layout", second run, sign-off at commit 131ec0a). The views of
commit b39637a are byte for byte that build's. Each table names the run it
comes from. A later layout will change the figures in
the tables, but not the edge of each port, the port budgets, the supply
layers or the set of views.

Outline and pins
----------------

The block is a rectangle 1.6 times as tall as it is wide, with the lanes on
the west edge, the AXI4 read master on the east edge, and the AXI4-Lite slave,
clock, resets and scan on the south edge. The north edge has no pins. Signals
use M1 to M7, and M8 and M9 carry only the supply mesh.

.. list-table:: Outline (third layout, commit b39637a)
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die
     - 207.468 x 332.1 um (68,900 um2)
   * - core
     - 205.308 x 329.94 um, 1.08 um inside the die edge on every side
   * - cells, taps and macros
     - 59.3% of the core after routing

Every pin is 0.2 um deep at the die edge. Pins alternate between two layers
and are ordered by lane and bit. The spans are measured from the south-west
corner of the die.

.. list-table:: Pin edges (third layout, commit b39637a)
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
pin to your capturing flip-flop with its setup. Budgets count from the
mean clock arrival at the block's registers, so your flip-flops on these paths
must be clocked at that arrival (see `Clock`_). Every minimum delay is 0 ps,
and every input is driven by a BUFx2_ASAP7_75t_R in the block's constraints.
The budgets are the specification's, as set in ``constraints/func.sdc`` and
``constraints/shift.sdc``.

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
     - ``cfg_clk``, 4 fF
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

``scan_en`` is held low in ``func``. The resets are asynchronous, so they carry
only a maximum delay of 889 ps from the pin to the first synchronizer stage,
without clock latency, and no hold check. In ``shift`` every port gets
4,000 ps of the 10 ns period.

Sign-off measured the registers on port paths within 21.9 ps of the mean
arrival at SS and 14.6 ps at FF (third layout, sign-off run at commit
131ec0a). Count this as
skew between your flip-flops and the block's.

Clock
-----

``clk`` enters on the south edge in the middle of the pin gap of the
ownership band, on M7. The clock trunk runs from there to a root in the centre
of the block. The block has no other clock input.

.. list-table:: Clock arrival behind the ``clk`` pin (ps, third layout: means from the sign-off run at commit 131ec0a, the rest from ``make clock-report``)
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
     - 298.0
     - 270.8
     - 337.8
     - 67.0
   * - ``clk``
     - FF
     - 212.1
     - 189.6
     - 247.2
     - 57.6
   * - ``cfg_clk``
     - SS
     - 335.4
     - 333.0
     - 337.0
     - 4.0
   * - ``cfg_clk``
     - FF
     - 234.6
     - 232.2
     - 235.6
     - 3.4

The means are from the sign-off run, and the earliest, latest and skew from
``make clock-report`` on the final extraction. Earliest, latest and skew count
every register and macro clock pin.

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

.. list-table:: Clock tree arcs of ``clk`` in the Liberty models, rising edge (ps, views of the third layout, commit b39637a)
   :header-rows: 1
   :widths: 30 35 35

   * - model
     - ``min_clock_tree_path``
     - ``max_clock_tree_path``
   * - ``stage2_checker_slow``
     - 240.9
     - 348.7
   * - ``stage2_checker_fast``
     - 171.6
     - 257.0

These include the 5% timing derates of the constraints, so they span wider
than the arrivals in the table above.

Divided clock and ``cfg_phase``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_clk`` is made inside the block by a clock gate whose enable toggles every
``clk`` cycle. It rises on every second rising edge of ``clk`` (1,778 ps) and
is high for half a ``clk`` period. It does not leave the block. The AXI4-Lite
slave runs on it, and its budget counts from the mean ``cfg_clk`` arrival in
the table above.

``cfg_phase`` is high in the ``clk`` cycle that ends on a rising edge of
``cfg_clk``. Run your AXI4-Lite master from ``clk`` with ``cfg_phase`` as its
enable, or align your own divider to it. While ``cfg_rst_n`` is asserted,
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
       two in release 1.1) and discards every beat of an earlier read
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

.. list-table:: Supply pins (third layout, commit b39637a)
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
sign-off analysis ran on the ``workload`` power at TT, 147.5 mW a block, which
counts 3 mW on top of each macro's Liberty power as its full-load figure.
Eight blocks therefore draw about 1.18 W.

.. list-table:: Static IR drop (third layout, sign-off run at commit 131ec0a)
   :header-rows: 1
   :widths: 14 30 28 28

   * - rail
     - block drop
     - worst place
     - left for the SoC grid
   * - ``VDD``
     - 6.76 mV (0.97%)
     - low fault queue register file
     - 7.24 mV (1.03%)
   * - ``VSS``
     - 7.56 mV (1.08%)
     - clock buffer ``clock_branch3_4`` at (21.5, 104.2) um
     - 6.44 mV (0.92%)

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
``clk`` too, and four lockup latches sit where a chain changes clock, two
each on chains 4 and 5. Each scan
flip-flop passes its inverted output along the chain, so a chain with an odd
count inverts.

.. list-table:: Scan chains (third layout, commit b39637a)
   :header-rows: 1
   :widths: 20 40 40

   * - chains
     - flip-flops
     - ``scan_out`` against ``scan_in``
   * - 0, 2
     - 3,042 each
     - not inverted
   * - 4
     - 3,044
     - not inverted
   * - 1, 3, 6, 7
     - 3,043 each
     - inverted
   * - 5
     - 3,041
     - inverted

The 24,341 flip-flops load in 3,044 shift cycles, or 30.4 us at 100 MHz. The
scan shift simulation passed on every chain of the final netlist of the third
layout (commit b39637a). It is two-state, without delays and with ``scan_en`` held high, so it checks neither
capture nor hold on the shift paths, and no test patterns exist yet.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/flow/views``. The LEF and both Liberty models are also committed in
``views/``. Netlist and SPEF are never committed, so build them with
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
own driver and load. With that ideal input edge some inputs need hold margin
from you (see `Estimates and open items`_). The SDC files source ``sdc.tcl``
of the ``signoff`` installation to place the port budgets on the mean register
arrival, so they read only where that file is present.

The models carry the block's own on-chip variation: each setup and hold arc
is the flat block's timing with the constraints' derates (0.95 early and
1.05 late, 0.90 and 1.10 on the SRAMs), and the clock-to-output and clock
tree arcs are scaled by the same derates. ``write_timing_model`` leaves every
derate out, so ``flow/views.tcl`` times each port in the flat block with and
without them and moves the arc by the difference. Give the block's cell a
derate of 1.0 at the top, so that it is not derated twice::

   set_timing_derate -early 1.0 -late 1.0 -cell_delay [get_lib_cells stage2_checker_slow/stage2_checker]

``make views-check`` holds 92 arcs of each model to the flat block's own
timing at the same corner, within 1% or 0.5 ps.

Release 1.1 changes no pin. Its abstract (``views/1.1/stage2_checker.lef``)
is byte for byte release 1.0's, since the ECO kept the outline, the pins and
their order and the supply mesh. Its Liberty models
(``views/1.1/stage2_checker_slow.lib`` and ``_fast.lib``) differ: the
``m_axi_ar*`` outputs now leave through one gate that selects between the
two address entries, and ``m_axi_arready`` and ``m_axi_rvalid`` reach new
logic, so their arcs move, and so do the arcs of other ports whose paths
the repair rounds resized. Take the 1.1 models with the 1.1 GDS
(``build/eco/flow/final.gds``) and netlist (``make eco eco-views``).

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

.. list-table:: Macro clock arrivals in ps (third layout, commit b39637a, ``make clock-report`` on the final extraction)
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
     - 285.9
     - 286.7 to 334.9
     - 298.2 to 300.6
     - -14.9
     - 201.7
     - 203.9 to 245.3
     - 212.5 to 215.1
     - -13.0
   * - ``g_owner[0]`` tag, ``clk``
     - 279.7
     - 286.7 to 334.9
     - 298.2 to 300.6
     - -23.9
     - 197.4
     - 203.9 to 245.3
     - 212.5 to 215.1
     - -18.9
   * - ``g_owner[1]`` record, ``clk``
     - 290.0
     - 285.2 to 335.6
     - 298.7 to 305.3
     - -15.0
     - 204.5
     - 204.5 to 245.3
     - 213.2 to 217.5
     - -15.3
   * - ``g_owner[1]`` tag, ``clk``
     - 291.1
     - 285.2 to 335.6
     - 298.3 to 305.3
     - -16.5
     - 206.1
     - 204.5 to 245.3
     - 212.8 to 217.5
     - -14.4
   * - ``g_owner[2]`` record, ``clk``
     - 285.3
     - 284.3 to 308.0
     - 305.8 to 308.6
     - -12.1
     - 200.6
     - 203.0 to 217.3
     - 216.5 to 218.3
     - -11.0
   * - ``g_owner[2]`` tag, ``clk``
     - 292.4
     - 284.3 to 309.4
     - 305.8 to 326.1
     - -5.8
     - 206.8
     - 203.0 to 222.2
     - 216.5 to 240.7
     - -5.9
   * - ``g_owner[3]`` record, ``clk``
     - 270.8
     - 284.5 to 308.1
     - 303.5 to 306.3
     - -27.9
     - 189.6
     - 202.6 to 215.0
     - 216.8 to 218.6
     - -20.0
   * - ``g_owner[3]`` tag, ``clk``
     - 288.0
     - 284.5 to 308.0
     - 301.4 to 306.3
     - -8.7
     - 198.9
     - 203.2 to 217.4
     - 215.5 to 218.6
     - -12.2
   * - ``g_tlb[0]`` descriptor, ``clk``
     - 288.4
     - 284.1 to 309.9
     - 286.6 to 296.0
     - -6.1
     - 199.4
     - 204.3 to 216.4
     - 204.9 to 211.7
     - -10.3
   * - ``g_tlb[0]`` tag, ``clk``
     - 285.9
     - 284.1 to 309.0
     - 286.6 to 300.6
     - -11.7
     - 197.9
     - 204.3 to 214.8
     - 204.9 to 211.7
     - -12.4
   * - ``g_tlb[1]`` descriptor, ``clk``
     - 277.2
     - 286.0 to 310.0
     - 290.0 to 307.0
     - -24.3
     - 195.7
     - 205.0 to 217.1
     - 208.3 to 216.8
     - -16.8
   * - ``g_tlb[1]`` tag, ``clk``
     - 275.0
     - 286.0 to 310.0
     - 290.0 to 309.7
     - -25.7
     - 194.3
     - 205.0 to 217.1
     - 208.3 to 216.8
     - -17.7
   * - ``g_tlb[2]`` descriptor, ``clk``
     - 288.5
     - 282.6 to 307.9
     - 283.4 to 294.9
     - -3.2
     - 198.9
     - 202.8 to 217.6
     - 201.5 to 209.8
     - -7.7
   * - ``g_tlb[2]`` tag, ``clk``
     - 285.5
     - 282.6 to 308.3
     - 283.4 to 300.9
     - -9.9
     - 196.6
     - 202.7 to 217.6
     - 201.5 to 209.8
     - -11.1
   * - ``g_tlb[3]`` descriptor, ``clk``
     - 273.9
     - 283.4 to 307.8
     - 284.4 to 292.3
     - -17.8
     - 193.7
     - 202.2 to 217.2
     - 202.3 to 208.5
     - -12.9
   * - ``g_tlb[3]`` tag, ``clk``
     - 291.2
     - 286.6 to 307.9
     - 284.4 to 313.2
     - -3.8
     - 202.8
     - 202.0 to 217.2
     - 202.3 to 218.1
     - -4.8
   * - ``u_fault_queue`` high, ``wclk``
     - 288.9
     - 300.6 to 329.3
     - 304.3 to 309.0
     - -21.1
     - 204.8
     - 212.5 to 232.6
     - 215.1 to 217.7
     - -15.3
   * - ``u_fault_queue`` high, ``rclk``
     - 287.6
     - 300.6 to 329.3
     - 304.3 to 309.0
     - -22.4
     - 203.5
     - 212.5 to 232.6
     - 215.1 to 217.7
     - -16.6
   * - ``u_fault_queue`` low, ``wclk``
     - 286.0
     - 299.3 to 329.9
     - 303.8 to 309.4
     - -24.5
     - 201.8
     - 212.5 to 233.2
     - 214.3 to 218.0
     - -19.3
   * - ``u_fault_queue`` low, ``rclk``
     - 285.8
     - 299.3 to 329.9
     - 303.8 to 309.4
     - -24.8
     - 201.6
     - 212.5 to 233.2
     - 214.3 to 218.0
     - -19.6
   * - ``u_walk_cache`` way 0, ``clk``
     - 285.0
     - 287.1 to 308.0
     - 292.5 to 297.0
     - -11.7
     - 197.4
     - 201.8 to 217.4
     - 203.9 to 208.3
     - -10.9
   * - ``u_walk_cache`` way 1, ``clk``
     - 284.8
     - 287.1 to 308.0
     - 292.5 to 297.0
     - -11.9
     - 197.2
     - 201.8 to 217.4
     - 203.9 to 208.3
     - -11.1

Drivers are the flip-flops that feed the macro's inputs, and receivers those
that take its outputs. Every macro clock pin meets the target at SS. The
``g_tlb[2]`` descriptor macro comes closest to late at -3.2 ps, and the
``g_owner[3]`` record macro is the earliest at -27.9 ps. These arrivals are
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
- Sign-off ran the DRC deck on 139 of the die's 693 windows, with the macros
  as black boxes by their LEF pins.
- The PDK has no LVS deck, so sign-off traced the metal to the cell pins
  instead of extracting devices. It has no antenna rules, so antennas were not
  checked.

The third layout meets every sign-off check and the clock limits: insertion
337.8 ps at SS against 350 ps, skew 67.0 ps at SS and 57.6 ps at FF against
80 ps (``make clock-report`` on the final extraction), hold +4.1 ps at FF and
setup +5.1 ps at SS (sign-off run at commit 131ec0a). No miss is open. The
hold margin at FF is small: leave the block's port budgets as they are.
