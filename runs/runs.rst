Runs
====

One row per run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.28 ns setup
uncertainty; before the clock tree it uses ideal clocks. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - R1 trial synthesis, nine lanes
     - 539ff4a
     - synthesis
     - -0.37 (estimate)
     -
     - not run
     - not run
     - not run
     - 587,700 (36,318 cells)
     - ``r01_trial_synthesis.rst``
   * - R2 first placement
     - 539ff4a
     - detailed placement
     - +0.51
     - 0.00
     - not run
     - not run
     - not run
     - 679,900 with scan flops (floorplan figure)
     - ``r02_first_placement.rst``
