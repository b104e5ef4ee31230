022: fourth release run
=======================

Run 022 is ``make release`` on commit 496c8c2, in a clean checkout that has the locked limits beside it, as runs 017,
018 and 021 were. The commit changed only ``signoff/pending``, emptied so that the rtl check's two ``tool:`` rows were
tried once more under the release bars; the sign-off configuration, ``patience`` (8) included, was that of run 021.

The flow (synthesis to the ECO round, eight threads, 7 minutes) repeated runs 015 to 021: the final DEF and netlist
are byte for byte theirs (SHA-256 beginning 51240586 and b07a9b29). The whole sign-off run (-j 8) took 2 hours 27
minutes::

    FAIL  rtl          4 of 6 items passed, 4046 s
    SIGNOFF FAIL wallaby_tlb (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is therefore still not signed off. Every other check passed, lock, the locked goals and the record
included (all 44 recorded figures within 2% of run 016's). Of the 193 figures in the report, all but one equal run
021's; the one that moved is the time the rtl check's random runs took (``rtl_simulation_s``, 4.8 s against 5.1 s).
So the figures are run 017's again: setup at SS +39.0 ps, hold +9.3 ps at FF, TNS 0, 74.46 mW over the worst window,
die 49,381 um2.

The rtl check
-------------

The check failed for the sixth time in six whole runs (016, 017, 018, 020, 021, 022), with the same items::

    error registers: 45 of 16049 registers' next states are undecided, with differences elsewhere: ...
    fail macros: 9 of 1220 macro inputs differ from the RTL: u_walk_cache.u_ram.u_macro/clk, ... and 4 more

Its list of unproved points (``points.txt``) is byte for byte that of runs 021, 020 and 019a. As in run 021, its
folder shows the failing path: rounds at a conflict limit of 100 still running 20 minutes after the RTL was read,
then a third reading of the RTL (``read_slang-optimised``) 52 minutes in, and the failure after 67 minutes.

Two runs of the check alone (``signoff run signoff/wallaby_tlb.toml --only rtl -j 1``, sign-off command 1.6d) ran
beside the release run on run 019's build of the same layout (commit 516efb7), whose final netlist, as the check
wrote it, is byte for byte the release run's:

=====  ==================================  ============================================  ======================
Run    Output folder                       Beside it                                     rtl
=====  ==================================  ============================================  ======================
a      the default (``build/signoff``)     the release run's flow (eight threads)        PASS, 885 s
b      a folder of its own                 the release run's sign-off, started 10        PASS, 938 s
                                           minutes after it, through its static timing
                                           (seven analyses) and the release run's own
                                           rtl check
=====  ==================================  ============================================  ======================

Both passed with the passing runs' list of unproved points (byte for byte that of run 021's run alone and of the
passing runs of run 019): one round at a conflict limit of 3,000 on an AIG of 131 KB about 4.5 minutes after the RTL
was read, and the 30 points the proof leaves settled by 64 random runs of 20,000 cycles. Run b shows that the load of
the whole run does not decide the outcome: in the same minutes, on the same machine and the same netlist, the release
run's check took the failing path and the check alone took the passing one. Run a shows that the output folder's name
does not decide it either. What does is not found from the check's folders and logs, which are all that was read;
the command itself was not opened.

The two items stand again in ``signoff/pending`` as rows of the sign-off command (``tool:``), with the same
stand-ins: ``make check-equivalence OWN_STAGE=final`` (the final netlist proved equal to the synthesized one, macros
compared at their pins), ``make equivalence-synth`` (the synthesized netlist equal to the RTL, unit by unit) and
sign-off's gatesim check. The layout was not changed to suit the check.

Own checks and views
--------------------

``make own-checks OWN_STAGE=final`` on the same layout: 0 of 13 failed, with run 017's figures (clk_core skew
78.5 ps at SS and 45.8 ps at FF; utilization 53.00%; SLVT 3.46%; hold buffers 1.41%; worst window 49.19 mW, the
highest of the windows, idle cells 4.96% of full load; own IR 2.55% at most at 1.25 times in functional mode and
0.58% in shift; 16 chains and 32 lockups; the scan, BIST and reset simulations of the final netlist passed; the final
netlist proved equal to the synthesized one).

``make views`` on the same layout wrote 33 files into ``build/views`` and read each back in 749 s, with no error and
no pin that one view has and another lacks; the manifest lists 32 files from the ECO round's database at commit
496c8c2. The Liberty models, the abstract LEF and the netlist are byte for byte run 021's, and so is the table of the
timing models against the block (+1.4 ps at most outside the reset ports, ``scan_out`` clock to output; -17.0 ps at
``l1_rsp_ready[3]`` hold at func SS; +297.1 ps at ``core_rst_n`` at func SS and +305.9 ps in shift). The merged GDS
differs from run 021's only in the date stamps of its library and structure headers (291 records), not in any
shape. ``make release`` exited with an error, as the sign-off run's verdict was FAIL.
