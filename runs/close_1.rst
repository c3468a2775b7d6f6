Post-route repair and the first whole sign-off
==============================================

Run ``close_1``: ``flow/eco_repair.tcl`` as first written (commit
``77cab2d``) on the routed database of ``route_2``, timed on sign-off's
extraction of that database, then the flow's final report and GDS. The whole
``signoff run`` (every check, extra DRC rules included, ten threads,
``--record``) ran on the result, followed by ``make check-project``.

What the repair did
-------------------

::

    worst slack max -0.170
    worst slack min -0.014
    [INFO RSZ-0038] Inserted 70 buffers in 104 nets.
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 28 hold buffers.
    post-route repair: 292 nets touched

Detailed routing of the touched nets went from 7,666 markers to 0 in five
passes, and one round of antenna repair rerouted to 0.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on ``close_1``
   * - lock, design, bench, coverage, mutants
     - pass (coverage 99.6% lines, 98.5% branches; mutants 26 of 30 and 18
       of 20 in this draw)
   * - gatesim, size, equiv, rtl, structure, crossings
     - pass (``reg_addr[1:0]`` listed as unread by design)
   * - placement, macros, grid, routing, antenna, power, ir, lvs
     - pass; static drop 0.16% on VDD and 0.17% on VSS at the workload's power
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass; port skew within 0.5 ns
   * - slack
     - setup -0.270 ns on 2 endpoints (``func``, slow); hold met everywhere
   * - electrical
     - 28 SRAM input pins over slew at slow, worst 1.055 ns against 0.595
   * - drc
     - see below

The setup misses are the engine's select register through the operand
multiplexers into the columns. The slew misses are new: the repair timed the
nets that it had split with no wire at all, because the resizer cannot mix
extracted and estimated parasitics, so it drove long new nets to the SRAM
data pins with drive-1 buffers. Runs ``close_2`` and ``close_3`` change the
repair accordingly.

The project's checks (``make check-project`` on this layout and sign-off's
extraction):

::

    CHECK reset_x_unknown 0 0 PASS (1128 samples)
    CHECK reset_x_unknown 0 0 PASS (1128 samples)
    CHECK scan_shift_bad_chains 0 0 PASS (lengths 1723 1723 1723 1723 1723 1723 1723 1723 133)
    CHECK hold_buffer_area_pct 1.31 8.0 PASS
    CHECK banned_cells 0 0 PASS
    CHECK sram_early_skew_slow_ns 1.159 1.0 PASS (parasitics extracted)
    CHECK sram_early_skew_fast_ns 0.569 - PASS (parasitics extracted)
    CHECK tm2_spacing_violations 0 0 PASS
    CHECK idle_power_pct 27.19 15 FAIL (typical corner, standard cells)

Clock tree at both corners (``scripts/check_clock_tree.tcl``)::

      slow clk registers: 13784 clock pins, latency min 3.664 mean 4.151 max 4.665 ns
      slow reg_clk registers: 133 clock pins, latency min 0.604 mean 0.613 max 0.623 ns
      slow SRAM clock pins: latency min 1.855 mean 2.216 max 2.318 ns
      slow u_hit_buffer.g_layer[3].g_bank[1].u_sram.u_macro: 48 driving registers, early by 1.159 ns
      fast clk registers: 13784 clock pins, latency min 1.526 mean 1.723 max 1.923 ns
      fast reg_clk registers: 133 clock pins, latency min 0.240 mean 0.245 max 0.249 ns
      fast SRAM clock pins: latency min 0.735 mean 0.820 max 0.867 ns
      fast u_hit_buffer.g_layer[3].g_bank[1].u_sram.u_macro: 48 driving registers, early by 0.572 ns

Idle power
----------

Idle standard-cell power is 27.19% of full load, against 15%. On ``route_1``,
where the same check gave 27.12%, the idle power was broken down in OpenSTA:
the clock group alone is 11.5 of 16.0 mW. The tree buffers that feed the 407
register-bank clock gates and the 631 ungated registers keep switching (about
6.7 mW, most of the rest in the buffers that balance the gated branches), and
879 flops stay clocked (4.1 mW). Every clock gate of this RTL sits directly on
``clk``, whereas the specification plans a unit gate near the root above them.
The RTL change that follows (unit clock gates, run ``route_3``) is the fix.

Second and third repair
-----------------------

Run ``close_2`` (commit ``b9eea1b``) ran the repair on a fresh global route's
estimate with margins (setup 0.30 ns, hold 0.12 ns, slew 40%, capacitance
25%). ``signoff run --only timing,layout`` on it::

    FAIL  antenna      fail nets: 1 nets break an antenna rule: _169082_ on Metal3 (ratio 273.58, at most 200.00)
    FAIL  electrical   slew 1 pin over (SRAM A_DIN, 0.636 ns); capacitance 2 SRAM read-data pins over (83 fF against 64)
    FAIL  slack        setup -0.382 ns on 5 endpoints; hold met

Slew fell from 28 pins to one, but setup got worse. The worst path still runs
through a drive-1 buffer on a 224 fF fanout net, which the estimate had judged
fast enough. The repair now resizes on the extracted wires first, puts its hold
buffers in on them too, repeats antenna repair up to three times, and buffers
only for slew, capacitance and the rest of setup on the placement estimate
(the global-route estimate stopped with RSZ-0074 on ``route_3``). A third run
on ``route_2`` with the resizing step was stopped unfinished, to free memory for
``route_3``.

Not checked here
----------------

The scan shift and reset simulations ran on the routed netlist without
timing. Idle power rests on the typical corner only, as the target asks.
