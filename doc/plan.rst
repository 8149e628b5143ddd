Design plan
===========

The stage-2 ownership checker sits in the IOMMU of a confidential-computing
server SoC, one per root complex. Every fetch that the IOMMU makes from
guest-owned memory carries a guest physical address (IPA). The block
translates it through the guest's stage-2 tables and then checks the host page
against the host's ownership table before the fetch may proceed. It is one flat
ASAP7 block clocked at 1.125 GHz (889 ps), with 20 SRAM macros.

The ports, formats, registers and reset behaviour are specified in
:doc:`interface`. This page gives the structure behind them: the pipeline, the
memories, the clocking and the floorplan, with the sizes and margins that
follow from them.

Pipeline
--------

Four lanes take one lookup each per cycle. A lookup passes a TLB bank, then an
ownership bank, and returns to its lane. The three crossings of the die between
those places each get a whole clock cycle, and each ends in a queue at the
receiver.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - edge
     - work in the cycle before the edge
     - register written
   * - 1
     - request handshake at the lane port
     - lane skid register
   * - 2
     - crossing 1: lane-side arbiter for each TLB bank, wire north
     - TLB bank input queue
   * - 3
     - TLB bank picks its fill buffer or its input queue head, set address
       to the macros
     - TLB tag and descriptor macros
   * - 4
     - macro read, compare of 4 ways, way select, permission check
     - TLB bank output queue
   * - 5
     - crossing 2: wire south to the ownership bank
     - ownership bank input queue (one per sender)
   * - 6
     - ownership bank picks its fill buffer or an input queue head, line
       address to the macros
     - ownership tag and record macros
   * - 7
     - macro read, tag compare, record select, owner and state check
     - ownership bank output queue
   * - 8
     - crossing 3: wire west to the lane
     - lane response queue (one per sender)

The lane's response arbiter drives ``lane_rsp_valid`` and ``lane_rsp_data``
from the heads of its response queues in the cycle after edge 8, so a hit is
answered 8 cycles after its handshake. The arbiter makes its choice at edge 8
from the heads that the queues will hold after that edge, and registers it,
so the path to the port is a registered select and the data mux. The edge numbers count from the
handshake cycle, which ends at edge 1.

Credits
~~~~~~~

Every crossing uses credits instead of a same-cycle grant. The sender keeps a
count of the free entries of its queue at the receiver, sends only while the
count is not zero, and decrements it. The receiver returns a credit in the
cycle after it pops an entry, from a register. A credit is therefore in use for
three cycles (send, pop, return), so a queue of three entries sustains one
transfer a cycle, and a fourth entry absorbs one cycle of stall. No signal has
to cross the die and come back in one cycle, and nothing is lost when a
receiver stalls.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - queue
     - sender
     - depth
     - count
   * - TLB bank input
     - lane-side arbiter
     - 4
     - 4
   * - ownership bank input
     - TLB bank, walker
     - 3
     - 4 banks x 5
   * - lane response
     - ownership bank, walker
     - 3
     - 4 lanes x 5
   * - walker TLB miss, ownership miss
     - TLB bank, ownership bank
     - 2
     - 8
   * - TLB and ownership fill buffers
     - walker
     - 2
     - 8

Crossing 1 is arbitrated at the senders because the four lanes sit together
on the west edge. The other crossings have senders spread over the die, so
each sender owns a queue at the receiver and the receiver arbitrates locally.

A bank's output queue holds four entries. The bank reads its macros only when
the queue, counting the read still in the macros, keeps a free entry, so the
read data always has a place to go. The bank keeps this count as credits of its
own output queue, so an entry becomes free again two cycles after its pop. This
still sustains one read a cycle. The head of the output queue waits when its
receiver has no credit, which stalls only that bank. A lookup with a preset
verdict takes its place in the queue like any other, but reads no macro.

Misses
~~~~~~

A TLB miss goes to the walker's miss queue for its bank. The walker takes it
only while at least two walk contexts are free, so one context is always left
for ownership fetches. A walk reads the walk cache, then one or four
descriptors over AXI (the AXI ID is the context number). When it ends, the
walker writes the translation into the TLB bank's fill buffer and forwards the
lookup to its ownership bank through that bank's walker queue. A translation
fault or an external abort goes straight to the lane's walker response queue
instead. The context is freed once those transfers have been sent.

An ownership miss goes to the walker's ownership-miss queue and takes any free
context. The walker reads the 16-byte line, writes it into the ownership bank's
fill buffer, checks the record itself and sends the verdict to the lane's
walker response queue, so the lookup does not pass the bank a second time.

Each bank serves its fill buffer ahead of lookups. A TLB fill reads its set
twice and writes it back in the third cycle with the new entry merged in, and
lookups wait for all three cycles. The first read chooses the way and the
second supplies the word, so no compare lies between a macro output and the
write data. A fill replaces the way that already holds the same VMID and
IPA page, else the first invalid way, else the way named by the bank's
round-robin counter, which then advances. An ownership fill replaces the whole
line, so it is written in one cycle without a read.

No deadlock
~~~~~~~~~~~

Every wait ends:

- A lane always drains its response queues, since a response has no ready.
- Every crossing arbitrates round robin, so a lane at crossing 1 and the
  walker's forward queue at crossing 2 are served within four and five turns
  of their receiver, however hard the others send.
- A bank's output queue head waits for a response-queue credit (always
  returned), for an ownership-bank credit (that bank's input queues drain
  when its own output drains), or for a walker miss-queue credit.
- Ownership fetches always find a context, because TLB misses never take the
  last one, and a fetch depends only on the AXI read, a fill-buffer credit
  and a lane credit.
- TLB walks free their contexts once their fill and forward are sent, and the
  forward queue drains as the ownership bank drains.

The protocol models (:doc:`models`) check this with every context busy.

Invalidation and sweeps
~~~~~~~~~~~~~~~~~~~~~~~

The invalidation engine closes the lanes, waits four cycles in a row in which
every lane has no lookup outstanding, the walker is idle with every fill
credit returned and no walk cache fill pending, and every fill buffer is
empty, and then sweeps. A walk cache fill still pending would otherwise write
a removed level-2 descriptor after the sweep. A sweep step
reads one index of every cache and writes it back with matching entries
cleared; the engine issues a step every second cycle for indices 0 to 255
(TLB banks ignore indices above 63). The engine counts eight more cycles after
the last step, so that the last write has landed in every cache, then raises
``inval_ready`` for one cycle and opens the lanes, so ``lane_req_ready`` rises
in the next cycle. Its
registered copy of ``inval_valid`` is masked in that cycle, so the completed
command does not start a second run, and a new command that is already valid
starts two cycles later. The same sweep, of kind all, runs after every release
of the core reset, with the lanes and the invalidation port closed.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - unit
     - role
     - memories
   * - ``lane_port`` x4
     - skid register, hash, outstanding count, response port
     - 
   * - ``request_crossbar``
     - one round-robin arbiter per TLB bank, at the lanes, with credit counts
     - 
   * - ``tlb_bank`` x4
     - input queue, fill buffer, 4-way compare, permission check, output
       queue
     - ``sram_64x256`` tag and descriptor
   * - ``owner_crossbar``
     - five input queues and a round-robin arbiter at each ownership bank
     - 
   * - ``owner_bank`` x4
     - fill buffer, tag compare, record check, output queue
     - ``sram_256x32`` tag, ``sram_256x128`` records
   * - ``response_crossbar``
     - five response queues and a round-robin arbiter at each lane; the
       walker's queue is the replay queue
     - 
   * - ``walker``
     - ``WALKS`` contexts, miss queues, stage-2 walks and ownership fetches
     - 
   * - ``walk_cache``
     - 512 level-2 descriptors, 2 ways of 256 sets
     - ``sram_256x128`` x2
   * - ``read_master``
     - AXI4 read address and data, discard after a core reset
     - 
   * - ``fault_queue``
     - merge buffer of 8 and a queue of 64 records
     - ``regfile_64x64`` x2
   * - ``inval_engine``
     - command handshake, drain, sweep, start-up sweep
     - 
   * - ``config_regs``
     - AXI4-Lite slave and registers on ``cfg_clk``
     - 
   * - ``clock_reset``
     - divider and its clock gate, reset synchronizers
     - 

Wrappers
~~~~~~~~

Every SRAM, clock gate and synchronizer sits behind a wrapper, so that the
units contain no kit cell. The macro inside a wrapper is always the instance
``u_macro``.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - wrapper
     - contains
     - ports
   * - ``sram_64x256``
     - ``fakeram7_64x256``
     - ``clk``, ``enable``, ``write``, ``address[5:0]``, ``write_data``,
       ``read_data`` (256 bits)
   * - ``sram_256x32``
     - ``fakeram7_256x32``
     - as above, 8 address bits, 32 data bits
   * - ``sram_256x128``
     - ``fakeram_256x128``
     - as above, 8 address bits, 128 data bits
   * - ``regfile_64x64``
     - ``fakeregfile_64x64``
     - ``clk``, ``write``, ``write_address[5:0]``, ``write_data``,
       ``read``, ``read_address[5:0]``, ``read_data`` (64 bits)
   * - ``clock_gate``
     - ``ICGx4DC_ASAP7_75t_R`` as ``u_icg``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``reset_sync``
     - two flip-flops, ``first_stage`` and ``second_stage``
     - ``clk``, ``reset_n_in``, ``reset_out`` (active high)

A macro's read data is valid in the cycle after the edge that captured the
address with ``enable`` high, and is not held after that cycle. A write with
``enable`` and ``write`` high stores the whole word. The project's own models
of the four kit macros, under the kit's names in ``tb/macros/``, behave the
same way and drive X on the read data in a cycle after ``enable`` was low.
A read in a write cycle returns the old word. ``tb/macros/`` also holds a
model of the clock gate cell, for simulation of the RTL.

Connections between units
~~~~~~~~~~~~~~~~~~~~~~~~~

Internal modules take ``clk`` and an active-high synchronous ``reset``. The
table gives the payloads that cross between units; field order is from bit 0
upwards.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - payload
     - bits
     - fields
   * - lookup
     - 101
     - ``ipa_page`` 36, ``vmid`` 16, ``root`` 36, ``access`` 2, ``tag`` 8,
       ``lane`` 2, ``disabled`` 1
   * - check
     - 103
     - ``ipa_page`` 36, ``page`` 36, ``vmid`` 16, ``access`` 2, ``tag`` 8,
       ``lane`` 2, ``preset`` 3 (0 to check ownership, else the verdict)
   * - response
     - 47
     - ``page`` 36, ``verdict`` 3, ``tag`` 8
   * - TLB fill
     - 92
     - ``ipa_page`` 36, ``vmid`` 16, ``page`` 36, ``read`` 1, ``write`` 1,
       ``owner_bank`` 2
   * - ownership fill
     - 160
     - ``line`` 8, ``line_tag`` 24 (``p[35:12]``), ``records`` 128
   * - fault record
     - 128
     - as on the fault port
   * - sweep step
     - 68
     - ``index`` 8, ``kind`` 2, ``vmid`` 16, ``page`` 36, ``size`` 6, with a
       one-cycle ``sweep_valid``
   * - walk cache request
     - 85
     - ``context`` 5, ``vmid`` 16, ``region`` 27 (IPA 47:21), ``table`` 36,
       ``fill`` 1 (0 for a lookup)
   * - walk cache result
     - 42
     - ``context`` 5, ``hit`` 1, ``table`` 36

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - signals
     - from, to
     - meaning
   * - ``tlb_miss_valid/data/credit[b]``
     - TLB bank b, walker
     - lookup payload into the walker's miss queue for bank b
   * - ``owner_miss_valid/data/credit[b]``
     - ownership bank b, walker
     - check payload into the walker's ownership-miss queue
   * - ``tlb_fill_valid/data/credit[b]``
     - walker, TLB bank b
     - TLB fill into the bank's fill buffer
   * - ``owner_fill_valid/data/credit[b]``
     - walker, ownership bank b
     - ownership fill into the bank's fill buffer
   * - ``forward_valid/data/credit[b]``
     - walker, ``owner_crossbar``
     - check payload into ownership bank b's walker queue
   * - ``walk_rsp_valid/data/credit[l]``
     - walker, ``response_crossbar``
     - response payload into lane l's walker queue
   * - ``walk_fault_valid/data``
     - walker, ``fault_queue``
     - fault record, source 0
   * - ``owner_fault_valid/data[b]``
     - ownership bank b, ``fault_queue``
     - fault record, source b + 1
   * - ``sweep_*``
     - ``inval_engine``, banks and ``walk_cache``
     - sweep step; every receiver registers it before use
   * - ``lanes_open``
     - ``inval_engine``, lanes
     - lanes may accept lookups
   * - ``lanes_idle``, ``walker_idle``, ``banks_idle``
     - units, ``inval_engine``
     - drain conditions, each from a register
   * - ``checks_idle``
     - lanes, walker
     - no lane holds a lookup accepted with ``ENABLE`` set, each from a
       register
   * - ``enable``, ``owner_base[35:0]``
     - ``config_regs``, lanes and walker
     - ``ENABLE`` and the table base page, on ``cfg_clk``
   * - ``fault_overflow``, ``fault_drops[31:0]``, ``fault_clear``
     - ``fault_queue``, ``config_regs``
     - fault status; ``fault_clear`` is high for one ``cfg_clk`` cycle
   * - ``rd_req_valid/ready``, ``rd_req_addr[47:0]``, ``rd_req_id[4:0]``,
       ``rd_req_line``
     - walker, ``read_master``
     - read request, ``rd_req_line`` high for an ownership line; ready is low
       while both address entries are full and while beats from before a core
       reset are still due
   * - ``rd_rsp_valid``, ``rd_rsp_id[4:0]``, ``rd_rsp_data[127:0]``,
       ``rd_rsp_error``
     - ``read_master``, walker
     - returned beat, registered; error for SLVERR, DECERR or ``rlast`` low
   * - ``cache_req_valid/data/ready``
     - walker, ``walk_cache``
     - walk cache lookup or fill; ready is low in the cycle after a fill
   * - ``cache_rsp_valid/data``
     - ``walk_cache``, walker
     - walk cache result, three cycles after the lookup
   * - ``inval_busy``, ``busy_contexts[4:0]``
     - ``inval_engine``, walker, ``config_regs``
     - ``STATUS`` bits 1 and 12:8; ``lanes_open`` gives bit 0
   * - ``core_reset``, ``cfg_reset``, ``cfg_clk``
     - ``clock_reset``, every unit
     - synchronized resets and the divided clock

A valid signal is high for one cycle per transfer, and the credit signal is
the receiver's one-cycle return. Signals from the configuration domain are
timed as ordinary paths between ``cfg_clk`` and ``clk``.

Walker
------

The block is built with ``WALKS`` = 8. The first synthesis, at 16 contexts,
gave 88,384 cells against the estimate of 48,000, and 8 is the accepted count
nearest that estimate. The count sets the miss bandwidth only: a hit never
waits for a context.

Each context holds one lookup and steps through: walk cache lookup, read of
each level's descriptor, then fill and forward, or the ownership line read,
then fill and verdict. One new read address leaves per cycle at most, chosen
round robin among the contexts that need one, and each returning beat goes to
the context named by its ID. The walk cache is filled with the level-2 table
descriptor of every walk that reads one. The walker's copy of the ownership
table base is loaded from ``config_regs`` in every cycle where no lane has a
lookup outstanding that was accepted with ``ENABLE`` set. Each lane port counts
those lookups beside all of its outstanding ones, and a response whose verdict
is not disabled ends one.

A new TLB walk first looks up the walk cache, three cycles ahead of its first
read. A hit starts the walk at level 3 with the cached table. The walker never
sees a disabled lookup, because the TLB bank answers it without a miss.

A walk that ends in a translation fault or an external abort answers the lane
and raises its own fault record (source 0). A walk that translates sends its
TLB fill and forwards the lookup with preset 0, or with preset 2 when the final
descriptor refuses the access, so the ownership bank raises the record of a
permission fault. An ownership fetch writes its line into the bank's fill
buffer in the cycle after the beat. A line that returns while that fill buffer
has no free credit is read again, because the beat cannot wait. The fetch then
answers the lane with its verdict, and raises a record for an ownership fault
or an external abort (the host page is kept in the record, level is zero). One
context finishes per cycle, round robin among those whose credits are
available, so each kind of transfer has one data register shared by its four
destinations.

The walk cache takes one request per cycle. A lookup reads both ways and
answers three cycles later. A fill and a sweep step read both ways, and write
the chosen way (the way that already holds the VMID and region, else an
invalid way, else the way after the last one evicted) or clear the matching
entries in the next cycle, so ``cache_req_ready`` is low in the cycle after a
fill. The walker holds one pending walk cache fill and drops a second one that
arrives while the first still waits, which costs only a later miss. No walk
cache request meets a sweep step, because the walker is idle during a sweep.

The AXI read master holds two read addresses in registers that are used in
turn, with a write pointer and a read pointer of one bit each. Each entry has
49 registers (address bits 47:3, ID bits 2:0 and the line flag), since the low
address bits and the top ID bits are constant. ``rd_req_ready`` is high while
either entry is free, no core reset is asserted and no discard is due, so it
is a function of registers only. ``m_axi_arready`` arrives at the port budget
of 480 ps, so it reaches only the two valid bits, the read pointer, two
presence flags and the count of reads in flight, never the entries, which
load under the write pointer. The presence flags record which entry is on the
address channel, so each address pin sees one AND-OR gate after the
registers, where release 1.0 had one AND gate.

The walker's request register and the two entries together let a read leave
in every cycle while ``arready`` is high. Release 1.0 held one address and
dropped ``rd_req_ready`` while it waited, so the walker could send at most one
read every second cycle, 500 reads per 1,000 cycles. The gain is in the peak
rate. Each context has one read in flight, so the contexts bound the
sustained rate at 8 / (L + c) reads a cycle, where L is the fabric's read
latency and c the cycles that a context spends between a beat and its next
read. In the testbench's miss window (``miss_storm``: ``arready`` always high,
latency 1 or 2 cycles, with the misses spread across the four TLB banks)
release 1.1 measured 675 reads per 1,000 cycles, and
718 at a fixed latency of 1 cycle, so c is about 10 cycles. At that latency
the read master no longer binds, and the rate can exceed 500 only with a
master that sends a read in consecutive cycles. The ECO's goal asks for at
least 600 in that window, against 500 for release 1.0. At a latency of 6
cycles or more both releases give the same rate.

The AXI read master is reset only when both synchronized resets are asserted.
A core reset alone marks every outstanding read for discard, including both
held addresses, which are still sent because AXI forbids withdrawing
``arvalid``. The walker may issue again once neither entry holds an address
and the last read has returned.

Fault queue
-----------

The five sources are registered at the input. In each cycle the merge buffer
takes the registered records in the order walker, ownership banks 0 to 3, as
long as it had room at the start of the cycle. A record that leaves the buffer
in the same cycle does not make room for a new one. The buffer writes one
record per cycle into the two register files, and the queue reads ahead into
an output register and a spare, so the fault port can send one record per
cycle. The drop counter and ``OVERFLOW`` are cleared while ``fault_clear`` is
high (two ``clk`` cycles), and a record dropped in those cycles is still
counted.

Clocks, resets and scan
-----------------------

``clk`` enters at the south edge. ``cfg_clk`` is the output of a clock gate in
``clock_reset`` whose enable toggles every ``clk`` cycle, so it rises on every
second rising edge of ``clk`` and is high for half a ``clk`` period. It is a
generated clock with edges 1, 2 and 5 of ``clk``, and its paths to and from
``clk`` are timed as ordinary synchronous paths. ``cfg_phase`` is the gate's
enable register, which is high in the cycle that ends on a ``cfg_clk`` rising
edge.

Both resets are synchronized by two flip-flops on ``clk``; every other
flip-flop has a synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous one. While the configuration reset is asserted, the divider is
held and the gate is forced open, so ``cfg_clk`` follows ``clk`` and every
configuration register loads its reset value. In scan shift, ``scan_en`` also
forces the gate open, so the configuration registers shift on ``clk``.

Every flip-flop becomes a scan flip-flop (SDFH, whose QN output inverts the
chain). The chains are stitched by location after placement, eight of nearly
equal length, with a lockup latch where a chain passes from one clock to the
other. Clock gates are inferred for enabled registers in synthesis, with their
test enable on ``scan_en``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 22 10 18 24

   * - instance
     - macro
     - count
     - size (um)
     - word
   * - TLB tags
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.80
     - 4 ways of 64 bits
   * - TLB descriptors
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.80
     - 4 ways of 64 bits
   * - ownership tags
     - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.00
     - one line tag
   * - ownership records
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.00
     - four 32-bit records
   * - walk cache
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84.00
     - one way of one set
   * - fault queue
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.00
     - half of a record

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - word
     - layout (bit 0 upwards)
   * - TLB tag way
     - ``ipa_page`` 36, ``vmid`` 16, zero 11, ``valid`` 1
   * - TLB descriptor way
     - ``page`` 36, ``read`` 1, ``write`` 1, ``owner_bank`` 2, zero 24
   * - ownership tag
     - ``line_tag`` 24, zero 7, ``valid`` 1
   * - walk cache way
     - ``region`` 27 (IPA 47:21), ``vmid`` 16, ``table`` 36, zero 48,
       ``valid`` 1

The macro area is 22,748 um2. Each macro's Liberty view is typical only, so it
carries a 10% derate at every corner.

Floorplan
---------

The outline is fixed. It holds the frozen netlist as it enters placement at
the starting utilization of 56%, in a die 1.6 times as tall as it is wide,
with a margin of 1.08 um between die and core on every side.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16

   * - placed at the start
     - cells
     - area (um2)
   * - scan flip-flops
     - 24,341
     - 8,872.3
   * - clock gates
     - 277
     - 85.2
   * - other cells
     - 60,673
     - 5,925.6
   * - taps
     - 9,823
     - 286.4
   * - SRAM macros
     - 20
     - 22,748.3
   * - total
     - 95,134
     - 37,917.8

At 56% this needs a core of 67,710 um2. With core width w and margin m, the
die is 1.6 times as tall as wide when the core height is 1.6 (w + 2m) - 2m, so
w solves 1.6 w^2 + 1.2 m w = 67,710 um2, which gives w = 205.31 um. Rounded to
whole sites (0.054 um) and rows (0.27 um), the core is 205.308 x 329.940 um
(3,802 sites by 1,222 rows, 67,739 um2, 55.98% utilization), and the die is
207.468 x 332.100 um (68,900 um2, aspect 1.601). The flow's settings hold
these sizes as numbers. Macro, pin and supply placement follow from the core
by query. The room beyond the synthesized area goes mainly to hold repair
beside the macros and to the clock tree.

Clock tree
----------

The tree is built by the flow's own clock stage and balanced there, so that
no later stage resizes a clock cell. ``clk`` enters at the south edge, where
a BUFx24 drives the trunk straight up to the root at the centre of the core.
An H tree of BUFx24 cuts the core in two halves and each half twice in
quarters (2, 8 and 31 buffers). Each of its last regions drives group
buffers (BUFx12f or larger), each for up to 12 clock gates and leaf buffers
within 40 um, and the split clock gates drive up to 16 registers within
30 um each. Every cell of the tree is SLVT.

.. list-table:: Insertion budget by level, output arrival midway between early and late, in ps
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - level
     - budget at SS
     - SS, tree stage
     - SS, routed
     - FF, routed
   * - pin and trunk buffer
     - 40
     - 35
     - 34
     - 20
   * - trunk wire and root
     - 120
     - 116
     - 96
     - 69
   * - H tree, first level
     - 170
     - 166
     - 138
     - 99
   * - H tree, second level
     - 230
     - 229
     - 195
     - 143
   * - H tree, third level
     - 280
     - 261 to 278
     - 218 to 233
     - 158 to 170
   * - group buffer
     - 320
     - 280 to 318
     - 234 to 293
     - 170 to 219
   * - delay buffers, 0 to 2 of about 22 ps
     - 
     - up to 343
     - up to 321
     - up to 236
   * - clock gate or leaf buffer, to the registers
     - 350
     - 314 to 360
     - 271 to 338
     - 190 to 247
   * - macro clock pins
     - 17 ahead of their registers
     - 314 to 339
     - 271 to 292
     - 190 to 207

The budget column is the limit at each level that leaves the registers
within 350 ps at SS. The tree stage's figures are its own placement
estimates, which put every clock wire at M5 resistance; the routed figures
are the final layout's (flow extraction, ``make clock-report``). Routing made
the upper tree about 20 ps faster and the nets from the third H-tree level to
the groups up to 30 ps slower than estimated, so the ECO took 38 delay
buffers out again. The limits are 350 ps at SS to ``clk`` registers, 420 ps
to ``cfg_clk`` registers, and 80 ps of skew over every register and macro
clock pin at SS and at FF.

Gates, leaves and groups are sized in the clock stage until the slew at
every sink is at most 55 ps at SS. Sign-off limits clock slew to 60 ps at
the typical corner. Where the cell sets the edge, the typical slew is 0.69
times the slow one (library tables), and where the wire does, up to 0.96
times (the second layout's sign-off against the flow's extraction), so
55 ps at SS keeps every pin inside 60 ps at TT.

Every clock gate and leaf of ``clk`` is balanced to the 95th percentile of
their latest register arrivals. Those later than that get the next larger
cell, the others delay buffers (BUFx2, about 20 to 27 ps each at SS).

Each macro clock pin has a BUFx4f of its own beside the pin, driven from the
H tree's last level through delay buffers that bring it 17 ps ahead of the
mean arrival at the registers that the macro exchanges data with. The
window for a macro is 0 to 35 ps early at SS. The lead of 17 ps is the
middle of the window. The macros' inputs gain that much hold margin, and
their read paths lose that much setup time to registers whose budget is
889 ps. On the second layout, routing moved macro pins by up to 20 ps from
the clock stage's estimate, so the ECO moves a macro pin by one delay buffer
where it ends later than 3 ps early or earlier than 30 ps.

The skew counts the macros. With the macros 17 ps ahead of their registers
and up to 13 ps of routing error on them, the register spread must stay
within 80 - 17 - 13 = 50 ps. The clock stage's estimate gave 46.6 ps of
skew at SS and 33.8 ps at FF over every register and macro pin, and the
final layout has 67.0 ps at SS and 57.6 ps at FF, with
every macro pin between 3.2 and 27.9 ps ahead of its
registers.

Hold budget
-----------

On the second layout, detailed routing took 8.8 ps of hold slack at FF from
the global-route estimate (1.5 ps to -7.3 ps) and 29 ps of setup slack at SS.
Hold is therefore repaired on global-route parasitics to a margin of 10 ps,
and each input port with less than 15 ps of hold slack at FF gets a delay
cell in place of its port buffer, at the pin, as long as its setup slack at
SS stays above 20 ps. The ECO on the routed layout repairs what is left to
a margin of 4 ps, with setup kept at a margin of 2 ps.

Read master ECO
---------------

Release 1.2 places and routes the read master's RTL afresh with the rest of
the block, so this section describes release 1.1's layout alone, whose stages
run at commit 07f3941.

Release 1.1 changes the read master on release 1.0's routed layout, without a
new placement. The patched RTL (``eco/read_master.patch``) is synthesized with
release 1.0's script and settings. The registers and macro inputs whose next
state differs between the two netlists are found by simulating both netlists
on the same random values of every register, port and macro output, taken by
name, and their fan-in cones are copied into the layout. A net whose value
the start netlist already has, and whose driver is still in the layout, is
reused. Cells that nothing reads any more are removed. Because the walker's
read arbiter and state registers read ``rd_req_ready``, their cones are part
of the change, not only the read master's.

The new registers are scan flip-flops of the same drive as synthesis chose.
A register of entry 1 (``NAME1_q``) has a twin in the start layout, the
register of entry 0 that holds the same field (``NAME_q``). It is put beside
its twin, and the new clock gate of entry 1 is split like entry 0's gate:
one copy beside each copy of entry 0's gate, on the same clock net and scan
enable, driving the twins' partners (12 or 13 registers each). Both entries
then see the same clock arrival and the same wires to the ``m_axi_ar*``
outputs, which they share through one gate. The six other new registers sit
beside ``arvalid_q`` on its leaf, which the tree timed for the read master's
port registers.

The new registers are shared among the eight chains so that every chain ends
at the same length, give or take one; each chain takes its share as one run,
inserted ahead of its register nearest to the new registers and ordered by
nearest neighbour, so that only the run's two ends make long links. A link
longer than 20 um gets a buffer beside its driver, so that the driving
register sees one small load rather than the wire.

The other new cells are first put at the centre of the placed cells that
they connect to, then settled where the squared length of their nets is
least (each net's pins pulling with 1/(pins - 1)), and legalized with every
start cell locked. Slew, setup and hold are then repaired with the margins of
release 1.0's routed stages (slew and capacitance 15%, setup and hold 4 ps),
on placement estimates for every net, and the nets that differ from the start
layout are routed. A timing pass repairs again on the ECO's own extraction
and routes what it changed, and a fix round repeats that once on the timing
pass's extraction, by sizing and threshold swaps only, since rebuffering on
the routed database fails in OpenROAD (record *Release 1.1: second read master ECO layout*), and a last stage gives cells on the worst path the SLVT master of the same footprint, which changes no wire. A cleanup stage routes
again any net that the router left with a violation; fill and the final
database follow, with release 1.0's own final stage.

Crossbar storage
----------------

Every block is paid for eight times on the SoC, so the storage of crossings 2
and 3 was measured against what the requirements need (record *Area audit of
release 1.1*). Their queues are the largest register group of the design.
Each ownership bank and each lane holds three entries for each of its five
senders, 15 entries of 103 or 47 bits, which is 9,000 flip-flops and about
4,700 um2 of placed area with their load logic.

Three entries per sender follow from the credit loop. A sender that streams
must hold three credits, since a credit returns to its count three edges
after the send that used it. The hit latency sets how many of them a sender
must hold while it is idle. A lane can send two lookups to one TLB bank in
consecutive cycles, and both may go to the same ownership bank, so the second
leaves the TLB bank one cycle after the first. It must find a credit there
without waiting, or it and every later hit of the stream take 9 cycles. Any
credit that a receiver gives on demand arrives too late for that. The
receiver sees the first send in the cycle it is made and registers its
answer, so the sender's count has it two edges after the first send, in time
for the third transfer but not for the second. Every TLB bank therefore needs
two credits at every ownership bank at all times. The TLB bank learns the
ownership bank from the descriptor read one edge before it sends, too late to
ask for a credit ahead.

At crossing 3 the ownership bank knows the lane two cycles ahead, when it
takes the check, so it could ask the lane for a credit in time from a pool.
A credit taken that way stays bound while its response waits in the bank's
output queue, though, which happens behind an ownership miss that waits for
the walker, up to three responses a bank. Another bank's hits into the same
lane then find the pool short and take more than 8 cycles with no conflict at
their own bank. A pool that rules this out needs three entries for the stream
and three for each other bank, more than the scheme below. Each ownership
bank therefore also keeps two credits at every lane.

The third entry can be shared. Each receiver keeps two entries for each
sender and one shared entry. It lends the shared entry to a sender in the
cycle of that sender's send, when the entry is free or is being taken back
in that cycle, and when the sender's credit wire carries no returned credit
in that cycle. The lent credit reaches the sender just in time for its third
transfer, so a stream into an idle receiver runs at one transfer a cycle from
its first, also when it starts in the cycle that another sender's stream
ends. The receiver takes the entry back when the holder's head is popped in a
cycle without a send from the holder; that pop's credit is then kept instead
of returned. The holder's words always fit its own two entries at that point.
The lend and take-back decisions read the senders' valid signals at the end
of their crossing and end in the receiver's credit register, like the
receiver's arbitration of crossing 2, so no signal crosses the die and comes
back in one cycle. Two senders that stream into one receiver together are a
bank conflict, and each gets one transfer in two cycles. The walker keeps two
entries too, because a walk that ends can send in consecutive cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - queues at each receiver
     - entries
     - effect
   * - three per sender (releases 1.0 and 1.1)
     - 15
     - none
   * - two per sender and one shared entry
     - 11
     - none within the requirements
   * - one per sender and a shared pair
     - 7
     - the second lookup of every stream waits a cycle, so hits take 9 cycles
       under sustained traffic
   * - one pool of three, credits on request
     - 3
     - an idle TLB bank holds no credit, so a lookup waits for one; at the
       lanes, a response that waits in its bank holds the pool

The TLB bank input queue can also lose its fourth entry. Three entries cover
its credit loop, and the fourth only absorbs a cycle of stall, which no
requirement counts.

Both changes were written as RTL (``area/``, whose targets run at commit
7ed50e7) and synthesized with release 1.0's script and settings. The result passes release 1.1's testbench with
4,000 lookups per 1,000 cycles, an 8-cycle hit and 668 reads per 1,000
cycles. It has 2,788 fewer flip-flops than release 1.1 and 762 um2 less
placed area, of which the crossbars give 558 um2. The shared entry needs a
five-way input multiplexer and each sender's second entry a two-way one,
which take back much of what the flip-flops save. At 56% starting
utilization the outline would be 205.416 x 328.860 um, 67,553 um2, which is
2.0% less than release 1.0's 68,900 um2. Every other register group is set by
a pipeline stage, a credit loop or a behaviour at the ports.

A new layout for less than 3% of the die is not worth its cost, so no
release was built from these changes. Every release keeps the outline of
the floorplan section, three entries per sender and four in each TLB bank
input queue.
