015: second closure attempt, stopped at a mutation-check error
==============================================================

Run 015 is ``make signoff SIGNOFF_ARGS=--record`` on commit 8cfaaee, in a clean checkout beside the locked limits,
with the synchronizer pairing of the scan script that run 014 lacked. The flow took 10 minutes on eight threads.
The sign-off run was stopped after 58 minutes, once every check but drc, equiv, rtl, goals, record and the four
constraint audits had reported, because one had failed in a way that only a new run could mend::

    ERROR mutants      0 of 1 items passed, 73 s
          error run: Yosys cannot read the RTL: .../mutants/boxes.v:2: ERROR: syntax error, unexpected TOK_IMPORT,
          expecting '#' or '(' or ';'

The two SRAM models had been changed to share their path matching through a package, imported in each module's
header. Sign-off's mutation check reads the models' headers as black boxes in Yosys, which does not take an import
there. The models now call the matcher by its package name inside their bodies (commit 0c737fa). A mutation check
of that commit alone (``--only mutants``) read the models and ran its proofs.

Checks that had passed by then: lock (the locked limits judged for the first time), placement, design, size,
structure, grid, crossings (all six synchronizers paired), lvs, coverage, bench, electrical, parasitics, slack,
corners, macros, power, gatesim, ir and routing. The own checks, run on a copy of its layout, all passed
(0 of 12 failed), and the hand-off views of that copy were written and read back (``make views``). Its layout is the
one that run 016 rebuilt, so run 016's record gives the figures.
