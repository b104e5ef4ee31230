Runs
====

Each row is a run that decided something. Slack is at the slow corner in ps (func mode unless noted), area is
standard-cell area in um2 from the stage's own report, and a dash means the stage did not measure the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area
   * - `001 <001_first_synthesis.rst>`_
     - 0e521a9
     - synthesis, depth 16 and 22
     - -2 (synthesis estimate)
     - 0
     - -
     - -
     - -
     - 82,413
     - 11,411
   * - `002 <002_first_placement.rst>`_
     - 0e521a9
     - detailed placement, ideal clocks
     - +49.5
     - 0
     - +12.9
     - -
     - -
     - 88,712 placed
     - -
   * - `003 <003_first_route.rst>`_
     - 76d8dc6 RTL, 3d5b52a flow
     - GDS, sign-off slack/electrical/routing
     - +37.5
     - 0
     - +5.5 (FF)
     - 47 edges at +1 track
     - 0
     - 93,459
     - 13,879
   * - `004 <004_release_signoff.rst>`_
     - 9fb92a1
     - GDS and ECO; whole sign-off run started, not finished
     - +24.3
     - 0
     - +1.8 (FF)
     - -
     - 0 router violations
     - -
     - -
   * - `005 <005_latest_route.rst>`_
     - d1c1eb9
     - ECO round, flow timing and own scripts
     - -10.3
     - -11.3
     - +2.8 (shift FF)
     - -
     - -
     - 92,847
     - 13,859
   * - `006 <006_chain_ends.rst>`_
     - 77275c6
     - final views, flow timing
     - +35.7
     - 0
     - +7.5 (FF)
     - -
     - -
     - -
     - -
   * - `007 <007_mutants.rst>`_
     - 76f72b9
     - mutants and coverage
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `008 <008_freeze_outline.rst>`_
     - 31e69c9
     - final views with the frozen outline, flow timing
     - +40.0
     - 0
     - +1.8 (shift FF)
     - -
     - -
     - 92,461
     - 13,722
   * - `009 <009_grid_and_macro_edges.rst>`_
     - 9bbfc8c
     - GDS and ECO; whole sign-off run stopped after 90 minutes
     - +59.1
     - 0
     - +2.5 (shift FF)
     - -
     - 0 router violations, 170 M4.S.2
     - -
     - -
   * - `010 <010_whole_signoff.rst>`_
     - 937e71b
     - GDS, ECO, whole sign-off run and own scripts
     - +32.8
     - 0
     - +1.5 (shift FF)
     - -
     - 0 router violations, drc clean
     - 81,346 synthesized
     - 13,771
   * - `011 <011_macro_clocks.rst>`_
     - c945f0f
     - tree to ECO again, sign-off layout and timing checks, own scripts
     - +37.1
     - 0
     - +6.5 (shift FF)
     - -
     - 0 router violations, drc clean
     - -
     - -
   * - `012 <012_first_pass.rst>`_
     - 2c72bd6
     - clean checkout to ECO, whole sign-off run (SIGNOFF PASS), own scripts
     - +23.7
     - 0
     - +6.3 (shift FF)
     - -
     - 0 router violations, drc clean
     - 92,234 placed
     - 13,751
   * - `013 <013_release_check.rst>`_
     - 8ccff13
     - clean checkout to ECO, whole sign-off run with the record compared (SIGNOFF PASS), own scripts
     - +23.7
     - 0
     - +6.3 (shift FF)
     - -
     - 0 router violations, drc clean
     - 92,234 placed
     - 13,751
   * - `014 <014_worst_window.rst>`_
     - 2501b20 to 7e691ca
     - sign-off power and IR over the worst window; grid trial to ECO; whole run stopped at a crossings failure
     - +43.6
     - 0
     - +1.8 (shift FF)
     - -
     - 0 router violations
     - -
     - -
   * - `015 <015_closure_attempt.rst>`_
     - 8cfaaee
     - clean checkout to ECO, whole run stopped at a mutation-check error; own scripts and views on its layout
     - see 016
     - 0
     - see 016
     - -
     - 0 router violations
     - -
     - -
   * - `016 <016_closure.rst>`_
     - fc5dac5
     - clean checkout to ECO beside the locked limits, whole sign-off run (SIGNOFF FAIL: rtl, two tool rows), own scripts
     - +39.0
     - 0
     - +9.3 (func FF)
     - -
     - 0 router violations, drc clean
     - 93,434 placed
     - 13,793
   * - `017 <017_release.rst>`_
     - ff9aca1
     - release run: clean checkout to ECO beside the locked limits, whole sign-off run under the release bars (SIGNOFF FAIL: rtl, two tool rows), own scripts, views
     - +39.0
     - 0
     - +9.3 (func FF)
     - -
     - 0 router violations, drc clean
     - 93,434 placed
     - 13,793
   * - `018 <018_release.rst>`_
     - 4148e17
     - second release run, patience 16: clean checkout to ECO, whole sign-off run ended by a machine restart before its verdict, rtl failed as in 017, the 22 checks that reported before then passed
     - see 017
     - see 017
     - see 017
     - -
     - 0 router violations, drc clean
     - 93,434 placed
     - 13,793
   * - `019 <019_rtl_check_runs.rst>`_
     - 516efb7
     - rebuild of the layout of 015 to 018 (byte for byte), nine runs of the rtl check beside other checks: one failed as the whole runs do, the same command line again passed
     - see 017
     - see 017
     - see 017
     - -
     - 0 router violations, drc clean
     - 93,434 placed
     - 13,793
   * - `020 <020_whole_signoff.rst>`_
     - 516efb7
     - whole sign-off run on run 019's build with the rtl rows pending (SIGNOFF OPEN: rtl failed as in every whole run, 28 passed), own scripts
     - +39.0
     - 0
     - +9.3 (func FF)
     - -
     - 0 router violations, drc clean
     - 93,434 placed
     - 13,793
   * - `021 <021_release.rst>`_
     - 0b28538
     - third release run: clean checkout to ECO (byte for byte 015 to 020), whole sign-off run SIGNOFF FAIL on rtl alone (28 passed), own scripts 0 of 13 failed, views written and read back; rtl alone at -j 1 passed beside it
     - +39.0
     - 0
     - +9.3 (func FF)
     - -
     - 0 router violations, drc clean
     - 93,434 placed
     - 13,793
   * - `022 <022_release.rst>`_
     - 496c8c2
     - fourth release run: clean checkout to ECO (byte for byte 015 to 021), whole sign-off run SIGNOFF FAIL on rtl alone (28 passed), own scripts 0 of 13 failed, views written and read back; rtl alone passed twice beside it
     - +39.0
     - 0
     - +9.3 (func FF)
     - -
     - 0 router violations, drc clean
     - 93,434 placed
     - 13,793
   * - `023 <023_four_mends.rst>`_
     - 2c1bab7
     - layout of the four mends from synthesis to ECO (shootdown clock, read address at core reset, register flags through a core reset, shift case on the root selects), the checks its figures come from, own scripts, views, shift scan-path report before and after
     - +36.0
     - 0
     - +7.1 (shift FF)
     - -
     - 0 router violations, drc clean
     - 81,539 synthesized
     - 13,708
   * - `024 <024_release.rst>`_
     - 14752ad
     - fifth release run: clean checkout to ECO (byte for byte 023), whole sign-off run SIGNOFF FAIL on crossings alone in shift (rtl passed whole), own scripts 0 of 13 failed, views written and read back
     - +36.0
     - 0
     - +7.1 (shift FF)
     - -
     - 0 router violations, drc clean
     - 81,539 synthesized
     - 13,708
   * - `026 <026_release.rst>`_
     - b8df2bf
     - seventh release run (the sixth, 025 on 9938ff0, was ended by a machine replacement before its verdict): byte for byte 023, whole sign-off run SIGNOFF FAIL on rtl alone (28 passed, crossings among them), own scripts 0 of 13 failed, views written and read back
     - +36.0
     - 0
     - +7.1 (shift FF)
     - -
     - 0 router violations, drc clean
     - 81,539 synthesized
     - 13,708
   * - `027 <027_release.rst>`_
     - 8783239
     - eighth release run: byte for byte 023, whole sign-off run SIGNOFF PASS (29 passed, rtl whole with nothing failing under its two tool rows), own scripts 0 of 13 failed, views written and read back, integration figures
     - +36.0
     - 0
     - +7.1 (shift FF)
     - -
     - 0 router violations, drc clean
     - 81,539 synthesized
     - 13,708
   * - `028 <028_release.rst>`_
     - 2c16b49
     - ninth release run, bench with the case of followers answered after their leader's hold: byte for byte 023, whole sign-off run SIGNOFF PASS (29 passed, rtl whole with nothing failing under its two tool rows), own scripts 0 of 13 failed, views written and read back, integration figures unchanged
     - +36.0
     - 0
     - +7.1 (shift FF)
     - -
     - 0 router violations, drc clean
     - 81,539 synthesized
     - 13,708
