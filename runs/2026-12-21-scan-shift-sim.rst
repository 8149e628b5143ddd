Scan shift simulation after the clock tree
==========================================

The first runs below used Icarus and did not finish. The script now uses
Verilator, and a complete run on the first routed layout is described at the
end.

``make scan-sim`` (``scripts/scan_shift_sim.sh``) writes the Verilog netlist
of the latest stage database from scan stitching on and simulates it in
shift mode in Icarus, with ``scan_en`` high, both resets released and
``clk`` at 10 ns. The cell models are built at run time in
``build/scan_sim/``. The L and SL cells are renamed copies of the kit's RVT
models, every clock gate takes the project's ICG model, and each flip-flop
and latch output gets 10 ps so that the zero-delay clock tree cannot race the
chain. The script learns each chain's length and inversion from a single 1
pushed into the unknown chains, then shifts twice the longest chain of
pseudo-random bits through all eight and compares every bit that leaves.

Result
------

The database was ``build/flow/cts.odb`` as written at 18:23 (23,731 scan
flip-flops and six lockup latches). Every chain traced, with lengths that
add up to the netlist's scan flip-flops::

   scan_shift: chain 0 is 2966 flip-flops long, not inverting
   scan_shift: chain 2 is 2967 flip-flops long, inverting
   scan_shift: shifting 5934 pseudo-random bits through every chain

.. list-table::
   :header-rows: 1

   * - chain
     - flip-flops
     - inverting
     - lockup latches (stitch report)
   * - 0, 1, 5, 6
     - 2,966
     - no
     - 0
   * - 3
     - 2,966
     - no
     - 2
   * - 2, 4
     - 2,967
     - yes
     - 2
   * - 7
     - 2,967
     - yes
     - 0

The lengths agree with the flow's stitch report
(``build/flow/reports/scan_chains.txt``), which the simulation does not read,
so the chains cross between ``clk`` and ``cfg_clk`` through their lockup
latches without a lost or doubled bit.

The run is not complete. The simulation needs 11,869 cycles. The flush and
the first 3,000 cycles of the pattern took about 12 minutes, but once the
random bits fill the chains every cycle switches the functional logic behind
half of the flip-flops, and Icarus slowed to several minutes per 1,000
cycles. At cycle 7,000 no bit had come out wrong, which covers the flush's
zeros and the first 1,060 pseudo-random bits of each chain. The
closing line ``scan_shift: N passed, M failed`` was not reached. A complete
run needs a faster simulator or a shorter pattern than twice the chain.

Two first attempts failed for reasons in the bench, not the design. The
netlist names buffers after the nets they drive (1,967 of them here), which
Icarus refuses, so the script renames those instances. The first bench also
left ``scan_in`` at 0 before the 1, which made every chain read one
flip-flop short and with the wrong inversion, so ``scan_in`` now starts
unknown.

Deliberate failure
------------------

``SCAN_BREAK=1`` swaps the SI connections of the first and last scan
flip-flops in the netlist (``g_lane[0].u_lane_port.head_q[0]`` and
``u_walker.write_allowed_q[7]``) in a scratch copy under
``build/scan_sim/break/``. It ran on ``cts.odb`` as rewritten at 18:35. The
flush read two chains wrong, and chain 0 failed at the first pseudo-random
bits that reached it::

   scan_shift: chain 0 is 1686 flip-flops long, not inverting
   scan_shift: chain 7 is 4247 flip-flops long, inverting
   scan_shift: chain 0 bit 4251 is 0, expected 1
   scan_shift: chain 0 bit 4252 is 1, expected 0

That run was stopped at cycle 6,000 of 16,988, before its closing line.

Not checked
-----------

Capture, the routed and final databases (not built yet), and timing. The
simulation has no delays, so hold on the shift paths is left to the timing
sign-off.

Verilator run on the first routed layout
----------------------------------------

The script now builds the cell models with Yosys ``read_liberty`` from the
SS Liberty files of each threshold voltage that the netlist uses, gives every
clock gate a renamed copy of the project's ICG model, and compiles with
Verilator (``--binary --timing``, one simulation thread). Verilator has no
unknown values, so the testbench no longer times a single 1. It drives the
pseudo-random stream from the first cycle and finds each chain's length and
inversion by matching the last 56 bits seen at ``scan_out`` against the
windows driven into ``scan_in``, true and inverted, then checks twice the
longest chain's length in more bits.

On ``build/snap_c3a5/final.odb``, a copy of the first routed layout (commit
c3a53da), the run passed in 274 s, nearly all of it compilation::

   scan_shift: chains hold 23731 flip-flops in all
   scan_shift: 8 passed, 0 failed
   scan_shift: pass the chains hold all 23731 scan flip-flops
   scan_shift: 9 passed, 0 failed

The lengths and inversions equal those of the clock-tree run above. With
``SCAN_BREAK=1`` the same database failed as it should, in 248 s::

   scan_shift: FAIL chain 0, the bits from scan_in were not seen at scan_out in 23747 cycles
   scan_shift: FAIL chain 7, the bits from scan_in were not seen at scan_out in 23747 cycles
   scan_shift: FAIL the chains hold 17798 flip-flops, the netlist has 23731
   scan_shift: 6 passed, 3 failed

The simulation is two-state and without delays, and ``scan_en`` is tied
high, so an unknown ``SI``, capture and hold on the shift paths are not
checked here. The testbench now needs Verilator, since Icarus does not take
its associative array.
