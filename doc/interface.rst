Interface
=========

The stage-2 ownership checker takes lookups from four lanes, translates each
guest physical address (IPA) through the guest's stage-2 tables and checks the
resulting host page against the host's ownership table. This page gives
everything that can be seen at the ports and registers, so that you can drive
and check the block from it.

All ports except the AXI4-Lite slave are synchronous to the rising edge of
``clk`` (1.125 GHz). The AXI4-Lite slave runs on ``cfg_clk``, which is ``clk``
divided by two inside the block. Every handshake follows the AXI rule: a
transfer happens in a cycle where both valid and ready are high, and a source
that has raised valid holds it, and its data, until that cycle.
Every data output of the block (``lane_rsp_data``, ``fault_data``,
``m_axi_araddr`` and the other address fields, ``s_axil_rdata``,
``s_axil_rresp`` and ``s_axil_bresp``) is zero while its valid is low.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the port
   * - ``cfg_rst_n``
     - in
     - 1
     - configuration reset, active low, asynchronous at the port
   * - ``cfg_phase``
     - out
     - 1
     - high in the ``clk`` cycle that ends on a rising edge of ``cfg_clk``
   * - ``lane_req_valid``
     - in
     - 4
     - lookup request valid, one bit a lane
   * - ``lane_req_ready``
     - out
     - 4
     - lookup request ready, one bit a lane
   * - ``lane_req_data``
     - in
     - 512
     - lookup request, lane n at bits 128n+127:128n
   * - ``lane_rsp_valid``
     - out
     - 4
     - response valid for one cycle; there is no ready
   * - ``lane_rsp_data``
     - out
     - 256
     - response, lane n at bits 64n+63:64n
   * - ``fault_valid``, ``fault_ready``
     - out, in
     - 1, 1
     - fault record stream to the event-queue writer
   * - ``fault_data``
     - out
     - 128
     - fault record
   * - ``inval_valid``, ``inval_ready``
     - in, out
     - 1, 1
     - invalidation command; ready marks completion
   * - ``inval_data``
     - in
     - 64
     - invalidation command
   * - ``m_axi_ar*``
     - out
     - 
     - AXI4 read address: ``arvalid``, ``arready`` (in), ``araddr[47:0]``,
       ``arid[4:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``,
       ``arcache[3:0]``, ``arprot[2:0]``
   * - ``m_axi_r*``
     - in
     - 
     - AXI4 read data: ``rvalid``, ``rready`` (out), ``rdata[127:0]``,
       ``rid[4:0]``, ``rresp[1:0]``, ``rlast``
   * - ``s_axil_*``
     - 
     - 
     - AXI4-Lite slave on ``cfg_clk``: ``awvalid``, ``awready``,
       ``awaddr[11:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``,
       ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``,
       ``arready``, ``araddr[11:0]``, ``rvalid``, ``rready``,
       ``rdata[31:0]``, ``rresp[1:0]``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; held low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains; ``scan_out`` is low until the chains are stitched

Lookup request
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - bits
     - field
     - meaning
   * - 47:0
     - ``ipa``
     - guest physical address; bits 11:0 are ignored
   * - 63:48
     - ``vmid``
     - virtual machine identifier
   * - 99:64
     - ``root``
     - host page (PA 47:12) of the level-0 stage-2 table
   * - 101:100
     - ``access``
     - 0 read, 1 write, 2 and 3 are checked as write
   * - 103:102
     - reserved
     - ignored
   * - 111:104
     - ``tag``
     - returned in the response
   * - 127:112
     - reserved
     - ignored

A lane may have any number of lookups outstanding, but it must not reuse a
tag before that tag's response has been seen. The TLB and the walk cache are
tagged by VMID and IPA, not by ``root``: all lookups of one VMID must carry
the same root until an invalidation by VMID has completed.

Response
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - bits
     - field
     - meaning
   * - 35:0
     - ``page``
     - host page (PA 47:12); zero for verdicts 1, 4 and 5
   * - 38:36
     - ``verdict``
     - see the table below
   * - 39
     - reserved
     - zero
   * - 47:40
     - ``tag``
     - the request's tag
   * - 63:48
     - reserved
     - zero

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - verdict
     - name
     - cause
   * - 0
     - ok
     - translated, and the record allows the access to this VMID
   * - 1
     - translation fault
     - a stage-2 descriptor is invalid, a level-0 descriptor is a block, or a
       level-3 descriptor is not a page
   * - 2
     - permission fault
     - the final descriptor does not allow the access
   * - 3
     - ownership fault
     - the granule record does not allow the access to this VMID
   * - 4
     - external abort
     - a table or ownership read returned SLVERR, DECERR, or a beat without
       ``rlast``
   * - 5
     - disabled
     - the block was disabled when the lookup was accepted

A permission fault is reported before ownership is checked. Responses leave
each lane in any order, identified by their tags, and ``lane_rsp_valid`` is
high for exactly one cycle per accepted lookup. The requester must accept
every response, which is why the response port has no ready.

Hashes
------

A lookup's TLB bank, TLB set, ownership bank and ownership line follow from
its fields. With ``q = ipa[47:12]`` (the IPA page) and ``p`` the host page:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - TLB bank
     - ``q[1:0] ^ vmid[1:0]``
   * - TLB set (of 64)
     - ``q[7:2] ^ vmid[7:2]``
   * - walk cache set (of 256)
     - ``q[16:9] ^ vmid[7:0]``
   * - ownership bank
     - ``p[3:2] ^ p[13:12]``
   * - ownership line (of 256)
     - ``p[11:4]``
   * - record within the line
     - ``p[1:0]``

Lookups spread across the banks when each TLB bank and each ownership bank
receives at most one lookup per cycle. A lookup whose response is disabled
goes to TLB bank ``q[1:0] ^ vmid[1:0]`` and to the ownership bank equal to its
lane number, and is answered in 8 cycles like a hit.

Stage-2 tables
--------------

The walk has four levels with a 4 KB granule and a 48-bit IPA. Level n uses
IPA bits 47:39, 38:30, 29:21 and 20:12 for n = 0 to 3, and reads the 8-byte
descriptor at table page times 4096 plus eight times that index. A walk starts
at ``root``, or at level 3 when the walk cache holds the level-2 descriptor
for the lookup's VMID and IPA bits 47:21.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - descriptor field
   * - 0
     - valid
   * - 1
     - 1 for a table (levels 0 to 2) or a page (level 3); 0 for a block
       (levels 1 and 2 only)
   * - 6
     - read allowed (final descriptor only)
   * - 7
     - write allowed (final descriptor only)
   * - 47:12
     - next table page, or output address
   * - others
     - ignored

A level-1 block maps 1 GB and gives the host page ``{desc[47:30], ipa[29:12]}``;
a level-2 block maps 2 MB and gives ``{desc[47:21], ipa[20:12]}``.

Ownership table
---------------

The table holds one 32-bit record for each 4 KB host page, at the byte address
``OWNER_BASE + 4 * p``. The block fetches a whole 16-byte line of four records
at once.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - record field
   * - 15:0
     - owner VMID
   * - 17:16
     - state: 0 free, 1 owned, 2 owned read-only, 3 reserved to the host
   * - 31:18
     - ignored

The verdict is ok when the state is 1 and the owner equals the lookup's VMID,
or when the state is 2, the owner equals the VMID and the access is a read.
Every other case is an ownership fault.

AXI4 read master
----------------

Every read is a single beat (``arlen`` 0, ``arburst`` INCR, ``arcache``
0011, ``arprot`` 011). A descriptor read has ``arsize`` 3 and an 8-byte
aligned address, and takes the descriptor from ``rdata[63:0]`` or, when
``araddr[3]`` is set, from ``rdata[127:64]``. An ownership line read has
``arsize`` 4 and a 16-byte aligned address, and record i of the line is
``rdata[32i+31:32i]``. ``arid`` is the walk context number, so reads of
different contexts may return in any order. ``rready`` is always high. At most
``WALKS`` reads are outstanding, one per context.

The read master holds up to two read addresses and presents the older one.
``arvalid`` stays high, and every address field stays unchanged, from the
cycle it rises until the cycle of the handshake, and every field is zero while
``arvalid`` is low. A new address is presented in the cycle after each
handshake whenever one waits, so while ``arready`` stays high, reads go out on
consecutive cycles, one per cycle. The master takes a new request from the
walker whenever one of its two entries is free, except while a core reset is
asserted and until every read taken before it has returned (see the reset
table). That decision depends only on its own registers, never on ``arready``
in the same cycle. Release 1.0 held one address and took no request while it
waited, so it sent at most one read every second cycle.

Invalidation command
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - bits
     - field
     - meaning
   * - 1:0
     - ``kind``
     - 0 by VMID, 1 by guest range, 2 by host granule, 3 all
   * - 17:2
     - ``vmid``
     - VMID for kinds 0 and 1
   * - 23:18
     - ``size``
     - the range covers 2 to the power ``size`` pages
   * - 59:24
     - ``page``
     - IPA page (kind 1) or host page (kind 2); aligned down to the range size
   * - 63:60
     - reserved
     - ignored

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - kind
     - entries removed
   * - by VMID
     - TLB and walk cache entries of that VMID
   * - by guest range
     - TLB entries of that VMID in the range, and walk cache entries of that
       VMID whose 2 MB region overlaps the range
   * - by host granule
     - ownership cache lines that hold a record in the range
   * - all
     - every entry of the TLB, the walk cache and the ownership cache

The block handles one command at a time. When ``inval_valid`` rises, the
block stops accepting lookups: ``lane_req_ready`` is low on every lane from the
third cycle after the one in which ``inval_valid`` rose, and lookups accepted
before that count as earlier than the command. The block then waits until
every earlier lookup has responded and every walk and fill has finished,
removes the entries, and raises ``inval_ready`` for one cycle to complete the
handshake. ``lane_req_ready`` may rise again from the cycle after the
handshake. Hold ``inval_data`` stable until then. Every lookup accepted after
the handshake misses on the removed entries and reads the tables again. A
command takes about 600 cycles plus the time to drain.

Fault records
-------------

A lookup whose verdict is a translation, permission or ownership fault or an
external abort also produces a 128-bit record on the fault stream, in the
order in which the records enter the queue.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - bits
     - field
     - meaning
   * - 35:0
     - ``ipa_page``
     - IPA page of the lookup
   * - 71:36
     - ``page``
     - host page, zero for translation faults and external aborts of a walk
   * - 87:72
     - ``vmid``
     - 
   * - 95:88
     - ``tag``
     - 
   * - 97:96
     - ``lane``
     - 
   * - 99:98
     - ``access``
     - the request's ``access`` field as sent
   * - 102:100
     - ``verdict``
     - 1 to 4, as in the response
   * - 104:103
     - ``level``
     - walk level of a translation fault or walk abort, else zero
   * - 127:105
     - reserved
     - zero

The queue holds 66 records: 64 in its memory, one in the output register that
drives ``fault_data`` and one read ahead. Up to five records can arise in one
cycle (one from each ownership bank and one from the walker). They pass
through a merge buffer of eight entries, in the order walker, then ownership
banks 0 to 3, and the merge buffer writes one record a cycle into the queue.
While ``fault_ready`` stays low, 74 records are therefore kept before the
first drop. A record that finds
the merge buffer full is dropped: the ``OVERFLOW`` flag is set and
``FAULT_DROPS`` counts it. A response is never delayed by the fault stream.

Registers
---------

The registers are read and written through the AXI4-Lite slave as 32-bit
words. A write is taken when ``awvalid`` and ``wvalid`` are both high; the
slave then raises ``awready`` and ``wready`` together for one cycle, and
answers on the B channel. The readies rise in the ``cfg_clk`` cycle after the
valids, and only once the previous response of the same direction has been
accepted. Byte strobes are honoured. A read of an address not
listed returns zero with ``SLVERR``, and a write to it is ignored with
``SLVERR``. A write to a read-only register is ignored with ``OKAY``. Address
bits 1:0 are ignored. Bits not listed read zero, and writes to them are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53324331
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``
   * - 0x008
     - ``OWNER_BASE_LO``
     - RW
     - 0
     - bits 31:12 ownership table base PA 31:12; bits 11:0 read zero
   * - 0x00C
     - ``OWNER_BASE_HI``
     - RW
     - 0
     - bits 15:0 ownership table base PA 47:32
   * - 0x010
     - ``FAULT_STATUS``
     - RW1C
     - 0
     - bit 0 ``OVERFLOW`` (write 1 to clear; this also clears ``FAULT_DROPS``)
   * - 0x014
     - ``FAULT_DROPS``
     - RO
     - 0
     - records dropped since the last clear, saturating at 0xFFFF_FFFF
   * - 0x018
     - ``STATUS``
     - RO
     - 
     - bit 0 ready for lookups (low during the start-up sweep and during
       an invalidation), bit 1 invalidation in progress, bits 12:8 busy walk
       contexts
   * - 0x01C
     - ``WALKS``
     - RO
     - 8
     - number of walk contexts

``CONTROL``, ``OWNER_BASE_LO`` and ``OWNER_BASE_HI`` are reset by
``cfg_rst_n``. ``OVERFLOW``, ``FAULT_DROPS`` and ``STATUS`` show core state and
are reset by ``rst_n``.

A lookup is checked when ``ENABLE`` was set in the cycle it was accepted, and
otherwise answered with the verdict disabled. A write takes effect at the edge
that ends its handshake. The walker uses its own copy of
the ownership table base, which it reloads from the registers in every cycle
in which no lookup accepted with ``ENABLE`` set is in flight. A lookup accepted
after ``OWNER_BASE`` and then ``CONTROL`` have been written is therefore checked
against the written table, however many lookups were answered disabled before,
as long as the ownership cache holds no line of another table. Lines stay
cached until an invalidation removes them. Whenever the base changes, with
``ENABLE`` set or not, write it, then issue an invalidation of kind all: the
drain reloads the copy, and the sweep removes the lines that were fetched from
the old table.

Clocks and resets
-----------------

Both resets are asynchronous at the ports and are synchronized to ``clk``
inside the block, so ``clk`` must run while they are asserted. Assert both
together at power-up, each for at least 8 cycles of ``clk``. Each can also be
asserted alone. A reset acts after its synchronizer: a port may still complete
transfers at the first four rising edges of ``clk`` after its pin falls, and
lookups taken then are lost like those in flight.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - ``rst_n`` alone
     - ``cfg_rst_n`` alone
   * - lanes
     - ready low from the assertion, once past the synchronizer, until the
       start-up sweep has finished
       (about 520 cycles after release); lookups in flight are lost, and no
       response is sent for them
     - keep running; lookups accepted before the reset finish normally;
       lookups accepted while ``ENABLE`` reads 0 are answered disabled
   * - invalidation port
     - ready low; a command in progress is abandoned and must be issued again
     - keeps running
   * - fault stream
     - ``fault_valid`` low; queued records are lost
     - keeps running
   * - AXI4 read master
     - keeps ``arvalid`` and its address until the handshake, still sends
       the second address that it holds, keeps ``rready`` high, and discards
       every beat of a read taken before the reset; no new read is taken
       until all of them have returned
     - keeps running; outstanding reads are not affected
   * - AXI4-Lite slave
     - keeps running
     - ready low while asserted; a transfer in progress is abandoned. Reset
       your AXI4-Lite master with ``cfg_rst_n``
   * - ``cfg_clk`` and ``cfg_phase``
     - keep running
     - ``cfg_clk`` follows ``clk`` and ``cfg_phase`` is high while
       asserted; after release ``cfg_clk`` runs at half rate and
       ``cfg_phase`` alternates, starting high in the first cycle
   * - registers
     - ``STATUS``, ``OVERFLOW`` and ``FAULT_DROPS`` reset
     - ``CONTROL`` and ``OWNER_BASE`` reset, so the block reads disabled

After ``rst_n`` is released, the block marks every entry of the TLB, the walk
cache and the ownership cache invalid before it accepts a lookup or a command,
because the memories keep their contents through a reset. ``STATUS`` bit 0
rises when that sweep has finished. A command that is waiting on
``inval_valid`` when the sweep finishes runs at once, and the lanes stay
closed until it completes.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - one page in two lanes at once
     - both lookups are answered with the same translation; if both miss,
       each walks on its own and both fill the same TLB entry
   * - a miss on a page already being walked
     - the lookup walks again on its own; the order of the two responses is
       free
   * - a lookup and a fill of one TLB set or ownership line in the same
     cycle
     - the lookup either misses and walks, or hits the new entry; it never
       sees a mix
   * - two lookups with one tag in one lane
     - not allowed
   * - a lookup and an invalidation
     - a lookup accepted before the invalidation's handshake completes is
       answered from the entries before the sweep; one accepted after is
       answered from the tables after it
   * - an invalidation and an outstanding walk or ownership fetch
     - the invalidation waits for the walk, its fill and its response, then
       sweeps
   * - two faults in one cycle
     - both enter the merge buffer, walker first, then by ownership bank
       number; one that finds the buffer full is dropped and counted
   * - two lanes' responses from one ownership bank in one cycle
     - cannot happen; a bank answers at most one lookup a cycle
   * - several responses for one lane in one cycle
     - the lane sends them one a cycle, round robin by source, and none is
       lost. Ownership banks 0 to 3 are sources 0 to 3 and the walker is
       source 4. After a response from source s, the next comes from the
       lowest-numbered waiting source above s, or from the lowest-numbered
       waiting source when none above s waits. After reset the
       lowest-numbered waiting source goes first
   * - AXI4-Lite write and read in one cycle
     - both are taken; the read returns the value before the write
   * - ``ENABLE`` cleared with lookups in flight
     - those lookups finish normally
