Wallaby-TLB implementation plan
===============================

Wallaby-TLB is the shared L2 TLB and page-walk unit of one GPU compute cluster, and the die carries eight of them. It
takes the misses of four L1 TLBs and answers each from two banks of a four-way L2 TLB, from a victim buffer beside
them, or from a walk of four-level page tables (4 KB and 2 MB pages) over an AXI4 read port. What is seen at its ports
and registers is given in the interface specification. We build it as one level, ``wallaby_tlb``, placed flat in ASAP7
with ten SRAM macros and about 82,000 standard cells, on ``clk_core`` at 900 MHz (1111 ps), with full scan on four
staggered shift clocks. The core is 267.84 x 178.74 um, fixed at RTL freeze.

Two reference documents shape the storage. The victim buffer follows the thesis "Hot Superpage Buffers to Reduce
Translation Overhead for Long Term Reused Pages", chapter 3. The walk-type entries in the banks, their pressure-aware
replacement and the parallel match of translations and walk prefixes follow the paper "V-PWC: Accelerating Page Table
Walk for Multi-Chip-Module GPUs", section 5.

Units
-----

======================  ========  ===========  ===============================================================
Module                  Estimate  Synthesized  Function and storage
======================  ========  ===========  ===============================================================
``request_frontend``    2,500     3,116        two-entry skid buffer per port, crossbar onto the banks by
                                               VPN[0], round-robin per bank over every skid entry
``tlb_bank`` (two)      9,500     13,047 and   lookup pipeline, compare as translation and as walk prefix,
                        each      12,984       fill, invalidation and clear slots, SRRIP (four way macros,
                                               RRPV in flops)
``victim_buffer``       8,800 at  8,878        bank victims, two CAM lookups a cycle, hotness, halving,
                        depth 32               promotion, three-entry read queue (tags in flops at depth 16,
                                               translations in a 32x46 macro)
``walk_cache``          5,100     8,919        32 upper-level entries, fully associative, longest match first,
                                               pressure monitor (tags in flops, pointers in a 32x46 macro)
``miss_queue``          5,400     14,119       16 entries, coalescing, fill hold, credit to the front end
``page_walker``         3,000     5,857        8 threads, context lookup, AXI4 reads, PTE checks, fills
``response_queue``      1,500     8,059        six answers per port, arbitration
``shootdown_unit``      700       323          page, ASID and all scopes, drain, walk fence, answer drain
``register_file``       3,500     5,515        16 contexts, control, counters (core side)
``ahb_slave``           600       233          AHB-Lite slave and the request/acknowledge crossing (fabric
                                               side)
``memory_bist``         1,500     1,213        March C- over all ten macros, fail flag per macro
wrappers and top        1,200     150          ``way_ram`` and ``small_ram`` (BIST muxes on 1,210 macro
                                               inputs), ``clock_gate``, ``clock_mux``, ``sync_cell``,
                                               ``reset_sync``
======================  ========  ===========  ===============================================================

The synthesized counts are those of the first synthesis at victim-buffer depth 16 (run 001), with the wrappers counted
in the units that hold them. The miss queue has been reworked since (see Miss queue and walker).

Banks
~~~~~

Each bank has four ways of 256 sets, one way per 256x128 macro, and takes the requests whose VPN[0] is its number. A row
holds one way's entry (type, full VPN, ASID, PPN, permissions, a promoted bit and two parity bits), 97 of the 128 bits.
Each way macro has its own address, which lets us find 4 KB translations and 2 MB-granular entries in one read:

* Ways 0 and 1 are read at the page index VPN[8:1].
* Ways 2 and 3 are read at the region index VPN[16:9], the low bits of the level-2 index, which is the remapping of the
  paper's section 5.1.
* A 4 KB translation can live in any way, and a 2 MB translation or a walk-type entry only in ways 2 and 3.

Every way compares its row as a translation and as a walk prefix (ASID and VPN[35:9]) in the same cycle, and a
translation hit wins, as in the paper's section 5.3. A row with bad parity never hits. Walk-type entries are level-2
walk-cache victims. Victims of levels 3 and 4 are dropped, because their tags lack the index bits.

Replacement is SRRIP with a 2-bit RRPV per entry, kept in flops so that a hit never writes a macro. The walk cache counts,
over windows of 64 of its lookups, those without a level-2 match. While that count is above ``PRESSURE_THRESHOLD``,
walk-type entries are protected as in the paper's section 5.2. They are inserted at RRPV 0, skipped as victims unless
every candidate is one, and lowered by 2 on a hit. Aging raises the RRPV of eligible candidates only. A row with bad
parity counts as a free victim, and it is never moved to the victim buffer.

A bank has one macro access per cycle, and its slot goes to the first of these that wants it: the clear, a fill write,
an invalidation, a fill read, a lookup. A fill is read two or more cycles after the bank accepts it, and is written
exactly three cycles after its read, so a sweep or a clear starts only while no fill sits between the two.

===============================  ================================================================
Work                             Bank time
===============================  ================================================================
page invalidation                busy for 6 cycles
ASID or all sweep                about 520 cycles, every other slot left to lookups
clear after reset or BIST        256 cycles
===============================  ================================================================

Victim buffer
~~~~~~~~~~~~~

The victim buffer keeps valid bank victims with a 4-bit hotness count, as the thesis describes in sections 3.2 to 3.5.
Both banks' keys are searched in cycle 2, together with the two-entry write buffer that holds victims on their way in. A
hit adds one to the hotness (saturating at 15). An insertion takes the entry of least hotness, invalid entries first, and
the lowest index among equals. An invalidated entry keeps its hotness, halved with the others, until it is written. A
hit that leaves the hotness at or above ``PROMOTE_THRESHOLD`` sends the entry back to the bank of the lookup as a fill
and invalidates it at once. Only macro hits that are answered change the hotness or promote, and a
threshold of 0 turns promotion off. One held promotion serves both banks, and a hit that finds it busy leaves its entry
for a later hit.

Hits that cannot be read in their own cycle wait in a three-entry read queue. The buffer admits new lookups while the
next cycle's queue count plus the lookups issued in this cycle is at most 3, and the front end issues none while the
registered ``vb_admit`` is low. A victim is written into the macro only while the read queue is empty, and never in the
cycle after another write. The write is decided from registers, to keep the CAM off the tag write enables, so it wins
over the hits of its cycle. Those hits wait one cycle in the queue and are still answered by cycle 5 of the lookup. A
write-buffer slot that a queued hit still has to read takes no new victim, even once it has drained to the macro or been
invalidated, so the hit reads the word that it matched. A victim that finds no other slot free is dropped, as when both
slots are full. A read with bad parity drops its entry, but the answer has already gone out, because the hit was
reported in cycle 3. A shootdown invalidates entries through CAM port 0 in a cycle without a bank 0 lookup, and is done
within 2 cycles of the pulse.

We depart from the thesis in two places. Hotness is halved every 2^(8+``HALVING_SHIFT``) victim-buffer lookups instead of
at a fixed cycle interval (section 3.3), because the unit sits behind a clock gate and no gated unit counts time. The
halving takes effect in the cycle after the lookup that completes the interval, to keep the count off the hotness
update. Every
entry starts at hotness 0. The row keeps the promoted bit that section 3.6.3 would use to start a returning entry warmer,
but the count does not use it.

Hit pipeline
~~~~~~~~~~~~

=======  ==============================================================================================================
Cycle    Work
=======  ==============================================================================================================
0        the port's skid buffer captures the request
1        each bank picks one skid entry aimed at it, round-robin, and its indices go straight to the four way macros
2        macro access, four-way compare and hit vector, while the victim-buffer CAM compares both banks' keys and
         its priority fold drives the data macro's address
3        way select and parity check, a bank hit enters the port's response queue, the first victim-buffer read is out
4        a bank hit is on ``l1_rsp_*``
4 to 6   a second victim-buffer hit of the same cycle is read in cycle 4, or both wait a cycle behind a victim write,
         and both are on ``l1_rsp_*`` by cycle 6
=======  ==============================================================================================================

Without contention a bank hit returns in four cycles and any hit within six. Bank-balanced traffic (two requests aimed at
each bank in every cycle) sustains two lookups per cycle. Fills, promotions and sweeps take bank slots. A fill takes two
slots, a read that runs the normal compare and drops a fill that already hits, then the write.

Walk cache
~~~~~~~~~~

The walk cache holds the level-4, level-3 and level-2 pointers of clean walks. Its fills use cycles in which the
walker does not look it up, three for each fill (tag check, read-out of the victim, write). A lookup in the cycle of a
shootdown pulse misses, and the pulse empties the fill buffer. A pointer with bad parity is a miss and drops its entry.
The clear after reset or BIST also restarts the pressure window.

Miss queue and walker
~~~~~~~~~~~~~~~~~~~~~

A lookup that misses both the bank and the victim buffer enters the miss queue with any walk-prefix hit as its start. A
request enters the bank pipeline only while the miss queue has a free entry for every lookup in flight, so a miss never
retries. An allocation shows in the free count one cycle earlier than this credit rule needs. Misses on one ASID and VPN
share a walk, and past level 2 a walk is shared by every miss of its ASID and VPN[35:9]. A follower keeps only its
leader's index and reads the leader's result when it is answered, so a leader stays in the queue until its followers
have been answered.

A walker thread starts from the deepest of the bank's walk prefix, the walk cache's longest match and the context root,
and issues one 8-byte read per level with ARID equal to its number. The pointers that a walk reads wait in a four-entry
buffer and go to the walk cache only once the walk has ended without a fault or a fence.

Shootdown
~~~~~~~~~

A shootdown runs in fixed steps:

#. a drain of 12 cycles, after which no lookup issued before the shootdown is left in the bank pipeline, the miss
   queue's stages or the victim-buffer read queue
#. the invalidation pulse to every store
#. a wait for the banks' invalidation and for the fenced walks to end
#. a settle of 18 cycles, in which the miss queue's answers for the fenced walks reach the response queues
#. the answer drain, which takes a snapshot of each port's occupancy and counts the pops against it
#. ``shootdown_ready`` for one cycle

The message model (see the model checking notes) found five rules that the design needs, and all five are built in:

* The pulse ends the hold of every in-scope miss-queue entry, and the leader of a fenced walk is not held.
* While a shootdown runs, every in-scope fill, promotion, walk-cache victim and walk-cache write is dropped wherever it
  waits, and a dropped walker fill still retires.
* The answer drain starts only once the miss queue holds no in-scope answer (the settle above).
* A fenced walk hands no level-2 pointer to its region followers, which then wait as leaders without a start.
* While a shootdown runs the miss queue stores no in-scope start, and a walk start taken from a bank is dropped when
  its allocation falls in the scope. The bank's invalidation stays busy until every lookup that read before its last
  write has left cycle 3 and the miss-queue allocation register.

For a page shootdown the miss queue clears starts and the walker fences walks on the ASID alone. That is wider than the
page needs, and safe.

Decisions taken for the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second review of the plan (cases S1 to S4 of the design review) and the detailed design of the units changed or
sharpened five points of the first plan.

* **Victim-buffer read queue.** A victim-buffer hit that cannot be read in its own cycle waits in a three-entry FIFO,
  and the macro takes one read per cycle. Queued entries cannot be replaced until read. The registered admission
  credit (``vb_admit``) keeps the queue from overflowing under back-to-back double hits.
* **Shootdown waits for answers to leave.** After the invalidation and the end of the fenced walks, the shootdown takes a
  snapshot of each port's response-queue occupancy and completes only when that many answers have left each port. An
  answer from the old tables therefore never reaches an L1 after the completion.
* **Outstanding-read flags instead of the probe read.** Thread t always uses ARID t, and each ID has a flag that is set at
  the AR handshake and cleared by an R beat of that ID. The core reset does not clear the flags, only the power-on reset
  (both resets together) does. A thread never issues on a flagged ID, and beats for an ID with no thread waiting are
  discarded. Every read is then a single beat, and a second core reset cannot confuse a probe.
* **Fill hold.** A finished walk's leader stays in the miss queue, joinable, until four cycles after its fill retires
  (the write, or the drop of the fill). A lookup that read the set before the write therefore still joins it.
* **Root-gate enables from registers.** The root gates open on registered enables built from every unit's ``busy`` and
  the input valids (see Clocks). A unit must report busy whenever its state can change without a new input. This is
  why halving and the pressure window count lookups and not cycles.

Cell count and area
-------------------

The first estimate came to about 52,800 cells at a victim-buffer depth of 32, and the depth is a parameter from 16 to
32, set at the first synthesis to the value that brings the total nearest to 50,000 cells. The first synthesis (run 001)
gave 82,413 cells at depth 16 and 84,628 at depth 22, about 370 cells an entry against the estimated 275. Depth 16 is
the nearest to 50,000 that the range allows, so it is set, and the block stays under the ceiling of 100,000 cells.

=====================================================  ===============================================
Figure                                                 Value
=====================================================  ===============================================
estimated total at depth 32                            52,800 cells
synthesized total, depth 16 (chosen)                   82,413 cells, 15,889 flops
synthesized total, depth 22                            84,628 cells
placed with scan (run 002)                             88,712 cells
after the tree and hold repair (run 003)               93,459 cells, 13,879 um2
=====================================================  ===============================================

The excess over the estimate comes from three places:

* ASAP7 has no enable flop, so a held bit costs a flop, an output inverter and a hold mux unless synthesis gates its
  group. Synthesis left 8,413 register bits ungated, because their enables come late or are decided per bit.
* The RRPV array (2,048 two-bit entries per bank) is the largest of these.
* The miss queue, at 2.6 times its estimate, copied its leader's result into every follower through a 16-to-1 mux. It
  also held the 20 worst endpoints before placement. The copy has since been removed, and a follower keeps only its
  leader's index.

The outline is fixed from the measured area. The synthesized cell area of 11,411 um2, plus 1,158 um2 for the swap to
scan flops and 15% growth for the tree, repair and taps, and 11,372 um2 of macros, give 48,728 um2 at 53%. A 3:2
rectangle of that area is 270.4 x 180.4 um on the site grid. The routed block filled 52.2% of it (run 003) and
51.9% in run 005, so at RTL freeze the outline was set from the routed area of run 005 (25,329 um2 of cells with taps,
buffers and the tree, plus the macros): 47,790 um2 at 53%, or 267.84 x 178.74 um on the site and row grid.

=====================================================  ==========
Item                                                   um2
=====================================================  ==========
standard cells, synthesized                            11,411
scan swap                                              1,158
growth for tree, repair and taps (15%)                 1,885
way macros, 8 x 16.72 x 84.0 um                        11,236
small macros, 2 x 6.08 x 11.2 um                       136
total planned area                                     25,826
core at 53% utilization (25,826 / 0.53)                48,728
=====================================================  ==========

Utilization counts standard cells (taps, buffers and the tree included, fill and decap not) plus macros over the core
area.

Floorplan
---------

::

                        north: l1_* (port 0 west ... port 3 east)
   +-----------------------------------------------------------------------+
   | skid buffers, crossbar, response queues, RRPV arrays                  |
   +-----------------------------------------------------------------------+
   |[W0>|cmp|<W1][W2>|cmp|<W3]  VB macro, CAMs   [W0>|cmp|<W1][W2>|cmp|<W3]|
   |        bank 0               WC macro              bank 1             |
   +-----------------------------------------------------------------------+
   | miss queue, walker, walk cache, shootdown, AXI                        |
   +-----------------------------------------------------------------------+
                        south: axi_*, shootdown_*
   west: ahb_*, clk_core, clk_fabric, scan_clk*, *_rst_n, scan_*, test_mode

The eight way macros stand upright (84.0 um tall) in one band across the middle, bank 0 west and bank 1 east. Each bank
is two facing pairs around a compare channel. The macro west of a channel is MY with its pins east, the macro east of it
is R0 with its pins west, and the inner macros of a bank stand back to back. The four-way merge crosses the backs on M5
and above. The outer macros face the core edges with their backs and stand 6 um from them, which leaves a routing
channel along the east and west edges.

=====================================================  ==========
Band width                                             um
=====================================================  ==========
one bank, 4 x 16.72 + 2 x 18 + 0.86 (inner gap)        103.7
two banks                                              207.5
two edge channels                                      12.0
centre column                                          48.3
core width                                             267.8
=====================================================  ==========

A compare channel (18 x 84 um, 1,512 um2) holds the read registers of two ways (194 flops), their translation and prefix
compares, the BIST muxes of both macros and their hold buffers. That is about 200 um2 of cells, or 14% of the channel.
The rest carries the wires of the 534 macro pins that face the channel, and lets the hold buffers sit within a few um of
their pins.

The centre column holds the victim-buffer macro toward the north, the walk-cache macro toward the south, the
victim-buffer CAM and the walk-cache tags. At 48.3 um it gives them about 4,000 um2, and the floorplan script stops if
the column falls below 10 um.

The macro band is centred and leaves 94.7 um of height for the north and south bands, 47.4 um each. The north band
holds the skid buffers, the crossbar, the response queues and the RRPV arrays above their banks. The register file and
the AHB slave sit at the west edge, and the clock roots and root gates at the centre. Pins follow the data flow: 440 L1
pins on the north edge (port 0 west to port 3 east), 124 AXI and 56 shootdown pins on the south edge, and 86 AHB pins,
6 clocks, 2 resets and 34 scan pins on the west edge. Signals use M1 to M7, and M8 and M9 carry power only.

Timing budgets
--------------

The bank read is fixed at one cycle. All figures are for the slow corner (SS, 0.63 V, 100 C) against 1111 ps.

=========================================================================  =====
Bank read                                                                  ps
=========================================================================  =====
macro clock to output, 218 ps with the 10% derate for a typical-only view  240
wire to the compare channel                                                20
compare, type qualification and hit vector                                 200
setup, uncertainty (30 ps) and 5% OCV                                      100
total, leaving 551 ps                                                      560
=========================================================================  =====

The paths that we expect to bind are listed below. Each stays within one cycle at the slow corner with scan flops, clock
gates, OCV and uncertainty, or gets a register stage in the RTL.

==========  =========  ==========================================================================================
Estimate    Left       Path
==========  =========  ==========================================================================================
700 ps      410 ps     victim-buffer CAM, two keys to 32 entries, fold and read-queue select into the data macro's
                       address
under 700   over 410   walk-cache CAM, one key to 32 entries, longest match, fold into its macro's address
820 ps      290 ps     RRPV 256-to-1 read and victim choice
960 ps      150 ps     macro address fan-out across a bank, with hold buffers (LVT only)
open        own stage  miss-queue coalescing compare with allocation
==========  =========  ==========================================================================================

The address fan-out is why SLVT cells are allowed up to 25%. Every figure on an SRAM path is an estimate, because the
macros have only a typical view.

Port budgets count from the mean clock arrival at the registers. Every L1 input goes straight into a skid-buffer or
handshake register, and every output leaves a register, so these paths carry only wire and buffers. The registers on
port paths must also be clocked close to that mean arrival, so the ungated branches are padded to the insertion delay of
the gated ones.

==============================  ===================  ===============  =========  ==========
Ports                           Clock                Delay in / out   Left in    Left out
==============================  ===================  ===============  =========  ==========
``l1_*``                        clk_core, 1111 ps    550 / 500 ps     531 ps     581 ps
``axi_*``, ``shootdown_*``      clk_core, 1111 ps    390 / 390 ps     691 ps     691 ps
``ahb_*``                       clk_fabric, 2000 ps  900 / 900 ps     1040 ps    1040 ps
``scan_in``, ``scan_out``       own phase, 5000 ps   2.0 / 2.0 ns     2970 ps    2970 ps
==============================  ===================  ===============  =========  ==========

The figures left are the period less the delay and the setup uncertainty. Register timing (clock to output, setup) and
OCV still come out of them.

Clocks
------

==============================  ==========================================  ============  ==============
Clock                           Period                                      Uncertainty   Modes
                                                                            hold / setup
==============================  ==========================================  ============  ==============
``clk_core``                    1111 ps                                     10 / 30 ps    func, capture
``clk_fabric``                  2000 ps, asynchronous to clk_core           10 / 60 ps    func, capture
``scan_clk0`` to ``scan_clk3``  5000 ps, rising at 0, 1250, 2500, 3750 ps   10 / 30 ps    shift
==============================  ==========================================  ============  ==============

The modes are set by case analysis: func (``test_mode`` 0, ``scan_en`` 0) and capture (1, 0). Shift sets ``test_mode``
and the roots' select outputs to 1 instead of ``scan_en``, because the timer passes no edge through an ICG whose test
enable is held at 1. ``scan_en`` then has the scan pins' input budget against phase 0, and its paths to every phase are
bounded by one shift period.

``clk_core`` enters at the west edge and runs on a buffered trunk to four phase roots at the centre. Each root is a
``clock_mux``, a plain AND-OR that passes clk_core in func and capture and its shift clock in shift. The chip's test
controller holds every clock low while ``scan_en`` changes, so the mux cannot cut a runt pulse. ``clk_fabric`` has its
own mux, which takes ``scan_clk0`` in shift.

The roots drive six root clock gates (ICG cells with SE on ``scan_en``) that sit beside them. Every enable is a register
at the centre, because an input cannot reach the centre and open a gate in the same cycle. ``core_active`` rises in the
cycle after a valid appears, which is the cycle in which the first lookup reaches the banks.

==================  ====  ==================================  ============================================================
Gate                Root  Units                               Enable, registered from
==================  ====  ==================================  ============================================================
``u_gate_bank0``    0     bank 0                              ``core_active``: the core reset, ports not yet open, any L1
                                                              request valid, the front end busy, ``shootdown_valid``,
                                                              ``axi_rvalid``, any unit busy, BIST busy
``u_gate_bank1``    1     bank 1                              ``core_active``
``u_gate_lookup``   2     victim buffer, walk cache           ``core_active``
``u_gate_walk``     3     miss queue, walker                  ``core_active``
``u_gate_answer``   0     response queues                     ``answer_active``: the terms of ``core_active``, any push
                                                              into a response queue, any occupancy
``u_gate_control``  3     register file, BIST                 ``control_active`` (the terms of ``core_active``, the
                                                              synchronized AHB request, the acknowledge) OR the
                                                              synchronized request
==================  ====  ==================================  ============================================================

The AHB request synchronizer (``u_request_sync``) sits at the top on the ungated root 3. Its output opens the control
gate directly as well, so an access does not lose a cycle to the enable register. The front end's capture flops with
``l1_req_ready`` (root 0) and the shootdown unit (root 3) stay ungated, because each must act on an input in the cycle
in which it first appears. The shootdown unit marks the requests of the cycle after an offer as held, and a gate that
the offer wakes opens a cycle too late for that. Synthesis adds clock gates below the root gates for groups of held bits.

Once every term of an enable is low, its gate passes no further edge from the second cycle on. In an idle window (ports
quiet, no walk, shootdown, BIST or register access) all six root gates are therefore closed, and only the ungated root
branches toggle.

Each phase root gets one tree, built in one run through all of its gates, so that gated branches are balanced against
each other. After the tree, delay cells pad the early gates and roots to one insertion delay. In functional mode the four
trees must balance as one, with clk_core skew under 80 ps at the slow and fast corners. The macros' clock pins hang on
the register tree of their bank, to keep hold on the macro inputs small.

==================================================  =======================================
Clock tree of run 003 (SS unless noted)             Value
==================================================  =======================================
phase-root outputs                                  121 to 146 ps
unit root gates                                     198 to 247 ps
padding                                             one delay buffer on each of ten gates
                                                    that were 15 to 19 ps early
clk_core skew over the registers                    37.2 ps (SS), 25.2 ps (FF)
hold buffers                                        2,659, 1.6% of cell area
==================================================  =======================================

Register access across the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An AHB transfer crosses to the register file as a four-phase request and acknowledge. The AHB slave checks the address
map on the fabric side and answers a bad access with ERROR without raising a request. After every reset, abort and
completion it raises a request only once it has seen request and acknowledge both low for four fabric cycles in a row.
Waiting only for the synchronized acknowledge to read low was not enough: a unit test with a fabric reset at each of 38
points returned the data of the cut read to the first read after the release. With the quiet time the synchronizers
can take the fabric reset. When the synchronized ``core_open`` is low before or during a transfer, the slave drops the
request and answers ERROR.

Shift phases
~~~~~~~~~~~~

Each shift phase clocks a quarter of the flops, to spread the shift current. The first plan gave phase k the flops of
placement region k (four regions by median cuts). With regions, every flop near one bump sits in one region and switches
on one edge, so the current under that bump peaks as high as with one phase. We assign phases per placement tile
instead.

* The core is cut into tiles of 20 x 20 um, so every bump's 50 um square holds about six tiles (about 100 tiles in all,
  some 200 flops a tile on average).
* Within a tile, the flops are taken in clock-gate groups and dealt to the four phases, a quarter of the tile each, so
  that a group stays whole where it can. The fabric flops can shift only on phase 0, and count toward its quarter.
* A clock gate whose flops end up on several phases is copied onto each of those roots, with the same enable, and the
  flops move to the copy of their phase.

Each bump's area then switches in four steps of about a quarter of its flops, 1250 ps apart. In functional mode all four
roots carry clk_core, so the assignment changes nothing there. On the layout of run 002 the assignment moved 12,126
flops to another root and took 521 gate copies.

Scan
----

Scan flops are swapped in after the floorplan and stitched after global placement. Every phase gets four chains, cut
from its flops by location into four lists of equal length, which gives 16 chains with chain c on phase c/4,
``scan_in[c]`` and ``scan_out[c]``. The stitch prefers chain neighbours under the same clock gate, to keep shift hold
repair small. The 15,889 flops give chains of 985 to 1,010 flops (2.5% apart, within the 5% allowed), and one
pattern shifts in about 5.1 us at 200 MHz.

A lockup latch goes wherever a chain crosses a phase or a clock. Chains stay on one phase by construction, so the
latches sit where a phase-0 chain passes between clk_core and clk_fabric flops (the 88 AHB flops), three in all. The
chain description handed over lists each chain's order, length, phase and lockups.

Power grid and IR drop
----------------------

M1 and M2 carry the rails. M5, M6 and M7 carry straps with signal tracks between them, and M5 straps cross the macros'
M4 pins. M8 and M9 carry power only and are fed from C4 bumps on a 50 um grid over the block, VDD and VSS alternating as
a checkerboard. The core holds 15 bump sites. The analysis feeds each rail at its own bumps, and
the strap widths and pitches follow from it.

The limit at the workload's own power is 2.4% of 0.7 V, 17 mV. With the 16.8 mW of the macros and some 30 mW of cells
(estimate), the block draws about 70 mA, so each VDD bump feeds about 9 mA.

==========  ==========================================================================  ==========================
Case        Power                                                                       Limit
==========  ==========================================================================  ==========================
functional  1.25 times the worst workload (all ports hitting both banks every cycle,    3% per rail, so 2.4% at
            eight walks in flight, the R channel busy, fills and promotions in their    1.0 times in the sign-off
            slots), macros at 2.0 mW per 256x128 and 0.4 mW per 32x46 (16.8 mW in all)  limits
shift       50% flop toggle at 200 MHz, every clock gate open                           3% per rail, by our own
                                                                                        script
==========  ==========================================================================  ==========================

The drop scales with the current, so 3% at 1.25 times the power is 2.4% at the power itself. The worst-workload power
comes from a window of the testbench's workload run, and the idle power (ports quiet, no walks) from another. Static IR
in shift rests on the average current, which the phases do not change. The phases lower the peak per edge, so the shift
script also reports each phase's share of the flops under every bump, which should be near 25%.

The worst window of the workload run is the specification's worst workload as far as the design sustains it. Each
port sends every cycle into both banks, a miss every eighth request with at most two misses owed a port, and a page of
the colliding group every twentieth, over AXI reads of 38 to 42 cycles. Two lookups a cycle hold only while the miss
queue holds eight entries or fewer, so the miss share cannot rise further. Two of every three misses fault at level 1
after four reads and keep the R channel working without taking bank slots. In 1,000 cycles the design sustains 1.935
lookups a cycle (1.934 to 1.944 over seeds 1 to 24), eight reads in flight at the peak and 6.5 on average, 0.16 read
beats a cycle, 40 walks, 29 bank fills and 16 promotions (seed 1). A beat every cycle and two lookups a cycle cannot be
had together, because the walks behind the beats take bank slots for their fills. The run fails if the window
sustains less than 1.9 lookups a cycle, never reaches eight reads in flight, or has no fill or promotion.

The own power check gives every window of the run on the final netlist (release run 027), with the macros at the
plan's figures. The worst window draws the most, which sign-off's power and IR drop, read over it, rely on.

============================  ===========  ===========  ===========
Window, run 027 (mW)          cells        total        lookups a cycle
============================  ===========  ===========  ===========
bank-balanced hits            31.41        48.21        2.000
random VPN[0] hits            30.44        47.24        1.823
worst workload                31.76        48.56        1.934, with walks, fills and promotions
idle                          1.78         18.58        none (cells 5.60% of full load)
============================  ===========  ===========  ===========

Sign-off reads 73.8 mW over the worst window (run 027), since it takes the macros at their Liberty power
(about 2.5 mW each, the small ones included) where the plan takes 2.0 and 0.4 mW. Its drop is the higher of the two.

============================================  ===============  ===============
Static IR drop                                VDD              VSS
============================================  ===============  ===============
sign-off, worst window, 1.0 times (run 027)   1.71%            1.84%
own check, worst window, 1.0 times (run 027)  1.05%            1.36%
own check, worst window, 1.25 times           1.32%            1.70%
own check, shift (run 027)                    0.47%            0.51%
============================================  ===============  ===============

Our own IR check feeds each rail at the power sources of the sign-off configuration, the M9 points under every
bump's 16 um pad, and takes the kit's resistances, which give M7, M8 and M9 0.4 ohm a square. The maps below are
drawn by ``make ir-pictures`` from the check's drop maps of release run 027. In both cases the worst drop lies
between the bumps, over the standard cells beside the way macros. The 32x46 macros in the centre column have their
own M5 straps every 1.08 um, since with only the core's 5.4 um pitch sign-off's drop peaked there (run 014).

.. figure:: ir_func.png
   :width: 640

   Functional case, 1.25 times the power of the worst window (1.32% VDD, 1.70% VSS), run 027.

.. figure:: ir_shift.png
   :width: 640

   Shift case (0.47% VDD, 0.51% VSS), run 027.

The idle target (standard-cell power at most 15% of full load) rests on the gating. With the ports quiet and no walks,
only the trunk, the roots and the ungated branches run, and synthesis gates the data flops of the skid and response
queues per entry. The first routed layout (run 003) drew 17.9% of full-load power when idle, because about 2,900 flops
of the register file, the response queues and the BIST were on ungated roots. With their own root gates (see Clocks)
we estimate 4 to 5.4%, which has not yet been measured on a layout.

Memories
--------

=====  ===========================  =============  ==============================================================
Count  Use                          Wrapper        Macro
=====  ===========================  =============  ==============================================================
8      bank b, way w                ``way_ram``    ``fakeram_256x128``, 16.72 x 84.0 um, pins on one long edge,
                                                   M1 to M4 blocked
1      victim-buffer translations   ``small_ram``  ``fakeram_32x46``, 6.08 x 11.2 um
1      walk-cache pointers          ``small_ram``  ``fakeram_32x46``
=====  ===========================  =============  ==============================================================

The kit's Liberty is typical only (218 ps clock to output, 50 ps setup and hold), so sign-off derates the macros by 10%,
and every figure on an SRAM path is an estimate. Hold on the macro inputs needs three to five buffers a pin at the fast
corner. Over 1,210 inputs that is about 265 to 440 um2, up to 58% of the hold-buffer budget (8% of 9,500 um2 is 760 um2),
so the macro pins face short, direct logic. The kit's simulation model ORs writes, so the testbench uses a model of our
own with the same ports.

Each wrapper muxes the BIST onto its macro. The BIST runs on clk_core and is started over AHB. It closes the L1 and
shootdown ports, waits until lookups, walks and fills have drained, and runs March C- on all ten macros at once. It then
runs the same invalidation as a core reset (bank sweep, victim-buffer and walk-cache valid bits, RRPV) before the ports
reopen, because the macros no longer hold what the tags in flops point to.

Verification
------------

The interface specification and a reference model come before the RTL. The self-checking testbench is written from the
specification by someone other than the RTL's author, and its runs are chosen with a plusarg (``test=NAME``). The
nine tests below make the twelve runs that sign-off repeats (``test=bist`` three times, ``test=random`` at two
seeds). Two long cases stand outside them and run at seeds 1 to 8 with ``make bench-extra``: ``test=walk_type_traffic``
floods each bank with walk fills in turn and checks that walks below every level-2 pointer that left the walk cache
read one PTE in both banks, and ``test=victim_churn`` repeats victim-buffer hits on write slots that drain for 30,000
cycles.

======================  ============================================================================================
Run                     Checks
======================  ============================================================================================
``test=workload``       sustained bank-balanced hits (``FIGURE lookups_per_cycle``, at least 1.99),
                        ``FIGURE hit_latency_max`` (at most 6), the random-VPN[0] rate, the worst-workload window
                        and the idle window
``test=walks``          4 KB and 2 MB walks, walk-type entries (also with each bank flooded by walk fills), many
                        pages of one 2 MB page from four ports, followers of one page answered after their leader's
                        hold while new misses take the free entries, AXI reads out of order and stalled, and the
                        answers of misses to one bank at most five cycles apart
``test=faults``         every fault cause, ``FAULT_INFO`` and ``FAULT_VPN``, AXI error responses
``test=shootdown``      all three scopes under traffic and walks, state in transit, answer drain, latency outside
                        the scope
``test=victim``         insertion, hotness, halving, promotion, double and back-to-back hits, with and without fills
``test=registers``      register map, ERROR responses, counters, context changes, a fabric reset at every point of
                        a transfer, and transfers with clk_fabric about thirteen times slower than clk_core; its
                        cases with clk_core 4.5 and about twelve times slower than clk_fabric
                        lie outside the supported range (clk_core no slower than clk_fabric, integration notes,
                        section Clocks)
``test=reset``          core reset alone in mid-traffic with a slow AXI slave, twice in a row, and an access in the
                        first cycle after
``test=bist``           BIST under four-port traffic, and a stuck macro bit
``test=random``         random traffic on every port against the reference model
======================  ============================================================================================

Two small Murphi models checked the ordering rules before their RTL was written, and ``make model`` runs them outside CI.
The first has the messages of lookup, miss, walk, fill and shootdown at the smallest size at which requests collide (two
requests on one 2 MB region, one walker thread, one shootdown). A message that a state does not expect is an error. The
second steps the bank pipeline cycle by cycle with its tables and the fill, promotion, sweep and read-queue slots. Both
check that no answer after a shootdown comes from older state, that every request is answered once, and that nothing
deadlocks. Each counterexample becomes a case in the nearest bench run.

On the final netlist we run the shift simulation through every chain, a shift, capture and shift sequence with the
unloaded chains compared, the BIST, and a four-state simulation in which no control output is unknown after reset.
Every netlist is also proved equal to the RTL.

Sign-off's mutation run plants 30 mutants over all modules and 20 in control logic. Each mutant that outlived the bench
got a test or a proof:

========  ===============================================  ==============================================================
Survivor  Change                                           Answer
========  ===============================================  ==============================================================
10        bank 0's round-robin mask resets to entry 0      proved equivalent from reset (``make formal``, a miter of
                                                           two front ends); the same miter with entry 1 fails
17        the AHB slave's copy of the core-open flag       ``test=registers`` at other clock ratios, where an
          never rises                                      acknowledge takes more than six fabric cycles (the slow-core
                                                           cases, outside the supported range)
20        the fabric root takes its shift clock inverted   the shift, capture and shift simulation of the final netlist
                                                           (``make check-scan-sim-fabric-clock OWN_STAGE=final``),
                                                           since the chains exist only after placement
23        the control gate's test enable is stuck high     the own check that the root gates are closed in the idle
                                                           window of the netlist's workload run
                                                           (``make check-idle-gates-control-gate OWN_STAGE=final``),
                                                           since sign-off refuses a bench that reaches inside the design
111       a bank takes its next fill a cycle after a       ``test=walks``, misses of one bank answered five cycles apart
          write
========  ===============================================  ==============================================================

One change outside the mutation run's draw also has its test. In the miss queue, a leader whose hold has ended stays
lingering while answered followers still read its result. If the lingering flag is cleared every cycle (its condition
inverted), the leader's entry is freed at the end of its hold, and a new miss can take it before the last followers
have answered. Those followers then read the new entry's fields and answer with a wrong PPN. ``test=walks`` catches this in the case
"followers answered after their leader's hold". Each of its eight rounds sends twelve requests for one fresh page,
followed by eight fresh pages per port, with 20-cycle AXI reads. ``make bench-lingering-bad`` builds the bench on a
copy of the RTL with that one line changed and requires the case to fail; CI runs it.
