Runs
====

One row for each run that decided something. Slack is the worst of the mode at
the slow corner, in ns, from ``scripts/report_placed_timing.tcl`` before the
clock tree (ideal clocks, placement wire estimate) and from sign-off after
routing. Hold before the clock tree is not meaningful and is given only for
completeness. Area is the standard-cell and macro area at the floorplan, and
after routing where the row says so. The commit is the one whose RTL and flow
made the run.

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
     - ``14a1f90``
     - detailed placement
     - +0.207
     - 0
     - -0.452 (ideal clocks)
     - not routed
     - not run
     - 2.36
     - ``place_3.rst``
   * - route_1
     - ``14a1f90``
     - detailed route, sign-off timing
     - -0.820
     - -1.441
     - -0.084 (fast), 4,464 hold buffers
     - 0
     - 0 router markers
     - 2.36 before the tree
     - ``route_1.rst``
   * - route_2
     - ``e32a428``
     - detailed route, sign-off without DRC
     - -0.170
     - -0.415
     - -0.014 (fast), 14 hold buffers
     - 0
     - 0 router markers
     - 2.36 before the tree
     - ``route_2.rst``
   * - close_1
     - ``77cab2d`` on ``route_2``
     - post-route repair, whole sign-off
     - -0.270
     - -0.410
     - met, 1.31% of cell area in hold buffers
     - 0
     - main decks 0; two extra decks stopped
     - 2.60 after routing
     - ``close_1.rst``
   * - close_2
     - ``b9eea1b`` on ``route_2``
     - post-route repair, sign-off timing and layout
     - -0.382
     - -0.791
     - met
     - 0
     - not run; 1 antenna net
     - 2.60 after routing
     - ``close_1.rst``
   * - route_3
     - ``68080fe`` (RTL freeze)
     - detailed route, whole sign-off
     - -0.300
     - -2.248
     - -0.074 (fast), 2.30% of cell area
     - 0
     - 0 (main deck)
     - 2.62 after routing
     - ``route_3.rst``
   * - close_3
     - ``bf29999`` on ``route_3``
     - post-route repair, whole sign-off
     - -0.012
     - -0.012
     - -0.005 (fast), 1 endpoint
     - 0
     - 0 (main deck)
     - 2.62 after routing
     - ``route_3.rst``
   * - close_4
     - trial on ``route_3``
     - post-route repair with clock-net splits, failed
     - not judged
     - not judged
     - not judged
     - not judged
     - unrouted nets
     - 2.62 after routing
     - ``route_3.rst``
   * - rebuild_3
     - ``8ee5e6a``
     - GDS, sign-off timing only (seven threads)
     - -0.300
     - -2.248
     - -0.074 (fast), 11 endpoints
     - 0
     - not run
     - 2.62 after routing
     - ``route_5.rst`` (the same figures as ``route_3``)
   * - route_4
     - trial t1 settings, fanout split and slew sizing
     - stopped in global routing, replaced by ``route_5``
     - not judged
     - not judged
     - not judged
     - not reached
     - not run
     - 2.36 before the tree
     - ``route_5.rst``
   * - route_5
     - ``1690221`` on ``rebuild_3``'s placement
     - GDS, sign-off timing before repair
     - -0.578
     - -1.972
     - -0.108 (fast), 30 endpoints; 3,033 hold buffers at the tree stage
     - 0
     - 0 router markers
     - 2.36 before the tree
     - ``route_5.rst``
   * - close_5 round 1
     - ``e1e77c1`` on ``route_5``
     - repair round 1, sign-off timing
     - -0.245
     - -0.711
     - met (+0.018)
     - 0
     - 0 router markers
     - 2.36 before the tree
     - ``route_5.rst``
   * - close_5
     - ``e1e77c1`` on ``route_5``, sign-off at ``0631c76``
     - two repair rounds, whole sign-off
     - -0.122
     - -0.188
     - met (+0.040)
     - 0
     - 0 (main deck), LVS pass; SIGNOFF OPEN
     - 2.36 before the tree
     - ``route_5.rst``
   * - close_6
     - ``2877997`` on ``close_5``
     - one round of the revised repair, whole sign-off
     - +0.274
     - 0
     - -0.020 (fast, 7 endpoints)
     - 0
     - 0 (main deck), LVS pass; SIGNOFF FAIL
     - 2.36 before the tree
     - ``close_6.rst``
   * - close_7
     - ``2877997`` on ``close_6``
     - fourth repair round, whole sign-off at ``20eda41``
     - +0.285
     - 0
     - met (+0.030)
     - 0
     - 0 (main deck), LVS pass; SIGNOFF OPEN
     - 2.36 before the tree
     - ``close_6.rst``
   * - close_8
     - ``e0d916d``, from an empty build folder
     - ``make closed``: RTL to routed, two repair rounds, GDS; whole sign-off at ``8db0f56``
     - +0.253
     - 0
     - met (+0.021)
     - 0
     - 0 (main deck), LVS pass; SIGNOFF PASS
     - 2.36 before the tree
     - ``close_8.rst``
   * - eco_1
     - ``1c08641`` on ``close_8``
     - ``make eco``: kit update, two repair rounds on the updated rules, GDS; whole sign-off (``--record``) at
       ``b690a39``
     - +0.124
     - 0
     - met (+0.051)
     - 0
     - 0 (main deck), LVS pass; SIGNOFF FAIL on record alone (no row yet); the ``--record`` run at six jobs failed on rtl alone; ``--release`` at eight jobs SIGNOFF PASS
     - 2.36 before the tree
     - ``close_8.rst``
   * - close_8 release
     - ``1c08641`` and ``b690a39`` (configuration) on ``close_8``
     - ``signoff run --release`` at four jobs, twice
     - +0.253
     - 0
     - met (+0.021)
     - 0
     - 0 (main deck), LVS pass; SIGNOFF FAIL on rtl alone, both times
     - 2.36 before the tree
     - ``close_8.rst``
   * - close_8 release 3
     - ``1c73e2b`` (configuration) on ``close_8``
     - ``signoff run --release`` at eight jobs
     - +0.253
     - 0
     - met (+0.021)
     - 0
     - 0 (main deck), LVS pass; SIGNOFF PASS (30 checks)
     - 2.36 before the tree
     - ``close_8.rst``
   * - eco_1 release
     - ``4d1e695`` (configuration) on ``eco_1``
     - ``make release`` in a clean checkout, eight jobs
     - +0.124
     - 0
     - met (+0.051)
     - 0
     - 0 (main deck), LVS pass; SIGNOFF PASS (30 checks, lock not applicable)
     - 2.36 before the tree
     - ``close_8.rst``
   * - signoff_1
     - ``1c73e2b``, clean checkout, build folder of ``close_8`` and ``eco_1``
     - ``make signoff`` in one go (layout stages standing by their stamps), 2 h 2 min
     - +0.253 (frozen), +0.124 (ECO)
     - 0
     - met (+0.021, +0.051)
     - 0
     - 0 (main deck), LVS pass; SIGNOFF PASS for both, project checks and check-eco pass
     - 2.36 before the tree
     - ``close_8.rst``
   * - signoff_2
     - ``e97694d``, clean checkout, build folder of ``close_8`` and ``eco_1``
     - ``make signoff`` in one go (layout stages standing by their stamps), 1 h 59 min
     - +0.253 (frozen), +0.124 (ECO)
     - 0
     - met (+0.021, +0.051)
     - 0
     - 0 (main deck), LVS pass; SIGNOFF PASS for both (30 and 31 checks), project checks and check-eco pass
     - 2.36 before the tree
     - ``close_8.rst``
   * - release_1
     - ``e97694d``, the checkout of ``signoff_2``
     - ``make release`` after ``signoff_2``: ``signoff run --release`` on both, eight jobs, 1 h 19 min
     - +0.253 (frozen), +0.124 (ECO)
     - 0
     - met (+0.021, +0.051)
     - 0
     - 0 (main deck), LVS pass; SIGNOFF PASS for both (30 and 31 checks, lock among them); release 1.0
     - 2.36 before the tree
     - ``close_8.rst``
   * - baseline_1
     - ``c139a01``, clean checkout, empty build folder
     - ``make closed`` (2 h 54 min, two repair rounds as ``close_8``), measured at the tree stage, routed and final
     - +0.253
     - 0
     - met (+0.021)
     - 0
     - not run (the layout of ``close_8``, rebuilt)
     - 2.36 before the tree
     - ``baseline_1.rst``
   * - tree_1
     - ``c139a01`` placement, the tree stage of ``93a52f2`` and earlier drafts
     - tree stage only, 21 trials at four threads
     - not judged
     - not judged
     - not judged
     - none routed
     - none routed
     - the placement of ``baseline_1``
     - ``tree_1.rst``
   * - rtl_jobs
     - ``c139a01`` netlist and placement
     - sign-off's rtl check alone at four, six and eight jobs; a whole run at four jobs on ``close_9`` (SIGNOFF PASS)
     - not judged
     - not judged
     - not judged
     - not routed
     - rtl passes at every job count
     - not judged
     - ``rtl_jobs.rst``
   * - close_9
     - placement of ``93a52f2``, tree and routing ``219448c``, repair loop ``6ad0aac`` (build b12)
     - GDS, two repair rounds, whole sign-off: SIGNOFF PASS (29 checks), project checks pass
     - +0.433
     - 0
     - met (+0.028)
     - 0
     - 0
     - 2.63 after routing
     - ``close_9.rst``
   * - eco_2
     - ``6ad0aac`` on ``close_9`` (build b12)
     - ECO with no repair round, whole sign-off: SIGNOFF PASS (30 checks), project checks and ``make check-eco`` pass
     - +0.289
     - 0
     - met (+0.030)
     - 0
     - 0
     - 2.63 after routing, 0% changed
     - ``eco_2.rst``
   * - signoff_3
     - ``7e352d0``, clean checkout, layouts of ``close_9`` and ``eco_2`` standing by their stamps
     - ``make signoff`` (1 h 7 min 41 s): SIGNOFF PASS for both (30 and 31 checks, record within 2%), project checks and ``make check-eco`` pass
     - +0.433, ECO +0.289
     - 0
     - met (+0.028, ECO +0.030)
     - 0
     - 0
     - as ``close_9``
     - ``release_2.txt``
   * - release_2
     - ``7e352d0``, after ``signoff_3``
     - ``make release`` (38 min 17 s): SIGNOFF PASS with ``--release`` for both
     - +0.433, ECO +0.289
     - 0
     - met
     - 0
     - 0
     - as ``close_9``
     - ``release_2.txt``
   * - tree_2
     - ``49b3cc6`` with the hooks of ``trials/tree_2``, on build b12's placement
     - tree stage only, four trials at four threads (a reference and three trunk trials); none replaces the 1.1 tree
     - not judged
     - not judged
     - not judged
     - none routed
     - none routed
     - the placement of ``close_9``
     - ``tree_2.rst``
   * - signoff_4
     - ``49b3cc6`` (stage inputs of ``7e352d0``), clean checkout, empty build folder
     - ``make signoff`` in one go (4 h 40 min 54 s): both layouts rebuilt equal to ``close_9`` and ``eco_2``, SIGNOFF PASS for both (30 and 31 checks), project checks and ``make check-eco`` pass
     - +0.433, ECO +0.289
     - 0
     - met (+0.028, ECO +0.030)
     - 0
     - 0
     - as ``close_9``
     - ``signoff_4.rst``, ``signoff_4.txt``
   * - tree_3
     - ``8798cdc`` with the hooks of ``trials/tree_2`` and ``trials/tree_3``, on build b12's placement
     - tree stage only, five trials at four threads (early feeds for deep gates under the script-built trunk); the
       best, tL5, beats the 1.1 tree at the tree stage on skew, insertion and power; not routed here
     - not judged
     - not judged
     - not judged
     - none routed
     - none routed
     - the placement of ``close_9``
     - ``tree_3.rst``
   * - pending_1
     - ``8798cdc`` with one row of the project's own in ``signoff/pending``, clean clone without the lock folder
     - ``signoff run --release`` of the frozen design on the layouts of ``signoff_4`` (19 min 53 s): SIGNOFF PASS,
       29 checks, the row neither judged nor printed
     - +0.433
     - 0
     - met (+0.028)
     - 0
     - 0
     - as ``close_9``
     - ``pending_1.txt``
   * - close_10
     - the flow of ``8798cdc`` with tL5's tree stage (``trials/tree_3/make_b13_flow.sh``), build b13 on b12's placement
     - ``make closed`` (one repair round), whole sign-off with ``--record``: SIGNOFF PASS, 29 checks; project checks
       pass; skew 0.559 ns, clock network 13.634 mW; not declared
     - +0.469
     - 0
     - met (+0.016)
     - 0
     - 0
     - the placement of ``close_9``
     - ``close_10.rst``
   * - eco_3
     - as ``close_10``
     - ``make eco`` on ``close_10`` (one round, 0.163% of instances changed), whole sign-off with ``--record``:
       SIGNOFF PASS, 30 checks; project checks and ``make check-eco`` pass; not declared
     - +0.340
     - 0
     - met (+0.043)
     - 0
     - 0
     - as ``close_10``
     - ``eco_3.rst``
   * - release_3
     - as ``close_10``, with ``trials/tree_3/b13_signoff.csv`` as the record
     - ``make release`` on ``close_10`` and ``eco_3`` (33 min 42 s): SIGNOFF PASS with ``--release`` for both (30 and
       31 checks, the record check among them); not a release
     - +0.469, ECO +0.340
     - 0
     - met
     - 0
     - 0
     - as ``close_10``
     - ``release_3.txt``
   * - close_11
     - ``eca6ffc`` (build b14), judged at ``914bdc7``
     - ``make closed`` from an empty build folder (two repair rounds), whole sign-off with ``--record``:
       SIGNOFF PASS, 29 checks; project checks pass; skew 0.525 ns
     - +0.567
     - 0
     - met (+0.047)
     - 0
     - 0
     - a new placement of the current RTL
     - ``close_11.rst``
   * - eco_4
     - ``f16b23a`` on ``close_11`` (build b14)
     - ``make eco`` on ``close_11`` (three rounds, 0.212% of instances changed), whole sign-off with ``--record``:
       SIGNOFF PASS, 30 checks; project checks and ``make check-eco`` pass; skew 0.519 ns, reported
     - +0.414
     - 0
     - met (+0.050)
     - 0
     - 0
     - as ``close_11``
     - ``eco_4.rst``
   * - release_4
     - ``dd4062b`` on ``close_11`` and ``eco_4`` (build b14)
     - ``make release`` on a clean checkout (79 min 9 s): SIGNOFF PASS with ``--release`` for both (30 and 31 checks,
       the record check among them); release 1.2 declared at ``dd4062b``
     - +0.567, ECO +0.414
     - 0
     - met
     - 0
     - 0
     - as ``close_11``
     - ``release_4.txt``
