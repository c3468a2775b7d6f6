Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, in three passes: ordinary operation, limits and
errors, and budgets. A second reading of the plan against the requirements
added the R2 cases, and a reading of the plan for the clock tree of release 1.1 added the R3 cases. Each row gives the failing case, its severity, the fix now
in the specification, and the test or run that covers it. A row marked *open*
names a test or run that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The plan counted 6,500 flops, but its own storage needs about 8,500, so
       a 1.9 x 1.3 mm core runs over 54% or breaks 1.6:1.
     - serious
     - The outline is drawn from the real count. The first synthesis found
       13,400 flops and 89,500 cells, and the specification's planned size was
       corrected.
     - Runs ``place_1`` to ``place_3`` in ``runs/``, floorplan check script
       (utilization and aspect).
   * - DR-2
     - The geometry RAM at mid-height of the west edge covered the hit pins,
       and its Metal1 to Metal4 obstruction left no way in.
     - serious
     - Geometry RAM on the east edge, upper half of the band, pins facing
       south. ROI and clock pins below it.
     - Floorplan check script (macro places, orientations, pin sides),
       layout picture in ``runs/``.
   * - DR-3
     - SRAM address and data hold is 0.92 to 1.00 ns at slow, so an early
       clock of 0.5 to 0.8 ns leaves -0.1 to -0.4 ns after OCV on 368 pins.
     - serious
     - SRAM clocks early by at least 1.0 ns at slow after OCV. Plain buffers
       for the rest, no delay cells.
     - ``scripts/check_clock_tree.tcl`` on run ``close_3``: the SRAM clock
       pins lead their driving registers by 1.971 ns at slow and 0.854 ns at
       fast. Sign-off hold on ``close_3`` misses on one SRAM read flag by
       0.005 ns (listed in ``signoff/pending``); hold buffers are 2.33% of the
       cell area (``scripts/check_hold_buffers.tcl``).
   * - DR-4
     - Each delay cell needs four to seven buffers in the ECO, so a frozen
       design with 4% delay cells spends more than the 8% change budget.
     - serious
     - Delay cells and drive-16 buffers and inverters are off every cell list
       of the frozen flow.
     - Flow settings (``DONT_USE_CELLS``). *Open*: banned-cell count on the
       frozen and ECO databases.
   * - DR-5
     - One selector datapath needs 64 cycles a seed at full bins, so the rate
       stops scaling above six columns.
     - serious
     - Two search lanes (layers 0 and 1, layers 2 and 3).
     - Bench run ``full_bins`` with its interval figure.
   * - DR-6
     - Bunches closed on an all-ones trailer that the stream does not define,
       and an all-ones payload is a legal hit.
     - serious
     - A bunch closes on a later bunch's hit or after ``IDLE_TIMEOUT``. Every
       payload is stored.
     - Bench run ``bunch_cases`` (no trailer, all-ones payload, pause, empty
       bunch).
   * - DR-7
     - A register-port reset while a geometry write waits clears the address
       and data under the core's request. A core reset during a read lets
       the register side acknowledge with cleared data.
     - serious
     - Holding registers without reset, the core works from its own copy, read
       data without reset loaded after the synchronized acknowledge, minimum
       reset lengths that cover the longest access.
     - Bench runs ``core_reset``, ``reg_reset`` and ``both_resets``.
   * - DR-8
     - A seed waiting for a future bunch holds an older bank, so hits stop. A
       seed link lagging more than a bunch loses seeds, and tags wrap.
     - serious
     - A waiting seed holds no bank. Release needs a seed of a later bunch.
       A seed waits for its own bunch up to 31 bunches ahead, whatever the
       bunches between carried. Out-of-order seeds are dropped and counted.
     - Bench runs ``bunch_cases`` (lagging seeds, seed far ahead, wrapped tag,
       idle streams) and ``seed_gaps`` (bunches with hits and no seeds, empty
       bunches before a seed).
   * - DR-9
     - With only two bunches in flight, four-seed bunches of 256 hits reach
       one seed per 97 cycles, not 64.
     - serious
     - The rate is stated for bunches whose hits plus turnaround fit in
       (seeds per bunch - 7) seed intervals, so bunches of seven seeds or
       fewer are excluded (see R2-6). A second run reports two-seed bunches.
     - Bench runs ``workload`` and ``two_seed``.
   * - DR-10
     - Keeping the prediction without a hit needs both covariances until the
       search ends, and issuing the update after the residual takes 40 to 47
       cycles.
     - serious
     - Two covariance sets with a select bit. Only the state update follows
       the residual.
     - Assertion of the 36-cycle bound in ``kf_update_engine``, run by every
       bench run.
   * - DR-11
     - Banks chosen by tag parity wait when the link skips an empty bunch.
     - minor
     - Banks allocated in arrival order with their tags. A seed of an empty
       bunch runs without hits.
     - Bench run ``bunch_cases`` (skipped bunch).
   * - DR-12
     - Seeds taken before the constants are loaded read random words and can
       give a negative determinant.
     - minor
     - ``enable`` holds both ready outputs low. A determinant at or below
       ``DET_FLOOR`` keeps the prediction and emits the widest window.
     - Bench run ``det_fail``, reference model tests.
   * - DR-13
     - The throughput formula ignored the selector's reads.
     - minor
     - As DR-5.
     - As DR-5.
   * - R2-1
     - Two seeds of consecutive bunches sit in the seed stage before their
       hits arrive. The first hit of the later bunch closes the earlier bank,
       no context holds it and a later seed has been presented, so the bank is
       freed before its seed is loaded.
     - serious
     - A bank is held by any seed in the seed stage with its tag, and is
       released only when the head seed belongs to a later bunch.
     - Bench run ``bunch_cases`` (back-to-back seeds before their hits).
   * - R2-2
     - After a long pause the tags wrap, and a new fill's first tag can match
       a held bank or read as an old bunch.
     - serious
     - A ``flush`` command frees both banks and clears the tag history.
       The integration notes require it between fills.
     - Bench run ``bunch_cases`` (flush between fills).
   * - R2-3
     - A seed whose bunch never gets a hit either waits forever, or, if the
       timer ran from an older hit, runs before its own hits arrive.
     - serious
     - For a waiting head seed with no bank of its tag, the idle counter
       restarts when the seed reaches the head.
     - Bench run ``bunch_cases`` (empty bunch, seed before its first hit).
   * - R2-4
     - A single fixed format for the inverse of S gives P - KP = -118 for
       P = 16761 and R = 16, where +16 is right, and the model agrees.
     - serious
     - The inverse words are mantissas with a per-context exponent, and
       updated variances are floored at 1. The model is checked against
       floating point.
     - Reference model tests (the case itself and simulated tracks).
   * - R2-5
     - The covariance update is issued after the residual in the plan's
       count, so it lands 46 to 71 cycles after the residual.
     - serious
     - The covariance goes to the other set before the residual, and the
       search is issued at most two turns before the last covariance turn.
     - Engine assertion of the 36-cycle bound at the column count built.
       *Open*: the bound at the other column counts is shown only by the
       generator's placement rule.
   * - R2-6
     - 512 hits a layer take 2,048 cycles a bunch, while eight seeds take 512,
       so the stated workload cannot reach one seed per 64 cycles.
     - serious
     - The rate is stated for bunches whose hits plus turnaround fit in
       (seeds - 7) seed intervals. The workload uses 48 seeds and up to 128
       hits a layer.
     - Bench run ``workload`` and its ``seed_interval_cycles`` figure.
   * - R3-1
     - Lower register insertion shrinks the SRAM lead, and under 1.0 ns at
       slow the SRAM address and data hold fails, unless the SRAM branch
       gets faster with it.
     - serious
     - The Clock tree section derives the lead's window from the SRAM hold
       and the SRAM input setup. The skew balance delays early branches and
       never speeds the latest ones, so insertion does not drop below the
       SRAM branch's reach.
     - ``scripts/check_clock_tree.tcl`` (lead at least 1.0 ns at slow) on the
       final layout, and the trials of run ``tree_1`` (2.199 ns at the
       tree stage on tU). Runs ``close_11``: 1.899 ns, ``eco_4``: 2.041 ns
       (release 1.1: ``close_9`` 1.925 ns, ``eco_2`` 1.934 ns).
   * - R3-2
     - The tree's figures move between the tree stage and the final layout
       (release 1.0: skew 0.88, 0.97 and 1.24 ns at slow at the tree stage,
       after routing and after repair), mostly through clock-pin buffers that
       the repair loop adds to register pins over 0.19 ns.
     - serious
     - Leaves are sized to 0.15 ns and every tree net repaired to 0.25 ns on
       the placement estimate, so that the repair loop finds no clock pin to
       buffer. The targets are judged on the final layout with sign-off's
       extraction.
     - Release 1.0's three stages in run ``baseline_1``, release 1.1's
       in run ``close_9`` (0.424, 0.580 and 0.531 ns, with 14 clock-pin
       buffers in the first repair round and none in the second), and
       release 1.2's in run ``close_11`` (0.542, 0.659 and 0.525 ns; the
       first repair round's skew balance added 16 buffers, the second
       none).
   * - R3-3
     - A one-go ``make signoff`` from an empty build folder has to fit a
       session, with the thread count pinned and two repair loops in it.
     - moderate
     - The flow runs at its pinned eight threads. The one-go time is given by
       stage in the README and the run record.
     - Run ``signoff_4``: release 1.1's ``make signoff`` from an empty
       build folder in one go, 4 h 40 min 54 s at eight threads, with both
       repair loops (two rounds for the frozen design, none for the ECO)
       and every figure equal to ``close_9``'s and ``eco_2``'s. Release
       1.0's layout stages, rebuilt from an empty build folder beside other
       runs, are timed in run ``baseline_1``.
   * - R3-4
     - The rtl check read 14,042 registers of the RTL at eight jobs and
       14,183 at four or six on the same inputs, so its difference lies on
       the RTL's side and not in the netlist's names.
     - moderate
     - Whole sign-off runs stay at eight jobs.
     - Run ``rtl_jobs`` (the check alone at four, six and eight jobs
       reads 14,042 registers every time and passes, and a whole run at
       four jobs on ``close_9`` passes it as ``signoff_3`` does at eight).
       *Open*: the construct, since the failure did not appear again.
   * - R3-5
     - Tree targets met exactly on the frozen design fail on the ECO, where
       the kit update raises wire capacitance (on release 1.0 the latest
       arrival rose 0.12 ns and the unit-gate net's slew 0.06 ns).
     - moderate
     - The tree is built to 0.25 ns on every net and 0.15 ns at the leaves
       against limits of 0.30 and 0.19 ns, and the ECO's tree figures are
       reported beside the frozen design's.
     - Run ``eco_4``: tree slew 0.255 ns, port window 0.229 ns and SRAM lead
       2.041 ns hold, and skew reads 0.519 ns; the repair loop's skew
       balance added 14 buffers over three rounds. Run ``eco_2`` (release
       1.1): tree slew 0.279 ns, port window 0.201 ns and SRAM lead
       1.934 ns, and skew 0.601 ns, 1 ps over the frozen layout's limit,
       with no repair round. The specification reports the ECO's skew, and
       the repair loop does not judge it.
   * - R3-6
     - A new tree moves the port registers' clock arrival, so the hand-off
       views and the integration notes' latency, port timing and power go
       stale.
     - moderate
     - The views and the integration notes are rebuilt for both layouts of
       each release, and the notes say what changed for the chip.
     - ``make views`` for ``close_11`` and ``eco_4`` (release 1.2; for
       ``close_9`` and ``eco_2`` in release 1.1), and the integration
       notes' section on changes against release 1.1.
