Runs
====

Each row is a run of the flow on the full design. Slack is in ``func`` at SS with placement
parasitics unless a later stage is named; TNS in ns. Records of the runs that decided something are
beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - DRC
     - cell area um2
     - record
   * - R01
     - first full RTL
     - synthesis
     -
     -
     -
     -
     -
     - 7,823 (4 ways), 7,730 (3 ways)
     - ``r01_trial_synthesis.rst``
   * - R02
     - as of a35684b, 4 ways
     - global placement
     - -207
     - -96.0
     - not run
     - not run
     - not run
     - 10,319
     - ``r02_place_four_ways.rst``
   * - R03
     - as of a35684b, 3 ways
     - global placement
     - -297
     - -106.2
     - not run
     - not run
     - not run
     - 10,242
     - ``r03_place_three_ways.rst``
   * - R04
     - 42a299f, clean checkout
     - global placement (CI)
     - -438
     - -232.2
     - not run
     - not run
     - not run
     - 10,213
     - ``r04_ci_clean_checkout.rst``
