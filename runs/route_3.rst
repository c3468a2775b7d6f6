Third pass: unit clock gates, the frozen RTL
============================================

Run ``route_3``: the whole flow from synthesis with the unit clock gates that
``close_1``'s idle power called for (``make routed FLOW_CORES=7``), then a whole
``signoff run`` (eight threads, ``--record``) and ``make check-project`` on the
routed database, before post-route repair.

The RTL change
--------------

Idle power on ``close_1`` was 27.19% of full load against 15%. Every clock gate
sat directly on ``clk``, so in idle the tree that feeds 407 bank gates and 631
ungated registers kept switching. Each unit (seed stage, hit buffer, each
search lane, ROI generator, update engine, register core) now has one unit gate
above its bank gates and its other registers, enabled by a busy flag loaded a
cycle ahead and by the few registered inputs that start work. In a synthesis
of the new RTL the free-running ``clk`` net has 55 sinks instead of 1,038. The
bench passes with the same figures (82.08 cycles a seed), and the specification
(Clocks, test and power) lists the enables and the registers left on the root
clock. A comparison of the old and new RTL side by side under the bench, at
every edge of both clocks, found one missing term (``flush_request`` in the
hit buffer's busy flag) before this run; that harness is not part of the
repository.

What the tools said
-------------------

::

    SRAM clock gates taken off the tree: 9
    [INFO CTS-0011]  Clock net "clk" for macros has 19 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 27 sinks.
    [INFO CTS-0036]  inserted 436 delay buffers
    [INFO RSZ-0032] Inserted 4671 hold buffers.     (tree stage)
    [INFO RSZ-0032] Inserted 84 hold buffers.       (global route)

Global route had no overflow (Metal2 57%, Metal3 56%), detailed route went from
29,499 markers to 0 in six passes (54 minutes), and two rounds of antenna repair
rerouted to 0. Utilization is 54% at the floorplan and 60% after routing.

Sign-off
--------

::

    FAIL  slack        setup/func/slow_1p08V_125C: -0.3 ns, u_update_engine.turn[0]$_DFF_PN0_/Q to u_update_engine.g_context[4].g_group[15].u_gate.u_cell/GATE; 23 of 28623 endpoints miss, by 2.248 ns in all
                       hold/func/fast_1p32V_m40C: -0.07419 ns, u_hit_buffer.g_layer[1].g_bank[0].write_here$_DFF_PN0_/Q to u_hit_buffer.g_layer[1].g_bank[0].u_sram.read_pending$_DFF_P_/D; 11 of 28607 endpoints miss
    FAIL  electrical   slew/func/slow_1p08V_125C: 1 pins over; u_hit_buffer.g_layer[1].g_bank[0].u_sram.u_macro/A_DIN[16] 0.6063 ns (at most 0.5952)
                       fanout/func/slow_1p08V_125C: 1 pins over; clkbuf_0_u_roi_gen.half_clk/X 16 (at most 8)
    FAIL  clocks       port_skew/func/slow_1p08V_125C/clk: 0.59118 ns (at most 0.5), u_seed_stage.port_valid$_DFF_PN0_/CLK at 5.358, mean 4.766; 66 of 507 port registers over
                       slew/func/typ_1p20V_25C: 222.22 ps (at most 150), u_update_engine.fetch_word[2]$_DFF_P_/CLK; 20 of 13910 pins over

The other checks of the run are listed in the README. The project's checks::

    CHECK reset_x_unknown 0 0 PASS (1128 samples)
    CHECK reset_x_unknown 0 0 PASS (1128 samples)
    CHECK scan_shift_bad_chains 0 0 PASS (lengths 1722 1722 1722 1722 1722 1722 1722 1723 133)
    CHECK hold_buffer_area_pct 2.30 8.0 PASS
    CHECK banned_cells 0 0 PASS
    CHECK sram_early_skew_slow_ns 1.944 1.0 PASS (parasitics extracted)
    CHECK sram_early_skew_fast_ns 0.845 - PASS (parasitics extracted)
    CHECK tm2_spacing_violations 0 0 PASS
      load: standard cells 58.259 mW (sequential 21.346, combinational 15.142, clock 21.771)
      idle: standard cells 5.088 mW (sequential 0.957, combinational 0.375, clock 3.756)
    CHECK idle_power_pct 8.73 15 PASS (typical corner, standard cells)

Against ``close_1``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``close_1`` (repaired)
     - ``route_3`` (not repaired)
   * - Idle power against load
     - 27.19%
     - 8.73%
   * - Register insertion delay, slow
     - 4.665 ns
     - 5.736 ns
   * - Register skew, slow
     - 1.001 ns
     - 1.223 ns
   * - SRAM lead, slow and fast
     - 1.159 and 0.569 ns
     - 1.944 and 0.845 ns
   * - Hold buffers
     - 1.31% of cell area
     - 2.30%
   * - Port skew
     - passes
     - 0.591 ns, 66 registers

Diagnosis
---------

* Setup: the engine's bank-gate enables now come from the turn counter into
  gates that hang under the engine's unit gate, and those gates are clocked
  early against their deep subtrees. The post-route repair mends this on
  sign-off's parasitics (+0.293 ns in its own report after resizing); its
  result is not yet judged by sign-off.
* Hold: 11 endpoints at the SRAM read flags, for the repair.
* Clock tree: the tree builder balances the gated branches with 436 buffers
  and leaves one buffer with 16 sinks, 20 engine clock pins at 222 ps at
  typical, and the seed and hit port banks 0.59 ns late against the mean. These
  need their own steps after the tree, since the post-route repair leaves clock
  nets alone.

Post-route repair and whole sign-off (close_3)
----------------------------------------------

Run ``close_3``: ``flow/eco_repair.tcl`` at commit ``bf29999`` (the form that
``make layout`` runs) on the routed database of ``route_3``, timed on sign-off's
extraction of it, with six threads, then a whole ``signoff run``
(``--record``). The steps are those of ``make closed``, run by hand with the
thread counts given here; detailed routing depends on the thread count, so a
rebuild at other counts gives a slightly different layout::

    worst slack max -0.300
    worst slack min -0.074
    [INFO RSZ-0051] Resized 29 instances: 29 up, 0 up match, 0 down, 0 VT     (extracted wires)
    worst slack max 0.293
    worst slack min 0.051
    [INFO RSZ-0038] Inserted 170 buffers in 168 nets.                         (placement estimate)
    [INFO RSZ-0051] Resized 15 instances: 15 up, 0 up match, 0 down, 0 VT
    post-route repair: 1174 nets touched

Detailed routing of the touched nets reached 0 markers, and three rounds of
antenna repair left 0 violations. Sign-off ends in SIGNOFF OPEN: 26 checks pass
(DRC, LVS, IR, rtl and gatesim among them), and slack, electrical and clocks
fail only on rows of ``signoff/pending``::

    OPEN  slack        setup/func/slow_1p08V_125C: -0.01227 ns, u_update_engine.straight_select[12]$_DFF_PN0_/Q to u_update_engine.g_column[3].u_column.operand_b[5]$_DFF_P_/D; 1 of 28623 endpoints miss
                       hold/func/fast_1p32V_m40C: -0.005403 ns, u_hit_buffer.g_layer[1].g_bank[0].write_here$_DFF_PN0_/Q to u_hit_buffer.g_layer[1].g_bank[0].u_sram.read_pending$_DFF_P_/D; 1 of 28607 endpoints miss
    OPEN  electrical   slew: u_hit_buffer.g_layer[1].g_bank[0].u_sram.u_macro/A_DIN[16] 0.6062 ns (at most 0.5952); fanout: clkbuf_0_u_roi_gen.half_clk/X 16 (at most 8)
    OPEN  clocks       port_skew/func/slow_1p08V_125C/clk: 0.59722 ns (at most 0.5); 66 of 507 port registers over
                       slew/func/typ_1p20V_25C: 230.36 ps (at most 150), u_hit_buffer.g_layer[0].g_bank[1].u_sram.read_pending$_DFF_P_/CLK; 16 of 13910 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_3``
     - ``close_3``
   * - Setup, ``func``, slow
     - -0.300 ns, 23 endpoints
     - -0.012 ns, 1 endpoint
   * - Hold, fast
     - -0.074 ns, 11 endpoints
     - -0.005 ns, 1 endpoint
   * - Clock pins over 150 ps at typical
     - 20
     - 16
   * - Port skew
     - 0.591 ns
     - 0.597 ns

The repair leaves clock nets alone, so the clock misses stay. The SRAM data pin
over slew lies on a net whose placement estimate is below the 40% margin.

The project's checks on ``close_3`` all pass: idle power 8.71% (5.086 against
58.356 mW), hold buffers 2.33% of cell area, SRAM lead 1.971 ns at slow and
0.854 ns at fast, register skew 1.239 ns at slow and 0.566 ns at fast
(insertion 5.758 and 2.395 ns), scan shift through all nine chains, reset X on
the RTL and the routed netlist, no banned cell, no TopMetal2.

Clock-net splits in the repair (close_4, failed)
------------------------------------------------

A trial step in the post-route repair split each clock net with more than eight
loads, or with register clock pins over 0.19 ns at slow, by a copy of its driver
beside the far half of the loads. On the routed database of ``route_3`` it split
six nets, among them the 16-sink buffer and the branches of the SRAM
read-pending flags::

    clock split: clknet_0_u_roi_gen.half_clk, 16 loads, worst slew 0.000 ns, 8 moved to clkbuf_0_u_roi_gen.half_clk_split
    clock split: clknet_2_3_1_clk_regs, 11 loads, worst slew 0.341 ns, 6 moved to clkbuf_2_3_1_clk_regs_split
    clock split: 6 of 5358 clock nets split

The run then stopped after detailed routing with "the repaired design has
unrouted nets": the new nets were made before the incremental global route
began, so they got no guides. The step is not in the flow. It belongs after
the tree (``flow/post_cts.tcl``), where the router sees the new nets from the
start.
