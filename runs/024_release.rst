024: fifth release run
======================

Run 024 is ``make release`` on commit 14752ad, in a clean checkout that has the locked limits beside it. The commit
emptied ``signoff/pending`` so that the rtl check's two ``tool:`` rows were tried again under the release bars, on
the layout of the four mends (run 023).

The flow (synthesis to the ECO round, eight threads) rebuilt run 023's layout byte for byte: final DEF SHA-256
beginning a2b8c518, netlist bcdcc10e. The whole sign-off run (-j 8, sign-off command 1.6d) ended::

    SIGNOFF FAIL wallaby_tlb (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults

The rtl check passed whole, for the first time in a whole run: 7 of 7 items, 16,037 of 16,068 registers proved,
1,220 of 1,220 macro inputs equal to the RTL, and the points the proof leaves settled by 64 random runs with no
difference (2,243 s). The record check passed 44 of 44.

The crossings check failed in shift mode: with the case analysis now on the root selects rather than on
``scan_en``, the four shift clocks reach each other's flops through the lockup latches, and the sign-off
configuration did not declare them related, so the check took those paths as unsynchronized crossings. The four
shift clocks come from one tester source with fixed phases and the shift SDC times them together, so commit 9938ff0
declares them related in the configuration (``related_clocks``). The crossings check alone on the same build then
passed 12 of 12 (``--only crossings``, its own output folder).

``make own-checks OWN_STAGE=final``: 0 of 13 failed, with run 023's figures. ``make views`` wrote 33 files and read
each back in 383 s; the Liberty models, abstract LEF and netlist are byte for byte run 023's.

The figures, from this run's report, are run 023's: setup +36.0 ps (func SS), hold +7.1 ps (shift FF), TNS 0,
73.82 mW, IR 1.71% VDD and 1.84% VSS, 81,539 cells, die 49,381 um2. The run's build and log were on a machine that
has since been replaced; these figures are those copied from its report while it ran.
