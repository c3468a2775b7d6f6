Baseline of release 1.0 for the 1.1 tree (baseline_1)
======================================================

Release 1.1 is judged against ``close_8`` with the scripts that will judge it.
We rebuilt ``close_8`` from an empty build folder on a clean checkout of
``c139a01`` with ``make closed`` at the flow's eight threads, and measured it at
the three stages where its tree moves: the tree stage on estimated wires
(``4_1_cts.odb``), the routed layout before repair with sign-off's extraction
of it (round 0 of the post-route loop), and the final layout with sign-off's
extraction of the last round.

The rebuild repeats ``close_8`` exactly. The tree builder inserted 323 delay
buffers and timing repair 3,033 hold buffers, the loop ran two repair rounds as
before, and the last round's timing gives setup +0.253 ns at slow and hold
+0.021 ns at fast, with 117.7 ps of clock-pin slew at typical. ``make closed``
took 2 h 54 min with 14.0 GB of peak memory, beside the tree trials of
``tree_1`` and the first 1.1 build: 1 h 24 min to the routed database and 1 h
31 min for the repair loop and the final GDS.

What ran on each stage: ``scripts/report_clock_tree.tcl`` and
``scripts/check_clock_tree.tcl`` at slow, typical and fast, and on the final
layout also ``scripts/report_worst_paths.tcl`` and the power split of
``scripts/check_idle_power.py`` (the workload run's load window, sign-off's
typical extraction).

Power
-----

.. list-table:: Final layout, typical corner, sign-off's extraction (mW)
   :header-rows: 1

   * - Window
     - Clock network
     - Registers
     - Combinational
     - Standard cells
     - Macros
   * - Workload (load window)
     - 18.090
     - 21.358
     - 15.045
     - 54.493
     - 0.157
   * - Idle
     - 3.171
     - 0.959
     - 0.377
     - 4.507
     - 0.002

Idle power is 8.27% of the workload's. At the tree stage the same split on
estimated wires gives 18.040 mW of clock network and 54.597 mW of standard
cells. 1.1 aims at a clock network at least 15% below 18.090 mW, so at most
15.38 mW, with standard cells below 54.493 mW.

The tree
--------

.. list-table:: Register clock tree on ``clk`` at the three stages, slow corner
   :header-rows: 1

   * - Figure
     - Tree stage (estimated)
     - Routed (extracted)
     - Final (extracted)
   * - Insertion, min to max (ns)
     - 3.669 to 4.551
     - 3.377 to 4.343
     - 3.378 to 4.623
   * - Skew (ns)
     - 0.882
     - 0.966
     - 1.244
   * - Skew at typical and fast (ns)
     - 0.522, 0.436
     - 0.577, 0.432
     - 0.759, 0.543
   * - Port registers and reset synchronizers from the mean (ns)
     - 0.341
     - 0.379
     - 0.579 (``u_core_reset.first_stage``)
   * - Worst tree net slew (ns)
     - 0.870
     - 0.691
     - 0.692
   * - Tree nets over 0.30 ns
     - 29
     - 22
     - 23
   * - SRAM lead (ns)
     - 1.498
     - 1.311
     - 1.313
   * - Tree wire (mm)
     - 535.7 (half-perimeter)
     - 614.7
     - 616.3
   * - Hold buffers
     - 3,033
     -
     - 4,852 (1.85% of cell area)

Skew grew by 0.28 ns in the repair loop, where 34 drive-4 clock-pin buffers
went onto register pins over 0.19 ns: the final tree has 3,924 drive-8 buffers,
300 of the builder's delay buffers (drive 8), 34 drive-4 buffers, 622 inverters
as dummy loads and 414 clock gates, 118,413 um2 in all. The worst net at every
stage is the hit buffer's unit-gate net (``u_hit_buffer.g_occupancy[0].u_counter_gate.clk``),
which the gate drives 791 um to its subtree's root.

Under the 1.1 limits of the specification's Clock tree section, the clock-tree
check fails ``close_8``: skew 1.244 ns against 0.6, tree slew 0.692 ns at slow
and 0.413 ns at typical against 0.30, and the reset synchronizer 0.579 ns from
the mean against 0.5. This is the check's failing input.

Worst paths of the final layout
-------------------------------

``make report-paths`` on the final layout, with sign-off's extraction at each
corner (launch and capture are the clock latencies at the two clock pins,
derates included; skew is capture less launch, before common-path credit)::

    WORST SETUP PATHS, mode func, corner slow (slow_1p08V_125C)
    clocks      propagated, 10 worst endpoints, one path each

    rank    slack  startpoint, endpoint below                                                 launch  capture     skew
             (ns)                                                                               (ns)     (ns)     (ns)
       1    0.253  u_roi_gen.half_z[0]$_DFF_P_/Q                                               4.139    3.740   -0.399
                   u_roi_gen.lane_req_z_hi[6]$_SDFF_PN1_/D
       2    0.330  u_hit_buffer.wait_valid$_DFF_PN0_/Q                                         4.040    2.752   -1.288
                   u_hit_buffer.u_wait_gate.u_cell/GATE
       3    0.331  u_update_engine.turn[1]$_DFF_PN0_/Q                                         4.448    2.607   -1.841
                   u_update_engine.g_column[0].u_column.u_operand_gate.u_cell/GATE
       4    0.332  u_roi_gen.half_z[0]$_DFF_P_/Q                                               4.139    3.815   -0.324
                   u_roi_gen.lane_req_z_hi[10]$_SDFF_PN1_/D
       5    0.343  u_update_engine.turn[1]$_DFF_PN0_/Q                                         4.448    2.694   -1.754
                   u_update_engine.g_column[1].u_column.u_operand_gate.u_cell/GATE
       6    0.351  u_roi_gen.half_z[0]$_DFF_P_/Q                                               4.139    3.818   -0.321
                   u_roi_gen.lane_req_z_hi[9]$_SDFF_PN1_/D
       7    0.353  u_roi_gen.half_z[0]$_DFF_P_/Q                                               4.139    3.815   -0.324
                   u_roi_gen.lane_req_z_hi[8]$_SDFF_PN1_/D
       8    0.354  u_roi_gen.half_z[0]$_DFF_P_/Q                                               4.139    3.838   -0.301
                   u_roi_gen.lane_req_z_hi[11]$_SDFF_PN1_/D
       9    0.364  u_roi_gen.half_z[0]$_DFF_P_/Q                                               4.139    3.837   -0.302
                   u_roi_gen.lane_req_z_hi[4]$_SDFF_PN1_/D
      10    0.371  u_roi_gen.half_z[0]$_DFF_P_/Q                                               4.139    3.838   -0.301
                   u_roi_gen.lane_req_z_hi[5]$_SDFF_PN1_/D

    WORST HOLD PATHS, mode func, corner fast (fast_1p32V_m40C)
    clocks      propagated, 10 worst endpoints, one path each

    rank    slack  startpoint, endpoint below                                                 launch  capture     skew
             (ns)                                                                               (ns)     (ns)     (ns)
       1    0.021  u_hit_buffer.g_layer[2].g_bank[1].write_here$_DFF_PN0_/Q                    1.435    1.845    0.410
                   u_hit_buffer.g_layer[2].g_bank[1].u_sram.read_pending$_DFF_P_/D
       2    0.022  u_update_engine.fetch_valid[2]$_DFF_PN0_/Q                                  1.522    1.891    0.369
                   u_update_engine.unit_busy$_DFF_PN1_/SCD
       3    0.022  u_update_engine.fetch_valid[2]$_DFF_PN0_/Q                                  1.522    1.891    0.369
                   u_update_engine.unit_busy$_DFF_PN1_/D
       4    0.037  u_hit_buffer.g_layer[1].g_bank[1].write_here$_DFF_PN0_/Q                    1.441    1.869    0.428
                   u_hit_buffer.g_layer[1].g_bank[1].u_sram.read_pending$_DFF_P_/D
       5    0.038  roi_ready                                                                    port    1.695        -
                   u_roi_gen.roi_valid$_DFFE_PN0P_/D
       6    0.039  u_reg_port.u_core.counters[80]$_DFF_PN0_/Q                                  1.576    1.839    0.263
                   u_geometry_ram.read_pending$_DFF_P_/SCD
       7    0.048  u_update_engine.search_x_p[3]$_DFF_P_/Q                                     1.291    1.648    0.357
                   u_roi_gen.lane_req_x_p[3]$_DFF_P_/SCD
       8    0.049  u_update_engine.g_column[3].u_column.product_dst[4]$_DFF_P_/Q               1.353    1.617    0.264
                   u_update_engine.g_column[3].u_column.shifted_dst[4]$_DFF_P_/SCD
       9    0.050  u_update_engine.swapped_select[76]$_DFF_PN0_/Q                              1.295    1.609    0.314
                   u_update_engine.g_context[0].g_word[13].value[15]$_DFF_P_/SCD
      10    0.050  u_update_engine.search_x_p[3]$_DFF_P_/Q                                     1.291    1.648    0.357
                   u_roi_gen.lane_req_x_p[3]$_DFF_P_/D

The worst setup path loses 0.40 ns to skew, its capture clock arriving before
its launch clock, and the two worst hold paths carry about 0.4 ns of late
capture clock. The clock-gate enables (ranks 2 and 3) are timed against
the gate's own clock pin, far earlier than the registers.
