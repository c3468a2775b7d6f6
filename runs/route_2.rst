Second pass: early SRAM clocks, registered context holdings
===========================================================

Run ``route_2``: the whole flow from synthesis at commit ``e32a428`` (eight
threads), with the two fixes that ``route_1`` called for:

* the engine's context holdings go to the hit buffer straight from the context
  registers, and the seed in the load register reaches the bank rules by its
  own tag (``rtl/kf_update_engine.sv``, ``rtl/kf_hit_buffer.sv``);
* the planned early SRAM clocks: ``flow/pre_cts.tcl`` takes the nine SRAM clock
  gates off the clock net before the tree is built, and ``flow/sram_clock.tcl``
  drives them from the clock port through a root buffer, two repeaters, a trunk
  and one buffer for each SRAM column, with each gate moved beside its
  macro's clock pin.

Slew and capacitance were repaired with 20% and 15% margin from this run on.
Sign-off ran on the routed database as it came from the flow, and its
parasitics then fed the post-route repair (``flow/eco_repair.tcl``, run
``close_1``).

What the tools said
-------------------

Clock tree::

    SRAM clock gates taken off the tree: 9
    [INFO CTS-0011]  Clock net "clk" for macros has 398 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 631 sinks.
    [INFO CTS-0036]  inserted 284 delay buffers
    SRAM clock branch: root at (2538.0, 607.3) um, 2 repeaters, trunk at (1164.5, 942.3) um, 4 column buffers, 9 gates
    clock report: clk registers 13784, latency min 3.937 mean 4.298 max 4.678 ns

The tree builder counts the 398 register-bank clock gates as macro sinks and
balances them against the 631 ungated registers with 284 buffers. At the
tree stage hold repair kept two buffers, and at global route twelve more.

Global route, no overflow on any layer::

    Metal2          344993        194201           56.29%             0 /  0 /  0
    Metal3          587526        327695           55.78%             0 /  0 /  0
    Metal4          851575        196917           23.12%             0 /  0 /  0
    Metal5          932574        164913           17.68%             0 /  0 /  0

Detailed route went from 29,991 markers after its first pass to 0 after the
fifth (52 minutes), and one round of antenna repair (73 diodes) rerouted to 0.

Sign-off on the routed database
-------------------------------

``signoff run`` on a kept copy of the database (stopped before the DRC decks
ended, once ``close_1`` was ready)::

    FAIL  slack        36 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.16975 ns, u_update_engine.plain_select[0]$_DFF_PN0_/Q to u_update_engine.g_column[3].u_column.operand_a[3]$_DFF_P_/D; 4 of 28637 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.014061 ns, u_hit_buffer.g_occupancy[0].counts[805]$_SDFFCE_PN0P_/Q to u_hit_selector.g_lane[0].u_lane.read_slot[1]$_DFFE_PN0P_/SCD; 3 of 28614 endpoints miss
    FAIL  electrical   slew 4 pins over (SRAM A_ADDR and A_DIN, worst 0.667 ns against 0.595), capacitance 3 pins over
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed

Against ``route_1``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_1``
     - ``route_2``
   * - Setup, ``func``, slow
     - -0.820 ns, 4 endpoints
     - -0.170 ns, 4 endpoints
   * - Hold, worst
     - -0.084 ns at fast, 27 endpoints
     - -0.014 ns at fast, 3 endpoints
   * - Hold buffers
     - 4,464 (1.78% of cell area)
     - 14 from the flow
   * - SRAM clock lead over the driving registers, slow
     - -0.867 ns
     - 1.238 ns (placement estimate)
   * - Port skew
     - 0.507 ns, 38 registers over
     - passes
   * - Slew and capacitance misses
     - 12 and 3 pins
     - 4 and 3 pins

The new setup misses run from the engine's select register through the
operand multiplexers that fan each covariance entry out to all four columns,
a path that the requirements name as a known risk. They and the electrical
misses are left to the post-route repair.
