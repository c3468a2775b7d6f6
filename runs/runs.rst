Runs
====

One row for each run that decided something. Slack is the worst of the mode at
the slow corner, in ns, from ``scripts/report_placed_timing.tcl`` before the
clock tree (ideal clocks, placement wire estimate) and from sign-off after
routing. Hold before the clock tree is not meaningful and is given only for
completeness. Area is the standard-cell and macro area at the floorplan.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm^2)
     - Record
   * - place_1
     - before the first landing
     - detailed placement
     - -1.44
     - -2,201
     - not judged
     - not routed
     - not run
     - 2.35
     - ``place_1.rst``
   * - place_2
     - before the first landing
     - detailed placement
     - +0.283
     - 0
     - -0.437 (ideal clocks)
     - not routed
     - not run
     - 2.36
     - ``place_2.rst``
   * - place_3
     - this landing
     - detailed placement
     - +0.207
     - 0
     - -0.452 (ideal clocks)
     - not routed
     - not run
     - 2.36
     - ``place_3.rst``
   * - route_1
     - this landing
     - detailed route, sign-off timing
     - -0.820
     - -1.441
     - -0.084 (fast), 4,464 hold buffers
     - 0
     - 0 router markers
     - 2.36 before the tree
     - ``route_1.rst``
