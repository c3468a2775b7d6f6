Kit-update ECO on close_10 (eco_3, build b13)
=============================================

Run ``eco_3`` is ``make eco`` of build b13 on ``close_10`` (``runs/close_10.rst``), with the same kit update
(``eco/kit_update.py``: Metal1 to Metal5 capacitance times 1.1, five cells banned) and the same repair loop as
``eco_2``. Like ``close_10`` it is not a layout of release 1.1.

The layout
----------

On the updated kit the unchanged ``close_10`` (the loop's ``timing_0``) met slack (setup +0.168 ns at slow, hold
+0.017 ns at fast) but had five data pins over the 0.5 ns transition limit at slow (worst an SRAM data input at
0.512 ns). One repair round touched 1,084 nets and met every check; ``close_10`` holds none of the banned cells.
The ECO took 36 min with its final report and GDS.

Sign-off and checks
-------------------

The ECO's whole sign-off (``signoff run signoff/drawknife_kf_eco.toml -j 8 ... --record`` in the b13 checkout,
18 min)::

    SIGNOFF PASS drawknife_kf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Ports, logic, pins, pin order and outline are unchanged against the frozen design. Setup is +0.340 ns at slow
(+2.250 typical, +3.090 fast), hold +0.043 ns at fast (+0.078 typical, +0.116 slow), workload power 52.12 mW at
typical, static IR drop 0.206% on ``VDD`` and 0.168% on ``VSS``, the worst data pin 0.477 ns, the worst clock pin
126.3 ps at typical, the port registers within 0.173 ns of the mean at slow.

``make check-eco`` passes (no banned cell, ``eco_change_pct`` 0.163 against 8.0: 156 cells added, 57 resized,
none removed, of 130,897). The project's checks on the ECO all pass (11 min), with its skew reported:

.. list-table:: ECO figures by the project's checks, sign-off's extraction with the updated kit
   :header-rows: 1

   * - Figure
     - ``eco_3``
     - ``eco_2``
   * - Register skew at slow (typical, fast), ns
     - 0.586 (0.378, 0.262)
     - 0.601 (0.354, 0.205)
   * - Latest register, slow, ns
     - 4.020
     - 4.716
   * - Port registers and reset synchronizers from the mean, slow (typical, fast), ns
     - 0.228 (0.136, 0.088)
     - 0.201
   * - Worst tree net slew at slow, ns
     - 0.264
     - 0.279
   * - SRAM lead at slow, ns
     - 1.257
     - 1.934
   * - Idle against workload, standard cells
     - 8.98%
     - 8.02%
   * - Hold buffers, share of cell area
     - 1.36%
     - 1.37%

The kit update moved the latest register by 0.110 ns (3.910 to 4.020 ns) and the worst tree net by 0.013 ns.
