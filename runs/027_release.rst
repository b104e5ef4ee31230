027: eighth release run
=======================

Run 027 is ``make release`` on commit 8783239, in a clean checkout that has the locked limits beside it. The two
``tool:`` rows of the rtl check stood in ``signoff/pending``, and the shift clocks were declared related (commit
9938ff0).

The flow (synthesis to the ECO round, eight threads) rebuilt run 023's layout byte for byte (final DEF SHA-256
beginning a2b8c518, netlist bcdcc10e). The whole sign-off run (-j 8, sign-off command 1.6d) ended::

    PASS  rtl          7 of 7 items passed, 2066 s
    SIGNOFF PASS wallaby_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rtl check proved 288 of 288 outputs, 16,037 of 16,068 registers' next states, 16,044 of 16,044 registers'
clocks, edges, resets and sets, and 1,220 of 1,220 macro inputs, and found no difference in 64 random runs of 20,000
cycles, on which the other 31 compare points rest. It reported that nothing failed under either of its two pending
rows. Run 026 failed the same check on the same netlist, so its result still varies between runs on unchanged
inputs, and the two rows stay.

Figures from the run's report (``report.json``), the same as run 026's:

=====================================  ===============================================================
Figure                                 Value
=====================================  ===============================================================
setup, func SS / TT / FF               +36.0 / +190.8 / +270.0 ps
hold, func SS / TT / FF                +23.3 / +16.3 / +8.6 ps
setup, shift SS / TT / FF              +73.1 / +276.1 / +382.7 ps
hold, shift SS / TT / FF               +30.4 / +13.3 / +7.1 ps
timed / excepted endpoints             119,702 / 21,635 (18 exceptions)
power (test=workload, func TT)         73.82 mW, macros 42.50 mW
IR drop, functional, 1.0 times         1.71% VDD (12.0 mV), 1.84% VSS (12.9 mV), both worst at the
                                       victim buffer's macro
coverage                               99.6% of lines, 98.8% of branches
mutants                                27 of 30 over all modules, 20 of 20 in control logic
cells / cell area / wire               81,539 / 13,708 um2 / 742,974 um
=====================================  ===============================================================

``make own-checks OWN_STAGE=final``: 0 of 13 failed, with the same outputs as run 026 (clk_core skew 55.7 ps SS and
33.2 ps FF; own IR 1.70% at most at 1.25 times and 0.51% in shift; 16 chains within 0.10% with a lockup latch at
each of 18 clock changes, at most 25.8% of a bump area's flops on one phase; the scan, BIST and reset simulations of
the final netlist passed; the final netlist proved equal to the synthesized one).

``make views`` wrote 33 files into ``build/views`` and read each back in 365 s. ``make integration-figures`` on those
views and the run's sign-off folder gave the integration notes' figures: mean late clk_core arrival at the 15,941
registers 349.3 / 257.9 / 207.6 ps (SS / TT / FF), at the ten macros' clock pins 370.6 / 272.6 / 218.5 ps (estimates),
and clk_fabric's at its 103 registers 185.0 / 137.8 / 111.5 ps; the largest bump current 15.60 mA on VDD and 15.66 mA
on VSS (105.46 mA a rail). The table of the timing models against the block gives, outside the reset and ``scan_en``
ports, at most +33.5 ps at ``l1_rsp_ready[3]`` (setup against ``scan_clk1``, shift SS) and -17.1 ps at
``shootdown_asid[6]`` (hold, func SS). In the block that port's worst path in shift ends at the functional data input
of ``u_frontend/owed[9]`` on phase 1, with 752.7 ps of slack at SS, and passes from the carry output to the sum output
of the full adder ``u_frontend/_4156_`` (``FAx1_ASAP7_75t_R``); the model's slack is 786.2 ps. The worst unique paths
from the port to that flop (OpenSTA on the views' netlist and SPEF with the models' shift constraints) put the first
path that enters the adder's sum directly, without the carry-to-sum arc, at 786.16 ps, so the timing-model writer
left out the path through that arc.
