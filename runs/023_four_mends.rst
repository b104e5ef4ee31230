023: four mends in one layout
=============================

Run 023 is the layout of commit 2c1bab7 after the ECO round: synthesis to the ECO round on eight threads from the RTL
of commits 7b640f7, 0058e2c and 9baba57 and the shift constraints of 1ff197b, with the sign-off checks that its
figures come from (``--only``, sign-off command 1.6d), the own checks and the views. The final DEF has SHA-256
beginning a2b8c518 and the netlist bcdcc10e. The release run 024 rebuilds it from a clean checkout.

Three of the mends change the RTL of three units (the shootdown unit's clock, the walker's address register and the
register file's crossing flops), so the layout was rebuilt from synthesis rather than patched on the routed database.
The flow takes seven minutes, and a functional change by metal edits is untried with these tools. No ECO script or
patch was written for these mends, so none is left over.

Causes and mends
----------------

* **Shootdown after an idle spell.** The shootdown unit ran behind the walk gate, whose enable is the registered wake
  term. After an idle spell the gate passed no edge at the end of the offer's cycle, so the unit captured the shootdown
  a cycle late and a request accepted in the next cycle was looked up at once, with the replaced translation. The unit
  now runs on the ungated phase-3 root. The other gated units were read for the same fault, an input that they must
  act on in the cycle after it first appears, and none was found (the reasons are in commit 7b640f7).
* **Read address at a core reset.** The walker cleared ``ar_valid`` only at power-on, and held it while ARREADY was
  low. The core reset now clears it. The outstanding flags still run through the reset.
* **Refused write at a second core reset.** The register file cleared ``reg_ack`` and ``reg_error`` on the core
  reset, before the fabric had read the flag. Both now take only the power-on reset, and a core reset only delays an
  access. The crossing's written reason states this.
* **Shift timing below the clock gates.** The shift constraints held ``scan_en`` at 1 by case analysis. With the kit's
  Liberty the open timer then passes no edge through the ICG cells (``CLK GCLK constant SE=1``). The case now sits on
  the roots' select outputs, and ``scan_en`` has the scan pins' 2.0 ns budget and a bound of one shift period.

Tests
-----

Each new case fails on the RTL of commit 4577a38 and passes on this layout's RTL, with every other case of its run.

====================  ==============================================  ============================================  ========
Run                   Case                                            Previous RTL                                  This RTL
====================  ==============================================  ============================================  ========
``test=shootdown``    shootdown after 30 idle cycles, request in the  hit answered at X+5 with the old PPN, miss     PASS
                      next cycle (page, ASID and all; hit and miss)   walked before completion (20 errors)
``test=reset``        ARREADY held low over core resets of 6 to 12    ``axi_arvalid`` high on 259 edges through     PASS
                      cycles, and an address taken as the reset acts  the reset and the clear
``test=registers``    second core reset 2.5 to 8.05 ns after a write  23 of 38 offsets ended OKAY                   PASS
                      in the clear, 150 ps steps
====================  ==============================================  ============================================  ========

The twelve bench runs, the sixteen extra runs and the four-state run pass. Sign-off's bench, coverage and mutants
checks pass, the mutants check with the three survivors of runs 017 to 022 (10, 20 and 23).

Scan paths in shift
-------------------

``make shift-scan-timing`` times the chain inputs (SI pins of the 16,026 scan flops), the lockup latches and the
``scan_out`` ports in shift, in OpenROAD on the final DEF with sign-off's extraction of that layout. The previous
layout (runs 017 to 022) is read with the previous shift file, the new one with the new file. Both are read once with
the kit's Liberty and once with the copy of the sequential Liberty that sign-off's timing check reads, whose ICG arcs
carry no ``when`` condition.

========================  ==============  ============  =========  ==========  =============  ====================
Layout and constraints    Liberty         Chain inputs  Lockups    scan_out    Gates passing  Worst chain input
                                          timed         timed      timed       no edge        setup / hold (ps)
========================  ==============  ============  =========  ==========  =============  ====================
previous, before          kit             528 of        3 of 32    0 of 16     744            2321.8 / 35.1 (SS),
                                          16,026                                              2396.4 / 10.8 (FF)
previous, before          sign-off copy   16,026        32 of 32   16 of 16    744            2309.9 / 31.6 (SS),
                                                                                              2391.3 / 9.3 (FF)
new, after                kit             16,026        18 of 18   16 of 16    0              2299.1 / 30.4 (SS),
                                                                                              2386.2 / 8.6 (FF)
new, after                sign-off copy   16,026        18 of 18   16 of 16    0              the same
========================  ==============  ============  =========  ==========  =============  ====================

With the previous file and the kit's Liberty the timer also listed 29,577 unconstrained endpoints. So the gap was in
the constraints as a timer with the kit's cells reads them, which is what the hand-off's shift SDC gave the chip team.
Sign-off's own timing check reads its Liberty copy and timed every chain input before the change as well, so the
shift figures of runs 017 to 022 did cover the gated flops. The new file times every scan path with either Liberty.
Nothing needed repair: sign-off's slack check passes in shift at every corner (below).

Sign-off checks on the layout
-----------------------------

``signoff run signoff/wallaby_tlb.toml --only bench,size,placement,routing,power,slack,constrained,exceptions
--record -j 8`` passed all eight in 63 minutes and renewed their figures in ``runs/signoff.csv``; ``--only ir``
passed in 14 minutes. The rtl check was not run here (it runs in the release run).

=====================================  ===================  ===================
Figure                                 Runs 017 to 022      Run 023
=====================================  ===================  ===================
setup func/capture SS, TT, FF (ps)     +39.0, +198.9,       +36.0, +190.8,
                                       +276.0               +270.0
hold func/capture SS, TT, FF (ps)      +31.6, +16.6, +9.3   +23.3, +16.3, +8.6
setup shift SS, TT, FF (ps)            +112.5, +289.0,      +73.1, +276.1,
                                       +385.4               +382.7
hold shift SS, TT, FF (ps)             +31.6, +16.6, +9.3   +30.4, +13.3, +7.1
timed / excepted endpoints             103,002 / 4,922      119,702 / 21,635
exceptions, longest max delay          17, 2.361 ns         18, 7.361 ns
power over the worst window            74.46 mW             73.82 mW
IR drop at 1.0 times, VDD / VSS        1.73% / 2.07%        1.71% / 1.84%
synthesized cells, cell area           81,807, 13,793 um2   81,539, 13,708 um2
wire length                            769,209 um           742,974 um
=====================================  ===================  ===================

The shift setup figure fell because ``scan_en`` is now timed to every scan flop, within its bound of one shift
period. The case on ``scan_en`` gave way to one on the root selects, and the bound on ``scan_en`` is new, which adds
16,713 excepted endpoints.

Own checks and views
--------------------

``make own-checks OWN_STAGE=final``: 0 of 13 failed. clk_core skew 55.7 ps at SS and 33.2 ps at FF, utilization
52.83%, SLVT 2.59%, hold buffers 1.28%, worst window 48.56 mW (the highest), idle cells 5.60% of full load, own IR
1.32% VDD and 1.70% VSS at 1.25 times in functional mode and 0.51% in shift, 16 chains with a lockup latch at each
of 18 clock changes, and the scan, BIST and reset simulations of the final netlist pass.

``make views`` wrote 33 files and read each back in 388 s. The table of models against the block gives, outside the
ports bounded by ``set_max_delay`` alone, -17.1 ps at SS (``shootdown_asid[6]`` hold, func) and +33.5 ps at SS
(``l1_rsp_ready[3]`` setup against ``scan_clk1``, shift). That last optimism of the shift model is larger than the
+1.4 ps of runs 017 to 022. Its cause was not looked for. ``l1_rsp_ready`` is held by the tester in shift, so the arc
serves no test, but the figure stands as measured.

Not checked here
----------------

* The whole sign-off run, its rtl check included, is run 024.
* ``make model`` (the Murphi models) was not run. CI runs the formal proof.
