026: seventh release run
========================

Run 026 is ``make release`` on commit b8df2bf, in a clean checkout that has the locked limits beside it, with
``signoff/pending`` empty and the shift clocks declared related (commit 9938ff0). The sixth release run, 025 on commit
9938ff0, was ended by a machine replacement before its verdict and left no report.

The flow (synthesis to the ECO round, eight threads) rebuilt run 023's layout byte for byte (final DEF SHA-256
beginning a2b8c518, netlist bcdcc10e). The whole sign-off run (-j 8, sign-off command 1.6d) ended::

    FAIL  rtl          4 of 6 items passed, 3218 s
    SIGNOFF FAIL wallaby_tlb (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, crossings (12 of 12), lock, the locked goals and the record (44 of 44) included.

The rtl check failed as in the whole runs of the earlier layout, with::

    error registers: 49 of 16044 registers' next states are undecided, with differences elsewhere: g_bank[0].u_bank.fill_parity[0], ...
    fail macros: 10 of 1220 macro inputs differ from the RTL: u_walk_cache.u_ram.u_macro/clk, u_victim_buffer.u_ram.u_macro/clk, ...

Run 024 passed the same check whole on the same final netlist, so the check's result again varies on unchanged
inputs. Its two items stand again in ``signoff/pending`` as ``tool:`` rows (commit e72085d), with the own equivalence
checks and sign-off's gatesim check standing in. The layout was not changed to suit the check.

Figures from the run's report (``report.json``):

=====================================  ===============================================================
Figure                                 Value
=====================================  ===============================================================
setup, func SS / TT / FF               +36.0 / +190.8 / +270.0 ps
hold, func SS / TT / FF                +23.3 / +16.3 / +8.6 ps
setup, shift SS / TT / FF              +73.1 / +276.1 / +382.7 ps
hold, shift SS / TT / FF               +30.4 / +13.3 / +7.1 ps
timed / excepted endpoints             119,702 / 21,635 (18 exceptions)
power (test=workload, func TT)         73.82 mW, macros 42.50 mW
IR drop, functional, 1.0 times         1.71% VDD, 1.84% VSS
coverage                               99.6% of lines, 98.8% of branches
mutants                                27 of 30 over all modules, 20 of 20 in control logic
cells / cell area / wire               81,539 / 13,708 um2 / 742,970 um
=====================================  ===============================================================

``make own-checks OWN_STAGE=final``: 0 of 13 failed (clk_core skew 55.7 ps SS and 33.2 ps FF; utilization 52.83%;
SLVT 2.59%; hold buffers 1.28%; worst window 48.56 mW, idle cells 5.60% of full load, every root gate closed; own IR
1.70% at most at 1.25 times and 0.51% in shift; 16 chains within 0.10% with a lockup latch at each of 18 clock
changes; the scan, BIST and reset simulations of the final netlist passed; the final netlist proved equal to the
synthesized one).

``make views`` wrote 33 files into ``build/views`` and read each back in 658 s. The table of the timing models
against the block gives, outside the reset and ``scan_en`` ports, at most +33.5 ps at ``l1_rsp_ready[3]`` (setup,
shift SS) and -17.1 ps at ``shootdown_asid[6]`` (hold, func SS). ``make release`` exited with an error, as the
sign-off verdict was FAIL.
