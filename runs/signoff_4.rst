Release 1.1 from an empty build folder in one go (signoff_4)
=============================================================

``make signoff`` ran once, in a clean checkout of ``49b3cc6`` whose ``build`` link pointed at a new, empty folder.
The commits after the release commit ``7e352d0`` change records and documents only, and the stage stamps that the
run wrote equal those of build b12, whose layouts release 1.1 declared (routed ``44fe5d149c227d8d``, closed
``0a0ce876c59d6271``, ECO ``80ee35f10268e9fe``). The flow ran at its pinned eight threads and sign-off at eight jobs,
as the Makefile sets them. The run started at 21:53:56 UTC and ended at 02:34:50 UTC with exit 0: 4 h 40 min 54 s
(``/usr/bin/time``). Its largest process held 18.2 GB; the machine's memory in use, sampled each minute, peaked at
28 GB during the frozen design's sign-off.

Beside the run, from 22:05 to 22:48, the tree-stage trials of ``runs/tree_2.rst`` ran at four threads, at most two at
a time, while this run placed, built its tree and started detailed routing. Nothing else ran beside it.

Time by stage
-------------

From ``scripts/report_stage_times.py`` on the run's build folder, with the run's start and end given:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Ends after
   * - Routed: synthesis 1 min 45 s, floorplan 20 s, placement 20 min 42 s, clock tree 9 min 16 s, global routing
       11 min 7 s, detailed routing 38 min 41 s, fill 10 s (the flow's own step times)
     - 1 h 28 min 50 s
     - 1 h 28 min 50 s
   * - Closed: repair loop of two rounds (sign-off timing runs done at 1 h 35 min, 2 h 21 min and 2 h 57 min), final
       report and GDS
     - 1 h 35 min 18 s
     - 3 h 4 min 8 s
   * - Sign-off of the frozen design
     - 16 min 43 s
     - 3 h 20 min 51 s
   * - The project's checks on the frozen design
     - 11 min 56 s
     - 3 h 32 min 48 s
   * - ECO: kit update, banned-cell check, repair loop (no round needed), final report and GDS
     - 16 min 54 s
     - 3 h 49 min 41 s
   * - Sign-off of the ECO
     - 26 min 47 s
     - 4 h 16 min 28 s
   * - The project's checks on the ECO
     - 24 min 15 s
     - 4 h 40 min 43 s
   * - ``make check-eco``
     - 11 s
     - 4 h 40 min 54 s

The stages after routing end where each wrote its last file (stage stamps, sign-off reports, the checks' folders),
so each row holds the time between two such ends. The estimate of about 4 h 30 min in the README before this run was
close. The repair loop took 1 h 35 min here against 1 h 21 min for the same two rounds in build b12; the ECO's
sign-off and checks took 27 and 24 min against 20 and 15 min there. Those stages ran alone, and the logs give no
cause for the difference. Release 1.0's one-go run took 6 h 6 min.

Figures against the record
--------------------------

The rebuilt layouts equal those of ``close_9`` and ``eco_2``:

* The final databases (``6_final.odb``) of the frozen design and of the ECO are equal byte for byte to build b12's.
  So are the placed, tree-stage and routed databases, and the flow's step logs differ only in paths.
* The final GDS files differ from b12's only in their dates: ``scripts/compare_gds.py`` found all 16,058,922 records
  equal, with the dates of the library and its 267 structures masked. The final netlists differ only in the
  ``src`` attributes, which name the checkout's folder.
* ``scripts/compare_reports.py`` against ``signoff_3``'s reports of the same layouts: every figure (109 for the
  frozen design, 115 for the ECO), every check's status and every item's text are equal, and so are all inputs but
  the GDS and the netlist above. Both runs: SIGNOFF PASS, 30 checks for the frozen design (record within 2%
  among them) and 31 for the ECO.
* The project's check lines equal those of ``signoff_3`` in ``runs/release_2.txt``. That excerpt leaves out the
  TopMetal2 spacing lines of both layouts and the banned-cell line before the ECO; this run prints them as passing.
  Frozen design: register skew 0.531 ns and insertion up to 4.557 ns at slow, tree slew 0.256 ns, SRAM lead
  1.925 ns, idle power 7.95%, hold buffers 1.37%, as in ``runs/close_9.rst``. ECO: skew 0.601 ns (reported),
  idle power 8.02%, 0.000% of instances changed, as in ``runs/eco_2.rst``.
* The repair loop took the same steps as ``close_9``'s at ``6ad0aac``: on the routed layout 82 pins were over
  0.5 ns of transition and hold missed at all three corners by up to 0.025 ns; after round 1 two pins were left over
  (0.540 ns) and timing passed; after round 2 everything passed.
* The report folder now holds ``scan_chains.txt``, which b12's lacked, since its placement was copied from b11.

The excerpt of the run's output is ``runs/signoff_4.txt``.
