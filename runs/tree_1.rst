Tree trials for release 1.1 (tree_1)
=====================================

Release 1.0's tree spends most of the block's clock power in drive-8 buffers. The builder had no buffer list, so
it drove every leaf and every delay chain with ``sg13g2_buf_8``, added 622 inverters as dummy loads, and started
the register tree 650 um inside the clock pin behind an unbuffered wire. Skew at the tree stage was 0.882 ns at
slow, and 29 nets of the tree were over 0.30 ns of slew, the worst at 0.870 ns on the hit buffer's unit-gate net.

Every trial below started from the same placed database, the rebuild of release 1.0 (commit ``c139a01``) at the
flow's eight threads, and ran the tree stage alone (pre-tree step, builder, post-tree steps, no timing repair) at
four threads. Figures are at slow on wires estimated from placement, by ``scripts/check_clock_tree.tcl`` and
``scripts/report_clock_tree.tcl``. Power is at typical with the workload window's activity: the placed netlist was
simulated once by the idle-power check's bench, its activity annotated by net name, and each new net of the tree
given the activity of the gate or port above it. The harness that ran the trials is not kept.

.. list-table:: Tree stage, slow corner, estimated wires (ns; power in mW at typical)
   :header-rows: 1

   * - Trial
     - Change
     - Skew
     - Insertion min to max
     - Port registers from the mean
     - Worst tree slew
     - SRAM lead
     - Clock network
     - Standard cells
   * - 1.0
     - release 1.0's tree stage, eight threads
     - 0.882
     - 3.669 to 4.551
     - 0.341
     - 0.870
     - 1.498
     - 18.040
     - 54.597
   * - tA
     - a buffer list for the builder (``CTS_BUF_LIST``)
     - 0.882
     - 3.669 to 4.551
     - 0.341
     - 0.870
     - 1.498
     - 18.040
     - 54.494
   * - tB
     - drive-2 sink buffer, buffer list, no dummy loads
     - 1.255
     - 3.772 to 5.027
     - 0.528
     - 0.870
     - 1.668
     - 15.773
     - 52.131
   * - tC
     - tB with drive-4 sink and tree buffers
     - 1.180
     - 3.951 to 5.131
     - 0.530
     - 0.875
     - 1.900
     - 15.929
     - 52.339
   * - tD1
     - own gate drivers, builder on each gated net (``-clk_nets``)
     - failed
     -
     -
     -
     -
     -
     -
   * - tE
     - 1.0 with leaf buffers sized to 0.17 ns
     - 0.940
     - 3.666 to 4.605
     - 0.334
     - 0.870
     - 1.509
     - 14.140
     - 50.412
   * - tG
     - tE without dummy loads
     - 0.950
     - 3.654 to 4.605
     - 0.333
     - 0.870
     - 1.421
     - 13.375
     - 49.656
   * - tF
     - tG with drive-8 gate drivers after the builder
     - 1.149
     - 3.372 to 4.521
     - 0.463
     - 0.772
     - 1.030
     - 13.435
     - 49.717
   * - tH
     - tG with gate drivers before the builder
     - 0.854
     - 4.062 to 4.916
     - 0.307
     - 0.903
     - 1.726
     - 14.374
     - 50.614
   * - tI
     - tG with early branches delayed to a 0.45 ns window
     - 0.530
     - 4.077 to 4.607
     - 0.217
     - 0.870
     - 1.510
     - 13.469
     - 49.751
   * - tJ
     - tH with the same early-branch delay
     - 0.544
     - 4.372 to 4.916
     - 0.242
     - 0.903
     - 1.726
     - 14.422
     - 50.662
   * - tK
     - tI with port root buffers, net slew repair to 0.25 ns, window 0.40, four passes
     - 0.719
     - 3.855 to 4.574
     - 0.214
     - 0.309
     - 1.765
     - 13.907
     - 50.187
   * - tL
     - tK with tH's gate drivers and subtree roots moved to their gates
     - 0.731
     - 4.206 to 4.937
     - 0.205
     - 0.649
     - 2.051
     - 15.170
     - 51.409
   * - tM
     - tK with eight balance passes and copies that respect fanout
     - 0.468
     - 4.106 to 4.574
     - 0.216
     - 0.317
     - 1.783
     - 14.110
     - 50.391
   * - tN
     - tM with a 0.32 ns window
     - 0.452
     - 4.285 to 4.737
     - 0.183
     - 0.317
     - 1.945
     - 14.440
     - 50.721
   * - tO
     - tM with ``-delay_buffer_derate 0``
     - 0.468
     - 4.106 to 4.574
     - 0.216
     - 0.317
     - 1.783
     - 14.110
     - 50.391
   * - tP
     - tM from the flow's own scripts, leaves to 0.15 ns
     - 0.461
     - 4.175 to 4.636
     - 0.177
     - 0.317
     - 1.869
     - 15.022
     - 51.315
   * - tQ
     - tP with every buffer of the tree sized
     - 1.354
     - 6.321 to 7.675
     - 0.590
     - 1.326
     - 3.218
     - 11.575
     - 47.862
   * - tS
     - tP with delay-chain buffers sized to drive 2, new buffers legalized inside the slew repair
     - 0.599
     - 4.572 to 5.171
     - 0.157
     - 0.594
     - 2.199
     - 13.887
     - 50.180
   * - tU
     - tS with early registers on mixed nets given their own buffer, repeaters for lone far sinks (commit
       ``93a52f2``)
     - 0.513
     - 4.572 to 5.085
     - 0.157
     - 0.338
     - 2.199
     - 13.889
     - 50.182

Trials tR and tT repeated tQ and tS with leaves sized to 0.17 ns and gave the same picture (skew 1.347 and 0.631
ns, clock network 11.470 and 13.849 mW). tV repeated tU and matched it, since tU had read the same scripts.

What the trials showed:

- The builder ignores ``CTS_BUF_LIST`` for its leaves (tA), and ``-delay_buffer_derate 0`` still inserted 323
  delay buffers (tO). Asked for a drive-2 sink buffer it still used drive 8 above the leaves, and balanced worse
  (tB, tC).
- Leaf sizing alone takes 22% off the clock network (tE), and dropping the dummy loads another 5% (tG).
- Making a gate's branch faster after the builder has balanced it raises skew (tF), as in route_5's t5. Gate
  drivers placed before the builder are balanced by it, but every branch is then later (tH).
- The tree builder on a list of gated nets, the way a hand-built trunk hands its taps to it, left 394 nets over
  eight sinks and both occupancy counter nets at 1,024 (tD1), so no own trunk was tried on top of it.
- Delaying early branches at the highest net that can take it brings skew to 0.45 to 0.53 ns with 40 to 60
  small buffers (tI, tM, tU). Its window has to be reached over several passes, because each inserted stage is
  a little slower than 0.12 ns and the latest arrival creeps up.
- Sizing every buffer of the tree slows the edges on long nets, and with them every buffer below (tQ).
- A copy beside a lone far sink leaves the long wire as it was; a repeater halfway mends it (tU).

Trial tU is the tree of the 1.1 flow (``flow/post_cts.tcl``). Against release 1.0's tree stage it has 23% less
clock-network power, skew 0.513 ns against 0.882, every register on a port path within 0.157 ns of the mean, and
one net still over 0.30 ns on the estimate (0.338 ns, a repeater chain to a read-pending flag beside an SRAM).
Its insertion is 0.5 ns higher, since early branches are delayed rather than late ones made faster, and its
SRAM lead is 2.199 ns, within the window that the specification's Clock tree section derives.

Not tried: a trunk of our own from the clock pin to the unit gates, with their subtrees handed to the builder. The
builder's handling of a list of gated nets (tD1) would have to be understood first.

Tree stage of the 1.1 layout builds
-----------------------------------

The layout builds start from their own placement, made with the 1.1
constraints (0.5 ns data transition, scan port buffers at their pins), and run
timing repair after the tree. Figures are on the written tree-stage database,
after timing repair, at slow on estimated wires, by the same scripts.

.. list-table::
   :header-rows: 1

   * - Build
     - Flow
     - Skew
     - Insertion min to max
     - Port registers from the mean
     - Worst tree slew
     - SRAM lead
     - Clock network (mW)
     - Hold buffers
   * - b11, first try
     - ``93a52f2``
     - 0.822
     - 4.617 to 5.438
     - 0.223
     - 0.644
     - 1.972
     - not measured
     - 3,107
   * - b11
     - ``a702740``, window 0.40 ns
     - 0.584
     - 3.949 to 4.532
     - 0.311
     - 0.250
     - 1.683
     - 13.547
     - 2,530
   * - b12
     - ``219448c``, window 0.30 ns
     - 0.424
     - 4.174 to 4.597
     - 0.185
     - 0.250
     - 1.872
     - 13.794
     - 2,652

On the first try the slew repair had copied the clock port's root buffer onto
the port's own net, 0.48 ns of slew at its input, and the two halves of the
tree arrived apart. The build was stopped at global routing, and a copy now
repeats the net behind a port, a gate or a full net. The balance of ``a702740``
stopped 0.12 ns short of its window, since it adds only whole stages, and the
registers moved a little when timing repair's hold buffers were legalized, so
0.584 ns was left with nothing to spare for routing. ``219448c`` narrows the
window to 0.30 ns. Both builds went on to routing from the same placement.

Build b11 after routing
-----------------------

Build b11 (``a702740``) routed with no global-route overflow (Metal2 58%,
Metal3 57%) and reached, on sign-off's extraction of the routed layout (round 0
of the repair loop):

* setup +0.078 ns at slow (release 1.0's routed layout: -0.578 ns), hold
  -0.052 ns at fast on 12 endpoints, 91 data pins over the 0.5 ns transition
  limit, clock-pin slew 131 ps at typical;
* on the clock-tree check: skew 0.790 ns at slow, insertion 3.679 to 4.470 ns,
  port registers 0.469 ns from the mean, worst tree net 0.245 ns, SRAM lead
  1.697 ns; at typical and fast, skew 0.473 and 0.331 ns.

Skew grew by 0.21 ns from the tree stage, twice release 1.0's growth, because
the estimate had slowed the long upper nets that the builder drives with drive-8
buffers more than the extraction did. ``d4f08c0`` therefore balances again on the
extraction in each repair round. Its first trial, on this routed layout with
its extraction, added 27 buffers and brought the earliest register from 3.679
to 3.934 ns against a latest of 4.470 ns.

The first repair round of b11 then resized 94 drivers for slew and, with 11
pins left over their limit, buffered on the placement estimate with the old
40% slew margin, which on the 0.5 ns limit took every data net over 0.3 ns and
touched 8,303 nets. We stopped b11 there. ``38583f3`` sets that margin to 15%.
Build b12 (``219448c`` placement and tree, routed with the scripts of
``38583f3``) carries both changes into its repair loop.
