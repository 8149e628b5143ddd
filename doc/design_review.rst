Design review
=============

The plan was reviewed against the requirements before design work began, and
again later by a second reading. Each row gives a case that broke the plan, how
severe it is, what the design does about it, and the test or run that shows
it. R1 to R12 come from the first review and S1 to S6 from the second. A cover
marked *open* has not run yet. Every bench run named here passed with the RTL and bench of
commit ca1e2b5 (RTL unchanged since 164d5ad), the four-state simulation passed on that RTL, and the
placed timing comes from the first placement (commit 164d5ad), whose worst
paths of crossings 1, 2 and 3 had 136.7, 354.0 and 150.7 ps of slack at SS.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lookup that loses arbitration at crossing 2 or 3 must stay, but the
       lookup one cycle behind it is already on the macro outputs, which are
       not held, so one of them is lost.
     - high
     - Every crossing ends in a credit queue at the receiver, and a bank reads
       its macros only when its output queue has a free entry counting the
       read in flight.
     - bench run ``conflicts``; pipeline model
   * - R2
     - Cold start: sixteen misses take every context, further misses stall all
       banks, and no walk can fill its bank, so nothing moves.
     - high
     - Fills go to a fill buffer that the bank serves ahead of lookups; a
       miss without a context stalls only its own bank.
     - bench run ``miss_storm``; pipeline model
   * - R3
     - Both resets released together: the divider was held, so the
       configuration registers never saw a clock edge in reset.
     - high
     - The configuration reset owns the divider and forces the clock gate
       open, so ``cfg_clk`` follows ``clk`` during that reset.
     - bench runs ``cfg_reset`` and ``core_reset``; four-state simulation
   * - R4
     - A core reset with reads outstanding lets a new walk reuse an AXI ID
       and take the old beat.
     - high
     - The read master survives a core reset, discards every beat of a read
       issued before it, and holds new reads until they have all returned.
     - bench run ``core_reset``
   * - R5
     - An invalidation of a granule completes while a fetch of its line is
       still out, and the old answer arrives afterwards.
     - high
     - The engine closes the lanes and drains every lookup, walk and fill
       before it sweeps, and completes the handshake only after the sweep.
     - bench run ``inval``; message model
   * - R6
     - A forwarded lookup reaches crossing 3 in the same cycle as a hit of its
       lane, with one response register and no ready.
     - high
     - Each lane has a response queue per sender, including the walker's
       replay queue, and sends one response a cycle round robin.
     - bench runs ``conflicts`` and ``workload``
   * - R7
     - The south band as planned needs about 226 um against a 185 um die.
     - high
     - The walk cache moves beside the walker, the fault queue to the west;
       the south band holds only the ownership banks.
     - floorplan script and CI floorplan check
   * - R8
     - Crossing 2 with arbitration, grant fan-out and a hash comes to 876 to
       1,050 ps at SS.
     - high
     - The ownership bank is stored in the TLB descriptor, and the crossing
       carries only wire into a queue; arbitration is local to the receiver.
     - placed timing at SS, worst path of each crossing
   * - R9
     - Clock insertion to the far gated flip-flops comes to 340 to 376 ps
       against 350 ps.
     - medium
     - An M7 trunk with large buffers to a central root, and large clock
       gates.
     - insertion and skew script: 366.9 ps at SS on the clock-tree
       database, 17 ps over the limit (still open); skew 56.5 ps
   * - R10
     - An early macro clock at FF leaves about 0 ps of hold margin at macro
       inputs, and the write data is still a hold path.
     - medium
     - The macro clock offset is stated at SS, and about 6,400 hold cells are
       budgeted.
     - hold-cell area script (2.92% of cell area) and macro clock arrival
       report (1 to 32 ps early at SS, 2 to 22 ps at FF), on the
       clock-tree database
   * - R11
     - The cell area estimate leaves 0.1 um2 for each cell that is not a
       flip-flop.
     - low
     - The die is sized from the measured cell area at RTL freeze.
     - first synthesis, recorded in runs
   * - R12
     - Five faults in one cycle overflow the merge buffer while the queue is
       nearly empty, unlike the stated rule.
     - low
     - A record is dropped whenever the merge buffer is full, and every drop
       is counted.
     - bench run ``faults``
   * - S1
     - Every context holds a TLB walk whose lookup must be forwarded into
       ownership bank 0, which is full of ownership misses waiting for a
       context, so neither moves.
     - high
     - TLB misses never take the last free context, ownership fetches send
       their verdict straight to the lane's replay queue, and forwards have
       their own queue at each ownership bank.
     - bench run ``miss_storm``; pipeline model
   * - S2
     - After a warm reset the SRAMs keep old entries, and the first lookup hits
       a translation and a record of the previous boot.
     - high
     - After every release of ``rst_n`` the lanes and the invalidation port
       stay closed until a sweep has cleared every entry.
     - bench run ``core_reset``
   * - S3
     - A configuration reset alone returns the ownership table base to zero
       under a lookup whose walk is still running, which then fetches its
       line from the wrong table and caches it.
     - high
     - The walker keeps its own copy of the base and reloads it only while no
       lookup accepted with ``ENABLE`` set is in flight, so lookups answered
       disabled do not hold the copy at the reset value.
     - bench runs ``cfg_reset`` and ``config``
   * - S4
     - A configuration reset alone clears the AXI outstanding counts, and a
       later core reset then ends the discard phase early.
     - high
     - The read master is reset only while both resets are asserted.
     - bench run ``core_reset``
   * - S5
     - A stall of two cycles at a two-entry stage loses the third lookup.
     - high
     - The two-entry stages are replaced by output queues with a reservation
       that counts the read in flight.
     - bench run ``conflicts``; pipeline model
   * - S6
     - The crossing 2 budget leaves out the grant's way back to the sender.
     - medium
     - No grant returns: senders hold credits for their own queue at each
       receiver, returned a cycle after the pop.
     - placed timing at SS, worst path of crossing 2

Release 1.1 read master
-----------------------

The two-entry read master of release 1.1 was reviewed against the
requirements and the changed plan alone, by working the cases below through
the plan cycle by cycle. E1 to E7 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Misses stream with ``arready`` high. The synchronized core reset rises
       while the walker still presents a read, which the plan's wording lets
       the master take after the discard was marked, so its beat could answer
       a new walk with the same ID.
     - high
     - None needed in the design: ``rd_req_ready`` is low in every cycle in
       which the core reset is asserted, and the discard window counts every
       read taken before. The plan and the interface now state this.
     - bench run ``core_reset``
   * - E2
     - Each context has one read in flight, so at a fabric latency of L
       cycles the sustained rate is at most 8 / (L + 3) reads a cycle (the
       testbench measured 8 / (L + 10)), and the gain over release 1.0
       vanishes at longer latencies (L of 6 or more, as measured).
     - medium
     - The plan states the peak rate and that bound, and the miss-heavy window
       that measures the figure uses a short latency.
     - bench run ``miss_storm``, figure ``reads_per_kcycle``
   * - E3
     - The path from the entries to the address pins was not budgeted: a
       pointer with 55 loads, a multiplexer and an AND gate after the
       registers, against the output budget of 480 ps.
     - medium
     - Two presence flags and ``arvalid`` are registers of their own, so each
       address pin sees one AND-OR gate after the registers.
     - ECO sign-off timing of the ``m_axi_ar*`` outputs at SS
   * - E4
     - The AXI section said that a request is taken whenever an entry is
       free, which contradicts the reset table during a discard window.
     - low
     - The AXI section names the exception.
     - bench run ``core_reset``
   * - E5
     - The plan gave 54 registers for the entries, where each entry has 49.
     - low
     - Corrected.
     - none needed
   * - E6
     - Both resets together during traffic drop ``arvalid`` without a
       handshake and clear the count of reads in flight, as in release 1.0.
     - low
     - None: unchanged from release 1.0. The integration notes ask for both
       resets together only while the fabric's read port is idle or in reset.
     - none (documented)
   * - E7
     - The plan did not say how the new registers join the clock tree and
       the scan chains.
     - low
     - The plan's read master ECO section gives both.
     - ``make clock-report`` and the scan shift simulation on the ECO layout

Crossbar storage
----------------

The plan's section on crossbar storage was reviewed against the requirements
and the plan alone, by working these cases through it cycle by cycle: one TLB
bank streaming into one ownership bank for 512 cycles, every TLB bank sending
to the next ownership bank, the mapping changing after warm-up with and
without an idle cycle, all lanes on one bank, the response side with every
queue full, a core reset with the crossbars full, an invalidation against a
waiting check, the 8-cycle hit, and walks ending while the lanes hammer one
ownership bank. A1 to A6 are its findings. Every other case passed. No
release was built from the section, so a cover names the sketch in ``area/``
where one exists.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - One lane sends a hit to ownership bank A and then three hits to bank
       B, back to back. A's single response takes the shared entry at the
       lane, which is taken back in the cycle of B's first send, so it is
       not free then and not lent. At B's second send B's credit wire
       carries a returned credit, so B's third response leaves a cycle late
       and takes 9 cycles. A mapping change without an idle cycle fails the
       same way.
     - high
     - The shared entry is also lent in the cycle it is taken back.
     - the sketch's ``credit_pool.v``; no bench case drives this cycle
   * - A2
     - The lend and take-back decisions use the senders' valid signals in the
       cycle they cross the die, which the credit rules did not mention or
       budget.
     - medium
     - The plan states that these decisions sit at the end of the crossing,
       like the receiver's arbitration, and end in the credit register, so no
       signal goes out and back in one cycle.
     - none: the sketch was not placed
   * - A3
     - The ownership bank knows a response's lane two cycles before it sends
       it, so a credit asked for when it takes the check would arrive in
       time. A pool of such credits at each lane needs fewer entries, and by
       flip-flops alone the die cut could approach 3.4%.
     - medium
     - The plan explains why the pool does not serve. A credit taken that way
       stays bound while its response waits behind an ownership miss in the
       bank's output queue (up to three a bank), and another bank's hits into
       the lane then take more than 8 cycles. A pool that prevents this
       needs more entries than two per sender and a shared one.
     - plan, section on crossbar storage
   * - A4
     - The plan said that of two senders streaming into one receiver, the one
       without the shared entry gets two transfers in three cycles. The
       receiver pops one entry a cycle in round robin, so each gets one in
       two.
     - low
     - Corrected.
     - none needed
   * - A5
     - The plan did not say how the arbiters of crossings 1 and 2 choose, and
       the argument that nothing deadlocks depends on it. A fixed order at
       crossing 2 that favours the TLB banks would hold the walker's forwards
       at a busy ownership bank until every context is taken.
     - low
     - The plan states round robin at every crossing, which is what the RTL
       has.
     - bench run ``conflicts``
   * - A6
     - The floorplan section gave the core width as 205.26 um, where the
       equation gives 205.31 um.
     - low
     - Corrected. The 3,802 sites and 1,222 rows and the outline are
       unchanged.
     - none needed
