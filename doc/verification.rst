Verification
============

The block is verified by one self-checking testbench, ``stage2_checker_tb``,
which instantiates ``stage2_checker`` as ``dut`` and drives every port as the
IOMMU, the hypervisor and the memory fabric would. It was written from the
Interface page and the Design plan alone. Every response, fault record, AXI
read and register value is compared with a behavioural reference model, so a
run either ends with ``BENCH PASS`` or stops at the first difference with
``BENCH FAIL`` and the cycle, lane, tag, and the expected and seen values.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``tb/reference_model.sv``
     - package ``reference_model``: the memory image, read errors by address,
       the ownership table base, and the expected response and fault record
       of a lookup
   * - ``tests/cases/stage2_tables.sv``
     - package ``stage2_tables``: builds the stage-2 tables of eight virtual
       machines and the ownership table, with lookups of every outcome
   * - ``tb/axi_memory.sv``
     - AXI4 read slave with random latency, out-of-order beats across IDs,
       backpressure on ``arready``, injected errors and protocol checks
   * - ``tb/stage2_checker_tb.sv``
     - the top: clock, resets, lane drivers and response checkers, fault
       stream checker, invalidation driver, AXI4-Lite master, watchdog and
       the nine runs

The model follows the Interface page: the four-level walk with blocks at
levels 1 and 2, translation faults at each level, the permission check, the
ownership check, the disabled verdict, and external aborts from SLVERR, DECERR
or a beat without ``rlast`` on a descriptor or line read. It knows nothing of
the caches. A lookup's answer is computed when it is accepted. When the bench
changes the tables, it does so only under an invalidation that covers the
change, as a hypervisor must, and a lookup in flight at that moment may then be
answered from the tables before or after the change. A lookup accepted after
the invalidation completes must see the new tables.

How the checks work
-------------------

The checks below apply in every cycle once the power-up reset has acted.

- Every accepted lookup is answered exactly once with the model's response,
  and no response arrives for a tag that is not outstanding.
- Fault records must match the records of answered lookups. A record may
  come out before its response. When the stream has drained, ``FAULT_DROPS``
  must equal the number of expected records never seen, and ``OVERFLOW`` must
  be set exactly when that number is not zero.
- Data outputs are zero while their valid is low: ``lane_rsp_data``,
  ``fault_data``, every AXI4 read address field, ``s_axil_rdata``,
  ``s_axil_rresp`` and ``s_axil_bresp``.
- Valid and data hold until the handshake on the fault stream, the AXI4 read
  address channel and the AXI4-Lite B and R channels. ``awready`` equals
  ``wready``, and each ready rises in exactly the second ``cfg_clk`` cycle of
  its valids (both ``awvalid`` and ``wvalid`` for a write), since the bench
  always takes the previous response first.
- AXI4 reads have ``arlen`` 0, ``arburst`` INCR, ``arcache`` 0011, ``arprot``
  011, ``arsize`` 3 on an 8-byte aligned address or 4 on a 16-byte aligned
  address, an ID below ``WALKS`` as read from the register, and no ID in use.
  ``rready`` is always high.
- ``cfg_phase`` alternates, except while ``cfg_rst_n`` is asserted, when it is
  high.
- ``lane_req_ready`` is low on every lane from the third cycle after
  ``inval_valid`` rises until the cycle after the handshake, and stays low
  after a start-up sweep while a command waits.
- ``inval_ready`` is high only to complete a command, only once per command,
  and only after every lookup accepted before it has been answered.

The AXI4-Lite master runs on the ``clk`` edges that follow a cycle with
``cfg_phase`` high, which are the ``cfg_clk`` rising edges. The constraints
rest on the same behaviour: they time the port from ``clk`` as two-cycle
paths with the hold check at the launching edge. That is true when the
SoC's master changes and samples the port only at those edges, which the
Integration notes ask of it, and when only ``cfg_clk`` registers meet the port
inside the block. ``make check-axil-paths`` (a CI step) checks the second half
on the synthesized netlist: no AXI4-Lite input reaches a ``clk`` register or an
output, and no ``clk`` register reaches an AXI4-Lite output. It failed as it
should on a copy of the netlist with one configuration register moved onto
``clk``.

The bench allows the block a few cycles where the Interface page states a
condition that a registered design reaches a little later:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - condition
     - allowance
   * - ports closed after a reset is asserted (ready low, no response, no
       fault record, ``cfg_phase`` high)
     - from the fifth edge after the assertion; lookups accepted before then
       may be lost
   * - ``ENABLE`` seen by the lanes after a write to ``CONTROL`` or a
       configuration reset
     - a lookup accepted in between may be answered either way
   * - ``cfg_phase`` alternating after ``cfg_rst_n`` is released
     - within six cycles
   * - an AXI4-Lite access presented during a configuration reset
     - taken within 12 cycles of the release
   * - lanes opening against ``STATUS`` bit 0
     - no lane is ready more than 4 cycles before a read of ``STATUS`` that
       returned 0, and lanes are ready within 8 cycles of a read that
       returned 1

A start-up sweep and the sweep of a command must each take at least 400
cycles, since 256 indices at one step every second cycle cannot take less.

In ``workload``, the conflict-free window must reach 4,000 responses per 1,000
cycles with no hit slower than 8 cycles, or the run fails after printing its
figures.

Runs
----

Each run is selected by a ``+test`` plusarg, starts with both resets asserted
for 16 cycles, waits for ``STATUS`` bit 0, reads ``WALKS``, and ends with
``BENCH PASS``, the line ``FIGURE cycles N`` before it. Stage-2 table pages and
host pages are spread over every address bit, and the fields that the block
must ignore carry random values: request bits 11:0, 103:102 and 127:112,
descriptor bits 63:48 and 11:2 (but 7:6 of a final descriptor), the address
bits below a block's size, and record bits 31:18.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - run
     - what it does and checks
     - covers
   * - ``workload``
     - Warms the caches with 32 pages a lane, each lane on its own TLB bank
       and ownership bank, then sends 512 hits a lane back to back and prints
       ``FIGURE lookups_per_kcycle`` and ``FIGURE hit_latency_cycles``. Then
       about 3,000 cycles of mixed traffic: hits, misses, every fault and
       abort, random gaps and fault backpressure, with an invalidation by
       guest range and one by host granule, each after a table change. It
       gives the activity for power.
     - R6
   * - ``walks``
     - First counts the reads of single lookups: a cold walk reads four
       descriptors and a line, a hit reads nothing, a walk in a 2 MB region
       already walked reads one descriptor (from either way of a walk cache
       set), a record in a cached line needs no line read, a 2 MB block reads
       three descriptors. Then every outcome
       of the Interface page (blocks at levels 1 and 2, translation faults at
       each level, a level-0 block, a level-3 block, permission faults,
       ownership faults of each kind, and SLVERR, DECERR or a missing
       ``rlast``, chosen at random, on descriptors of each level and on
       lines) for two VMs, three times in
       random order, with read data delayed up to 80 cycles, out of order,
       and held for 150 cycles once. Last, one page in all four lanes at once.
     -
   * - ``miss_storm``
     - Cold start with every lane streaming new pages while read data is
       held: exactly ``WALKS`` - 1 reads must be outstanding and ``STATUS``
       must count as many busy contexts, since TLB walks leave one context
       free. Then TLB walks from banks 1 to 3 whose pages map to ownership
       bank 0 fill those contexts while hits from bank 0 miss in ownership
       bank 0, so an ownership fetch takes the last context: ``WALKS`` reads
       and busy contexts. Every lookup must then be answered, and the same
       pages looked up again must hit what the walks filled.
     - R2, S1
   * - ``conflicts``
     - All lanes to TLB bank 0; all lanes to ownership bank 0; TLB banks 0 to
       2 to ownership bank 3, which stalls each bank two cycles in three; many
       responses to lane 0 from delayed hits and replayed misses while lanes
       1 to 3 flood TLB bank 0; lane 0 saturated with hits while its misses
       return. In each lane, a translation fault walks while the lane's own
       ownership bank answers a hit every cycle. Counted from the walk's last
       AXI read, the walker's response must leave at most one cycle later
       than with the lane quiet, because round robin puts source 4 right
       after the bank.
     - R1, R6, S5
   * - ``inval``
     - Each kind of command against lookups in flight, with a walk, an
       ownership fetch or a fill outstanding: by VMID with a leaf changed,
       by guest range with a new level-3 table for a 2 MB region, by guest
       range with an unaligned page number, by host granule while the
       granule's line is being fetched and its owner changes, and all, with
       both tables changed and after moving the ownership table. After each
       command, read counts show what it removed and what it kept: entries of
       another VMID, of pages outside the range, and lines outside the
       granule range must still hit.
     - R5
   * - ``faults``
     - Ownership faults from all four banks every cycle and walker faults
       between them. With ``fault_ready`` low, exactly 74 records are kept
       (64 in the register files, the output register and its spare, and 8
       in the merge buffer, as the Design plan gives them), in order per
       bank, and the rest are counted. Then the write-1-to-clear of ``FAULT_STATUS``
       with other data and strobes, a burst with ``fault_ready`` high that
       must still drop records, ownership and permission faults from every
       TLB bank and from the walker into every ownership bank, and random
       backpressure.
     - R12
   * - ``core_reset``
     - Fills the fault queue past overflow, then asserts ``rst_n`` alone in
       mid-traffic with reads outstanding and their data held past the
       reset. During the reset the configuration port keeps working,
       ``STATUS``, ``OVERFLOW`` and ``FAULT_DROPS`` read zero, and the tables
       change, including entries at TLB set 63, walk cache set 255 and
       ownership line 255. After release the lanes stay closed until
       ``STATUS`` bit 0, a lookup held valid is taken in the first open
       cycle, no read may start before every old beat has returned, and every
       lookup must see the new tables. Then ``cfg_rst_n`` is pulsed with a
       read outstanding and ``rst_n`` before its data returns, and an
       invalidation is presented during a core reset.
     - R3, R4, S2, S4
   * - ``cfg_reset``
     - Asserts ``cfg_rst_n`` alone in mid-traffic while a walk waits for its
       data: lookups accepted before finish normally, including that walk,
       whose ownership fetch must use the old base; later lookups are
       answered disabled. A write waiting for its response is abandoned, the
       AXI4-Lite ready signals stay low, and a read and a write presented
       during the reset are taken just after it. Then the block is enabled
       again and checked. Last, ``cfg_rst_n`` is asserted alone with the lanes
       idle inside the reset, lookups arrive on every lane in every cycle from
       before its release, and ``OWNER_BASE`` and ``ENABLE`` are written again:
       the lookups accepted after ``ENABLE`` must be checked against the
       written table.
     - R3, S3
   * - ``config``
     - Every register's reset value, read and write, byte strobes, read-zero
       fields, read-only registers (ignored with OKAY), address bits 1:0
       ignored, SLVERR with zero data on unlisted addresses (including
       aliases of listed ones), a read and a write in one cycle, a write whose
       data comes after its address, slow B and R handshakes, ``STATUS`` with
       four walks busy and during a command (0x2), ``WALKS`` (8), lookups
       disabled and enabled, and ``ENABLE`` cleared with lookups in flight.
       The power-up sequence runs with lookups on every lane in every cycle:
       ``OWNER_BASE`` and then ``CONTROL`` are written while lookups answered
       disabled keep arriving, and the lookups accepted after ``ENABLE`` must
       be checked against the written table.
     - S3

Running
-------

Once the sign-off configuration lists the bench, you run every run with::

    make bench-source
    signoff run signoff/stage2_checker.toml --only design,bench --out build/signoff_bench

The bench is the testbench in ``tb/`` with the read master's patch
(``eco/testbench.patch``) applied; ``make bench-source`` writes that copy to
``build/bench/tb``. To build and run the bench yourself, use Verilator from the
repository root::

    make bench-source
    verilator --binary --timing -Wno-fatal -j 4 --top-module stage2_checker_tb \
        --Mdir build/bench/obj tb/macros/*.v rtl/*.v tb/reference_model.sv \
        tests/cases/stage2_tables.sv build/bench/tb/axi_memory.sv \
        build/bench/tb/stage2_checker_tb.sv
    build/bench/obj/Vstage2_checker_tb +test=workload +period_ns=0.889

The sign-off runs are the nine tests and three of them again with other
random stimuli:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - plusargs
     - run
   * - ``+test=workload``
     - the workload, whose activity gives power
   * - ``+test=walks``, ``+test=miss_storm``, ``+test=conflicts``,
       ``+test=inval``, ``+test=faults``, ``+test=core_reset``,
       ``+test=cfg_reset``, ``+test=config``
     - the other eight tests
   * - ``+test=walks +seed=2``, ``+test=inval +seed=3``,
       ``+test=conflicts +seed=4``
     - the three most random tests with the random generator seeded again

Sign-off measures coverage over these runs: 100% of lines and 99.7% of
branches in the sign-off run on the second routed layout, against a bar of
90% for each. CI runs the coverage check with the bench and the mutants on
every change (``make check``).

``+seed=N`` seeds the random generator at the start of a run. Two more
plusargs help when you look into a failure: ``+trace`` prints every lookup,
response and AXI read, and ``+quiet_fields`` leaves the ignored fields of
requests, descriptors and records at zero. Each run takes well under a second
on RTL and on the synthesized netlist.

What is not checked
-------------------

- The order of fault records from different sources, other than the order
  within one ownership bank in ``faults``, because the cycle in which a record
  arises is not visible at the ports.
- Which lookup a lane answers first when several are ready, apart from a
  walk's response among one bank's hits in ``conflicts``, and the cycle in
  which a replayed response waits 16 cycles and drops ``lane_req_ready``.
- ``FAULT_DROPS`` saturating at 0xFFFF_FFFF, which takes too long to reach.
- ``scan_out`` and scan shift, which are covered by the scan simulation
  (``make scan-sim``).
- Hit latency outside the conflict-free window, which is only printed.
- A second AXI4-Lite transfer of one direction presented before the previous
  response is taken, because the bench master waits for each response.
