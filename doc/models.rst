Protocol models
===============

Invalidation against outstanding lookups, walks and fills is the coherence
protocol of the block, and the bank pipelines read the caches in one cycle
and write them in another. Two Murphi models in ``model/`` check that
protocol with the explicit-state model checker rumur (Debian package
``rumur``). The message model follows lookups, walks, fills and an
invalidation as messages between the units. The pipeline model steps one TLB
bank and one ownership bank cycle by cycle, with the credits, fill buffers and
walk contexts of :doc:`plan`. Both are sized at the smallest point where
requests collide.

Running the models
------------------

``make model`` at the top, or ``make -C model``, generates each verifier with
rumur, compiles it with ``cc -O2 -mcx16`` and runs it on 4 threads. The target
fails when a model reports an error, leaves a ``cover`` unreached, or has no
result within 300 s. Output goes to ``build/model/``, one log per model.
``make -C model faults`` builds each model once for every deliberate fault
(below) and passes only if rumur finds each fault with the expected message.
Neither target is part of CI.

Each model has a constant ``BUG`` near its top. It is 0 in the committed
files, and the ``faults`` target sets it in a copy under ``build/model/``.

Message model
-------------

``model/messages.m`` has a rule for every message that a unit can take, and a
unit that receives a message its state does not expect raises an error
(read data for an idle AXI ID or for another request, a response for a tag
that is not outstanding, a hit on a cache entry left from before a reset).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - in the model
   * - lanes
     - 2, one lookup outstanding each
   * - banks
     - 1 TLB bank, 1 ownership bank, each with input queue, output queue and
       fill buffer
   * - walker
     - 2 contexts, TLB-miss and ownership-miss queues, the walk cache and its
       fill, the AXI read master with ID equal to the context
   * - tables
     - 1 guest VM, 1 IPA page, 2 leaf tables, 2 host granules owned by 2 VMs
   * - walk
     - one read for the levels above the leaf, whose level-2 descriptor the
       walk cache keeps, then the leaf read; a walk cache hit skips the first
   * - hypervisor
     - one table change (remap the page, point the level-2 descriptor at the
       other leaf table, or give a granule to the other VM), followed by the
       invalidation that covers it
   * - reset
     - one core reset alone, at any point
   * - queues
     - one entry each

The memory changes only by the hypervisor, and each change is followed by its
invalidation request. Every table version is kept, and a lookup records how
many invalidations had completed when it was accepted. Its answer must equal
a table in force at that time or later, so an answer from before the last
completed invalidation is reported as stale.

The model checks:

- ownership and data: every answer equals a table in force since the lookup
  was accepted, and no lookup accepted after an invalidation completes
  returns a removed translation or record;
- order: each outstanding lookup is held in exactly one queue or context, and
  a response for a tag that is not outstanding is an error;
- deadlock: a state with no rule enabled is an error (the idle block can
  always accept a lookup), and from every state a state is reachable in which
  every lookup has been answered, every context is free, every fill is
  written and the invalidation has completed (rumur ``liveness``);
- the walker never holds walks in every context.

Because the model starts in the state after a power-up sweep, which is also
the state after a reset at the very start, every state reachable before the
reset is reachable after it too. The liveness check therefore cannot pass by
way of the reset.

It leaves out:

- external aborts by default. ``ABORTS`` adds a read error on every beat
  (5,580,069 states, 217 s, no error). An abort leaves by the same route as
  a translation fault.
- wider invalidations than needed. Each change is paired with the narrowest
  kind that covers it, because a wider kind removes a superset. ``WIDE`` adds
  the others (2,998,068 states, 138 s, no error).
- a second page, a second guest VM, a third context and a second change.
  With two pages the model has 23.5 million states and the liveness check
  does not finish in 600 s. With three contexts the run had passed 19 million
  states when it was stopped at 300 s.
- the configuration domain (reset of ``cfg_rst_n``, ``ENABLE``, the
  ownership table base and its core copy), access permissions, fault records
  and cache capacity (no entry is evicted).

Pipeline model
--------------

``model/pipeline.m`` has one rule, a clock cycle. Its inputs are the request
of each lane (a page or none) and the set of walk contexts whose AXI beat
returns in that cycle. Every unit decides from the registers of the cycle
before, so a credit, a pop or a fill takes effect one edge later, as in the
plan.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - in the model
   * - lanes
     - 2, with 3 lookups (two on lane 0, one on lane 1), a skid register of
       2 entries, one response queue from the ownership bank and one from the
       walker, round robin, no ready
   * - crossing 1
     - lane-side arbiter, round robin, with credits for the TLB bank input
       queue
   * - TLB bank
     - input queue, fill buffer, 1 set of 2 ways, fill read and write in two
       cycles, the macro read stage, output queue with its reservation
   * - ownership bank
     - input queues from the TLB bank and from the walker, round robin, fill
       buffer written in one cycle, 1 line, read stage, output queue with its
       reservation
   * - walker
     - 2 contexts with one kept for ownership fetches, TLB-miss and
       ownership-miss queues, credits for both fill buffers, the walker queue
       and both lanes' walker response queues
   * - tables
     - 2 pages in the one TLB set, 2 granules in the one ownership line
   * - queues
     - one entry each, except the skid register; every credit returns in the
       cycle after its pop and can be spent in the cycle after that

The model checks:

- no lookup is lost or duplicated: each is held in exactly one place, and
  each response is for an outstanding tag and carries the right page and
  verdict;
- no queue overflows: a push into a full queue is an error, and for every
  queue the sender's credits, the credit on its way back and the entries
  present add up to the depth;
- the output reservation: credits, the read in the macros and the entries of
  each bank's output queue add up to its depth;
- a fill and a lookup of one set in the same cycle: no two TLB ways hold one
  page, every cached entry matches the tables, and the lookup's answer is
  checked like any other;
- drain with every context busy: from every state a state is reachable in
  which every lookup has been answered and every context is free, and no
  state leads only back to itself.

Its ``cover`` statements show that both contexts are busy together, that a
lookup misses while the fill of its page waits in the fill buffer (and walks
again), that a lookup hits in the cycle after the fill of its page, that a
page is walked again while its fill waits, and that an output queue head waits
for a credit while the input queue is full.

It leaves out:

- invalidation, sweeps and reset, which are in the message model;
- the walk cache and the walk levels. A walk is one wait of any length for its
  beat, so walk cache hits and misses are among the latencies covered.
- deeper queues. With input and output queues of two entries the model has
  1,093,951 states and passes in 124 s, but three lookups can no longer fill
  an output queue, so that cover is not reached. Two lookups on each lane did
  not finish in 600 s.
- more than one bank of each kind, and permissions, faults and aborts.
- the third port cycle of a TLB fill. The model reads the set and writes it
  back in two cycles, while the RTL reads it twice and writes in the third,
  with lookups waiting for all three.

The case that the context reservation guards against needs five lookups in
flight: two walks waiting to forward, and one lookup each in the walker queue,
the ownership output queue and the ownership-miss queue. The model has three,
so it shows that every state with both contexts busy drains, but it cannot
show the deadlock that a walk in the last context would cause. That argument
is in :doc:`plan`, "No deadlock".

Results
-------

Both runs used 4 threads of the development machine.

.. list-table::
   :header-rows: 1
   :widths: 20 20 14 46

   * - model
     - states
     - time
     - result
   * - messages
     - 1,413,269
     - 51 s
     - no error, 4 covers reached
   * - pipeline
     - 926,449
     - 102 s
     - no error, 5 covers reached

The times are for the check alone. Generating and compiling the pipeline
verifier takes about 2 minutes more, most of it in the compiler.

Neither model found a counterexample in the protocol as decided.

Release 1.1 read master
-----------------------

Release 1.1 gives the read master a second address entry, so that the walker
can send a read in every cycle. Each context still has at most one read in
flight, reads of different contexts may still return in any order, and a
core reset still discards every read taken before it, so neither model
changed for release 1.1. Both were run again on the release 1.1 tree
(commit 1aec121, rumur 2025.02.02, 4 threads): ``make model`` passed with the
same state counts as in the table above (1,413,269 and 926,449 states, in 45 s
and 88 s) and the same covers reached, and ``make -C model faults`` found all
six deliberate faults below. The message model takes
a read as issued on its context's ID when the walker sends it, with no
address channel in between, and the pipeline model has no AXI read port, so
neither sees the address entries. The patched testbench's ``core_reset`` run
covers both entries held at a core reset.

Deliberate faults
-----------------

Each fault below is a ``BUG`` value. rumur finds every one of them, and its
trace shows the rule that the protocol needs. The traces are in
``build/model/*-bug*.log`` after ``make -C model faults``. The search runs on
4 threads, so another run can report a different trace of the same fault,
and the lengths in the table are those of one run.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - fault
     - change
     - error
     - rule it confirms
   * - messages 1
     - the invalidation completes without waiting for the drain
     - stale answer after an invalidation completed (25 steps)
     - sweep only after every lookup has responded, every context is free and
       every fill buffer is empty
   * - messages 2
     - the walker issues reads right after a core reset
     - read data for another request (18 steps)
     - after a core reset the read master discards old beats and no read
       starts until they have all returned
   * - messages 3
     - the lanes open before the start-up sweep
     - TLB hit on contents from before reset (2 steps)
     - lanes and invalidation port stay closed until the sweep after reset
   * - messages 4
     - the drain does not wait for a walk cache fill
     - stale answer after an invalidation completed (76 steps)
     - a walk cache fill still to be written keeps the walker from idle
   * - pipeline 1
     - a bank reads its macros without reserving an output entry
     - queue overflow (26 cycles)
     - a bank reads only when its output credits, which count the read in
       the macros, are not zero
   * - pipeline 2
     - a TLB fill ignores the way that already holds its page
     - no two TLB ways hold one page (14 cycles)
     - a fill replaces the way with the same VMID and page before any other

Messages 1. A lookup of one lane misses and its walk reads the level-2
descriptor. The hypervisor points that descriptor at the other leaf table and
asks for an invalidation by VMID. The walk's leaf read returns the old leaf
table's descriptor, and the walk puts its fill into the TLB fill buffer. The
engine sweeps and completes at once. The other lane then looks up the same
page, the TLB bank writes the old fill, and the new lookup gets the old
translation. (The lanes are symmetric in the model, so a trace may name
either one first.)

Messages 2. A walk has its leaf read outstanding on context 0 when the core
reset comes. After the start-up sweep a new lookup starts a walk on context 0
and issues its first read. The old leaf beat returns with ID 0 and is taken as
the answer to the new read.

Messages 3. With the lanes open during the start-up sweep, the first lookup
after power-up reads a TLB entry that the sweep has not yet cleared.

Messages 4. A walk reads the level-2 descriptor before the hypervisor changes
it, and its walk cache fill is still waiting when the engine finds every
context free and every fill buffer empty. The engine sweeps and completes. The
walk cache fill is then written, and the next lookup's walk starts from the
old level-2 descriptor and returns the old translation.

Pipeline 1. The ownership bank's only output entry holds a hit for lane 0,
whose response-queue credit is still on its way back. The bank reads the next
lookup anyway, and when that read reaches the output queue the hit has not
left, so the push overflows.

Pipeline 2. Two lookups of page 0 miss one after the other. The second walk
starts while the first walk's fill is being written, and that fill takes
way 0. The second fill skips the match and takes the free way 1, so both ways
hold page 0. In longer traces it takes the victim way instead, with the same
result.

Decisions taken in the models
-----------------------------

- A walk cache fill is a posted write like the fill buffers. The drain must
  count it, or an invalidation completes before the fill is written (messages
  fault 4).
- A lookup accepted after a table change but before the invalidation's
  handshake may see either table. The models treat the change as in force
  from the completion on.
- A core reset abandons an invalidation in progress. The model keeps the
  request raised, which is the same as the hypervisor issuing it again, and
  the engine starts it once the start-up sweep has finished.
- After a core reset the caches hold old contents, and a read of one before
  the sweep is an error. Lookups in flight are dropped with their tags, and
  their beats are discarded only while the read master drains. A beat for a
  free context at any other time is an error.
- A walk ends with two transfers, its fill and its forward (or its answer),
  which may go in either order or in one cycle. The context is free once
  both have gone. No walk merges with another, so two walks of one page both
  fill, and the second fill replaces the first entry.
- A walk takes a context only while two are free, counted from the registers
  of the cycle before. An ownership fetch is served first when both want a
  context in one cycle.
- A TLB fill takes two cycles of the macro port as in :doc:`plan`, the set
  read and then the merged write, and lookups wait for both. An ownership fill
  takes one.
- A bank's output reservation is counted only from registered state, so an
  entry popped in a cycle is free for a read two cycles later.
- A walk cache fill that finds the previous one still waiting is dropped,
  since the walk cache only saves reads.
