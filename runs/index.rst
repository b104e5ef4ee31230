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
