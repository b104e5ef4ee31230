019: the rtl check run beside other checks, on a rebuild
==========================================================

Run 019 looks for what makes the rtl check fail in whole runs (016, 017 and 018) and pass in runs of its own. The
machine had been replaced, so the flow was run again from a clean checkout of commit 4148e17 (synthesis to the ECO
round, 8 threads, about 15 minutes); the final DEF's SHA-256 begins 51240586 and the netlist's b07a9b29, byte for
byte the layout of runs 015 to 018. The checkout then moved to commit 516efb7, which changed only the sign-off
configuration's ``patience`` (back to 8) and records, so nothing was rebuilt. Each row below is one
``signoff run signoff/wallaby_tlb.toml --only CHECKS -j 4`` of sign-off command version 1.6d into its own folder,
several side by side.

=====  ==================================  ============================================  ======================
Run    Checks                              Load beside it                                rtl
=====  ==================================  ============================================  ======================
a      rtl, lvs, drc, routing              runs b and c and the CI test (load 16 to 18)  failed, 3,676 s
b      rtl, corners, parasitics, slack,    runs a and c and the CI test                  PASS, 2,539 s
       electrical
c      rtl, sdc, clocks, constrained,      runs a and b and the CI test                  PASS, 2,536 s
       exceptions
d      rtl, drc                            run e, the end of run a                       PASS, 1,886 s
e      rtl, lvs, routing                   run d, the end of run a                       PASS, 1,752 s
f      rtl                                 30 busy loops (load about 31)                 PASS, 1,422 s
g      rtl, lvs, drc, routing              runs h and i                                  PASS, 2,796 s
h      rtl, drc, routing                   runs g and i                                  PASS, 2,631 s
i      rtl, drc, lvs                       runs g and h                                  PASS, 1,816 s
=====  ==================================  ============================================  ======================

Every other check in these runs passed. Runs c and d were stopped once their rtl check had passed (the constraint
audits take about two hours, and drc had passed in runs a, g, h and i), so they have no verdict line.

Run a failed exactly as the whole runs do, down to its list of unproved points::

    OPEN  rtl          4 of 6 items passed, 3676 s
          error registers: 45 of 16049 registers' next states are undecided, with differences elsewhere: ...
          fail macros: 9 of 1220 macro inputs differ from the RTL: u_walk_cache.u_ram.u_macro/clk, ... and 4 more

(OPEN, since the two rows stood in ``signoff/pending``). Run g repeated run a's command line on the same build, with
the same final netlist as the check wrote it and the same scripts for both front ends, and passed::

    PASS  rtl          7 of 7 items passed, 2796 s
          note: not a full proof: 30 of 49683 compare points rest on 20000 random cycles (...)
          note: nothing fails under the pending row wallaby_tlb:rtl:macros in signoff 1.6d: remove the row if its fault is mended

The check's folders show where the two part: both read the RTL through each front end and prove in rounds with a
conflict limit of 100 on AIGs that shrink, but the rounds' sizes differ from run to run (looked at from time to time during the runs: run a's
went 93 KB, 41 KB, 6 KB; run g's 41 KB, 6 KB; run h's 16 KB, 4 KB), and where the passing runs end in one round with a limit of 3,000 on an AIG of 131 KB,
run a went on to an AIG of 3 MB at the limit of 100, read the RTL once more (``read_slang-optimised``) and failed on
the same nine macro clock pins. The passing runs count 16,075 registers and partner the phase copies of the root
clock gates; the failing one counts 16,049 and leaves them without a partner.

What it decided
---------------

* The same command line on the same inputs gave a failure (a) and a pass (g): the rtl check's result is not a
  function of the design. CPU load alone does not cause the failure (run f passed under 30 busy loops), and no one
  check beside it does (runs b to i). The whole runs have failed three times in three, so that is where it shows.
* The two rows stay in ``signoff/pending`` as rows of the sign-off command, with this evidence, and the stand-ins
  named there. The layout was not changed to suit the check.
* A whole sign-off run of the same build (run 020) tries the rows once more.
