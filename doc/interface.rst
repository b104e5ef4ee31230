Wallaby-TLB interface specification
===================================

Wallaby-TLB is the shared L2 TLB and page-walk unit of one GPU compute cluster. Four L1 TLBs send their misses to it,
and it answers each with a translation or a fault. Translations come from two banks of a four-way L2 TLB, from a victim
buffer beside them, or from a walk of the four-level page tables over an AXI4 read port. Software reaches the context
table, control, counters and memory BIST over AHB-Lite, and invalidates translations through a shootdown port.

This document gives everything that is seen at the ports and registers. The testbench and its reference model are
written from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk_core``
     - 900 MHz (1111 ps). Every port but AHB-Lite is sampled and driven on its rising edge.
   * - ``clk_fabric``
     - 500 MHz (2000 ps), asynchronous to ``clk_core``. AHB-Lite only.
   * - ``scan_clk0`` to ``scan_clk3``
     - Shift clocks, used only while ``test_mode`` and ``scan_en`` are both high.
   * - ``core_rst_n``
     - Core-domain reset, active low, asserted asynchronously, synchronized inside.
   * - ``fabric_rst_n``
     - Fabric-domain reset, active low, asserted asynchronously, synchronized inside.
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - Scan test. Held low in functional operation. ``scan_out`` reads zero in the RTL.

Both resets asserted together form the power-on reset. The chip asserts both only at power-on, while the AXI slave is
reset or idle, for at least four cycles of each clock. Each reset may also be asserted alone at any time, for at least
four cycles of its clock, with the clocks running; see `Resets`_.

L1 request ports
----------------

Port ``p`` (0 to 3) uses bit ``p`` of each one-bit field and bits ``[w*p +: w]`` of each field of width ``w``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width per port
     - Direction
     - Meaning
   * - ``l1_req_valid``
     - 1
     - in
     - A request is offered.
   * - ``l1_req_ready``
     - 1
     - out
     - The request is accepted in a cycle with valid and ready both high.
   * - ``l1_req_vpn``
     - 36
     - in
     - Virtual page number, VA[47:12].
   * - ``l1_req_asid``
     - 16
     - in
     - Address-space identifier.
   * - ``l1_req_tag``
     - 6
     - in
     - Returned unchanged with the answer.

The handshake is valid/ready. A valid request must stay stable until it is accepted. ``l1_req_ready`` may fall without
a request being offered, and does not depend on ``l1_req_valid`` in the same cycle.

A port accepts a request only while it can hold the answer: each port is owed at most six answers (accepted requests
whose answers have not yet left on its response channel). A stalled response channel therefore stalls only its own
request port. Ready is low while core reset, the bank clear after it, or BIST runs.

L1 response channels
--------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width per port
     - Direction
     - Meaning
   * - ``l1_rsp_valid``
     - 1
     - out
     - An answer is offered; it stays stable until accepted.
   * - ``l1_rsp_ready``
     - 1
     - in
     - The L1 takes the answer.
   * - ``l1_rsp_tag``
     - 6
     - out
     - Tag of the request.
   * - ``l1_rsp_ppn``
     - 36
     - out
     - Physical page number of the requested 4 KB page (for a 2 MB page, the 2 MB frame with VPN[8:0] below it).
   * - ``l1_rsp_perm``
     - 4
     - out
     - Permissions {U, X, W, R} from the leaf PTE.
   * - ``l1_rsp_page_2m``
     - 1
     - out
     - The translation comes from a 2 MB page.
   * - ``l1_rsp_fault``
     - 1
     - out
     - The walk faulted. PPN, permissions and page size then read zero.

Answers of one port can leave in any order. The tag tells them apart, and the L1 must not use one tag twice while its
answer is owed. An L1 must accept answers without waiting for a shootdown to complete, because a shootdown waits for
answers produced before it (see `Shootdown port`_).

Latency and throughput
----------------------

Cycle 0 is the cycle in which a request is accepted.

.. list-table::
   :header-rows: 1

   * - Case, without contention
     - Answer on ``l1_rsp_*`` in cycle
   * - bank hit
     - 4
   * - victim-buffer hit, one in its cycle
     - 4 or 5
   * - two victim-buffer hits in one cycle
     - both by 6
   * - miss
     - after the walk, at least four AXI read latencies for a walk from the root

"Without contention" means each bank is offered at most one request a cycle, no fill, promotion or shootdown takes a
bank slot, no earlier answer of the same port is waiting on its response channel, and the miss queue and the victim
buffer's read queue have room. A hit answer always leaves within six cycles of acceptance under these conditions.

Requests are sent to bank ``VPN[0]``. With two requests aimed at each bank in every cycle (for example, each port
alternating banks), the block sustains two lookups per cycle on hits. With random ``VPN[0]`` the rate is lower, and is
reported but not specified.

Misses are answered as their walks hand their fills on. The walker has one fill register for both banks, and a walk
ends (and its answer is sent) only while that register is empty. A bank takes a fill from it in the cycle in which the
bank writes the fill before (or at once if it has none), reads the set two or more cycles later and writes three cycles
after that read. While no lookup, invalidation or clear takes the bank's slots and the bank takes no walk-type entry
(see `Bank replacement`_), the fills of one bank therefore follow each other every five cycles, and the answers of
misses whose walks all end in that bank at most five cycles apart.

Translation
-----------

Page tables
~~~~~~~~~~~

The block translates 48-bit virtual addresses with four-level tables of the RISC-V Sv48 layout. Each table is 4 KB and
holds 512 PTEs of 8 bytes. The physical address is 48 bits. For VPN ``v``, the index at level 4 is ``v[35:27]``, at
level 3 ``v[26:18]``, at level 2 ``v[17:9]`` and at level 1 ``v[8:0]``. The PTE of index ``i`` in the table at PPN
``t`` is read from physical address ``{t, i, 3'b000}``.

.. list-table:: PTE fields
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - V (valid)
   * - 1, 2, 3
     - R, W, X
   * - 4
     - U
   * - 5, 6, 7
     - G, A, D (ignored)
   * - 9:8
     - software bits (ignored)
   * - 53:10
     - PPN[43:0]
   * - 63:54
     - reserved (ignored)

A PTE with R or X set is a leaf. A leaf at level 1 maps a 4 KB page and a leaf at level 2 maps a 2 MB page. A PTE with
neither R nor X points to the next table, at PPN[35:0].

Contexts
~~~~~~~~

A walk starts at the level-4 table given by the context of the request's ASID (the lowest-numbered valid context with
that ASID; see `Register map`_). A walk reads the context once, when it starts.

Faults
~~~~~~

A walk ends with a fault on the first of these, checked in this order at each level:

.. list-table::
   :header-rows: 1

   * - Cause code
     - Condition
   * - 1
     - no valid context has the ASID
   * - 8
     - the AXI read returned ``RRESP`` other than OKAY
   * - 2
     - V is clear
   * - 3
     - W set without R
   * - 4
     - a leaf at level 3 or 4
   * - 5
     - a pointer (non-leaf) at level 1
   * - 7
     - PPN bits 43 to 36 are not zero
   * - 6
     - a 2 MB leaf whose PPN[8:0] is not zero

A faulting walk answers its requests with ``l1_rsp_fault`` set and is recorded in ``FAULT_INFO`` and ``FAULT_VPN``.
It leaves nothing cached. Faults are not cached either, so a later request for the same page walks again.

Caching
~~~~~~~

The block keeps translations and upper-level pointers from earlier walks. Software sees caching only through the
counters and through shootdowns: after a page table is changed, a translation may still be answered from the old
tables until a shootdown covering it has completed. What may be cached is limited to what a walk from the current
context read, with these sources:

* a leaf (4 KB or 2 MB) from a successful walk;
* the pointers read at levels 4, 3 and 2 of a successful walk, in the walk cache;
* level-2 pointers evicted from the walk cache, kept in the banks as walk-type entries.

The victim buffer holds bank victims, each with a 4-bit hotness count that rises on each hit answered from it, halves every
2^(8+``HALVING_SHIFT``) victim-buffer lookups, and chooses the entry replaced. The hit of the lookup that completes an
interval counts after the halving. An insertion takes the entry of least hotness, invalid entries first, and the lowest
index among equals. An invalidated entry keeps its hotness, halved with the others, until it is written. An entry that
an answered hit leaves at or above ``PROMOTE_THRESHOLD`` is moved back into its bank (counted in the promotions
counter). A threshold of 0 turns promotion off. A new pointer goes into the lowest free entry of the walk cache, or
else replaces entries in turn, by a round-robin pointer that advances with each replacement. A pointer that is already
cached is not written again. While the walk cache's
share of walks that miss at level 2 over a window of 64 walk-cache lookups is above ``PRESSURE_THRESHOLD``, walk-type
entries in the banks are protected from replacement.

Bank replacement
~~~~~~~~~~~~~~~~

Each bank has four ways of 256 sets. Ways 0 and 1 are indexed by ``VPN[8:1]`` and ways 2 and 3 by ``VPN[16:9]``. A 4 KB
translation can be placed in any of the four ways, and a 2 MB translation or a walk-type entry only in ways 2 and 3.
A level-2 pointer that leaves the walk cache is offered to both banks as a walk-type entry, tagged with its ASID and
``VPN[35:9]``, and is held for each bank until that bank takes it. While it stays in a bank, a walk of a request of
that bank in its 2 MB region starts from it and reads only the level-1 PTE. Pointers of levels 3 and 4 that leave the
walk cache are dropped. A walk fills only the bank of the request that started it, so the other bank's pages of a 2 MB
translation walk again.

A bank's fill port takes one fill whenever it is free: a walker fill first, then a promotion, then the walk-type entry.
A walk-type entry that the bank has passed over once, by taking a walker fill or a promotion while it was held, goes
before both at the next free slot. Each bank therefore takes the entry as the first or the second fill it accepts
after the offer. The walk cache evicts no further level-2 pointer until both banks have taken the one before, and the
pointer that needs the eviction waits to be written meanwhile. Pointers that reach the walk cache while two are waiting
to be written are not cached. A shootdown whose scope covers a held walk-type entry drops it for both banks.

Every entry has a 2-bit re-reference value (RRPV). A fill chooses its way among the candidate ways of its set:

#. the lowest-numbered candidate that is empty or has bad parity;
#. otherwise the lowest-numbered eligible candidate with the highest RRPV. If that RRPV is below 3, the RRPV of every
   eligible candidate is first raised by the difference.

While walk-type entries are protected (see `Caching`_), they are not eligible unless every candidate is one, and then
every candidate is eligible, so a fill is never dropped for want of a way. A new entry gets RRPV 2, and a walk-type entry
gets 0 while protected. A translation hit sets its entry's RRPV to 0. A walk-prefix hit on a walk-type entry sets it to
0, or while protected lowers it by 2, not below 0. A valid 4 KB or 2 MB translation that is replaced moves to the
victim buffer, and a replaced walk-type entry is dropped.

AXI4 read master
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``axi_arvalid``, ``axi_arready``
     - 1, 1
     - out, in
     - Read address handshake.
   * - ``axi_arid``
     - 3
     - out
     - Walker thread (0 to 7).
   * - ``axi_araddr``
     - 48
     - out
     - PTE address, 8-byte aligned.
   * - ``axi_rvalid``, ``axi_rready``
     - 1, 1
     - in, out
     - Read data handshake.
   * - ``axi_rid``
     - 3
     - in
     - ID of the read.
   * - ``axi_rdata``
     - 64
     - in
     - The PTE.
   * - ``axi_rresp``
     - 2
     - in
     - OKAY (0) or an error.

Every read is a single 8-byte beat, so ``ARLEN``, ``ARSIZE``, ``ARBURST`` and ``RLAST`` take their AXI4 defaults and are
not ports. At most one read per ID is outstanding, and up to eight walks run at once. The slave may return reads of
different IDs in any order. ``axi_rready`` is high except while core reset or the bank clear after it runs.

A core reset withdraws ``axi_arvalid`` even when the address has not been accepted, so the interconnect must tolerate a
read address withdrawn at a core reset. An address accepted in the cycle in which the reset takes effect counts as
issued.

The AXI slave is not reset with the core. Reads issued before a core reset may still return afterwards: the block
discards every beat of an ID that was outstanding at the reset before it issues a new read on that ID. The record of
outstanding IDs is cleared only by the power-on reset.

Shootdown port
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``shootdown_valid``
     - 1
     - in
     - A shootdown is requested; valid and the fields must stay stable until ready.
   * - ``shootdown_ready``
     - 1
     - out
     - High for one cycle, when the shootdown is complete.
   * - ``shootdown_scope``
     - 2
     - in
     - 0 page, 1 ASID, 2 all (3 is taken as all).
   * - ``shootdown_asid``
     - 16
     - in
     - ASID for page and ASID scopes.
   * - ``shootdown_vpn``
     - 36
     - in
     - VPN for page scope.

The handshake completes when the invalidation is done everywhere, so the accepting cycle is the completion. A page
shootdown covers the 4 KB translation of (ASID, VPN), any 2 MB translation of that ASID containing it, and every cached
pointer of that ASID on the path to it. An ASID shootdown covers everything of that ASID, and scope all covers
everything.

A shootdown takes effect in the cycle after it is first offered while the ports are open. A request accepted in the
cycle in which the shootdown is first offered is ordered before it: it may be answered from the old state, and its
answer is then one of those that the shootdown waits for (last point below). From the next cycle until the
shootdown's completion:

* requests in its scope (for scope all, every request) are held in the block and looked up after completion;
  other requests run as usual, and a page shootdown delays them only while its invalidation holds the banks (six
  cycles);
* walks in flight whose ASID is in scope (every walk, for scope all) may still answer their requests but cache nothing,
  and the shootdown completes only after they end;
* nothing in its scope is cached, by any walk, eviction or promotion;
* every answer in its scope produced before the invalidation, including those of the walks above, is accepted by its
  L1 before completion.

After completion no answer in its scope comes from state older than the shootdown: every later answer comes from a walk
that started after the shootdown was offered. A shootdown is not accepted while core reset, the clear after it, or
BIST runs.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
   * - ``ahb_hsel``, ``ahb_hready``, ``ahb_hwrite``
     - 1 each
     - in
   * - ``ahb_haddr``
     - 12
     - in
   * - ``ahb_htrans``
     - 2
     - in
   * - ``ahb_hsize``
     - 3
     - in
   * - ``ahb_hwdata``
     - 32
     - in
   * - ``ahb_hrdata``
     - 32
     - out
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - 1 each
     - out

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). Every register is a
32-bit word, and the registers live in the core domain, so each transfer inserts wait states while a request and its
acknowledge cross between the clocks. The slave answers with a two-cycle ERROR response and no effect for a transfer
that is not a word (``ahb_hsize`` other than 2), is not word aligned, hits no register, or meets a core reset (including
the bank clear after it) at any point before its acknowledge. Reads of write-only fields return zero. Writes to
read-only registers are ignored with an OKAY response.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x57544C42
   * - 0x004
     - ``STATUS``
     - RO
     - [0] BIST busy, [1] shootdown busy, [2] walks active
   * - 0x008
     - ``CONTROL``
     - RW
     - [7:0] ``PRESSURE_THRESHOLD`` (reset 16), [11:8] ``PROMOTE_THRESHOLD`` (reset 8), [15:12] ``HALVING_SHIFT``
       (reset 4)
   * - 0x00C
     - ``BIST_CONTROL``
     - RW
     - write [0] = 1 starts BIST; reads [0] BIST busy
   * - 0x010
     - ``BIST_STATUS``
     - RO
     - [9:0] fail per macro, [16] done
   * - 0x014
     - ``FAULT_INFO``
     - RO
     - latest faulting walk: [3:0] cause, [6:4] level (0 for cause 1), [7] valid, [11:8] VPN[35:32], [31:16] ASID
   * - 0x018
     - ``FAULT_VPN``
     - RO
     - latest faulting walk: VPN[31:0]
   * - 0x01C
     - ``COUNTER_CLEAR``
     - WO
     - any write clears the eight counters
   * - 0x020 to 0x03C
     - counters
     - RO
     - 32-bit, wrapping; see below
   * - 0x100 + 16 n
     - ``CTX_ASID[n]``
     - RW
     - [15:0] ASID, [31] valid (n = 0 to 15)
   * - 0x104 + 16 n
     - ``CTX_ROOT_LO[n]``
     - RW
     - root table PPN[31:0]
   * - 0x108 + 16 n
     - ``CTX_ROOT_HI[n]``
     - RW
     - [3:0] root table PPN[35:32]
   * - 0x10C + 16 n
     - reserved
     - RO
     - reads zero

The contexts reset to invalid, and their ASID and root fields read undefined until written. ``FAULT_INFO`` and
``FAULT_VPN`` reset to 0. Every other register returns to its reset value on a core reset. Bits that the map does not
list read zero and ignore writes.

.. list-table:: Counters
   :header-rows: 1

   * - Address
     - Counts
   * - 0x020
     - lookups from the L1 ports
   * - 0x024
     - bank hits
   * - 0x028
     - victim-buffer hits
   * - 0x02C
     - walks started (each page that continues a region's walk from its level-2 table counts as one walk)
   * - 0x030
     - faulting walks
   * - 0x034
     - completed shootdowns
   * - 0x038
     - promotions from the victim buffer
   * - 0x03C
     - parity errors in bank rows

BIST fail bits
~~~~~~~~~~~~~~

Bit ``4 b + w`` is way ``w`` of bank ``b``, bit 8 the victim-buffer macro and bit 9 the walk-cache macro. The macro
instances are ``g_bank[b].u_bank.g_way[w].u_way_ram.u_macro``, ``u_victim_buffer.u_ram.u_macro`` and
``u_walk_cache.u_ram.u_macro`` below the top.

Memory BIST
-----------

Writing 1 to ``BIST_CONTROL[0]`` starts BIST. It closes the L1 request and shootdown ports (ready low), waits until
every accepted request has been looked up, every walk has ended and every fill is written, and runs March C- on all ten
macros. It then invalidates everything that the block has cached, as a core reset does, and reopens the ports.
``BIST_STATUS`` then shows done and the fail bits, which stay until the next start. Answers already owed are still
delivered during BIST. A request accepted after BIST is looked up in an empty TLB and walks.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - What the ports see
   * - core reset alone
     - All core-side state is lost, owed answers included. ``l1_req_ready``, ``l1_rsp_valid``, ``shootdown_ready``,
       ``axi_arvalid`` and ``axi_rready`` are low from the third or fourth ``clk_core`` edge after ``core_rst_n`` falls until
       the bank clear ends, 256 cycles after the synchronized reset is released. Registers return to reset values.
       AHB transfers during this time end with ERROR. Reads outstanding on AXI are discarded when they return.
   * - fabric reset alone
     - The AHB slave returns to idle; a transfer in progress is lost, and the next transfer starts normally in the
       first cycle after the reset ends, although its request crosses to the core only after four quiet fabric cycles.
       Core-side state, registers included, is kept. A write whose request had
       already crossed to the core may or may not take effect.
   * - both (power-on)
     - Both of the above, and the record of outstanding AXI reads is cleared.

A request offered in the first cycle in which ``l1_req_ready`` is high again after a core reset is accepted normally and
walks (the TLB is empty).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two ports, or two requests of one port, miss on one ASID and VPN
     - one walk; both are answered from it, in either order
   * - requests for several pages of one 2 MB page miss together
     - one walk when the leaf is at level 2, and the walk answers every one of them; if the level-2 PTE points to a
       table, each page continues from that table with one further read (from the root, if a shootdown of their ASID
       ran during the walk)
   * - a lookup meets a fill or promotion of its set
     - the lookup sees either the old or the new set; if it misses it joins the walk that is filling, and never starts a
       second walk for the same page within three cycles of the fill
   * - two victim-buffer hits in one cycle, and further hits in the next cycles
     - every hit is answered, each within six cycles of acceptance when no other hits contend; later hits may wait
   * - a lookup meets the victim buffer's replacement of the entry that it hits
     - the replaced translation is gone from the cycle of the replacement: the lookup misses and walks, and is never
       answered with the new victim's translation
   * - a lookup hits a bank victim that is still on its way into the victim buffer
     - the lookup is answered with that victim's translation, whatever victims follow it
   * - a lookup of a page that is being promoted, after it has left the victim buffer and before the bank has written
       it (a few cycles)
     - the lookup misses both and walks; no walk exists for it to join
   * - a fill against a shootdown
     - a fill in the shootdown's scope is dropped while the shootdown runs
   * - a shootdown against walks in flight
     - as in `Shootdown port`_
   * - an AHB write of a context against walks of its ASID
     - walks that have started keep the root they read; walks that start after the write's response use the new one;
       software follows the write with an ASID shootdown
   * - two shootdowns
     - one at a time; the second is accepted after the first completes
   * - BIST against traffic
     - as in `Memory BIST`_
   * - a fabric reset during a transfer
     - as in `Resets`_

Order between answers of different requests is free in every other case.
