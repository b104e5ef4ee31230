018: second release run, stopped before its verdict
=====================================================

Run 018 is ``make release`` on commit 4148e17, in a clean checkout with the locked limits beside it, as run 017 was.
The commit changed only the sign-off configuration and the records: ``patience = 16`` in place of 8 (every tool's
time-out doubled, no limit changed) and an empty ``signoff/pending``, to find out whether the rtl check's failure in
the whole runs 016 and 017 was a time-out.

The flow repeated runs 015 to 017, and the whole sign-off run under the release bars started on that layout. After
about 75 minutes every check that had reported had passed: lock, placement, size, structure, design, grid, lvs,
coverage, crossings, macros, bench, parasitics, electrical, slack, corners, routing, power, gatesim, ir, equiv, drc
and mutants. The rtl check failed once more::

    FAIL  rtl          4 of 6 items passed, 4105 s

with the same items as in runs 016 and 017: the clock pins of 9 of the 10 SRAM macros reported as differing from the
RTL, 45 registers' next states undecided "with differences elsewhere", and 57 registers of the final netlist without
a partner, among them the nine phase copies of the root clock gates on whose trees those nine macro clock pins hang
(``u_gate_answer.u_icg_phase1``, ``phase2`` and ``phase3``, ``u_gate_bank0.u_icg_phase1``,
``u_gate_bank1.u_icg_phase3``, ``u_gate_control.u_icg_phase0``, ``phase1`` and ``phase2``, and
``u_gate_lookup.u_icg_phase0``). The list of unproved points (``points.txt``) was byte for byte run 017's.

The machine was restarted about two hours into the sign-off run, while the timing group (the sdc, clocks,
constrained and exceptions audits, the longest part of a whole run) was still running, and that ended the run: it has
no verdict line, and the own checks and the views did not run. It counts as failed, on the rtl check.

What it showed
--------------

The doubled time-outs changed nothing, so the rtl check's path in whole runs is not a time-out. The check's log in
this run shows it taking from its first minutes the path it took in runs 016 and 017: it read the RTL through each
front end separately (about 3 and 8 minutes after the start), proved with a conflict limit of 100 on an AIG of about
3 MB (twice), then read the RTL once more (about 56 minutes in), and wrote its points about 68 minutes in. Its runs
with ``--only`` read both front ends at once, prove with a limit of 3,000 on an AIG of about 131 KB, and end in 12 to
14 minutes with every point settled; the scripts with which each front end reads the RTL are the same in both kinds
of run.

On run 018's build the check also passed with ``--only rtl,lock -j 4`` (740 s), so the lock check beside it is not
what changes its path either. Which part of a whole run does was not found in this run; the runs that look for it on a
rebuild of the same commit are recorded in the index.

The two items stand again in ``signoff/pending`` as rows of the sign-off command (``tool:``), with the same stand-ins
as before, and ``patience`` is back at 8, since 16 bought nothing. The figures of run 017 stand.
