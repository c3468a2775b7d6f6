The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made wrong on
purpose, and failed. The bad inputs come from ``tests/faults/`` or were made by
hand in a scratch copy, as the table says. None of these runs is repeated in CI.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/check_floorplan.tcl``
     - a scratch copy of the placed database with one hit-buffer macro turned
       to R180
     - ``FAIL layer 2 bank 0 at (882.88, 1218.60) R180, pins north``, exit 1.
       The same check also found 1,890 unconnected supply pins on cells added
       after the power grid, a real fault that ``flow/supplies.tcl`` now mends.
   * - ``scripts/check_reset_x.py``
     - ``tests/faults/lost_reset.sh`` drops the reset value of ``roi_valid``
     - 1128 of 1128 samples unknown, FAIL
   * - ``scripts/check_scan_shift.py``
     - ``tests/faults/scan_faults.py``: a tied scan input, and a tied scan
       enable
     - the chain trace and the simulation fail on the first, the simulation
       alone on the second. On the routed netlist of ``route_1``, a broken link
       fails chain 8 after 83 flops, and a stuck scan enable fails chain 5.
   * - ``scripts/check_hold_buffers.tcl``
     - ``tests/faults/odb_faults.tcl`` adds about 20,000 buffers named
       ``hold*``
     - 9.09% against 8%, FAIL
   * - ``scripts/check_banned_cells.tcl``
     - ``tests/faults/odb_faults.tcl`` adds one ``sg13g2_dlygate4sd3_1``
     - 1 against 0, FAIL
   * - ``scripts/check_clock_tree.tcl``
     - a placed database before the clock tree
     - SRAM early skew -10.49 ns against 1.0 ns, FAIL. An unreadable SPEF also
       fails. With the 1.1 limits, the final layout of ``close_8`` fails on
       skew (1.244 ns against 0.6), tree slew (0.692 ns against 0.30) and the
       reset synchronizer's offset (0.579 ns against 0.5). ``CHECK_SKEW_LIMIT=x``
       fails with ``not a number or -``, and the ECO ``eco_2`` held to 0.6 ns
       fails at 0.601 ns.
   * - ``scripts/check_tm2_spacing.py``
     - ``tests/faults/tm2_lines.py``: two 10 um TopMetal2 straps 3 um apart
       over 200 um
     - FAIL (the same straps 6 um apart, and a 40 um run, pass). A layout
       without TopMetal1 also fails, so an empty or partial GDS cannot pass.
   * - ``scripts/check_reset_x.py --odb``
     - ``tests/faults/netlist_lost_reset.py`` ties the reset pin of the
       ``roi_valid`` flop high in the routed netlist of ``route_1``
     - 1128 of 1128 samples unknown, FAIL
   * - ``scripts/check_idle_power.py``
     - the idle window taken over the load window
       (``--window idle=load_start_ns:load_end_ns``) on ``route_1``
     - 100.00% against 15%, FAIL. A missing SPEF and a malformed window also
       fail.
   * - ``scripts/signoff_tables.py`` (table generator, not a check)
     - sign-off's report of a ``--only parasitics,slack,electrical`` run, which
       has no IR section
     - ``no IR check``, exit 1, and no table written
   * - ``scripts/check_eco_share.py``
     - ``tests/faults/eco_share_report.py`` writes a report whose figures give
       12,000 changed of 128,000 frozen cells
     - ``CHECK eco_change_pct 9.375 8.0 FAIL``, exit 1. A missing report also
       fails.
   * - ``scripts/stage_stamp.py`` (build decision, not a check)
     - in a scratch checkout with the stamps of ``close_8`` and ``eco_1``: a
       comment added to ``flow/rows.tcl``, then to ``flow/eco_repair.tcl``,
       and ``CLOSE_ROUNDS`` 2 for 3
     - ``routed inputs changed (1: project:flow/rows.tcl); it runs``; the
       second leaves routed standing and makes closed and eco run; the third
       makes closed run; each exit 1. With nothing changed all three stand.
   * - ``scripts/compare_reports.py`` (rebuild against its record, not a
       check)
     - the frozen design's sign-off report of ``signoff_3`` against the ECO's
       (``eco_2``), and a report path that does not exist
     - ``142 DIFFERENCES``, exit 1; the missing report exits 2. The frozen
       report against itself gives ``EQUAL``, exit 0.
   * - ``scripts/report_stage_times.py`` (run time by stage, not a check)
     - the build folder of a run still routing, and build b12, whose stages
       were not run in order
     - ``no 'Elapsed time' line`` in the clock-tree stage's log, exit 1; on
       b12, ``ECO (repair loop, final report, GDS) ended before the stage
       before it``, exit 1.
   * - ``scripts/compare_gds.py`` (rebuild against its record, not a check)
     - a copy of ``close_9``'s GDS with one bit changed at byte 50,000,000,
       and a copy cut off after its first megabyte
     - ``record 5130419 at bytes 49999992 and 49999992 differs``,
       ``DIFFERENT``, exit 1; the cut copy ``bad record length``, exit 2.
