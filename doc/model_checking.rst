Model checking
==============

We checked the ordering rules of the miss path and the shootdown with two small Murphi models before the RTL of
those units was written. Both run under Rumur with ``make model``, outside CI, and leave their C code, verifiers and
logs in ``build/model/``. A model that finds an error, or cannot be built, fails the target. Rumur is the Debian
package ``rumur`` (2025.02.02 here).

The models
----------

``model/messages.m`` holds the messages between the L1 ports, the front end, the banks, the victim buffer, the miss
queue, the walker, the walk cache and the shootdown unit. Every step is one message taken by one unit, and a state
that gets a message it does not expect fails an assertion. It covers lookup, miss, coalescing on the exact VPN and on
the 2 MB region (the five join rules of the miss queue), walks from the root, from a miss-queue start and from the
walk cache, bank fills with their read and write slots, victim moves, promotion, walk-cache victims as walk fills, and
the shootdown from its drain to its answer drain. Every translation or pointer carries a stale bit. The shootdown sets
it, when it arrives, on everything inside its scope, wherever it is stored or travelling, because the tables changed
just before. Its checks are:

- ownership: one thread per walking leader, every busy thread serves a walking leader, one unserved or walking leader
  per page, followers wait on a live leader;
- data: once the handshake has completed, no stale item is stored or travelling anywhere (an answer to an L1, a bank
  row, the victim buffer and its write buffer, the walk cache and its write buffer, a miss-queue start or result, a
  fill at any stage);
- order: every answer is for the page its port asked and reaches a port that is waiting for it;
- deadlock: every state that is not the end of the run has a step (``--deadlock-detection stuck``);
- the fresh 2 MB page of the design review (R6): before any shootdown, at most one 2 MB fill per bank, nothing in the
  victim buffer, and no second walk while a walk of the region is waiting, walking or held.

``model/pipeline.m`` is one bank's lookup pipeline, one rule per clock cycle. It has one set of two ways, the fill
read and write slots, the invalidation slots, the miss-queue allocation register, the three-cycle hold, the victim
buffer (tags, macro rows, pins, write buffer) and its read queue with the admission credit. The fill port takes walker
fills, promotions and a walk-type entry held for the bank, in the order of the bank's fill intake, and the walk cache
evicts its level-2 pointer at any cycle while the hold is empty. The second bank appears only as a second stream of
victim-buffer lookups, because the read queue fills only when both banks hit the victim buffer in one cycle. Its
checks are:

- a lookup that read the set before a fill's write joins the waiting or held entry, or hits (never a duplicate walk);
- every victim-buffer answer reads the row of its own entry, and the read queue never overflows;
- a shootdown drops in-scope fills, victims, promotions and held walk-type entries, and nothing in scope is left once
  it is done;
- the drain ends only when every lookup issued before the shootdown has left the pipeline and the read queue;
- a held walk-type entry is never overwritten by the next eviction, and the fill port passes it over at most once.

Sizes and results
-----------------

The sizes are the smallest at which requests meet on one page, one region, one set and one read queue.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - run time (4 threads)
   * - messages
     - 2 ports, 3 requests in all, one outstanding per port, 2 pages of one region in two banks, one ASID,
       2 walker threads, 3 miss-queue entries, one victim-buffer entry, one walk-cache entry, one shootdown
       (page 0, page 1 or all), the region a 2 MB page or a level-1 table
     - 9,068,613
     - 196 to 225 s
   * - pipeline
     - one set of two ways, 3 pages, two lookup streams, 2 victim-buffer entries, read queue of 2, one shootdown,
       one walk-type entry (the region of one page)
     - 1,905,425
     - 75 s

What the models leave out
-------------------------

- Faults and AXI are not modelled. A faulting walk fills nothing and ends like a fenced one.
- There is one ASID, so the ASID scope and the all scope are the same model step.
- The messages model has no time. The fixed drain of the shootdown is modelled as "every lookup issued before it has
  left the pipeline, including the miss-queue allocation register", and the three-cycle hold as "no lookup that read
  the set before the fill's write is still on its way". The pipeline model checks both in cycles.
- In the pipeline model a fill replaces the older way, and a victim-buffer write takes entry 0 when none is invalid.
  With a free choice of way and entry the run passed five minutes.
- The walk-type entry of the pipeline model takes the fill slots but writes no row, because no lookup of a page hits
  it. Writing it over a way gave more than four times the states. A shootdown and an eviction never come in the same
  cycle, which is the same as the eviction one cycle earlier.
- Deadlock freedom of the pipeline model is not checked by the tool. A liveness check ran past five minutes. In that
  model fills take the slot before lookups, the read queue reads one entry a cycle, every shootdown phase ends on a
  counter and a held walk-type entry is the first or second fill that the port takes, so no work can wait for ever.
- Hotness, halving and SRRIP are replaced by free choices (promote or not on a hit, evict any valid entry on a fill).

What the models found
---------------------

Each rule below is on in the models. Turning one off (its constant at the top of ``model/messages.m``) gives the
counterexample of the same name in the next section within a few seconds.

.. list-table::
   :header-rows: 1

   * - finding
     - rule that fixes it
     - fault of
   * - a held miss-queue entry keeps a result from before the shootdown past the handshake
     - the pulse ends the hold of every in-scope entry, and a fenced walk's leader is not held
     - design rules (miss queue)
   * - a walker fill, promotion or walk-cache victim waiting for its bank, or a walk-cache write buffer entry, is
       written after the handshake
     - the pulse drops every in-scope fill and write at every stage (walker fill output, promotion, walk-cache victim
       queue, the bank's accepted fill, the walk-cache write buffer), and retires a dropped walker fill
     - design rules (fills, walk cache)
   * - a walk that ended before the shootdown leaves its answer in the miss queue, outside the response queues that
       the answer drain counts, and it reaches the L1 after the handshake
     - the shootdown waits until the miss queue holds no in-scope answer before it takes its answer snapshot
     - design rules (shootdown, second review case S1)
   * - a fenced walk that read level 3 before the shootdown hands a level-2 pointer from the old tables to its region
       followers after the pulse, as their start
     - a fenced walk hands no level-2 pointer on; its region followers become waiting leaders without a start
     - design rules (miss queue)
   * - an out-of-scope lookup reads a walk-type row covering the scope before the bank's invalidation write, and its
       stale start reaches the miss queue after the pulse
     - while a shootdown runs, the miss queue stores no start inside its scope, and the bank's invalidation stays
       busy until lookups that read before its write slot have left cycle 3 and the allocation register
     - design rules (bank, miss queue)
   * - a miss between cycle 3 and the miss queue crosses the whole shootdown with its start
     - the drain covers the miss-queue allocation register (12 cycles do, see below)
     - model (the design's drain already covers it in time)

The pipeline model passed with the design's rules. With a rule weakened it found:

- with no hold after the write slot, a lookup that read the set one cycle before the write allocates a second walk
  (duplicate walk). A hold of one cycle is enough with the allocation register, so the design's three cycles leave
  two cycles for a registered ``fill_retire``;
- with admission always on, two victim-buffer hits a cycle for two cycles overflow a read queue of two
  (second review case S3). The design's credit (queue entries plus lookups issued and not yet through the CAM plus the two
  of the next cycle) holds;
- with no drain, a victim-buffer read of a lookup issued before the shootdown is still queued at the pulse.
  The drain must be at least the three pipeline cycles, the allocation register and the read-queue depth;
- with walker fills and promotions always ahead of a held walk-type entry (``TURN`` off), the port passes it over
  twice, and a steady stream of them would keep it waiting;
- with evictions while a walk-type entry is held (``EVICT_HOLD`` off), the next one overwrites it, which is the loss
  that the bench run ``test=walk_type_traffic`` showed in bank 0;
- with no drop of a held walk-type entry in the scope, it is still held when the shootdown completes;
- pinning queued entries was never needed, because reads win over writes and the buffer is written only in a cycle
  with an empty queue. Pinning stays as a second guard.

Decisions
---------

- Staleness is per scope. A 4 KB translation read through a pointer that is stale for another page of the region is
  not stale, because the L1 owner must shoot down every page whose mapping it changed.
- A page shootdown clears miss-queue starts by ASID and region, as the design states, and not by page.
- Answers of a fenced walk go out before the handshake, and may be stale, since the requester asked before it.
- The join rules of the miss queue are checked as written. The oldest-first order of the walker is replaced by any
  waiting leader, which covers it.

Cases for the testbench
-----------------------

Each case uses ASID 5, a region R with page P0 (bank 0) and P1 (bank 1), and checks that no answer after the
handshake and no later hit carries the old translation.

#. Held entry. Port 0 misses on P1, the walk ends and its fill waits for bank 1 behind a promotion. A page shootdown
   of P1 arrives. After the handshake, port 1 asks for P1 and must get a new walk, not the held result.
#. Fill in transit. As case 1, but check that bank 1 holds no P1 row after the handshake (the fill was dropped), and
   repeat with a walk-cache victim and a promotion waiting for the bank.
#. Answer still in the miss queue. A walk for P1 with two followers ends in the cycle a page shootdown of P1 arrives,
   with the response queues empty. No answer with the old PPN may leave after the handshake.
#. Fenced level-2 pointer. Port 0 walks P0 (4 KB pages), port 1 misses on P1 and waits as a region follower. A page
   shootdown of P1 arrives after the walk's level-3 read and before its level-2 read. After the handshake, the walk of
   P1 must start from the root (check the AXI addresses).
#. Walk prefix read during the sweep. Bank 1 holds a walk-type row for R. During an ASID shootdown, port 1 sends an
   out-of-scope lookup that reads that row one cycle before the sweep's write. The miss must walk from the root.
#. Hold after the write slot. A lookup of page P reads the set one, two and three cycles before the fill of P is
   written. Each must join the held entry (one walk in the walk counter).
#. Read queue admission. Both banks hit the victim buffer every cycle for four cycles on four different entries.
   Every answer must carry its own PPN, and the front end must stall while admission is low.
#. Drain. A victim-buffer hit queued behind another when a shootdown of its page arrives must be answered before the
   pulse, with the old PPN, and before the handshake.

Rules the specification must state
----------------------------------

- The shootdown pulse ends the hold of in-scope miss-queue entries, and a fenced walk's leader is not held.
- While a shootdown runs, every in-scope fill, promotion, walk-cache victim and walk-cache write is dropped at every
  stage where it waits, not only at the bank's write slot, and a dropped walker fill retires.
- The answer drain starts only when the miss queue holds no in-scope answer.
- A fenced walk hands no level-2 pointer to region followers.
- While a shootdown runs the miss queue stores no in-scope start, and the bank's invalidation is busy until every
  lookup that read before its last write slot has left cycle 3 and the miss-queue allocation register.
- The drain lasts at least the pipeline, the allocation register and the read-queue depth, in cycles.
