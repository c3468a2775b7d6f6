Kit-update ECO on close_11 (eco_4, build b14)
==============================================

Run ``eco_4`` is ``make eco`` of build b14 on ``close_11`` (``runs/close_11.rst``), on a checkout of ``f16b23a``
with ``close_11`` standing by its stage stamps: the kit update of ``eco/kit_update.py`` (Metal1 to Metal5
capacitance times 1.1, five cells banned) and the repair loop of ``flow/close_loop.sh``, as for ``eco_2`` and
``eco_3``. The ECO took 3 h 23 min with its final report and GDS (three rounds, eight threads; the frozen layout's
hand-off views and IR runs shared the machine in its last 10 minutes).

The repair loop
---------------

.. list-table:: eco_4 by round, sign-off's extraction with the updated kit, slow corner unless given
   :header-rows: 1

   * - Timing
     - Setup, hold at fast (ns)
     - Data pins over 0.5 ns
     - Repair in the round that followed
   * - ``timing_0`` (``close_11`` unchanged)
     - +0.390, +0.048
     - 2 (0.501 ns, an engine group-gate enable and its driver)
     - 21 clock-pin buffers, 5 skew-balance buffers, 3 cells resized for setup, 4 hold buffers, limit repair with
       its 10% margin on 237 pins
   * - ``timing_1``
     - +0.380, +0.009
     - 2 (0.543 ns, another group-gate enable and its driver)
     - 6 skew-balance buffers, 33 hold buffers, limit repair on 13 pins
   * - ``timing_2``
     - +0.248, +0.031
     - 8 (0.518 ns, the loads of one drive-1 buffer)
     - 3 skew-balance buffers, 1 cell resized for setup, 36 hold buffers, limit repair on 6 pins
   * - ``timing_3``
     - +0.414, +0.050
     - 0 (worst 0.470 ns)
     - none: slack, electrical and clocks met

Each round's new violations lay on nets that the round before had not changed. The nor2 that drives
``g_context[7].g_group[33]``'s gate enable kept its one load, but its net grew from 26.3 to 35.0 fF between
``timing_0`` and ``timing_1``; the drive-1 buffer of ``timing_2`` kept its seven loads, and its net grew from 37.1
to 57.0 fF between ``timing_1`` and ``timing_2`` (both read from sign-off's slow SPEF). Neither net's connections
changed, so the growth is in their routing after the round's new cells were legalized and the router ran again.
The limit repair's 10% margin on the previous extraction does not cover such a change. The loop took the three
rounds that ``CLOSE_ROUNDS`` allows and met every check in the third.

Sign-off and checks
-------------------

The ECO's whole sign-off (``make eco-signoff SIGNOFF_FLAGS=--record``, that is ``signoff run
signoff/drawknife_kf_eco.toml -j 8 ... --record``) ran twice on checkouts of ``f16b23a`` with ``eco_4`` standing by
its stamps: first straight after the ECO (45 min, with the hand-off views and IR runs beside it), and again in a new
checkout, since the first checkout was gone before its ``runs/signoff.csv`` was committed (46 min 25 s, alone). Both
gave::

    SIGNOFF PASS drawknife_kf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with the same check lines and, where both were read, the same figures (setup, hold, power, IR). The second wrote the
ECO's figures to ``runs/signoff.csv``. Ports, logic, pins, pin order and outline are unchanged against the frozen
design. Setup is +0.414 ns at slow (+2.002 typical, +2.897 fast), hold +0.050 ns at fast (+0.090 typical, +0.111
slow), workload power 53.6 mW at typical, static IR drop 0.250% on ``VSS`` (3.00 mV) and 0.233% on ``VDD`` (2.79 mV),
the worst data pin 0.470 ns at slow, the worst clock pin 113.7 ps at typical, the port registers within 0.218 ns of
the mean at slow (``seed_ready``; 0.127 typical, 0.114 fast).

``make check-eco`` passes: no banned cell, and ``eco_change_pct`` 0.212 against 8.0 (210 cells added, 71 resized,
none removed, of 132,329). The project's checks on the ECO (``make -k check-project`` on the ECO's results and
extraction, with the skew reported: ``CHECK_SKEW_LIMIT=-``) all pass (23 min 37 s):

.. list-table:: ECO figures by the project's checks, sign-off's extraction with the updated kit
   :header-rows: 1

   * - Figure
     - ``eco_4``
     - ``close_11``
   * - Register skew at slow (typical, fast), ns
     - 0.519 (0.324, 0.248)
     - 0.525 (0.331, 0.242)
   * - Register insertion at slow, ns
     - 4.196 to 4.714
     - 3.984 to 4.508
   * - Port registers and reset synchronizers from the mean, slow (typical, fast), ns
     - 0.229 (0.133, 0.120)
     - 0.260 (0.194, 0.150)
   * - Worst tree net slew at slow, ns
     - 0.255
     - 0.236
   * - SRAM lead at slow, ns
     - 2.041
     - 1.899
   * - Clock network and standard cells at the workload, typical, mW
     - 15.174, 54.208
     - 14.627, 52.810
   * - Idle against workload, standard cells
     - 9.41% (5.099 mW)
     - 9.29% (4.908 mW)
   * - Hold buffers, share of cell area
     - 1.53% (4,135)
     - 1.51% (4,062)

Scan shift passes through all nine chains (eight of 1,722 or 1,723 flops on ``clk``, one of 133 on ``reg_clk``), no
control output is unknown after reset in the RTL or the routed netlist (0 of 1,128), no banned cell is placed, and no
TopMetal2 is drawn. The kit update and the three rounds moved the whole ``clk`` tree later (mean 4.244 to 4.415 ns at
slow) with its skew nearly unchanged; the clock network takes 3.7% more power, 15.174 mW, still under the 15.38 mW of the
specification's Clock tree, and the standard cells' 54.208 mW stay under ``close_8``'s 54.493 mW.

Power and IR at slow and fast (``signoff run signoff/drawknife_kf_eco_ir_slow.toml`` and ``..._fast.toml`` with
``--only power,ir``, four jobs each, 14 min 20 s and 14 min 44 s): 45.4 mW and 64.4 mW, worst rail 0.253% (2.74 mV)
at slow and 0.249% (3.29 mV) at fast, both ``VSS``. Hand-off views (``make views VIEWS_VARIANT=eco``): 6 min 22 s.
