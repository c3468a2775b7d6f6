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
runs again from round 0. It was running at this writing.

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
script, which cannot mend these pins; ``close_9`` has to run its repair loop
again with the mended script, and is not signed off.
