Clock trunk trials for release 1.1 (tree_2)
============================================

The plan for release 1.1's tree asked for a trunk of the project's own: built by a readable script from the east
clock pin to the unit gates, with drive-8 repeaters at the derived spacing and delays matched by its topology
rather than by chains of delay buffers. The 1.1 tree keeps the tree builder's trunk (``runs/tree_1.rst``): the one
attempt there, the builder on a list of gated nets (tD1), left 394 nets over eight sinks. The three trials below
build a trunk in a script, take out the builder's delay chains, and do both.

Every trial started from the placed database of build b12 (the placement of ``close_9``) and ran the tree stage of
the 1.1 flow, timing repair included, at four threads, with the hooks and scripts in ``trials/tree_2/``
(``run_trial.sh``). Figures are at slow on wires estimated from placement, by ``scripts/check_clock_tree.tcl`` and
``trials/tree_2/report_unit_gates.tcl``. Power is at typical with the workload window's activity, measured as in
``runs/tree_1.rst``; that measurement's harness is not in the repository, as tree_1 says.

Where the insertion comes from
------------------------------

On b12's tree-stage database (the tree of ``close_9`` before routing), the unit gates and the ungated registers
get the clock as follows (``report_unit_gates.tcl``; the SRAM gates' own branch aside):

.. list-table:: b12 tree stage, slow corner, estimated wires
   :header-rows: 1

   * - Taps on the root
     - Clock at the gate (ns)
     - Buffers from the pin (builder's delay buffers)
     - Registers below
     - Their arrival (ns)
   * - Engine unit gate
     - 1.357
     - 5 (0)
     - 8,078
     - 4.192 to 4.594
   * - Hit buffer unit gate
     - 1.582
     - 8 (1)
     - 2,320
     - 4.236 to 4.543
   * - Seed stage, ROI generator, register port and both hit-selector lanes: unit gates
     - 2.513 to 2.774
     - 15 to 18 (9 to 11)
     - 198 to 828 each
     - 4.182 to 4.597
   * - Port, counter and SRAM capture gates (13)
     - 3.540 to 3.941
     - 24 to 29 (18 to 22)
     - 32 to 160 each
     - 4.209 to 4.518
   * - Ungated registers (27)
     - 4.174 to 4.532 at their pins
     - 33
     - 27
     - 4.174 to 4.532

The two deep subtrees set the latest arrival: 3.0 to 3.2 ns below the engine's unit gate, and the builder's tree
inside the engine carries delay buffers of its own (eight on the path to the latest engine register) to balance
the context-group gates against the registers on the engine's net. Every other branch waits behind 9 to 22 delay
buffers to match, and the ungated registers behind a chain of 27 drive-8 delay buffers (2.8 ns) that runs 1.2 mm
west from the pin. The engine's gate itself gets the clock at 1.357 ns, because the builder's root buffer sits at
the registers' centre, 1.2 mm west of the pin, and the clock comes back 300 um east to the gate.

Trials
------

* ``clock_trunk.tcl`` (``TRUNK=1``) runs after the builder and the SRAM branch. It finds by query every tap that the
  clock reaches from the port through buffers only (the clock gates' and ungated registers' clock pins, 46 on this
  database), deletes the builder's buffers above them, and builds a trunk of ``sg13g2_buf_8``: a repeated line of
  its own from a root buffer at the pin to each tap whose registers lie more than ``TRUNK_DEEP`` below it, and for
  the others a tree of repeated lines by recursive halving of the taps, each half fed at its centroid, down to
  groups of at most eight within ``TRUNK_LEAF_SPAN`` (150 um). Repeaters are every ``TRUNK_SPACING`` (400 um, the
  specification's Trunk repeaters) along an L-shaped path.
* ``clock_unchain.tcl`` (``UNCHAIN=1``) runs after the builder: it bypasses and deletes every delay buffer that the
  builder inserted (``delaybuf_*``), whose loads go onto its input net.
* In both, the 1.1 flow's later steps run unchanged: the slew repair, leaf sizing and the skew balance
  (``flow/clock_skew.tcl``), which delays early branches with small buffers at the highest net that can take it.

.. list-table:: Tree stage after timing repair, slow corner, estimated wires (ns; power in mW at typical)
   :header-rows: 1

   * - Trial
     - Change
     - Skew
     - Insertion min to max
     - Port registers and reset synchronizers from the mean
     - Worst tree slew
     - SRAM lead
     - Clock network
     - Total
     - Hold buffers
   * - tR0
     - the 1.1 flow, no hook
     - 0.424
     - 4.174 to 4.597
     - 0.185
     - 0.250
     - 1.872
     - 13.794
     - 51.088
     - 2,652
   * - tK1
     - trunk in place of the builder's top (151 builder buffers out, 107 trunk buffers in), deep taps over 2.5 ns
       (the engine's and the hit buffer's unit gates) on lines of their own
     - 0.417
     - 4.170 to 4.588
     - 0.193
     - 0.298
     - 1.803
     - 14.522
     - 51.837
     - 3,816
   * - tK2
     - the builder's 307 delay buffers out, its top kept
     - 0.556
     - 4.611 to 5.166
     - 0.387
     - 0.358
     - 2.272
     - 13.351
     - 50.616
     - 2,880
   * - tK3
     - both: delay buffers out, then the trunk (102 trunk buffers), deep taps over 2.0 ns (the engine's, the hit
       buffer's, the seed stage's and the ROI generator's unit gates) on lines of their own
     - 0.533
     - 3.618 to 4.151
     - 0.191
     - 0.248
     - 1.330
     - 13.624
     - 50.882
     - 3,070

tR0 gives b12's tree-stage figures of ``runs/tree_1.rst`` to the last digit (skew 0.424 ns, insertion 4.174 to
4.597 ns, 13.794 mW, 2,652 hold buffers) at four threads where b12 ran at eight, so the trials compare with b12.
tK3 was run a second time through the committed ``run_trial.sh`` from this repository, with the same figures.

What the trials showed:

- A trunk on top of the builder's subtrees (tK1) moves no register: the latest arrival lies 2.8 ns below the
  engine's and the hit buffer's gates, inside the builder's subtrees, and the skew balance then delays every other
  branch up to it with 274 small buffers. The trunk's 107 drive-8 buffers cost more than the builder's top, so the
  clock network rises 5%.
- Taking the builder's delay buffers out alone (tK2) saves the most clock power, but the builder's top stays
  roundabout and its subtrees lose their balance: the latest register rises to 5.17 ns, the port registers drift
  to 0.387 ns from the mean and one net is over 0.30 ns.
- Both together (tK3) bring insertion down by 0.45 to 0.56 ns and the clock network by 1.2%, with the port
  registers, tree slew and SRAM lead within their limits. Skew is 0.533 ns against 0.424: the balance stops at
  0.42 ns, because early registers below the engine's context-group gates share nets with late ones once the
  builder's balance inside the engine is gone (3.609 to 4.028 ns after the tree steps), and timing repair with its
  hold buffers' legalization then adds 0.11 ns (3.618 to 4.151 ns). The SRAM lead falls to
  1.330 ns, since the registers now arrive earlier while the SRAM branch is unchanged.

Judgement: release 1.1's skew grew by 0.107 ns from the tree stage (0.424 ns) to the final layout (0.531 ns,
``runs/close_9.rst``). tK3's 0.533 ns at the tree stage with the same growth would end near 0.64 ns, over the
0.6 ns limit, for 0.17 mW of clock power. So no trunk trial replaces the 1.1 tree, and release 1.1 keeps the
builder's trunk. The plan's trunk clause stays open with four attempts (tD1 and tK1 to tK3); its best figures are
tK3's. A trunk pays only together with subtrees below the unit gates that the project balances itself: the next
attempt would build the engine's subtree without the builder's delay chains and balance its context-group
branches before the trunk is laid, then judge skew with the routing growth as margin.
