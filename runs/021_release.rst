021: third release run
======================

Run 021 is ``make release`` on commit 0b28538, in a clean checkout that has the locked limits beside it, as runs 017
and 018 were. The commit changed only ``signoff/pending``, emptied so that the rtl check's two ``tool:`` rows were
tried once more under the release bars; the sign-off configuration, ``patience`` (8) included, was that of run 020.

The flow (synthesis to the ECO round, eight threads) repeated runs 015 to 020: the final DEF and netlist are byte for
byte theirs (SHA-256 beginning 51240586 and b07a9b29). The whole sign-off run (-j 8) took 2 hours 38 minutes::

    FAIL  rtl          4 of 6 items passed, 4840 s
    SIGNOFF FAIL wallaby_tlb (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is therefore still not signed off. Every other check passed, lock, the locked goals and the record
included (all 44 recorded figures within 2% of run 016's); the figures equal run 017's (setup at SS +39.0 ps, hold
+9.3 ps at FF, TNS 0, 74.46 mW over the worst window, die 49,381 um2).

The rtl check
-------------

The check failed for the fifth time in five whole runs, with the items of runs 016 to 020::

    error registers: 45 of 16049 registers' next states are undecided, with differences elsewhere: ...
    fail macros: 9 of 1220 macro inputs differ from the RTL: u_walk_cache.u_ram.u_macro/clk, ... and 4 more
    note: 57 registers of the final netlist have no partner: scan_lockup10_0, ... and 52 more

Its list of unproved points (``points.txt``) is byte for byte that of run 020 and of run 019's failing run a. The
passing runs' lists are byte for byte alike too (the eight passing runs of run 019 and the run below): the check ends in one of two
outcomes on these inputs. Its folder shows the failing path from the first round: about 9 minutes in it proved at a
conflict limit of 100 on an AIG of 93 KB (the passing runs end in one round at a limit of 3,000 on 131 KB), and it
read the RTL once more (``read_slang-optimised``) 61 minutes in. The check also writes the final netlist from the
layout before it compares; that netlist was byte for byte the one of the passing runs.

Beside the release run, the check ran alone with one job slot (``signoff run signoff/wallaby_tlb.toml --only rtl -j 1``
on run 019's build of the same layout, commit 516efb7) and passed in 1,081 s, every macro input proved and the 30
points the proof leaves settled by 64 random runs of 20,000 cycles. So the failure does not come from the check's
two readings of the RTL running one after the other, which a single job slot forces.

The check's folders also show, in every run that passes or fails alike, that its second reading of the RTL (the
Verilog reader) stops at a syntax error on the package's parity function (``return`` of a reduction operator), and
that the check goes on from the SystemVerilog reader alone. Runs 018 and 019 say that both front ends read the RTL;
only the SystemVerilog one did. The RTL is unchanged by this run; its portable forms are what sign-off's design check
judges, and it passed.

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

``make views`` on the same layout wrote 33 files into ``build/views`` and read each back in 746 s, with no error and
no pin that one view has and another lacks; the manifest lists 32 files from the ECO round's database at commit
0b28538. The timing models against the block give the differences of run 017: +1.4 ps at most outside the reset
ports (``scan_out`` clock to output), -17.0 ps (``l1_rsp_ready[3]`` hold at func SS), and +297.1 ps at
``core_rst_n`` (func SS; +305.9 ps in shift), the latency a model cannot hold against the reset ports' latency-free
maximum delay. ``make release`` exited with an error, as the sign-off run's verdict was FAIL.
