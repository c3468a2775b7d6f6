Frozen layout with the script-built trunk (close_10, build b13)
===============================================================

Run ``close_10`` is ``make closed`` of build b13: the frozen RTL and the 1.1 constraints with tL5's tree stage
(``runs/tree_3.rst``) in the flow, that is the flow of ``8798cdc`` with ``flow/clock_unchain.tcl``,
``flow/clock_feed.tcl`` and ``flow/clock_trunk.tcl`` sourced by ``flow/post_cts.tcl`` (``TRUNK_DEEP`` 1.5,
``FEED_DEEP`` 0.9). ``trials/tree_3/make_b13_flow.sh`` writes that flow from this repository, equal file for file
to b13's, and the layout stages of build b13 stand by its content. Synthesis and placement are b12's (those of
``close_9``; their inputs are unchanged), and the tree stage, routing and repair loop ran at the flow's eight
threads. It is not a layout of release 1.1: release 1.1 stays ``close_9`` and ``eco_2`` until ``close_10`` and
its ECO are declared in their place.

Stages: tree stage 12 min 41 s, global routing 11 min 49 s, detailed routing 40 min 10 s, the routed stage in all
71 min from the placed database; the repair loop with its final report and GDS 54 min (one round).

Tree stage and routing
----------------------

The tree stage at eight threads gave tL5's figures to the last digit (``runs/tree_3.rst``): insertion 3.332 to
3.744 ns and skew 0.412 ns at slow on estimated wires after timing repair, which inserted 3,010 hold buffers.
Global routing ended with no overflow (Metal2 58.1%, Metal3 56.9%), detailed routing with no violation.

.. list-table:: Routed layout, sign-off's extraction, before repair (``timing_0`` of the loop)
   :header-rows: 1

   * - Figure
     - ``close_10``
     - ``close_9``
   * - Setup at slow (ns)
     - +0.437
     - +0.031
   * - Hold at slow, fast (ns)
     - -0.101 (13 endpoints), -0.043
     - -0.025, -0.023 (10 endpoints)
   * - Data pins over the 0.5 ns transition limit
     - 108
     - 82
   * - Register skew at slow, typical, fast (ns)
     - 0.649, 0.379, 0.246
     - 0.580, 0.344, 0.253
   * - Insertion at slow, min to max (ns)
     - 3.240 to 3.889
     - 3.895 to 4.475
   * - Port registers and reset synchronizers from the mean, slow (ns)
     - 0.312
     - 0.310
   * - Worst tree net slew at slow (ns)
     - 0.243
     - 0.256
   * - SRAM lead at slow (ns)
     - 1.229
     - 1.899

Skew grew by 0.237 ns from the tree stage to the routed layout (``close_9``: 0.156 ns). At slow the latest
registers after routing are the hit buffer's (3.889 ns), the seed stage's (3.776 ns) and the geometry RAM's
capture registers (3.839 ns); the earliest are the engine's (3.240 ns).

Repair loop
-----------

One round met slack, electrical and clocks on sign-off's extraction (``close_9`` took two). The round's skew
balance on the extraction added 25 buffers in three passes (registers from 3.240 to 3.889 ns before, 3.352 to
3.889 ns after), and timing repair 84 hold buffers.

Sign-off
--------

The whole sign-off of the final layout (``signoff run signoff/drawknife_kf.toml -j 8 --record`` in the b13
checkout, 17 min)::

    SIGNOFF PASS drawknife_kf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check was not applicable because that run wrote its figures (kept as
``trials/tree_3/b13_signoff.csv``; ``runs/signoff.csv`` holds ``close_9``'s). Setup is +0.469 ns at slow
(+2.290 typical, +3.106 fast), hold +0.016 ns at fast (+0.051 typical, +0.069 slow), workload power 50.85 mW at
typical, static IR drop 0.212% on ``VDD`` and 0.164% on ``VSS``, the worst data pin 0.473 ns against 0.5, the
worst clock pin 126.9 ps at typical, port registers within 0.231 ns of the mean at slow. The rtl check passed at
eight jobs (14,033 of 14,042 registers proved, all 1,402 macro inputs). The project's checks all pass
(``make check-project``, 18 min). ``make release`` in the b13 checkout, with that record, gave SIGNOFF PASS
for both layouts (run ``release_3``, 30 and 31 checks, 33 min 42 s; ``runs/release_3.txt``).

Final layout against ``close_9``
--------------------------------

.. list-table:: Final layouts, sign-off's extraction (slow corner unless given)
   :header-rows: 1

   * - Figure
     - ``close_10``
     - ``close_9``
     - Limit
   * - Register skew at slow (typical, fast), ns
     - 0.559 (0.339, 0.242)
     - 0.531 (0.315, 0.209)
     - 0.6 at slow
   * - Register insertion, ns
     - 3.351 to 3.910
     - 4.026 to 4.557
     - reported
   * - Port registers and reset synchronizers from the mean, slow (typical, fast), ns
     - 0.242 (0.153, 0.092)
     - 0.198
     - 0.5
   * - Worst tree net slew, ns
     - 0.251
     - 0.256
     - 0.30
   * - SRAM lead, ns
     - 1.286
     - 1.925
     - at least 1.0
   * - Clock network, workload, typical, mW
     - 13.634
     - 13.815
     - at most 15.38
   * - Standard cells, workload, typical, mW
     - 51.443
     - 51.636
     - under 54.493
   * - Idle against workload, standard cells
     - 8.91% (4.585 mW, clock 3.169)
     - 7.95% (4.10 mW)
     - 15%
   * - Hold buffers, share of cell area
     - 1.35% (3,611)
     - 1.37% (3,675)
     - 8%
   * - Setup at slow, hold at fast, ns
     - +0.469, +0.016
     - +0.433, +0.028
     - 0
   * - Tree cells with the 414 gates, area, wire (``make report-clock-tree``)
     - 4,710 cells, 70,656 um2, 632.9 mm
     - 4,743 cells, 70,780 um2, 634.1 mm
     - reported

Every target holds on ``close_10``. Against ``close_9`` it brings the registers' insertion down by 0.65 ns at the
latest and the clock network by 0.181 mW (1.3%), with better setup, at 0.028 ns more skew, 0.64 ns less SRAM lead
and 0.49 mW more idle power: the trunk's lines to the seven unit gates run ahead of every gate and toggle in idle
too, where the builder's top shared more of its path.

Ten worst setup paths at slow and hold paths at fast (``make report-paths``):

.. code-block:: text

   setup, slow                                             slack  launch  capture   skew
   u_seed_stage.head_word[58] -> head_word[53]             0.469   3.692    3.055  -0.637
   u_seed_stage.head_word[58] -> head_word[52]             0.498   3.692    3.037  -0.655
   u_seed_stage.head_word[58] -> head_word[54]             0.514   3.692    3.038  -0.654
   u_seed_stage.head_word[58] -> head_word[51]             0.519   3.692    3.038  -0.654
   u_seed_stage.head_word[58] -> head_word[48]             0.524   3.692    3.036  -0.656
   u_seed_stage.head_word[58] -> head_word[56]             0.524   3.692    3.056  -0.636
   u_seed_stage.head_word[58] -> head_word[50]             0.525   3.692    3.042  -0.650
   u_seed_stage.head_word[58] -> head_word[25]             0.552   3.692    3.056  -0.636
   u_seed_stage.head_word[58] -> head_word[21]             0.553   3.692    3.045  -0.647
   u_seed_stage.head_word[58] -> head_word[29]             0.561   3.692    3.047  -0.645

   hold, fast                                                                    slack  launch  capture  skew
   u_hit_buffer.write_data[57] -> g_layer[0].g_bank[1].u_sram.read_data[25]/SCD  0.016   1.276    1.568  0.292
   u_seed_stage.load_word[13] -> u_update_engine.g_context[7].g_word[2].value[4] 0.019   1.323    1.504  0.181
   u_hit_selector.g_lane[1].weighted_01_p[20] -> g_layer[2].g_bank[1] rd[12]     0.021   1.369    1.556  0.187
   u_hit_selector.g_lane[0].stage1_r_p[9] -> g_column[1].product_sum[24]         0.024   1.314    1.524  0.210
   u_seed_stage.load_word[56] -> g_context[2].g_word[16].value[5]                0.025   1.329    1.544  0.215
   u_hit_selector.g_lane[1].weighted_01_p[21] -> g_layer[2].g_bank[1] rd[10]     0.025   1.368    1.556  0.188
   u_hit_selector.g_lane[1].weighted_01_p[19] -> g_layer[2].g_bank[1] rd[13]     0.029   1.369    1.555  0.186
   u_seed_stage.load_word[57] -> g_context[7].g_word[6].value[5]                 0.030   1.330    1.533  0.203
   u_hit_selector.g_lane[1].weighted_01_p[9] -> g_layer[2].g_bank[1] rd[11]      0.030   1.369    1.555  0.186
   u_hit_selector.g_lane[1].weighted_01_p[23] -> g_layer[2].g_bank[1] rd[7]      0.030   1.347    1.558  0.211

The hold paths are scan paths (``SCD``) between units, every one with its capture clock 0.18 to 0.29 ns later than
its launch. The worst setup paths start at one seed-stage register whose clock is 0.64 ns later than its
captures', inside the seed stage.
