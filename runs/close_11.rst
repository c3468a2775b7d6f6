Frozen layout of the current RTL (close_11, build b14)
=====================================================

Run ``close_11`` is ``make closed`` of build b14, from an empty build folder on a checkout of ``eca6ffc``: the RTL
with the seed rule of that commit (a head seed up to 31 bunches ahead of the newest closed bunch waits for its own
bunch), the 1.1 constraints, and the flow with b13's tree stage (builder's delay chains out, early feeds for deep
gates, script-built trunk; specification, Clock tree). The flow ran at its pinned eight threads. The layout stages
stand by content on the later commits that changed only tests, documents and make targets outside them.

Stages: the routed stage 2 h 55 min (tree stage 14 min 19 s, global routing 13 min 46 s, detailed routing with the
antenna reroute 1 h 38 min, while tree-stage trials and a CI dry run shared the machine), the repair loop with its
final report and GDS 2 h 26 min (two rounds).

Tree stage
----------

The builder's 373 delay buffers were taken out, 21 lower gates under seven unit gates were fed early (49 feed
buffers), and the trunk reached 46 taps with seven unit gates on lines of their own (117 trunk buffers). The skew
balance added 346 and then 63 buffers, and timing repair 3,670 hold buffers. By ``scripts/check_clock_tree.tcl`` at
slow on estimated wires after timing repair:

.. list-table:: Tree stage on b14's placement, slow corner, estimated wires (ns)
   :header-rows: 1

   * - Tree
     - Skew
     - Insertion
     - Worst tree net slew
     - SRAM lead
   * - b14, this flow
     - 0.542
     - 4.051 to 4.593
     - 0.356 (over 0.30)
     - 1.712
   * - tR0n, the 1.1 flow on the same placement (trial)
     - 0.426
     - 4.574 to 5.000
     - 0.339 (over 0.30)
     - 2.342

On this placement the trunk tree is 0.4 ns shorter than the 1.1 tree but 0.116 ns wider, since the seed stage's
load register spreads over the die: its unit gate's registers lie 3.47 ns below it, and the latest register
(``u_seed_stage.load_word[63]``, 4.593 ns) sits 515 um from its leaf buffer. Both trees leave one net of the seed
stage's load clock at 0.34 to 0.36 ns on the estimate, a buffer driving two sinks about 900 um away on opposite
sides.

The flow's own tree steps judged that net at 0.25 ns or less and the latest register at 4.454 ns, while the check
script read 0.356 and 4.593 ns on the same database. A trial that held every tree cell and net with do-not-touch
through timing repair gave the same database and the same readings, so timing repair does not change the tree. The
flow judges the tree in a session that holds both repair corners, the check in a session of the slow corner alone;
the flow's judgement is the optimistic one here. After routing the net read 0.236 ns on sign-off's extraction, so
no target was missed, but the tree stage's slew and skew figures of the flow are not the check's.

Routing and repair
------------------

.. list-table:: b14 on sign-off's extraction, slow corner unless given
   :header-rows: 1

   * - Figure
     - Routed (``timing_0``)
     - After round 1
     - Final (after round 2)
   * - Setup at slow, hold at fast (ns)
     - +0.524, -0.040 (8 endpoints)
     - met
     - met
   * - Data pins over the 0.5 ns transition limit
     - 120 (worst 0.784 ns, a clock-gate enable)
     - 2 (0.514 ns)
     - 0
   * - Register skew (ns)
     - 0.659
     - 0.527
     - 0.525
   * - Insertion, min to max (ns)
     - 3.867 to 4.525
     - 3.984 to 4.511
     - 3.984 to 4.508
   * - Worst tree net slew (ns)
     - 0.236
     - 0.236
     - 0.236

Global routing ended with no overflow (Metal2 58.9%, Metal3 58.0%), detailed routing with no violation. Round 1's
skew balance on the extraction added 16 buffers in three passes, its timing repair 110 hold buffers, and its limit
repair buffered the engine's group-gate enables. Round 2 added no skew buffer and 7 hold buffers, and met slack,
electrical and clocks.

Sign-off
--------

The whole sign-off of the final layout, ``signoff run signoff/drawknife_kf.toml -j 8 --record`` on a checkout of
``914bdc7`` with the layout standing by its stamps (34 min 49 s, with the project's checks beside it)::

    SIGNOFF PASS drawknife_kf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check was not applicable because the run wrote its figures to ``runs/signoff.csv``, which now holds
``close_11``'s frozen figures beside ``eco_2``'s. Setup is +0.567 ns at slow (+2.088 typical, +2.952 fast), hold
+0.047 ns at fast (+0.097 typical, +0.142 slow), workload power 52.2 mW at typical, static IR drop 0.24% on
``VSS`` (2.88 mV) and 0.23% on ``VDD``. The rtl check passed at eight jobs, the bench's twelve runs with it.

The project's checks, each run by its make target of ``make check-project``:

.. code-block:: text

   CHECK reset_x_unknown 0 0 PASS (1128 samples)                 RTL and routed netlist
   CHECK scan_shift_bad_chains 0 0 PASS (lengths 1722 x 7, 1723, 133)
   CHECK hold_buffer_area_pct 1.51 8.0 PASS                       4,062 hold cells of 132,180 standard cells
   CHECK banned_cells 0 0 PASS
   CHECK tm2_spacing_violations 0 0 PASS
   CHECK clock_skew_clk_slow_ns 0.525 0.6 PASS                    typical 0.331, fast 0.242
   CHECK clock_port_offset_slow_ns 0.260 0.5 PASS                 typical 0.194, fast 0.150
   CHECK clock_tree_slew_slow_ns 0.236 0.30 PASS
   CHECK sram_early_skew_slow_ns 1.899 1.0 PASS
   CHECK idle_power_pct 9.29 15 PASS                              idle 4.908 of 52.810 mW

Insertion at slow is 3.984 to 4.508 ns (mean 4.244), at typical 2.452 to 2.783, at fast 1.610 to 1.851. The
clock network takes 14.627 mW of the standard cells' 52.810 mW at the workload at typical (``close_9``: 13.815 of
51.636 mW): the trunk is 0.4 ns shorter than the 1.1 tree on this placement, but the lines to the seven unit gates
toggle in idle too, so the idle share is 9.29% against ``close_9``'s 7.95%. Every target of the frozen layout
holds.

Not run on ``close_11``: the kit-update ECO and its checks, the hand-off views, IR at slow and fast, the sign-off
tables, ``make report-paths``, ``make report-clock-tree`` and ``make release``.
