Sixth pass: the whole layout rebuilt, port registers moved up the tree
=====================================================================

Run ``close_8``: ``make closed`` at ``e0d916d`` on a build folder that started
empty (this session's machine had none of the earlier databases), eight
threads: synthesis, floorplan, placement, the budgeted tree, routing, then the
post-route repair loop (``flow/close_loop.sh``) with sign-off's extraction in
every round, and the final GDS. It is the first time the layout ran from RTL to
the closed GDS in one ``make``; earlier closed layouts (``close_5`` to
``close_7``) were repair rounds started by hand on ``route_5``.

What changed
------------

``close_7``'s one open row was ``seed_ready`` 0.642 ns after the mean register
clock arrival at slow (limit 0.5). A probe on ``close_7``'s database with
sign-off's slow extraction (OpenROAD by hand, not kept) showed why: the
register sits at the end of a 0.45 pF leaf wire of the lone-register tree
(``clknet_2_3_0_clk_regs``, 0.37 ns of slew at slow), and the repair's
clock-pin buffer beside it turned that slow edge into 0.29 ns more delay.
``hit_ready`` was 0.48 ns after the mean in the probe's timer for the same
reason. All other port registers were within +0.33 ns.

* ``flow/eco_repair.tcl`` finds the registers on port paths by walking the
  netlist from the ports (588 of them, clocks, reset and scan ports left out).
  A port register later than the mean by more than ``PORT_SKEW_TARGET``
  (0.4 ns, ``flow/config.mk``) whose clock pin hangs on a clock-pin buffer gets
  that buffer fed from the input of the tree buffer above it, through a
  drive-8 buffer of its own placed beside that tree buffer: the long wire is
  then driven alone by a strong buffer with a sharp input edge.
* The loop now runs sign-off's ``clocks`` check beside ``slack`` and
  ``electrical``, and goes on until all three pass.

Stage times
-----------

From the flow's own table (seconds, eight threads)::

    synthesis 147, floorplan 30, global placement 663, resizing 106, detailed placement 97,
    tree 274, global route 1,106, detailed route and antenna repair 5,710, fill and final report 596
    total to the routed database: 8,732 s (2 h 25 min)

Rounds of the loop
------------------

Round 0 is the routed database; its sign-off figures repeat ``route_5``'s
first round of ``close_5`` to the last digit (``route_5.rst``), so the rebuild
from RTL repeats the earlier layout::

    round 0   setup -0.578 ns (9 endpoints), hold -0.108 ns at fast (30), 2 SRAM data pins over slew at slow,
              20 register clock pins over 150 ps at typical (242.8 ps); port skew passes
    repair 1  34 clock-pin buffers for register clock pins over 0.19 ns at slow;
              port registers: seed_ready 0.605 and hit_ready 0.477 ns after the mean in the repair's timer,
              both clock-pin buffers moved up the tree; 24 cells up and 8 pin swaps, setup +0.261 ns on the
              extraction read again; 461 hold buffers; 2 SRAM data-pin drivers up a step; 2,131 nets touched;
              detailed route 9,773 / 8,269 / 8,237 / 68 / 0 markers, 11 antenna diodes, rerouted clean
    round 1   setup +0.170 ns; hold -0.025 ns at fast on 14 endpoints (SRAM read-pending flags, both modes);
              slew, capacitance, fanout and clock-pin slew pass; port skew 0.347 ns at slow
              (seed_ready at 4.077 against a mean of 3.730, 0 of 507 over)
    repair 2  no clock pin over 0.19 ns, no port register over 0.4 ns; 4 cells up and 2 pin swaps, setup
              +0.280 ns on the extraction read again; 5 hold buffers (+0.050 ns in the repair's view, -0.006 ns
              once the extraction was read again); no pin over its limits; 258 nets touched;
              detailed route 4,117 / 3,873 / 3,873 / 103 / 0 markers, 4 antenna diodes,
              rerouted 44 / 4 / 0
    round 2   slack, electrical and clocks pass: setup +0.253 ns, hold +0.021 ns (worst of both modes and three
              corners); port skew at slow 0.345 ns (seed_ready at 4.073, mean 3.728), 0.220 typical, 0.187 fast

The loop stopped after round 2 and wrote the final GDS. The pending list's one
row (port skew) was removed, as sign-off asked in rounds 1 and 2.

The project's checks on ``close_8`` (``make -k check-project`` with the
extraction of the loop's round-2 timing, ``build/flow/close/timing_2``, which
is the final database's layout)::

    reset X (RTL and routed netlist)  0 of 1,128 samples unknown   PASS
    scan shift                 9 chains, 7 x 1,722, 1 x 1,723 and 133 PASS
    hold buffers               1.85% of cell area                PASS
    banned cells               0                                 PASS
    clock tree, slow           insertion 4.623, skew 1.244, SRAM lead 1.313 ns (at least 1.0) PASS
    clock tree, typical        insertion 2.851, skew 0.759, SRAM lead 0.830 ns
    clock tree, fast           insertion 1.891, skew 0.543, SRAM lead 0.559 ns
    TopMetal2 spacing          0 (final GDS)                     PASS
    idle power                 8.27% of full load (typical, standard cells; idle 4.507 mW) PASS

Whole ``signoff run`` of ``close_8`` (configuration at ``8db0f56``, ``--record``,
six jobs, beside the ECO's first round)::

    SIGNOFF PASS: 29 checks pass; not applicable: frozen, rebuilt, levels, faults, record
    slack      setup +0.253 ns slow, +2.111 typical, +2.988 fast; hold +0.094 slow, +0.066 typical, +0.021 fast
               (both modes alike; the fast hold path is an SRAM read-pending flag)
    clocks     port registers 0.345 ns at slow (seed_ready), 0.220 typical, 0.187 fast; clock-pin slew 117.7 ps
    electrical slew, capacitance and fanout pass
    DRC        main deck, 0 markers; LVS 604,719 instances, 125,741 nets, 267 ports, no fault
    IR         0.173% (2.08 mV) VDD, 0.166% (1.99 mV) VSS at typical; power 53.84 mW on the workload
    function   bench, gatesim, equiv, rtl; coverage 99.58% lines, 98.77% branches; mutants 28 of 30, 20 of 20

Project clock-tree report
-------------------------

``scripts/check_clock_tree.tcl`` counts 607 registers on port paths at ``clk``,
100 more than sign-off: it takes in the reset synchronizers, whose first stage
samples the asynchronous reset. The farthest is ``u_core_reset.first_stage``,
0.579 ns after the mean at slow (0.360 typical, 0.276 fast), behind a clock-pin
buffer at the end of a long leaf wire like ``seed_ready``'s on ``close_7``.
Its input has no timed path from the chip, so sign-off's port window does not
hold it; the repair's port walk leaves out the reset port and so left it where
it is. It is listed here as a weakness found by reading the report.

ECO of record on close_8
------------------------

``make eco`` at ``1c08641`` on ``close_8`` (eight threads, beside the whole
sign-off, the release run and the IR runs): ``eco/kit_update.py`` writes the
updated kit under ``build/kit`` and the same repair loop runs with it. The
frozen layout has no banned cell (``scripts/check_banned_cells.tcl`` before the
loop)::

    round 0   under the updated rules: setup -0.131 ns on 5 endpoints (seed stage's port_valid into the hit
              buffer's wait gate), hold met (+0.025 ns), 18 SRAM data pins over their slew limit at slow
              (0.6455 ns against 0.5952), clocks pass
    repair 1  1 clock-pin buffer; 30 cells up and 15 pin swaps, setup +0.154 ns on the extraction read again;
              5 hold buffers; 18 SRAM data-pin drivers up a step; 184 nets touched;
              detailed route 3,986 / 3,418 / 3,396 / 10 / 1 / 1 / 0 markers
    round 1   setup +0.179 ns, hold +0.051 ns, clocks pass; 5 other SRAM data pins over their slew limit
              (0.6252 ns at worst): their drivers were under the limit in round 0 and went over when the
              neighbouring nets were routed again. The limit repair acts only on pins over the limit, with no
              margin, so each round can leave new ones; this is a weakness of the repair.
    repair 2  4 pin swaps, setup +0.252 ns; no hold buffer; 5 SRAM data-pin drivers up a step; 20 nets touched;
              detailed route 2,350 / 2,222 / 2,220 / 4 / 0 markers, no antenna violation
    round 2   slack, electrical and clocks pass under the updated rules: setup +0.124 ns at slow (+2.030 typical,
              +2.941 fast), hold +0.051 ns at fast (+0.089 typical, +0.125 slow), both modes alike; port
              registers within 0.311 ns of the mean at slow; clock-pin slew 113.6 ps at typical
    banned    0 on round 2's database (scripts/check_banned_cells.tcl)
    frozen    sign-off's frozen check alone on round 2's database (--only frozen): ports, logic, pins, pin order
              and outline unchanged; 6 cells added, 0 removed, 53 resized, 27 moved. scripts/check_eco_share.py
              on that report fails, as it should, for want of the placement check's cell count; with
              --only frozen,placement it gives 6 added, 0 removed, 53 resized of 125,741 frozen cells: 0.047%
              against 8% (PASS)

The loop stopped after round 2 and wrote the ECO's final GDS.

Whole sign-off of eco_1
-----------------------

``make eco-signoff`` (configuration unchanged since ``1c08641``, eight jobs,
40 min, beside the second release run of ``close_8`` and the ECO's IR runs)::

    SIGNOFF FAIL: 30 checks pass (slack, electrical, clocks, frozen, goals, drc, lvs, ir, power, rtl, equiv,
                  gatesim, mutants, coverage among them); record errs, as runs/signoff.csv had no row for
                  drawknife_kf_eco
    slack      setup +0.124 ns at slow, +2.030 typical, +2.941 fast; hold +0.125, +0.089, +0.051 ns; shift alike
    clocks     port registers within 0.311 ns of the mean at slow (0.200 typical, 0.173 fast); clock-pin slew
               113.6 ps at typical
    electrical 0 pins over slew, capacitance or fanout at any corner
    frozen     ports, logic, pins, pin order, outline unchanged; 6 added, 0 removed, 53 resized, 27 moved,
               836 nets rerouted; goal eco_change_pct 0.047 (at most 8)
    ir, power  0.1765% (2.12 mV) on VDD, 0.169% on VSS at typical; 55.06 mW
    rtl        14,033 of 14,042 registers proved, 9 points on random cycles; passes
    coverage   99.58% of lines, 98.37% of branches (the ECO's configuration lacks the frozen one's two
               exclusions of the register core's idle branches)

The ECO's whole run was repeated with ``--record`` (six jobs, 54 min, beside
the project's checks and the ECO's views) to give ``runs/signoff.csv`` the
ECO's rows: 29 checks pass, record writes 23 figures, and rtl fails as the
release runs of ``close_8`` do (2,402 of 14,183 registers and 56 SRAM inputs
"differ", the same 129 and 22 registers without partner). Its inputs equal the
first ECO run's, which passed rtl. So the rtl check's outcome does not follow
``--release``: of five whole runs on these two layouts, the two at eight jobs
passed rtl and the three at four or six jobs failed it, the same way each time.
Sign-off runs are pinned at eight jobs in the Makefile from ``4d1e695`` on, and
the runs below test that.

The project's checks on the ECO (``make -k check-project`` with the ECO's
results, sign-off's ECO parasitics and ``build/checks_eco``, 36 min) all pass:
reset X 0 (RTL and routed netlist), scan shift through all nine chains (7 x
1,722, 1,723, 133), hold buffers 1.85%, banned cells 0, TopMetal2 0, idle power
8.30% (4.624 of 55.712 mW, standard cells, typical). Clock tree: ``clk``
insertion and skew 4.739 and 1.216 ns at slow, 2.919 and 0.741 typical, 1.931
and 0.532 fast; SRAM lead 1.330 ns at slow (0.839, 0.563). ``make check-eco``:
banned cells 0, change share 0.047% against 8%, PASS.

IR at the other corners (``signoff/drawknife_kf_eco_ir_slow.toml`` and
``_ir_fast``, ``--only power,ir``, two jobs each): slow VDD 0.179% (1.93 mV),
VSS 0.174%, 46.41 mW; fast VDD 0.177% (2.34 mV), VSS 0.170%, 66.44 mW.

Views of the ECO (``make views VIEWS_VARIANT=eco VIEWS_THREADS=2``, 9 min 26 s)
under ``build/views/eco``: ``roi_valid``'s clock-to-output at the smallest load
is 5.418 ns at slow, 3.307 ns at typical and 2.132 ns at fast.

Release run of close_8
----------------------

``signoff run signoff/drawknife_kf.toml --release`` on ``close_8`` (configuration
at ``1c08641``, four jobs, beside the ECO and the IR runs)::

    SIGNOFF FAIL: 29 checks pass (record among them: the figures lie within 2% of runs/signoff.csv);
                  rtl fails, on registers and macros
    rtl        ports, outputs (84 of 84), clocks and resets pass; 2,457 points unmatched (registers of the hit
               buffer's counters, the SRAM read-pending flags and clock gates, and 56 SRAM inputs), 151 registers
               on one side only (u_hit_buffer.read_first[0] to [21] of the netlist against the RTL's
               u_hit_buffer.read_first, found to differ), 1 undecided

The whole run at ``8db0f56`` on the same layout, RTL and configuration
matched the same netlist with 9 points left to random cycles and passed rtl
(14,033 of 14,042 registers, all 1,402 macro inputs). The release run's rtl
check paired ``u_hit_buffer.read_first`` differently.

The release run was repeated (``release2``, configuration at ``b690a39``, four
jobs, 61 min) with no flow running beside it, only the ECO's sign-off and IR
runs. It failed the same way: 29 checks pass, rtl fails with the same 2,402 of
14,183 registers and 56 SRAM inputs, the same 129 registers of the RTL and 22
of the netlist without partner; only the undecided points differ (4 against
1). The load of the first run is so ruled out. The two runs' reports list the
same 29 inputs with the same hashes as the whole run that passed rtl, and their
rtl folders hold the same Yosys and ABC scripts. What differs is the count of
RTL registers (14,183 against 14,042) and the pairing: at the release, the
RTL's ``u_hit_buffer.read_first`` (eight bits written in a generate loop, one
bit a process) is taken as one register, so the netlist's
``read_first[0]`` to ``[7]`` find no partner, and registers that synthesis
removed as constant or merged (the top bits of ``accept_payload``,
``count_index``, ``row_op_dst[10]``, 48 bits of ``context_word``) stand
unpaired, which leaves what they feed unmatched. The sign-off command's help
says nothing of what a release run changes in this check, and the rtl check
cannot take a pending row, since the normal run passes it.

Hand-off views of close_8
-------------------------

``make views VIEWS_THREADS=2`` after the whole run (7 min 48 s): GDS, LEF
abstract, netlists with and without supply pins, Liberty at slow, typical and
fast (each corner in a session of its own), SPEF of sign-off's extraction at
each corner, and the SDC of each mode, under ``build/views/closed``. The three
Liberty views differ as their corners should: ``roi_valid``'s clock-to-output
at the smallest load is 5.234 ns at slow, 3.201 ns at typical and 2.072 ns at
fast.

Stage stamps of close_8 and eco_1
---------------------------------

``scripts/stage_stamp.py`` came after both runs, so their stamps were written
by hand in this build folder (``stage_stamp.py write routed``, ``closed`` and
``eco``, with the Makefile's settings) once ``git diff`` from ``e0d916d``
(``close_8``) and from ``1c08641`` (``eco_1``) to the commit of the stamps had
shown no change in ``rtl/``, ``constraints/``, ``design.json``, ``flow/``,
``eco/`` or ``signoff/`` other than the pending list, which the repair loop does
not read, and ``eco/kit_update.py`` had written a kit equal to ``build/kit``.
The tools are the ones that built both runs (OpenROAD and Yosys as installed at
the start of that session; the build logs name the same versions). A new
checkout then finds ``routed``, ``closed`` and ``eco`` standing, in about a
second each.

One make signoff from a clean checkout, attempt 1
-------------------------------------------------

A clean clone of ``4d1e695`` in a scratch folder, its ``build`` linked to this
build folder, ran ``make signoff`` and, beside it, ``make release`` (both at
eight jobs). ``routed`` and ``closed`` stood by their stamps (about a second
each), and both whole runs of the frozen design started at once. Some 21
minutes in, with rtl, drc, lvs and ir running in each, the kernel's
out-of-memory killer stopped the sign-off process of both runs (about 9.5 GB
each; the machine has 47 GB and no swap): 24 checks had passed in each before.
``make signoff`` was then stopped by hand in its project checks, so the attempt
gave no verdict, and its empty run folder replaced the report of ``close_8``'s
whole run at ``8db0f56`` (its verdict and figures stand in this record and in
``runs/signoff.csv``). The release run of the ECO went on alone. Two whole
sign-off runs at eight jobs do not fit in this machine's memory side by side;
``make signoff`` and ``make release`` run one after the other. In the scratch
folder, with no lock folder beside it, sign-off's lock check was not applicable.

Release runs at eight jobs
--------------------------

``make release`` in the clean checkout of ``4d1e695`` (eight jobs) went on to
the ECO after its frozen run was stopped by the out-of-memory killer::

    ECO, eco_1   SIGNOFF PASS drawknife_kf_eco: 30 checks pass; not applicable: lock (no lock folder beside
                 the scratch checkout), rebuilt, levels, faults. rtl 7 of 7 items (14,033 of 14,042 registers,
                 all 1,402 macro inputs, 0 differences in 64 random runs), record 25 of 25, frozen and goals
                 pass; 88 min, the first half beside the stopped runs

``signoff run signoff/drawknife_kf.toml -j 8 --release`` in the project's
checkout at ``1c73e2b``, alone but for the last minutes of CI's dry run::

    frozen, close_8   SIGNOFF PASS drawknife_kf: 30 checks pass (lock and record among them); not applicable:
                      frozen, rebuilt, levels, faults. rtl 7 of 7 items, the same figures as the whole run at
                      8db0f56; 35 min

Its 29 inputs have the same hashes as those of the two release runs at four
jobs that failed rtl. With the ECO's record run at six jobs, the count is: four
whole runs at eight jobs passed rtl, three at four or six jobs failed it the
same way.

One make signoff from a clean checkout, attempt 2
-------------------------------------------------

``make signoff CHECK_JOBS=6`` alone, in a clean clone of ``1c73e2b`` beside the
project's checkout (so that sign-off's lock check compares), with ``build``
linked to this build folder, from 18:27. ``routed`` and ``closed`` stood by
their stamps. The frozen design's whole run gave SIGNOFF PASS: 30 checks pass
(lock, rtl, drc, lvs, ir and record among them; rtl 7 of 7 items at 2,010 s),
and not applicable: frozen, rebuilt, levels, faults; it wrote its report at
19:05. The project's checks followed (reset X 0 twice, scan through nine chains,
hold buffers 1.85%, banned 0, the clock tree as before). The rest of the target
(the ECO standing by its stamp, its sign-off, its project checks and
``make check-eco``) had not ended at the time of writing and is not recorded
here.

Attempt 2 ended at 20:29 (2 h 2 min in all): ``make signoff: frozen sign-off 0,
checks 0; ECO build 0, sign-off 0, checks 0, ECO checks 0``, exit 0. ``eco``
stood by its stamp; the ECO's whole run gave SIGNOFF PASS with 31 checks (lock,
frozen, goals, rtl and record among them; not applicable: rebuilt, levels,
faults); the project's checks on the ECO pass (idle power 8.30%) and
``make check-eco`` passes (change share 0.047%). ``make release`` was not run
after it in this session.

Release 1.0: make signoff and make release from one clean checkout
------------------------------------------------------------------

A clean clone of ``e97694d`` beside the project's checkout (so that sign-off's
lock check compares), with ``build`` linked to this build folder, ran
``make signoff CHECK_JOBS=6`` and then, alone after it, ``make release``, from
20:57 on 2026-12-26. ``e97694d`` differs from ``1c73e2b`` (attempt 2) in
documents and run records only. This is run ``signoff_2`` (the target) and
``release_1`` (the release runs) in the run table.

``make signoff`` ran in one go in 1 h 59 min 41 s and passed: ``routed``,
``closed`` and ``eco`` stood by their stamps (their layouts are ``close_8``, built
by ``make closed`` from an empty build folder, and ``eco_1``, built by
``make eco`` on it), and the summary line reads ``make signoff: frozen sign-off
0, checks 0; ECO build 0, sign-off 0, checks 0, ECO checks 0``::

    frozen, close_8   SIGNOFF PASS drawknife_kf: 30 passed; not applicable: frozen, rebuilt, levels, faults
                      (lock 2 of 2, rtl 7 of 7, record 24 of 24); setup +0.253 ns, hold +0.021 ns, 53.84 mW
    ECO, eco_1        SIGNOFF PASS drawknife_kf_eco: 31 passed; not applicable: rebuilt, levels, faults
                      (lock, frozen 5 of 5, goals, rtl, record 25 of 25); setup +0.124 ns, hold +0.051 ns,
                      55.06 mW, eco_change_pct 0.0469

The project's checks gave the same figures as before on both layouts: reset X
0 of 1,128 samples (RTL and routed netlist), nine chains shifted (7 x 1,722,
1 x 1,723, 133), hold buffers 1.85% on both, banned cells 0, TopMetal2 0, idle
power 8.27% (frozen) and 8.30% (ECO), SRAM clock lead 1.313 and 1.330 ns at
slow, register insertion and skew at slow 4.623 and 1.244 ns (frozen), 4.739
and 1.216 ns (ECO); ``make check-eco``: 6 added, 0 removed, 53 resized of
125,741 frozen cells (0.047%).

``make release`` followed in 1 h 19 min 17 s, both runs at eight jobs, and
passed (``make release: frozen design 0, ECO 0``)::

    frozen, close_8   SIGNOFF PASS drawknife_kf: 30 passed; not applicable: frozen, rebuilt, levels, faults
                      (--release; lock 2 of 2, rtl 7 of 7 at 1,964 s, drc, lvs, goals 4 of 4, record 24 of 24)
    ECO, eco_1        SIGNOFF PASS drawknife_kf_eco: 31 passed; not applicable: rebuilt, levels, faults
                      (--release; lock 1 of 1, frozen 5 of 5, rtl 7 of 7 at 2,322 s, goals 5 of 5, record 25 of 25)

The figures of both release reports equal those of the whole runs above to the
last digit given; ``doc/signoff_tables.rst`` was generated again from them
(only its source labels changed). With these four, ten whole runs at eight
jobs on these layouts passed sign-off's rtl check, and three at four or six
jobs failed it. Release 1.0 is declared at ``e97694d``.

After the release runs, the same checkout built the hand-off views of both
layouts (``make views-clean views`` and the same with ``VIEWS_VARIANT=eco``)
from sign-off's parasitics of this ``make signoff``: every file of the list
in ``flow/views.mk`` was written for each (9 min 28 s for ``close_8``, 9 min
14 s for ``eco_1``, at four threads). ``roi_valid``'s clock-to-output at the
smallest load is 5.234, 3.201 and 2.072 ns at slow, typical and fast for
``close_8`` (as in the first build of its views) and 5.418, 3.307 and 2.132 ns
for ``eco_1``. ``runs/release_1.txt`` holds the verdict lines of both release
runs.
