Fifth pass: the repair judged on the extraction alone
=====================================================

Run ``close_6``: one round of the revised post-route repair (``flow/eco_repair.tcl``
of this pass, eight threads) on ``close_5``'s layout, started by hand as round 3
of ``close_5``'s loop, with ``close_5``'s sign-off extraction (round 2's timing) as
its input. ``make closed`` runs the same script in every round of its loop.

Why close_5's setup gap stayed open
-----------------------------------

Two probes on ``close_5``'s database (run by hand in OpenROAD, not kept):

* The repair's resizing on the extracted wires took setup from -0.122 to
  +0.311 ns in its own view with three cells up. Reading the extraction again
  after it gave +0.286 ns: the resizer drops a changed net's extracted wires and
  times it without them, but here that cost only 25 ps. The repair now reads the
  extraction again after each resizing pass and judges on that figure.
* The three failing paths of ``close_5`` run through ``fanout50608`` and
  ``fanout50792``, drive-2 buffers that do not exist in ``route_5``: the repair's
  second phase made them, buffering for fanout on the placement estimate. On the
  extracted wires they drive 134 and 304 fF with 0.36 and 0.78 ns of slew. That
  phase ran every round although the extraction showed no slew, capacitance or
  fanout miss (sign-off's electrical check passed on ``close_5``). It now runs
  only when a miss is left on the extraction after driver upsizing, and it no
  longer repairs setup: setup is repaired on the extraction alone.

Clock-pin slew
--------------

Sign-off found 18 register clock pins over 150 ps at typical (236.7 ps at
worst). Sign-off's extraction of ``close_5`` shows where: four nets at the second
level of the register tree (``clknet_2_*_0_clk_regs``, drive-8 buffers) also
drive the lone registers that the tree builder hung high in the tree, the busy,
ready and port flags, the SRAM read-pending flags and the turn counter, with up
to 0.37 pF of wire; one of them carries six antenna diodes. At slow, 32 register
clock pins are over the tree budget's 0.19 ns, against 13,910 registers in all.
The repair now gives each register clock pin over ``CLOCK_SLEW_TARGET`` at slow on
the extracted wires a drive-4 buffer beside it (pins of one net within 40 um
share one): 29 buffers on ``close_5``.

Tries
-----

#. First try: the incremental global-route window opened after the edits, as
   before. A buffer's placement given to ``insert_buffer`` must be named by the
   returned object, not the name asked for, which the resizer makes unique (two
   early stops on that). Routing converged, but nets were left without wires and
   the script stopped before writing the database.
#. Second try: the window opened before the first edit. The detailed router
   stood at 3,469 markers after three passes and was stopped, wrongly: the third
   try shows the same count at its third pass (3,476) and 20 and then 0 after
   the next two.
#. Third try: the window late again, and nets left without wires reconnected
   inside a second window. 27 nets (12 of the hold buffers' and 15 of the clock-pin buffers'
   new nets) stayed without wires: the global router's incremental
   mode knows no net made before its window opened. The database was written as
   ``6_1_unrouted.odb``.
#. The repair now opens the window before the first edit, and gives a layout
   with nets left unrouted a full global route and another detailed route
   (``flow/eco_route_finish.tcl``). ``close_6`` is the third try's database
   finished that way by ``flow/eco_resume.tcl``.

Result
------

The repair round of the fourth try (log of ``6_0_repair_3``)::

    start      setup -0.122 ns, hold +0.047 ns (repair's timer on close_5's extraction)
    clock pins 29 drive-4 buffers for 32 register clock pins over 0.19 ns at slow
    setup      5 cells up; +0.286 ns on the extraction read again
    hold       25 hold buffers
    limits     no pin over its slew or capacitance limit; no buffering on the estimate
    routing    251 nets touched; 4,026 / 3,477 / 3,476 / 20 / 0 markers; antenna repair
    resume     27 nets without wires: full global route, detailed route 2,292 / 2,289 / 2,288 / 5 / 0

Whole ``signoff run`` of ``close_6`` (configuration at ``2877997``, ``--record``,
seven jobs, beside the ECO trial and a fourth repair round)::

    setup      met in every mode and corner, +0.274 ns at slow
    hold       -0.020 ns at fast on 7 endpoints (SRAM read-pending flags), both modes
    clocks     clock-pin slew passes; port registers: seed_ready 0.642 ns from the mean at slow
    electrical slew, capacitance and fanout pass
    SIGNOFF FAIL: 27 checks pass (DRC main deck, LVS, IR 0.17% / 2.08 mV, power 53.9 mW,
               gatesim, equiv, rtl, mutants, coverage, goals); slack and clocks fail

The project's checks on ``close_6`` (sign-off's extraction of it)::

    reset X (routed netlist)   0 of 1,128 samples unknown        PASS
    scan shift                 9 chains, 8 x 1,722 or 1,723 and 133 PASS
    hold buffers               1.81% of cell area                PASS
    banned cells               0                                 PASS
    TopMetal2 spacing          0                                 PASS
    clock tree, slow           insertion 4.611, skew 1.211, SRAM lead 1.315 ns
    clock tree, typical        insertion 2.844, skew 0.738, SRAM lead 0.828 ns
    clock tree, fast           insertion 1.887, skew 0.537, SRAM lead 0.552 ns
    idle power                 8.21% of full load (typical, standard cells) PASS

What the clock-pin buffers cost
-------------------------------

A drive-4 buffer at the end of a wire with 0.37 ns of slew at slow takes about
0.29 ns: ``seed_ready``'s clock went from 4.095 to 4.381 ns at slow, out of the
port window (mean 3.739 ns), register insertion grew from 4.366 to 4.611 ns and
skew from 0.965 to 1.211 ns. The same buffers delayed the SRAM read-pending
flags' capture edge, and hold repair in the same round timed the buffers' new
nets without wires and missed it by up to 0.020 ns at fast. The next fix puts
the buffer at the driving end of the long wire, where its input edge is sharp,
so that it drives the wire alone; a fourth round on ``close_6``'s extraction
(``6_0_repair_4``) was started to mend the hold misses.

Run close_7: a fourth round on close_6
--------------------------------------

The same script (``2877997``'s repair, incremental window before the first
edit) as round 4 of the loop, on ``close_6`` with ``close_6``'s whole-sign-off
extraction. No net was left without wires, which shows the early window
routing clean::

    start      setup +0.274 ns, hold -0.020 ns (repair's timer on the extraction)
    clock pins none over 0.19 ns at slow
    setup      1 cell up; +0.286 ns
    hold       30 hold buffers; +0.050 ns in the repair's view, -0.001 ns once the extraction was read again
    routing    140 nets touched; 2,508 / 2,417 / 2,402 / 5 / 0 markers; no antenna violation

Sign-off, ``--only parasitics,slack,electrical,clocks``::

    setup      met in every mode and corner, +0.285 ns at slow
    hold       met in every mode and corner, +0.030 ns at fast (+0.116 slow, +0.080 typical)
    electrical slew, capacitance and fanout pass
    clocks     clock-pin slew passes; port registers: seed_ready 0.642 ns from the mean at slow (pending)

The project's checks on ``close_7``'s repaired database with that extraction::

    reset X (routed netlist)   0 of 1,128 samples unknown        PASS
    scan shift                 9 chains, 8 x 1,722 or 1,723 and 133 PASS
    hold buffers               1.83% of cell area                PASS
    banned cells               0                                 PASS
    clock tree, slow           insertion 4.613, skew 1.212, SRAM lead 1.301 ns
    clock tree, typical        insertion 2.845, skew 0.739, SRAM lead 0.822 ns
    clock tree, fast           insertion 1.888, skew 0.537, SRAM lead 0.552 ns
    idle power                 8.21% of full load (typical, standard cells) PASS
    TopMetal2 spacing          0 (final GDS)                     PASS

Whole ``signoff run`` of ``close_7`` (configuration at ``20eda41``, ``--record``,
twelve jobs)::

    SIGNOFF OPEN: 28 checks pass (slack, electrical, DRC main deck, LVS, IR 0.17% / 2.08 mV, power 53.9 mW,
                  gatesim, equiv, rtl, mutants, coverage, goals and the rest); clocks open on the pending
                  port-skew row (seed_ready 0.642 ns from the mean at slow)

ECO trial on close_5
--------------------

``make eco ECO_FROZEN=<copy of close_5> ECO_ROUNDS=1`` with this pass's repair,
to try the ECO's whole path before the frozen layout is final. Not the ECO of
record: its start is not the final frozen layout.

    round 0    under the updated rules: setup -0.589 ns on 30 endpoints (the turn counter's decode into the
               bank-gate enables), 18 SRAM data pins over their slew limit at slow (0.645 ns against 0.595)
    repair     29 clock-pin buffers, setup +0.152 ns after resizing, drivers of the SRAM data pins up a step,
               no buffering on the estimate, 398 nets touched
    round 1    setup +0.186 ns; hold -0.032 ns at fast on 9 endpoints (SRAM read-pending flags again);
               one SRAM data pin at 0.5999 ns against 0.5952
    frozen     ports, logic, pins, pin order and outline kept (sign-off's frozen and placement checks pass)
    changes    48 cells added, 0 removed, 57 resized of 125,818: 0.083% (scripts/check_eco_share.py, PASS)
    banned     0 (scripts/check_banned_cells.tcl)

A second round would meet what the second frozen round met; the loop was given
one round to fit the session.
