First pass through the clock tree and global route
==================================================

Run ``route_1``: the placed database of ``place_3`` taken on with the flow as
it stands (``make layout``, six threads): the stock clock tree, the post-tree
SDC and timing repair of ``flow/post_cts.tcl``, global route with the layer
adjustments of ``flow/fastroute.tcl``, antenna repair and detailed route. The
planned early SRAM clocks are not built yet, so this run shows what the stock
tree does to the SRAM inputs.

What the tools said
-------------------

Clock tree and hold repair::

    [INFO CTS-0011]  Clock net "clk" for macros has 407 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 632 sinks.
    [INFO RSZ-0046] Found 1740 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -1.040 | -69.328 | u_geometry_ram.u_macro/A_DIN[1]
    [INFO RSZ-0032] Inserted 4241 hold buffers.

Global route, no overflow on any layer::

    Metal2          344993        193930           56.21%             0 /  0 /  0
    Metal3          587526        322573           54.90%             0 /  0 /  0
    Metal4          851575        197807           23.23%             0 /  0 /  0
    Metal5          932574        163237           17.50%             0 /  0 /  0
    [INFO GRT-0012] Found 218 antenna violations.
    [INFO GRT-0012] Found 0 antenna violations.

Setup repair on the global-route parasitics ended at +0.004 ns (the flow's own
estimate, not sign-off), after 223 more hold buffers. Detailed routing went from
29,156 markers after its first pass to 0 in 32 minutes, and two rounds of
antenna repair and rerouting also ended at 0.

Sign-off timing on the routed database
--------------------------------------

``signoff run --only timing`` (parasitics extracted by sign-off, every mode and
corner, 8 minutes)::

    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   11 of 19 items passed
            fail slew/func/slow_1p08V_125C: 12 pins over; worst u_hit_buffer.g_layer[2].g_bank[0].u_sram.u_macro/A_ADDR[5] 0.8363 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst _247316_/Y 339.5 fF (at most 300)
    PASS  corners      12 of 12 items passed
    FAIL  slack        32 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.8203 ns, u_update_engine.turn[1]$_DFF_PN0_/Q to u_hit_buffer.bank_state[3]$_DFF_PN0_/D; 4 of 28634 endpoints miss, by 1.441 ns in all
            fail hold/func/fast_1p32V_m40C: -0.084302 ns, u_hit_selector.g_lane[1].u_lane.rd_addr[6]$_DFF_P_/Q to u_hit_buffer.g_layer[3].g_bank[1].u_sram.u_macro/A_ADDR[6]; 27 of 28615 endpoints miss
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.50741 ns (at most 0.5); 38 of 507 port registers over
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed

* Setup: four endpoints, all from the engine's turn counter through the
  combinational ``ctx_busy`` into the hit buffer's bank state. The
  specification wants that signal registered at the sender, and the RTL does
  not yet do it.
* Hold: 27 SRAM address and data pins at the fast corner, up to -0.084 ns, and
  one occupancy-counter scan path at slow (-0.028 ns). The early SRAM clocks
  are the planned cure.
* Slew and capacitance: long nets into the SRAM address pins of
  ``g_layer[2].g_bank[0]`` and one overloaded driver.
* Port skew: 38 of 507 port registers lie 0.5 ns from the mean arrival, 7 ps
  over the limit.

Diagnosis
---------

The worst hold endpoints are SRAM data and address pins, up to -1.04 ns at the
geometry RAM. The stock tree treats each SRAM's clock gate as one more sink and
balances it with the registers, so the macro's clock arrives with the
registers' and its 0.9 to 1.0 ns input hold is met only by buffers. This is the
case that the design review (DR-3) foresaw. The fix is the planned tree: the
SRAM clock gates on the first level, at least 1.0 ns early at the slow corner,
which also gives the read paths that time back.

Not checked
-----------

Only the timing group of sign-off ran. DRC, LVS, IR, power, gate-level
simulation, equivalence and the project's own checks have not run on this
layout, and no GDS was streamed from it before the landing.
