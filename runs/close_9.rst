Frozen layout with the 1.1 tree (close_9)
=========================================

Run ``close_9`` is ``make closed`` of build b12: the frozen RTL with the 1.1
constraints and tree. Its synthesis and placement came from build b11 at
``93a52f2`` (their inputs are the same at every later commit), its tree stage
and routing ran at ``219448c``, and its repair loop at ``38583f3``, which
added the skew balance on the extraction and the 15% slew margin. Everything
ran at the flow's eight threads.

Tree stage and routing
----------------------

The tree stage gave 0.424 ns of skew at slow on estimated wires after timing
repair, which inserted 2,652 hold buffers (3,033 on release 1.0). Global
routing ended with no overflow (Metal2 58.1%, Metal3 57.0%). Detailed routing
finished with no violation.

.. list-table:: Routed layout, sign-off's extraction, before repair
   :header-rows: 1

   * - Figure
     - ``close_9``
     - Release 1.0 (``baseline_1``)
   * - Setup at slow (ns)
     - +0.031
     - -0.578
   * - Hold at fast (ns)
     - -0.023 (10 endpoints)
     - -0.108
   * - Data pins over the 0.5 ns transition limit
     - 82
     - no such limit
   * - Register skew at slow, typical, fast (ns)
     - 0.580, 0.344, 0.253
     - 0.966, 0.577, 0.432
   * - Insertion at slow, min to max (ns)
     - 3.895 to 4.475
     - 3.377 to 4.343
   * - Port registers and reset synchronizers from the mean, slow (ns)
     - 0.310
     - 0.379
   * - Worst tree net slew at slow (ns)
     - 0.256
     - 0.691
   * - Tree nets over 0.30 ns at slow
     - 0
     - 22
   * - SRAM lead at slow (ns)
     - 1.899
     - 1.311
   * - Clock-pin slew at typical (ps)
     - 135.6
     - 242.8
   * - Tree cells and area
     - 4,696 cells, 70,125 um2
     - 4,672 cells and 649 dummy loads, 117,872 um2
   * - Tree wire (mm)
     - 632.7
     - 614.7

Power of the routed layout, before repair, by the power split of
``scripts/check_idle_power.py`` on sign-off's typical extraction (the same tool,
window and extraction as the baseline):

.. list-table:: Workload power at typical (mW)
   :header-rows: 1

   * - Layout
     - Clock network
     - Registers
     - Combinational
     - Standard cells
     - Idle against workload
   * - ``close_9`` routed, before repair
     - 13.658
     - 20.846
     - 16.910
     - 51.414
     - 7.89%
   * - ``close_8`` final (``baseline_1``)
     - 18.090
     - 21.358
     - 15.045
     - 54.493
     - 8.27%

The clock network is 24.5% below the baseline. Combinational power rose by
1.9 mW with the buffers that the 0.5 ns transition limit added. These are
figures of the routed layout; the final layout's, after the repair loop, are
the ones that judge 1.1.

The tree holds 2,577 drive-2, 379 drive-4 and 996 drive-8 buffers, 161 of the
builder's delay buffers at drive 2 and 132 at drive 8, and the 414 clock gates.
Skew grew by 0.16 ns from the tree stage to the routed layout, against 0.21 ns
on b11, and every tree target of the specification already holds here.

Repair loop
-----------

Round 1 (``flow/eco_repair.tcl`` at ``38583f3``) on the routed layout's
extraction:

* 14 clock-pin buffers on register pins over 0.19 ns at slow, and no port
  register moved up the tree;
* the skew balance on the extraction added 22 buffers in three passes and
  brought the earliest register from 3.895 to 3.996 ns against a latest of
  4.535 ns;
* setup repair left +0.280 ns on the extraction, and hold repair followed;
* 19 pins were still over their limits after resizing, so the buffering on
  the placement estimate ran, with the 15% margin, and 1,613 nets were
  touched and routed again.

Sign-off's timing of round 1 (``--only parasitics,slack,electrical,clocks``):
setup +0.361 ns and hold +0.007 ns, every slack item passing in both modes at
the three corners; register skew 0.534 ns by sign-off's clocks check, clock-pin
slew 122.4 ps at typical, port registers 0.214 ns from the mean; 15 data pins
still over 0.5 ns (worst ``_251507_/B``, 0.573 ns).

Round 2 stopped in the skew balance on the extraction (``invalid command name
"NULL"``): the balance named its buffers and nets afresh in every round, and a
name that round 1 had taken could not be created again. ``29346f5`` carries the
names on, and a trial on the routed layout, with two balances in one session,
added 12 and then 28 buffers without a clash. ``make closed`` of b12 was started
again at ``29346f5``; the routed stage stood by its stamp, so the repair loop
ran again from round 0.

After round 1
-------------

The layout after round 1, measured on the extraction that sign-off's timing of
round 1 made, meets every tree target and both power targets; only the 15 data
pins over the transition limit keep the loop going.

.. list-table:: After round 1 against the baseline
   :header-rows: 1

   * - Figure
     - ``close_9`` after round 1
     - ``close_8`` final
   * - Register skew at slow, typical, fast (ns)
     - 0.561, 0.336, 0.236
     - 1.244, 0.759, 0.543
   * - Insertion at slow, min to max (ns)
     - 4.004 to 4.565
     - 3.378 to 4.623
   * - Port registers and reset synchronizers from the mean, slow (ns)
     - 0.224
     - 0.579
   * - Worst tree net slew at slow (ns)
     - 0.256
     - 0.692
   * - SRAM lead at slow (ns)
     - 1.926
     - 1.313
   * - Clock network at typical, workload (mW)
     - 13.793 (23.8% below)
     - 18.090
   * - Standard cells at typical, workload (mW)
     - 51.578
     - 54.493
   * - Idle against workload
     - 7.95%
     - 8.27%

Ten worst paths after round 1, on that extraction::

    WORST SETUP PATHS, mode func, corner slow (slow_1p08V_125C)
    clocks      propagated, 10 worst endpoints, one path each

    rank    slack  startpoint, endpoint below                                                 launch  capture     skew
             (ns)                                                                               (ns)     (ns)     (ns)
       1    0.361  roi_ready                                                                    port    3.847        -
                   u_roi_gen.roi_data[16]$_DFFE_PP_/D
       2    0.448  u_seed_stage.head_word[58]$_DFFE_PP_/Q                                      4.457    3.748   -0.709
                   u_seed_stage.head_word[53]$_DFFE_PP_/D
       3    0.461  u_core_reset.second_stage$_DFF_PN0_/Q                                       4.354    1.357   -2.997
                   u_hit_buffer.u_unit_gate.u_cell/GATE
       4    0.469  roi_ready                                                                    port    3.855        -
                   u_roi_gen.roi_data[26]$_DFFE_PP_/D
       5    0.475  u_seed_stage.head_word[58]$_DFFE_PP_/Q                                      4.457    3.730   -0.727
                   u_seed_stage.head_word[52]$_DFFE_PP_/D
       6    0.491  u_seed_stage.head_word[58]$_DFFE_PP_/Q                                      4.457    3.730   -0.727
                   u_seed_stage.head_word[54]$_DFFE_PP_/D
       7    0.492  u_seed_stage.head_word[58]$_DFFE_PP_/Q                                      4.457    3.727   -0.730
                   u_seed_stage.head_word[50]$_DFFE_PP_/D
       8    0.496  u_seed_stage.head_word[58]$_DFFE_PP_/Q                                      4.457    3.730   -0.727
                   u_seed_stage.head_word[51]$_DFFE_PP_/D
       9    0.499  u_seed_stage.head_word[58]$_DFFE_PP_/Q                                      4.457    3.729   -0.728
                   u_seed_stage.head_word[48]$_DFFE_PP_/D
      10    0.503  u_seed_stage.head_word[58]$_DFFE_PP_/Q                                      4.457    3.749   -0.708
                   u_seed_stage.head_word[56]$_DFFE_PP_/D

    WORST HOLD PATHS, mode func, corner fast (fast_1p32V_m40C)
    clocks      propagated, 10 worst endpoints, one path each

    rank    slack  startpoint, endpoint below                                                 launch  capture     skew
             (ns)                                                                               (ns)     (ns)     (ns)
       1    0.007  u_roi_gen.pixel_row_scale[5]$_DFF_P_/Q                                      1.530    1.815    0.285
                   u_update_engine.g_context[1].g_word[45].value[1]$_DFF_P_/SCD
       2    0.014  u_roi_gen.roi_data[18]$_DFFE_PP_/Q                                          1.599    1.828    0.229
                   u_update_engine.g_context[7].g_word[45].value[7]$_DFF_P_/SCD
       3    0.014  u_update_engine.swapped_select[25]$_DFF_PN0_/Q                              1.570    1.869    0.299
                   u_update_engine.g_context[1].g_word[19].value[4]$_DFF_P_/SCD
       4    0.015  u_update_engine.swapped_select[40]$_DFF_PN0_/Q                              1.579    1.848    0.269
                   u_update_engine.g_context[5].g_word[19].value[14]$_DFF_P_/SCD
       5    0.015  u_roi_gen.pixel_tag[3]$_DFFE_PP_/Q                                          1.602    1.824    0.222
                   u_update_engine.g_context[3].g_word[46].value[4]$_DFF_P_/SCD
       6    0.016  u_update_engine.fetch_valid[2]$_DFF_PN0_/Q                                  1.531    1.876    0.345
                   u_update_engine.unit_busy$_DFF_PN1_/D
       7    0.018  u_update_engine.swapped_select[26]$_DFF_PN0_/Q                              1.569    1.874    0.305
                   u_update_engine.g_context[4].g_word[17].value[5]$_DFF_P_/SCD
       8    0.020  u_update_engine.g_context[5].g_word[21].value[2]$_DFF_P_/Q                  1.613    1.873    0.260
                   u_seed_stage.unit_busy$_DFF_PN1_/SCD
       9    0.022  u_roi_gen.pixel_row_scale[14]$_DFF_P_/Q                                     1.529    1.819    0.290
                   u_update_engine.g_context[4].g_word[46].value[11]$_DFF_P_/SCD
      10    0.023  u_roi_gen.roi_data[12]$_DFFE_PP_/Q                                          1.599    1.822    0.223
                   u_update_engine.g_context[0].g_word[45].value[7]$_DFF_P_/SCD

Round 2 and the pins that do not move
-------------------------------------

Round 2 added 6 buffers in the skew balance, left setup at +0.333 ns on the
extraction, and buffered on the estimate for 11 pins, touching 174 nets.
Sign-off's timing of round 2 gives setup +0.433 ns and hold +0.028 ns with every
slack item passing, and the clocks check passes, but the same 15 data pins are
over 0.5 ns as after round 1, the worst unchanged (``_251507_/B``, 0.573 ns,
driven by ``_251499_``, an ``sg13g2_o21ai_1`` 112 um away). Their drivers have
no stronger size, and on the placement estimate the nets read under the
buffering's target, so neither step of the limit repair touched them, and a
third round would repeat the second.

The limit repair now buffers such a driver: a drive-4 buffer beside it takes
over its loads (``flow/eco_repair.tcl`` at ``74e18a4``). On
round 2's layout, ``_251507_/B`` then reads 0.064 ns on the estimate, driven by
the new buffer. The loop of b12 was left to run its third round with the old
script, which could not mend these pins, and that third round's layout was
dropped.

Repair loop at ``6ad0aac``
--------------------------

``make closed`` of b12 ran again at ``6ad0aac`` with the routed stage standing
by its stamp (1 h 21 min, peak 18.3 GB). The loop met sign-off's timing in two
rounds.

* Round 1: 14 clock-pin buffers, the skew balance on the extraction added 22
  buffers (earliest register 3.895 to 3.996 ns against 4.535 ns), setup
  repair left +0.280 ns on the extraction, and 261 hold buffers went in. The
  limit repair buffered 84 drivers with no stronger size and resized 125,
  so no pin was left over its limit on the extraction and no buffering on
  the estimate ran. 1,863 nets were routed again. Sign-off's timing of
  round 1 gave setup +0.361 ns, hold +0.009 ns and 2 pins over 0.5 ns (a
  register-bank gate's enable net, 0.540 ns, driven by an
  ``sg13g2_nor2_1``).
* Round 2: no clock-pin buffer, 11 skew-balance buffers, 47 hold buffers,
  and the limit repair resized 3 drivers and buffered 3; 183 nets were routed
  again. Sign-off's timing gave setup +0.433 ns and hold +0.028 ns with
  every slack, electrical and clocks item passing::

    PASS  electrical   19 of 19 items passed, 217 s
    PASS  parasitics   3 of 3 items passed, 221 s
    PASS  slack        39 of 39 items passed, 222 s
    PASS  clocks       16 of 16 items passed, 480 s
    repair status: met
    post-route repair: 2 rounds, last timing in .../close/timing_2

Sign-off
--------

The whole sign-off of the final layout (``signoff run
signoff/drawknife_kf.toml -j 8 --record``, 21 min 54 s) gives::

    SIGNOFF PASS drawknife_kf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check was not applicable because that run wrote
``runs/signoff.csv``. Setup is +0.433 ns at slow (+2.023 typical, +2.935
fast), hold +0.028 ns at fast (+0.084 typical, +0.154 slow), workload power
51.04 mW at typical, static IR drop 0.174% on ``VDD`` and 0.152% on ``VSS``,
the worst data pin 0.455 ns against 0.5, and the worst clock pin 122.4 ps at
typical. The rtl check passed at eight jobs (14,033 of 14,042 registers
proved, all 1,402 macro inputs). The project's checks all pass
(``make check-project``, 14 min).

On a clean checkout of ``7e352d0``, with this layout and ``eco_2`` standing
by their stamps, ``make signoff`` (run ``signoff_3``, 1 h 7 min 41 s) gave
SIGNOFF PASS again, now with 30 checks (the record check within 2% of the
recorded figures), and ``make release`` (run ``release_2``, 38 min 17 s)
gave SIGNOFF PASS for both layouts (``runs/release_2.txt``).

Final layout against the baseline
---------------------------------

Measured on sign-off's extraction of the final layout by
``scripts/check_clock_tree.tcl``, ``scripts/report_clock_tree.tcl`` and the
power split of ``scripts/check_idle_power.py``:

.. list-table:: ``close_9`` final against ``close_8`` final
   :header-rows: 1

   * - Figure
     - ``close_9``
     - ``close_8`` (``baseline_1``)
     - Limit
   * - Register skew at slow, typical, fast (ns)
     - 0.531, 0.315, 0.209
     - 1.244, 0.759, 0.543
     - 0.6 at slow
   * - Insertion at slow, min to max (ns)
     - 4.026 to 4.557
     - 3.378 to 4.623
     - reported
   * - Port registers and reset synchronizers from the mean (ns)
     - 0.198 slow, 0.122 typical, 0.103 fast
     - 0.579 at slow
     - 0.5
   * - Worst tree net slew (ns)
     - 0.256 slow, 0.166 typical, 0.116 fast
     - 0.692 at slow
     - 0.30
   * - Tree nets over 0.30 ns at slow
     - 0 of 4,745
     - 23
     - 0
   * - Clock-pin slew at typical (ps, sign-off)
     - 122.4
     - 117.7
     - 150
   * - SRAM lead at slow (ns)
     - 1.925
     - 1.313
     - 1.0
   * - Tree cells and area
     - 4,743 cells with the 414 gates, 70,780 um2
     - 4,672 cells with the gates and 622 dummy loads, 118,413 um2
     - reported
   * - Tree wire (mm)
     - 634.1
     - 616.3
     - reported
   * - Hold buffers
     - 3,675 (1.37% of cell area)
     - 4,852 (1.85%)
     - 8%
   * - Clock network, workload, typical (mW)
     - 13.815 (23.6% below)
     - 18.090
     - 15.38 (15% below)
   * - Registers, workload, typical (mW)
     - 20.841
     - 21.358
     - reported
   * - Combinational, workload, typical (mW)
     - 16.981
     - 15.045
     - reported
   * - Standard cells, workload, typical (mW)
     - 51.636
     - 54.493
     - below 54.493
   * - Idle against workload
     - 7.95% (4.104 mW)
     - 8.27%
     - 15%

The tree holds 2,597 drive-2, 397 drive-4 and 1,005 drive-8 buffers on
``clk``, 161 of the builder's delay buffers at drive 2 and 132 at drive 8,
and the 414 clock gates; ``reg_clk`` has 32 drive-2 and 5 drive-8 buffers.
Skew moved from 0.424 ns at the tree stage to 0.580 ns after routing and
0.531 ns on the final layout, so the balance on the extraction took back
what routing added. Combinational power is 1.9 mW higher than on
``close_8``: the buffers that hold data nets to 0.5 ns, which 1.0 did not
limit, toggle with the data. Cell area rose from 1,907,510 to 1,945,400 um2
(sign-off's figure), 60.2% of the core with the macros against 59.4%.

Ten worst paths of the final layout (``make report-paths``, sign-off's
extraction; the first five of each)::

    WORST SETUP PATHS, mode func, corner slow (slow_1p08V_125C)
    rank    slack  startpoint, endpoint below                                                 launch  capture     skew
       1    0.433  roi_ready                                                                    port    3.935        -
                   u_roi_gen.roi_data[16]$_DFFE_PP_/D
       2    0.518  u_roi_gen.half_z[10]$_DFF_P_/Q                                              4.298    3.725   -0.573
                   u_roi_gen.lane_req_z_lo[9]$_SDFF_PN1_/D
       3    0.523  u_roi_gen.half_z[10]$_DFF_P_/Q                                              4.298    3.725   -0.573
                   u_roi_gen.lane_req_z_lo[14]$_SDFF_PN1_/D
       4    0.534  u_roi_gen.half_z[10]$_DFF_P_/Q                                              4.298    3.725   -0.573
                   u_roi_gen.lane_req_z_lo[13]$_SDFF_PN1_/D
       5    0.541  roi_ready                                                                    port    3.943        -
                   u_roi_gen.roi_data[26]$_DFFE_PP_/D

    WORST HOLD PATHS, mode func, corner fast (fast_1p32V_m40C)
    rank    slack  startpoint, endpoint below                                                 launch  capture     skew
       1    0.028  u_update_engine.plain_select[72]$_DFF_PN0_/Q                                1.552    1.831    0.279
                   u_update_engine.g_context[0].g_word[39].value[9]$_DFF_P_/SCD
       2    0.033  u_reg_port.u_core.read_data[27]$_DFFE_PP_/Q                                 1.572    1.810    0.238
                   u_update_engine.u_inversion.error_carry[22]$_DFF_P_/SCD
       3    0.033  u_update_engine.g_column[3].u_column.result_valid$_DFF_PN0_/Q               1.526    1.849    0.323
                   u_update_engine.g_context[7].g_word[38].value[8]$_DFF_P_/SCD
       4    0.035  u_update_engine.plain_select[77]$_DFF_PN0_/Q                                1.541    1.843    0.302
                   u_update_engine.g_context[2].g_word[39].value[9]$_DFF_P_/SCD
       5    0.037  u_reg_port.u_core.read_data[5]$_DFFE_PP_/Q                                  1.581    1.810    0.229
                   u_update_engine.u_inversion.error_sum[19]$_DFF_P_/SCD

The worst setup paths after ``roi_ready`` are the ROI generator's request
lanes, whose capture registers sit behind its unit, capture and request gates
and see the clock 0.57 ns before their launch registers. The worst hold paths
are scan paths into registers that arrive 0.23 to 0.32 ns after their
launch registers. Ten paths of each are in the report folder of the run
(``build/checks/reports/worst_paths.txt``).

What was not run
----------------

* The builder's trunk is still the builder's own: the hand-built trunk under
  ``-clk_nets`` was not built (trial tD1 in ``tree_1``).
* The tree-stage database of ``close_9`` was not measured again after the
  loop's rerun; its figures above are those of the first ``make closed`` of
  b12, whose tree and routing stand by the routed stamp.
