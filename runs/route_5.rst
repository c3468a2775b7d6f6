Fourth pass: the clock tree rebuilt to a budget
===============================================

Run ``route_5``: the frozen RTL (``68080fe``) from the tree stage to GDS with
the tree of commit ``10eca2d`` and ``1690221``'s post-tree steps, on the placed
database of this session's rebuild of ``route_3``'s flow (``make place`` at
``8ee5e6a``, seven threads; the later stages of that rebuild, run to GDS
alongside, gave ``route_3``'s sign-off figures to the last digit: -0.300 ns
setup on 23 endpoints, -0.074 ns hold on 11). Eight threads from the tree
stage on (``make flow-do-cts flow-do-route flow-do-finish``).

What changed
------------

``close_3`` left three clock rows open (a buffer with 16 sinks, 16 register
clock pins over 150 ps at typical, the port banks 0.597 ns from the mean), and
an insertion of 5.76 ns at slow. Reading the tree of the rebuild showed where
the time went:

* The tree builder buffered every 100 um. A drive-8 chain on the clock wire
  costs 1.18 ns/mm at that spacing and 0.47 ns/mm at 400 um (see the
  specification, Clock tree).
* Below the engine's unit gate, the deepest branch, the earliest register is
  reached through 11 buffers and two gates. Every other branch is delayed to
  match with chains of ``delaybuf_*`` buffers (323 of them), and those chains
  overshoot: the 27 registers on the root clock sat behind 29 delay buffers and
  arrived 0.5 ns after the mean, the seed port bank behind 20.
* 20 subtree roots were left with 16 or 32 sinks.

The tree stage now buffers every 400 um, splits every tree net over eight sinks
(``flow/clock_repair.tcl``), connects each branch that hangs from a delay chain
and arrives more than 0.1 ns after the mean higher up its chain
(``flow/clock_balance.tcl``), and sizes up leaf buffers whose sinks see more
than 0.19 ns at slow.

Clock tree trials
-----------------

Before the run, each idea was judged at the tree stage: the tree built on the
placed database with the flow's pre-tree step and the SRAM branch, timed by
``scripts/check_clock_tree.tcl`` on wires estimated from placement, before any
timing repair. The harness that ran them is not kept.

.. list-table:: Register clock arrival at slow, estimated wires (ns)
   :header-rows: 1

   * - Trial
     - Change
     - Earliest
     - Latest
     - Skew
     - Port registers from the mean
     - Worst net fanout
     - SRAM lead
   * - stock
     - ``route_3``'s tree, buffers every 100 um
     - 4.811
     - 5.865
     - 1.054
     - 0.540
     - 16
     - 2.142
   * - t1
     - buffers every 400 um
     - 3.663
     - 4.781
     - 1.119
     - 0.497
     - 32
     - 1.298
   * - t2
     - t1 with ``-balance_levels``
     - 3.663
     - 4.781
     - 1.119
     - 0.497
     - 32
     - 1.298
   * - t3
     - t1, each clock gate moved to the centre of its loads before the tree
     - 3.663
     - 4.781
     - 1.119
     - 0.497
     - 32
     - 1.298
   * - t4
     - t1, gates moved beside their subtrees, fanout split, slew sizing
     - 3.663
     - 4.781
     - 1.118
     - 0.623
     - 8
     - 1.369
   * - t5
     - t4 with a drive-8 buffer after each gate whose sinks lie over 60 um away
     - 3.385
     - 4.792
     - 1.407
     - 0.722
     - 8
     - 1.014
   * - t6
     - t1, fanout split, branches moved up chains of single-load buffers
     - 3.663
     - 4.806
     - 1.143
     - not run
     - 8
     - not run
   * - t7
     - t1, fanout split, any branch (leaf buffers too) moved up past any buffer
     - 3.663
     - 5.086
     - 1.423
     - not run
     - 8
     - not run
   * - t8
     - t1, fanout split, branches moved up their delay-buffer chains
     - 3.663
     - 4.545
     - 0.882
     - 0.347
     - 8
     - 1.474

``-balance_levels`` changed nothing, and the placer already had each gate at
the centre of its loads (t3). Moving or buffering the weak gates (t4, t5) made
some branches faster that the tree builder had balanced, so skew grew. Moving
leaf buffers (t7) loaded their new parents and made the tree slower. Only the
delay chains themselves can be shortened without that cost (t8), which is what
the flow now does. Run ``route_4`` started from t1's settings with the fanout
split and slew sizing and was stopped in global routing once t8 was known.

What the tools said
-------------------

::

    [INFO CTS-0036]  inserted 323 delay buffers
    clock repair: 27 buffers copied, nets over 8 sinks: 0
    clock balance: 14 branches moved up their delay chains, 19 delay buffers removed
    clock balance: 4 branches moved up their delay chains, 4 delay buffers removed
    clock repair: 4 clock buffers made stronger for slew
    [INFO RSZ-0032] Inserted 3033 hold buffers.      (tree stage; 4671 on route_3)
    [INFO RSZ-0032] Inserted 33 hold buffers.        (global route)

Global route had no overflow (Metal2 56.8%, Metal3 55.8%). Detailed routing
went from 16,968 markers to 0 in five passes, then two rounds of antenna repair
(4 nets, then 0). The stage took 2 h 20 min beside another routing run.

The tree on sign-off's extraction
---------------------------------

``scripts/check_clock_tree.tcl`` on the routed database with sign-off's
extraction of it (round 0 of the post-route repair below):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``close_3`` (slow / fast)
     - ``route_5`` (slow / typical / fast)
   * - Register insertion, latest
     - 5.758 / 2.395 ns
     - 4.343 / 2.669 / 1.777 ns
   * - Register skew
     - 1.239 / 0.566 ns
     - 0.966 / 0.577 / 0.432 ns
   * - Mean register arrival
     - 4.766 (slow)
     - 3.909 / 2.414 / 1.570 ns
   * - SRAM lead over the driving registers
     - 1.971 / 0.854 ns
     - 1.311 / 0.827 / 0.554 ns
   * - Port registers from the mean
     - 0.597 ns (sign-off, slow)
     - 0.379 / 0.229 / 0.185 ns
   * - Worst fanout on a tree net
     - 16
     - 7 (antenna diodes aside)
   * - Reg_clk insertion and skew, slow
     - 0.623, 0.019 ns (``close_1``)
     - 0.612, 0.013 ns

The worst slew anywhere in the tree is 0.69 ns at slow on the net from the hit
buffer's unit gate (drive 1) to the root of its subtree, 791 um away. The
registers below it see clean edges again, but the gate's placement against its
subtree's root stays a weakness of the tree (trial t5 tried a buffer there).

Post-route repair loop (close_5)
--------------------------------

Run ``close_5``: ``flow/close_loop.sh`` at ``e1e77c1`` on ``route_5`` (eight
threads), the steps of ``make closed`` run by hand because the routed results
came from a build folder copied before the flow's settings changed. Each round
is judged by sign-off's own ``--only parasitics,slack,electrical``::

    round 0   setup -0.578 ns (9 endpoints), hold -0.108 ns (30), 2 SRAM data pins over slew
    repair 1  extracted wires: 21 cells up, 23 hold buffers, 2 drivers up for slew; repair's view +0.269 / +0.050 ns
              placement estimate: 167 buffers in 162 nets, 15 cells up; 2,493 nets rerouted, 30 antenna nets mended
    round 1   setup -0.245 ns (6 endpoints), hold +0.018 ns, slew, capacitance and fanout pass
    repair 2  extracted wires: 5 cells up, 7 hold buffers; repair's view +0.308 / +0.050 ns
              placement estimate: 11 buffers in 35 nets, 2 cells up; 194 nets rerouted, 1 antenna net mended
    round 2   setup -0.122 ns (3 endpoints), hold +0.040 ns, slew, capacitance and fanout pass

The loop was stopped after round 2 to leave time for the whole sign-off in this
session. Hold, slew and capacitance now close inside the loop, and the gap
between the repair's hold figure and sign-off's is gone (+0.050 against +0.018
and +0.040 ns, both on the safe side).

The setup gap is not. Each round the repair's timer read +0.27 to +0.31 ns on
the extracted wires, and sign-off found -0.245 and then -0.122 ns on the same
few paths: the engine's turn counter (a drive-1 scan flop with 112 fF of load)
through a decode of drive-1 inverters and NOR gates with up to 1.13 ns of slew
into the bank-gate enables, which are timed against the gates' own clock, a
level above the registers. The repair's second phase, on the placement
estimate, buffers nets for fanout and slew with a 40% margin, and some of
those buffers land on this decode after the extracted-wire sizing has passed
it. The next fix is to run that phase only on nets that fail on extraction, or
to clone the turn counter's decode per context group in the RTL (a structural
change whose reason is this report).
