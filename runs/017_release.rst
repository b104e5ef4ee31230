017: release 1.0 run
====================

Run 017 is ``make release`` on commit ff9aca1, in a clean checkout that has the locked limits beside it:
``make signoff SIGNOFF_ARGS=--release`` (synthesis to the ECO round, then one whole sign-off run under the release
bars, then the own checks), and ``make views`` on the same layout. ``signoff/pending`` was empty at the start, as the
release bars require. A first start with ``--release --record`` was refused by the sign-off command ("CI and
releases compare figures with the record; write it in a run of your own") and stopped after its flow, so the
release target now compares with the record that run 016 wrote (commit ff9aca1).

The flow took 10 minutes on eight threads and repeated runs 015 and 016: the final DEF and netlist are byte for byte
theirs (the DEF's SHA-256 begins 51240586, the netlist's b07a9b29). The sign-off run took 2 hours 25 minutes::

    FAIL  rtl          4 of 6 items passed, 4524 s
    SIGNOFF FAIL wallaby_tlb (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is therefore not signed off. Every other check passed, lock, goals and record included: the record
check found all 44 figures equal to run 016's.

The rtl check
-------------

The rtl check failed as in run 016, with the same items on the same layout::

    error registers: 45 of 16049 registers' next states are undecided, with differences elsewhere: ...
    fail macros: 9 of 1220 macro inputs differ from the RTL: u_walk_cache.u_ram.u_macro/clk, ... and 4 more
    note: 57 registers of the final netlist have no partner: scan_lockup10_0, ... and 52 more

Around the release run, the same command (version 1.6d) ran the check with ``--only`` on the same inputs seven times,
and it passed each time, with every macro input proved and the points that the proof leaves settled by random
runs:

=================================================  ============  ======================================================
Run (``signoff run ... --only``)                    Build         rtl
=================================================  ============  ======================================================
``rtl -j 4``                                        run 016's     PASS, 842 s: 1,220 of 1,220 macro inputs proved,
                                                                  16,045 of 16,075 registers proved, 30 points on
                                                                  64 random runs of 20,000 cycles, no difference
``rtl -j 8``                                        run 017's     PASS, 823 s
``equiv,rtl -j 4``                                  run 017's     PASS, 922 s (equiv passed too)
``mutants,rtl -j 4``                                run 017's     PASS, 871 s (mutants passed too)
``structure,rtl -j 4``                              run 017's     PASS, 908 s (structure passed too)
``gatesim,rtl -j 4``                                run 017's     PASS, 1,542 s (gatesim passed too)
``design,size,rtl -j 4``                            run 017's     PASS, 866 s (design and size passed too)
=================================================  ============  ======================================================

The runs that pass count 16,075 registers and partner the phase copies of the root clock gates; the whole runs
count 16,049 and leave nine such copies without a partner, and the nine macro clock pins hang on exactly their
trees. The inputs are the same files, so the result depends on how the command is run and not on the design. The whole
runs ran the check at -j 8 beside the other checks of the run; the runs with ``--only`` ran it alone or beside one
or two others, and which part of the difference matters was not found.
Both items stand again in ``signoff/pending`` as rows of the sign-off command (``tool:``), with the own equivalence
check (``make check-equivalence OWN_STAGE=final``: the final netlist proved equal to the synthesized one, macros
compared at their pins), ``make equivalence-synth`` (the synthesized netlist equal to the RTL, unit by unit) and
sign-off's gatesim check (every bench run on the final netlist) standing in. The layout was not changed to suit the
check.

Figures of the run
------------------

=========  ======================  ======================  ======================
Mode       SS setup / hold (ps)    TT setup / hold (ps)    FF setup / hold (ps)
=========  ======================  ======================  ======================
func         +39.0 / +31.6          +198.9 / +16.6          +276.0 /  +9.3
shift       +112.5 / +31.6          +289.0 / +16.6          +385.4 /  +9.3
capture      +39.0 / +31.6          +198.9 / +16.6          +276.0 /  +9.3
=========  ======================  ======================  ======================

TNS is 0 in every mode and corner. Power over the worst window (7,774 to 8,886 ns) 74.46 mW, of which the macros
42.50 mW at their Liberty power and the plan's figures; static drop 1.73% VDD (12.1 mV at the victim buffer's
macro) and 2.07% VSS (14.5 mV) at 1.0 times (limit 2.4%). Cells 81,807 (sign-off's count after synthesis), 93,434
placed, 13,793.2 um2 of cell area, utilization 53.00%, die 272.16 x 181.44 um (49,381 um2, goal 49,300 to 50,300),
router violations 0, DRC violations 0 (on 107 of 532 windows). Coverage 99.6% of lines, 98.8% of branches. Mutants:
27 of 30 caught over all modules (survivors 10, 20 and 23, as before) and 20 of 20 in control logic. Port registers
within 21.0 ps of their clock's mean arrival in every mode (clk_core 20.0 ps at SS, limit 55.6 ps), clock slew
24.6 ps. The four constraint audits
passed in every mode (the shift audit is the longest, about 2 hours).

Own checks
----------

``make own-checks OWN_STAGE=final`` ran at the end of ``make signoff`` on the release layout: 0 of 13 failed.

=====================================  ====================================================  ==========
Own check                              Figure                                                Verdict
=====================================  ====================================================  ==========
clk_core skew                          78.5 ps SS, 45.8 ps FF                                pass
utilization                            53.00%                                                pass
SLVT share                             3.46% of cells                                        pass
hold buffers                           1.41% of cell area                                    pass
power by window, idle ratio            worst 49.19 mW, the highest (balanced 48.83, random   pass
                                       47.85); idle 18.41 mW, cells 4.96% of full load
root gates in the idle window          every gate closed                                     pass
static IR, functional                  1.25% VDD, 2.04% VSS at 1.0 times; 1.57%, 2.55% at    pass
                                       1.25 times (49.19 mW)
static IR, shift                       0.49% VDD, 0.58% VSS at 1.0 times (29.27 mW)          pass
chains                                 16 of 1,001 to 1,003 flops, 32 lockup latches         pass
scan shift and shift-capture-shift     16 chains flush, load, capture and unload             pass
BIST on the netlist                    the bench's BIST run passes                           pass
four-state reset                       no control output unknown                             pass
phase share per bump area              at most 26.4% in 13 areas (bound 31.25%)              pass
equivalence with the synthesized       proved register by register, macros at their pins     pass
=====================================  ====================================================  ==========

Views
-----

``make views`` then wrote 33 files into ``build/views/`` from the ECO round's database and read each back in 721 s:
the abstract with each of the six Liberty models (func and shift at SS, TT and FF) as one placed instance, the netlist
with and without physical cells, the SPEF against the netlist in each mode, and the pins of every view against each
other and the bumps' feed points on the supply pins; every read-back passed. The manifest lists 32 files from
``eco/6_final.odb`` at commit ff9aca1. The models against the block, 1,446 port checks per mode and corner, none only
on one side: the worst difference outside the reset ports is +1.4 ps (optimistic, ``scan_out`` clock to output) and
-17.0 ps (pessimistic, ``l1_rsp_ready`` hold at SS); the reset ports read +297.1 ps at func SS (+305.9 ps in shift),
the clock latency that a model cannot hold against their latency-free maximum delay, as the integration notes say. The
same two worst differences stood in run 015's tables (the full tables of run 015 were not kept, so they were not
compared line by line).

What is open
------------

The sign-off verdict, through the rtl check's two ``tool:`` rows. Nothing else failed, in sign-off or in the own
checks, and no view was missing.
