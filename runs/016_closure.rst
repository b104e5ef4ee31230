016: closure run against the locked limits
==========================================

Run 016 is ``make signoff SIGNOFF_ARGS=--record`` on commit fc5dac5, in a clean checkout that has the locked limits
beside it, so that lock and the locked goals are judged. It carries every change since run 013: the walk-type entry
held for each bank (c0a65cc), the victim-buffer write slot kept for a waiting hit (f57f7e9), the worst window as the
specification's worst workload with sign-off's power and IR read over it, the M5 straps over the 32x46 macros, the 3:2
die, the functional ports' shift budgets in the layout's SDC, the synchronizer pairing of the scan script and the SRAM
models' package call. The flow took 10 minutes on eight threads and repeated run 015's layout: the final DEF and
netlist are byte for byte run 015's. The sign-off run took 2 hours 25 minutes::

    FAIL  rtl          4 of 6 items passed, 3931 s
    SIGNOFF FAIL wallaby_tlb (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check
-------------

Every check passed but rtl::

    FAIL  rtl          4 of 6 items passed, 3931 s
          error registers: 45 of 16049 registers' next states are undecided, with differences elsewhere: ...
          fail macros: 9 of 1220 macro inputs differ from the RTL: u_walk_cache.u_ram.u_macro/clk,
          u_victim_buffer.u_ram.u_macro/clk, g_bank[1].u_bank.g_way[3].u_way_ram.u_macro/clk, ... and 4 more

The nine pins are the clock pins of every SRAM macro but one. After the tree is built, each macro is hung on a copy
of the leaf buffer nearest to it under its own gated clock, and the scan phases have put most of those leaves under
phase copies of the root clock gates. The check lists three such copies among the registers that it leaves without
a partner (``u_gate_bank0.u_icg_phase1``, ``u_gate_bank1.u_icg_phase3``, ``u_gate_lookup.u_icg_phase0``), and the
nine macros hang on exactly those trees. The tenth macro, bank 1's way 2, hangs on its gate's own tree and matches.
In the same run the check proves the clocks of all 16,040 registers equal to the RTL, the registers on those same
clock nets included, and in run 013 all ten macros hung on phase copies and the check passed. The 45 undecided
registers (31 in run 013) were settled there by random runs, which the check does not accept while another point
differs.

We read this as a limit of the check's partnering of cloned clock gates, not a fault of the layout, and list both
items in ``signoff/pending`` as rows of the sign-off command. Standing in for them:

* ``make check-equivalence OWN_STAGE=final`` (now one of the own checks) proves the final netlist equal to the
  synthesized one register by register with scan off, the 486 clock-gate copies taken to their originals' clocks
  and the ten macros compared at their pins, in 36 s; with one AND made an OR it fails;
* ``make equivalence-synth`` proves the synthesized netlist equal to the RTL unit by unit;
* sign-off's gatesim check runs every bench run on the final netlist and passes.

Moving the macros onto their gates' own trees would change the layout to suit the check, at a cost in clock
latency (a macro 145 um from its leaf was 100 ps late at SS), so it was not done.

The rtl check run again
~~~~~~~~~~~~~~~~~~~~~~~

Later the same sign-off command (version 1.6d) ran the rtl check alone on run 016's build, unchanged
(``signoff run signoff/wallaby_tlb.toml --only rtl -j 4``; the final DEF's SHA-256 begins 51240586, as in run 016's
report), and it passed in 842 s::

    PASS  rtl          7 of 7 items passed, 842 s
          note: compared only with scan_en = 0
          note: not a full proof: 30 of 49683 compare points rest on 20000 random cycles (g_bank[0].u_bank.fill_parity[1], ...)

Its items: 288 of 288 outputs, 16,045 of 16,075 registers' next states, every register's clock, reset and set, and
1,220 of 1,220 macro inputs proved equal to the RTL, and 0 differences in 64 random runs of 20,000 cycles for the 30
points that the proof leaves. The layout was not changed, so the two rows came from the command and not from the
design; they were taken out of ``signoff/pending`` (commit d015479), and the release run (run 017) judges the check
again in a whole run. While that run was not yet known, a trial hung the macros on their gates' own trees instead of
the phase copies' (built to the ECO round: the flow's own timing read func SS setup +31.4 ps and shift FF hold
+1.5 ps); it was dropped once the check had passed on the unchanged layout, and no commit carries it.

Figures of the run
------------------

=========  ======================  ======================  ======================
Mode       SS setup / hold (ps)    TT setup / hold (ps)    FF setup / hold (ps)
=========  ======================  ======================  ======================
func         +39.0 / +31.6          +198.9 / +16.6          +276.0 /  +9.3
shift       +112.5 / +31.6          +289.0 / +16.6          +385.4 /  +9.3
capture      +39.0 / +31.6          +198.9 / +16.6          +276.0 /  +9.3
=========  ======================  ======================  ======================

TNS is 0 in every mode and corner. Power over the worst window 74.5 mW, static drop 1.73% VDD and 2.07% VSS
at 1.0 times (limit 2.4%). Cells 81,807 (sign-off's count after synthesis), 93,434 placed, 13,793.2 um2 of cell area,
utilization 53.00%, die 272.16 x 181.44 um (49,381 um2, goal 49,300 to 50,300), router violations 0, DRC
violations 0. Coverage 99.6% of lines, 98.8% of branches. Mutants: 27 of 30 caught over all modules (survivors 10,
20 and 23, as before) and 20 of 20 in control logic. The four constraint audits passed in every mode (the shift audit
took 2 hours 5 minutes), port registers within 21.0 ps of the clock's mean arrival, clock slew 24.6 ps. The locked
goals passed, and the record check wrote the run's 42 figures to ``runs/signoff.csv``.

The own scripts ran on the same layout (on run 015's copy, and again at the end of this run, where 0 of 12 failed; the equivalence check was added
afterwards):

=====================================  ====================================================  ==========
Own check                              Figure                                                Verdict
=====================================  ====================================================  ==========
clk_core skew                          78.5 ps SS, 45.8 ps FF                                pass
utilization                            53.00%                                                pass
SLVT share                             3.46% of cells                                        pass
hold buffers                           1.41% of cell area                                    pass
power by window, idle ratio            worst 49.19 mW, highest (balanced 48.83); idle 4.96%  pass
root gates in the idle window          every gate closed                                     pass
static IR, functional, 1.25 times      1.57% VDD, 2.55% VSS                                  pass
static IR, shift                       0.49% VDD, 0.58% VSS                                  pass
chains                                 16 of 1,001 to 1,003 flops, 32 lockup latches         pass
scan shift and shift-capture-shift     16 chains flush, load, capture and unload             pass
BIST on the netlist                    the bench's BIST run passes                           pass
four-state reset                       no control output unknown                             pass
phase share per bump area              at most 26.4% (bound 31.25%)                          pass
equivalence with the synthesized       proved register by register, macros at their pins     pass
=====================================  ====================================================  ==========

Against runs 012 and 013
------------------------

==========================  ====================  ====================
Figure                      runs 012 and 013      run 016
==========================  ====================  ====================
setup, func SS              +23.7 ps              +39.0 ps
hold, func FF               +8.7 ps               +9.3 ps
hold, shift FF              +6.3 ps               +9.3 ps
skew SS / FF                73.4 / 47.7 ps        78.5 / 45.8 ps
power (sign-off)            62.5 mW, whole run    74.5 mW, worst window
IR VDD / VSS (sign-off)     2.32 / 2.27%          1.73 / 2.07%
die                         272.16 x 183.06 um    272.16 x 181.44 um
cells (sign-off)            81,346                81,807
==========================  ====================  ====================

What moved the margins: the layout is new (new RTL, a new die and a new grid over the small macros, and hold repair
of the functional ports in shift), so its clock tree and hold repair came out differently. Skew at SS rose from 73.4
to 78.5 ps and stays under 80 ps. The own functional IR figure rose with the kit's resistances, sign-off's feed points
and the new worst window, and sign-off's with the window: each stays within its limit.
