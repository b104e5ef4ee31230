028: ninth release run
======================

Run 028 is ``make release`` on commit 2c16b49, in a clean checkout that has the locked limits beside it. Against run
027's commit it differs in the bench and CI only: ``test=walks`` has the case "followers answered after their
leader's hold", and ``make ci`` runs ``make bench-lingering-bad``. The RTL, constraints and layout scripts are run
027's, and the two ``tool:`` rows of the rtl check stood in ``signoff/pending``.

The flow (synthesis to the ECO round, eight threads) rebuilt run 023's layout byte for byte again (final DEF SHA-256
beginning a2b8c518, netlist bcdcc10e). The whole sign-off run (-j 8, sign-off command 1.6d) ended::

    PASS  bench        16 of 16 items passed, 394 s
    PASS  rtl          7 of 7 items passed, 1908 s
    SIGNOFF PASS wallaby_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rtl check gave the same result as in run 027: 288 of 288 outputs, 16,037 of 16,068 registers' next states,
16,044 of 16,044 registers' clocks, edges, resets and sets, and 1,220 of 1,220 macro inputs proved, and no difference
in 64 random runs of 20,000 cycles, on which the other 31 compare points rest. It reported that nothing failed under
either of its two pending rows. Run 026 failed the same check on the same netlist, so the rows stay.

Every figure of the run's report (``report.json``) equals run 027's: setup +36.0 / +190.8 / +270.0 ps and hold
+23.3 / +16.3 / +8.6 ps in func mode (SS / TT / FF), shift setup +73.1 ps (SS) and hold +7.1 ps (FF), 73.82 mW
(macros 42.50 mW), IR drop 1.71% VDD and 1.84% VSS at the victim buffer's macro, 99.6% of lines and 98.8% of
branches covered, 27 of 30 mutants caught over all modules and 20 of 20 in control logic, 81,539 cells, 742,974 um
of wire and no router violation.

``make own-checks OWN_STAGE=final``: 0 of 13 failed, with the same outputs as run 027 (clk_core skew 55.7 ps SS and
33.2 ps FF, own IR 1.70% at most at 1.25 times and 0.51% in shift, 16 chains within 0.10% with a lockup latch at
each of 18 clock changes, at most 25.8% of a bump area's flops on one phase).

``make views`` wrote 33 files into ``build/views`` and read each back in 328 s. ``make integration-figures`` on them
gave the integration notes' figures unchanged: mean late clk_core arrival at the registers 349.3 / 257.9 / 207.6 ps,
the largest bump current 15.60 mA on VDD and 15.66 mA on VSS, and in the table of the timing models against the
block +33.5 ps at ``l1_rsp_ready[3]`` (setup, shift SS) and -17.1 ps at ``shootdown_asid[6]`` (hold, func SS).
