Wallaby-TLB design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it and worked from the requirements and
the plan alone. Each found fault came with a failing case, worked step by step. R1 to R13 are the findings of the first
review. S1 to S4 come from the second review of the revised plan, and two of them replaced fixes of the first (S2 for
R1, S4 for the shift phases of the clock plan). Severity is serious where a wrong translation, a lost answer or a
missed sign-off target follows, and moderate where a stated figure or bound is missed.

C1 to C3 come from reading the sign-off configuration, the own scripts and the run records against the specification
after the first signed-off runs (012 and 013). C4 was found by a testbench case written while the worst-workload window
was reworked, and C5 by a timing run of the layout that followed.

The results are those of the runs in runs/ named in each row and of the testbench's twelve runs, which all pass on
the RTL of the latest commit. Two cases of the second review have directed bench cases only in part, as their rows
say.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 29 20 10

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - After a core reset alone the AXI slave returns a PTE read issued before it on the same ARID, and a new walk takes
       that beat as its own.
     - serious
     - Each ARID has an outstanding-read flag that only the power-on reset clears. A thread never issues on a flagged
       ID, and beats for an ID with no thread waiting are discarded. The first fix, a two-beat probe read, was replaced
       after S2.
     - bench run ``test=reset``
     - passes (case R1 stale AXI reads after core reset)
   * - R2
     - A shootdown completes while matching state is in transit, either a walk start pointer held in the miss queue or a
       fill that evicts an in-scope entry into the victim buffer after it was cleared.
     - serious
     - While a shootdown runs it clears the matching start pointers in the miss queue and drops every fill, victim move
       and promotion inside its scope.
     - bench run ``test=shootdown``, Murphi message and pipeline models
     - models pass; the shootdown cases of every scope and case R2b eviction during a shootdown pass
   * - R3
     - BIST leaves valid victim-buffer tags in flops over a zeroed data macro, and an L1 receives PPN 0.
     - serious
     - BIST starts only with the ports closed and the work drained, and ends with the invalidation of a core reset.
     - bench run ``test=bist``
     - passes
   * - R4
     - A one-cycle fabric reset at the acknowledge edge leaves a stale acknowledge, and every later AHB transfer is one
       acknowledge behind.
     - serious
     - Four-phase handshake. After every reset, abort and completion the fabric side raises a request only after four
       fabric cycles with request and acknowledge both low.
     - bench run ``test=registers``
     - passes, after two fixes of the AHB slave (a transfer in the last synchronized reset cycles, and one that starts as the core opens)
   * - R5
     - With free-running clocks a change of ``scan_en`` cuts a runt pulse on two phase roots.
     - moderate
     - The test controller holds every clock low while ``scan_en`` changes (integration notes), and the root mux is a
       plain AND-OR.
     - own shift, capture and shift script on the routed netlist, unloaded chains compared (runs 003 and 012)
     - passes
   * - R6
     - Sixteen 4 KB pages of a new 2 MB page, from four ports, start sixteen walks and fill duplicate copies.
     - serious
     - Coalescing on ASID and VPN[35:9] past level 2, leaders held four cycles past their fill's retire, and a fill that
       already hits is dropped.
     - bench run ``test=walks``, Murphi message model
     - model passes; case R6 one walk for a fresh 2 MB page passes
   * - R7
     - Two victim-buffer hits in one cycle miss the six-cycle bound, because the data macro has one port.
     - moderate
     - The CAM's priority fold drives the macro address in the compare cycle and a read queue takes the second hit. Both
       are on ``l1_rsp_*`` by cycle 6, also when a victim write delays them a cycle.
     - bench run ``test=victim``
     - passes: both hits answered within 6 cycles, with and without a fill
   * - R8
     - Arbitration on the skid heads alone gives 1.75 lookups per cycle on random traffic.
     - moderate
     - Each bank arbitrates over every skid entry. The figure is measured on bank-balanced traffic and the random rate
       is reported beside it.
     - bench run ``test=workload``
     - passes: 2.000 lookups per cycle bank-balanced, 1.831 random, hit latency at most 6 (run 012)
   * - R9
     - A shootdown parks every port for a whole walk time.
     - moderate
     - Only requests inside its scope wait, and they look up again after it completes.
     - bench run ``test=shootdown``
     - passes: the ASID-7 hits keep 4 cycles during a page shootdown of ASID 5
   * - R10
     - Gated subtrees built apart give about 120 ps of skew (a 2,000-sink gate against a 100-sink gate).
     - serious
     - One tree per phase root through all its gates, delay padding of early gates and roots after the tree, and chain
       neighbours under one gate.
     - clock tree of runs 003 and 012, own skew script
     - skew 37.2 ps at SS and 25.2 ps at FF, ten gates padded, 2,659 hold buffers (1.6% of cell area) in run 003;
       73.4 ps at SS and 47.7 ps at FF over every register and macro clock pin, hold buffers 1.41% of cell area, in
       run 012 with the scan phases and gate copies
   * - R11
     - An L1 input cannot open a root clock gate in the same cycle (gating slack of -8 to -58 ps).
     - serious
     - Every root-gate enable is a register (``core_active``, ``answer_active``, ``control_active``), and the L1 capture
       registers sit on an ungated root.
     - gating setup at the root gates at SS after the tree (run 003), and sign-off's gating checks in every mode and
       corner (run 012)
     - +436 ps worst in run 003; the sign-off slack check passes in run 012
   * - R12
     - The cell count is about 53,000 at a victim-buffer depth of 32, not 47,000, and the first core about 243 x 162 um.
     - moderate
     - Restated in the plan, and the depth set at the first synthesis to come nearest 50,000 cells.
     - cell count per module at the first synthesis (run 001), after the tree and hold repair (run 003)
     - 82,413 cells at depth 16, 93,459 after repair, core 270.4 x 180.4 um; 267.84 x 178.74 um from RTL freeze
   * - R13
     - The power run behind the IR limit had no fills or walks, so 2.4% no longer stood for 3% at 1.25 times the worst
       workload.
     - moderate
     - A separate worst-workload window with eight walks in flight, the R channel busy, fills and promotions.
     - IR runs on the worst-workload window of ``test=workload``: sign-off's at 1.0 times (runs 010 and 012), the
       own script at 1.25 times (runs 003, 011 and 012)
     - sign-off VDD 2.32%, VSS 2.27% against 2.4% (run 012, as in run 010); own script 1.52% at worst (run 012;
       2.24% VDD in run 003); the walker, miss queue and walk cache are active in the window (run 010's power
       instance list)
   * - S1
     - A shootdown completes while an answer from the old tables still waits in a response queue, and the L1 receives
       the old translation after the completion.
     - serious
     - After the invalidation, the fenced walks and an 18-cycle settle, the shootdown completes only once every answer
       queued at that point has left. The L1s must accept answers without waiting for a shootdown (integration notes).
     - bench run ``test=shootdown``, Murphi message model
     - model passes; cases shootdown waits for walks and answers (a walk's answer held by a stalled port) and S1 (a
       bank hit held in port 2's stalled queue across a page shootdown of its page, released at three points) pass.
       The S1 case fails, as it should, on a copy of the shootdown unit that ignores the answer drain
   * - S2
     - A second core reset while a probe read is outstanding sends a second probe. The thread ends its discard at the
       first probe's last beat and takes the second probe's beats as PTE data.
     - serious
     - The probe read was dropped for outstanding-read flags per ID, cleared only at power-on (see R1).
     - bench run ``test=reset``, two core resets in a row
     - passes (case core reset with beats during the clear, a second reset while old beats return)
   * - S3
     - Two victim-buffer hits in each of two back-to-back cycles need two reads of the one-port data macro in one cycle,
       and an answer is lost.
     - serious
     - A three-entry read queue takes the hits that cannot be read at once, one read per cycle. Queued entries are not
       replaced, and the registered credit admits lookups only while the next queue count plus the lookups issued in the
       cycle is at most 3.
     - bench run ``test=victim``, Murphi pipeline model
     - model passes; the R7 cases, the workload's colliding victim-buffer hits and the S3 case (pairs of hits in
       both banks in successive cycles, four rounds of 20, every answer and the counters checked) pass. A further
       case found that a hit in the cycle of a victim write to the same entry read the new victim's word; since
       commit a3015d0 the entry being written matches nothing in that cycle, and the case passes
   * - S4
     - With shift phases by placement region, every flop near one bump switches on one edge, so the local current peak
       is as high as with one phase.
     - moderate
     - Phases are dealt per 25 um placement tile, aligned with the bump areas, by clock-gate group in the scan
       script, and the fabric flops get a root copy for each phase, so each bump's area switches in four steps.
     - own phase-balance script (runs 004 and 006); shift IR run (run 003)
     - the worst bump area had 34.6% of its flops on one phase with 20 um tiles (run 004, fails the 31.25% bound),
       26.2% with the aligned tiles (run 006, passes), 25.6% on the layout of run 011 and 26.0% on that of run 012
       (both pass). Shift IR 0.83% VDD and 0.56% VSS is static and cannot show the
       local peak per edge
   * - C1
     - Static IR drop was read over the whole workload run, idle window included (62.5 mW), while the specification's
       limit holds at the worst workload. Read over the worst window of run 013's layout, sign-off gave 75.9 mW and
       2.77% VDD, 2.71% VSS against 2.4%, peaking at the two 32x46 macros. The own script agreed with sign-off only
       by chance, since it counted the macros at the plan's figures and sign-off at their Liberty power.
     - serious
     - The worst window is now the specification's worst workload (all ports into both banks, up to eight reads in
       flight, walk fills and promotions), the one of highest power, and sign-off's power and IR are read over it.
       The 32x46 macros get their own M5 straps every 1.08 um (84 to 90 cuts a rail in place of 14). The own scripts
       take the kit's resistances and sign-off's feed points, and report every window's power.
     - sign-off power and ir checks over the worst window (runs 014 and 015); own power and IR checks
     - run 016: sign-off over the worst window 74.5 mW, 1.73% VDD and 2.07% VSS at 1.0 times (run 014 on the old
       grid: 2.77% and 2.71%); own check 1.57% VDD and 2.55% VSS at 1.25 times, shift 0.58%; the worst window
       draws the most (49.19 mW against 48.83 mW bank-balanced, macros at the plan's figures)
   * - C2
     - A bank kept busy with walk fills dropped a level-2 pointer that left the walk cache, so a later walk in that
       2 MB region read four PTEs in place of one (bench case ``test=walk_type_traffic``, seeds 1 and 3).
     - serious
     - Each pointer is held for each bank until that bank's fill port takes it. A pointer passed over once goes
       before walk fills and promotions at the next free slot, and the walk cache evicts no further level-2 pointer
       until both banks have the one before. The pipeline model carries the hold and the turn.
     - ``test=walks`` (now runs the case), ``make bench-extra`` at seeds 1 to 8, ``make model``
     - the case fails on the RTL before commit c0a65cc at every seed from 1 to 16 and passes at each since;
       ``test=walks`` and ``make bench-extra`` pass; the pipeline model passes with 1,905,425 states, and fails
       within a second with the turn, the eviction hold or the drop switched off
   * - C3
     - The core was 3:2 but the die, which chip integration reserves, was 272.16 x 183.06 um (1.487), with its
       2.16 um margin all round.
     - minor
     - Margins of 1.35 um (five rows) north and south make the die 272.16 x 181.44 um, exactly 3:2 (49,381 um2),
       with the core and its utilization unchanged. The layout check holds the die's aspect.
     - layout check (``make check-layout``; ``make check-layout-old-die`` shows it refusing the old die); sign-off
       goal on the die area
     - the layout check passes on run 016's layout and refuses the old die (aspect 1.4867); sign-off's die-area
       goal passes in run 016
   * - C4
     - A lookup that hit a victim-buffer write slot in the cycle in which the slot drained to the macro waited in
       the read queue, and read the next victim written to that slot, so it was answered with another page's
       translation (``test=victim_churn``, seven of eight seeds).
     - serious
     - A write slot that a waiting read-queue entry points at takes no new victim until that entry has been read.
     - ``test=victim_churn`` at seeds 1 to 12 (``make bench-extra`` runs 1 to 8)
     - the case failed at seven of eight seeds before commit f57f7e9 and passes at seeds 1 to 12 since
   * - C5
     - The layout's SDC timed the functional ports only against their own clocks, so no repair saw their hold in
       shift mode. A layout missed it at the fast corner by 2.1 ps (``ahb_haddr[8]`` into the AHB slave).
     - moderate
     - The functional ports' shift budgets stand in one file that the shift mode and the layout's SDC both read.
     - sign-off slack check, shift mode at FF (runs 014 and 015)
     - run 016: hold in shift mode +9.3 ps at worst (FF), slack check passes
