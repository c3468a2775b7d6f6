Kit-update ECO on close_9 (eco_2)
=================================

Run ``eco_2`` is ``make eco`` of build b12 at ``6ad0aac`` on the frozen layout
of ``close_9``. ``eco/kit_update.py`` wrote the updated kit (the five cells
banned, Metal1 to Metal5 capacitance up 10% in the flow's RC and in
sign-off's extraction rules), and the repair loop timed the frozen layout
with it. The stage took 13 min 31 s.

No repair round
---------------

Under the updated rules the frozen layout already meets sign-off's timing, so
the loop stopped at round 0 and the ECO's database is the frozen one::

    PASS  electrical   19 of 19 items passed, 284 s
    PASS  parasitics   3 of 3 items passed, 287 s
    PASS  slack        39 of 39 items passed, 288 s
    PASS  clocks       16 of 16 items passed, 436 s
    figures: period_ns=8.51 setup_slack_ns=0.28859 hold_slack_ns=0.030001
    repair status: met
    post-route repair: 0 rounds, last timing in .../eco/timing_0

On release 1.0 the same update left ``close_8`` 0.131 ns short of setup on 5
endpoints and 18 SRAM data pins over their slew limit, and ``eco_1`` needed two
rounds. The 10% margin of the limit repair (the worst data pin now reads
0.496 ns against 0.5, 0.455 on ``close_9``) and the setup margin of the 1.1
tree took up the update. ``close_9`` holds none of the banned cells.

Sign-off and checks
-------------------

The ECO's whole sign-off (``signoff run signoff/drawknife_kf_eco.toml -j 8
... --record``, 19 min 40 s)::

    SIGNOFF PASS drawknife_kf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Ports, logic, pins, pin order and outline are unchanged against the frozen
design, and 0% of instances changed. Setup is +0.289 ns at slow (+1.939
typical, +2.887 fast), hold +0.030 ns at fast (+0.078 typical, +0.130 slow),
workload power 52.24 mW at typical, and static IR drop 0.179% on ``VDD``.
Coverage is 99.58% of lines and 98.77% of branches with the two exclusions
that the frozen configuration has. The rtl check passed at eight jobs.

In ``make signoff`` on a clean checkout of ``7e352d0`` (run ``signoff_3``) the
ECO's sign-off gave SIGNOFF PASS with 31 checks, the record check among them,
and ``make release`` (run ``release_2``) passed it too.

``make check-eco`` passes (no banned cell, ``eco_change_pct`` 0.000 against
8.0). The project's checks on the ECO all pass with the ECO's skew reported
(``CHECK_SKEW_LIMIT=-``). Their first run held the ECO to the frozen layout's
skew limit and failed on it::

    CHECK clock_skew_clk_slow_ns 0.601 0.6 FAIL

Tree figures beside the frozen layout's
---------------------------------------

.. list-table:: ``eco_2`` against ``close_9``, sign-off's extraction of each
   :header-rows: 1

   * - Figure
     - ``eco_2``
     - ``close_9``
     - Limit
   * - Register skew at slow, typical, fast (ns)
     - 0.601, 0.354, 0.205
     - 0.531, 0.315, 0.209
     - 0.6 at slow, frozen layout only
   * - Insertion at slow, min to max (ns)
     - 4.115 to 4.716
     - 4.026 to 4.557
     - reported
   * - Port registers and reset synchronizers from the mean (ns)
     - 0.201 slow, 0.116 typical, 0.093 fast
     - 0.198, 0.122, 0.103
     - 0.5
   * - Worst tree net slew (ns)
     - 0.279 slow, 0.181 typical, 0.126 fast
     - 0.256, 0.166, 0.116
     - 0.30
   * - Clock-pin slew at typical (ps, sign-off)
     - 127.1
     - 122.4
     - 150
   * - SRAM lead at slow (ns)
     - 1.934
     - 1.925
     - 1.0
   * - Hold buffers
     - 1.37% of cell area
     - 1.37%
     - 8%
   * - Standard cells, workload, typical (mW)
     - 52.837 (clock network 14.252)
     - 51.636 (13.815)
     - reported
   * - Idle against workload
     - 8.02%
     - 7.95%
     - 15%

The extra capacitance delays the latest registers (the engine's, 4.557 to
4.716 ns) by 0.16 ns and the earliest by 0.09 ns, so skew grows by 0.07 ns to
0.601 ns, 1 ps over the frozen layout's limit. The specification's Clock tree
section gives the frozen layout that limit and reports the ECO's skew. The
repair loop judges sign-off's checks only, which pass here, so it did not run
the skew balance on the ECO. The skew stays listed in the README.

Worst paths
-----------

``make report-paths`` on the ECO, with its extraction (first three of each)::

    WORST SETUP PATHS, mode func, corner slow (slow_1p08V_125C)
    rank    slack  startpoint, endpoint below                                                 launch  capture     skew
       1    0.289  roi_ready                                                                    port    4.035        -
                   u_roi_gen.roi_data[16]$_DFFE_PP_/D
       2    0.300  u_roi_gen.half_z[10]$_DFF_P_/Q                                              4.408    3.823   -0.585
                   u_roi_gen.lane_req_z_lo[9]$_SDFF_PN1_/D
       3    0.306  u_roi_gen.half_z[10]$_DFF_P_/Q                                              4.408    3.823   -0.585
                   u_roi_gen.lane_req_z_lo[14]$_SDFF_PN1_/D

    WORST HOLD PATHS, mode func, corner fast (fast_1p32V_m40C)
    rank    slack  startpoint, endpoint below                                                 launch  capture     skew
       1    0.030  u_update_engine.g_column[3].u_column.result_valid$_DFF_PN0_/Q               1.557    1.886    0.329
                   u_update_engine.g_context[7].g_word[38].value[8]$_DFF_P_/SCD
       2    0.032  u_reg_port.u_core.read_data[27]$_DFFE_PP_/Q                                 1.606    1.849    0.243
                   u_update_engine.u_inversion.error_carry[22]$_DFF_P_/SCD
       3    0.037  u_reg_port.u_core.read_data[5]$_DFFE_PP_/Q                                  1.616    1.848    0.232
                   u_update_engine.u_inversion.error_sum[19]$_DFF_P_/SCD
