Drawknife-KF integration notes
==============================

Drawknife-KF is one flat hard block on IHP SG13G2, 2,577.60 um wide and
1,731.24 um high, with a core inset by 9.60 um on the west and east sides and
11.34 um on the south and north sides. Its signals route on Metal1 to Metal5,
and its power grid uses Metal5 and TopMetal1. The TopMetal1 straps are the
block's supply pins. TopMetal2 is left to the chip. The block runs on two
asynchronous clocks, ``clk`` at 117.5 MHz and ``reg_clk`` at 40 MHz.

These notes give what the chip needs to place, power, clock, reset and test the
block. What is seen at the ports and registers is given in *Drawknife-KF
interface*. Release 1.2 signs off the frozen design on run ``close_11`` and
the kit-update ECO on run ``eco_4`` (SIGNOFF PASS each). The ECO is the
layout to integrate: it is timed with the updated kit's wire capacitance.
Release 1.1's layouts, ``close_9`` and ``eco_2``, carry the earlier RTL and
clock tree, and the figures that differ for the chip are listed under Changes
against release 1.1. Every figure below names the run it comes from:
``route_3`` and ``close_3`` (the first routed layout, before and after
post-route repair), ``close_11`` and ``eco_4`` (release 1.2), and ``close_9``
and ``eco_2`` (release 1.1), all recorded with the project's runs. Timing of
both modes at three corners and static IR drop at three corners are tabled in
*Drawknife-KF sign-off timing and IR tables*.

Layers and keep-out
-------------------

* Metal1 to TopMetal1 over the block belong to the block. The chip routes
  nothing over it below TopMetal2.
* Nothing of the block is drawn on TopMetal2 (no shape in the final layouts of
  ``close_3``, ``close_9`` and ``close_11``). The chip may strap and route TopMetal2 anywhere
  over the block.
* The kit's rule TM2.bR applies to the chip's TopMetal2 over the block, straps
  and rings included: two lines keep 5 um apart where one is wider than 5 um
  and they run side by side for more than 50 um.
* Signal pins stand on the die edge, on Metal4 on the north and south sides and
  on Metal3 on the east and west sides. Their order and offsets are given
  below under Pin order.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' array supply
joins ``VDD`` inside the block. The block is timed at 1.08 V (slow) and
1.32 V (fast), and its power and IR drop are taken at 1.20 V (typical).

Supply pins
~~~~~~~~~~~

The pins are the TopMetal1 straps of the block's grid, 6.0 um wide and upright
across the whole core, from about 11.1 um to 1,720.1 um above the die's south
edge. Each net has a strap every 75.6 um, and the two nets alternate 37.8 um
apart.

.. list-table:: TopMetal1 supply pins (x of the strap centre, from the die's west edge)
   :header-rows: 1

   * - Net
     - Straps
     - First (um)
     - Last (um)
     - Centres (um)
   * - ``VSS``
     - 34
     - 28.50
     - 2,523.30
     - 28.50 + 75.6 n, n = 0 to 33
   * - ``VDD``
     - 34
     - 66.30
     - 2,561.10
     - 66.30 + 75.6 n, n = 0 to 33

The positions follow from the grid settings (first strap 18.9 um inside the
core's west edge), and they match the pins of a placed database built from the
same settings.

Hook-up
~~~~~~~

The chip's ``VDD`` and ``VSS`` straps on TopMetal2 run east to west over the
block and drop TopVia2 onto every TopMetal1 strap of their own net that they
cross. Along each TopMetal1 strap, the crossings must be at most 200 um apart.
That is the feed pitch of the specification's estimate (*Drawknife-KF
specification*, Power grid), which puts the drop along a TopMetal1 strap fed
every 200 um under 0.03 mV at an assumed 100 mW.

Sign-off measured the static drop with each net fed over its TopMetal1 pins,
since its configuration sets no separate feed points. We have not run an
analysis with feeds at a 200 um pitch.

.. list-table:: Power figures
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Static IR drop, worse rail, typical corner
     - 0.24% (2.88 mV); ECO 0.25% (3.00 mV)
     - ``close_11``, ``eco_4``
   * - Static IR drop, worse rail, slow and fast corners
     - 0.24% (2.62 mV) and 0.24% (3.17 mV); ECO 0.25% (2.74 mV) and 0.25% (3.29 mV)
     - ``close_11``, ``eco_4``
   * - Power of the workload run, typical, slow and fast corners
     - 52.2, 44.1 and 62.9 mW; ECO 53.6, 45.4 and 64.4 mW
     - ``close_11``, ``eco_4``
   * - Standard-cell power, idle against full load, typical
     - 4.91 mW, 9.29% of full load; ECO 5.10 mW, 9.41%
     - ``close_11``, ``eco_4``

IR budget
~~~~~~~~~

The specification's limit is a static drop of at most 3% of the supply on
each rail, from the block's TopMetal1 pins to its cells, and that is the
block's share of the chip's IR budget. The drop of the chip's grid down to the
pins adds to it, so the chip's budget must hold both. The specification gives
no figure for the chip's part or for the total.

Clocks
------

``clk`` has a period of 8.51 ns and ``reg_clk`` of 25 ns, and the two are
asynchronous. Every path between them runs through the register port's
synchronizers or held registers. Setup uncertainty is 0.26 ns and hold
uncertainty 0.05 ns, with 5% early and late derates on cells and wires. In
scan shift both clocks run at 40 ns (25 MHz).

Each clock pin feeds a tree of its own inside the block. The port budgets
below count from the mean clock arrival at the block's registers, not from the
pin, so the chip's tree treats each clock pin as a sink with the block's
insertion delay. The budgets assume that the chip's registers on the other
side of an interface see their clock edge at the block's mean register
arrival.

.. list-table:: Clock arrival at the block's registers, from the clock pin (ns)
   :header-rows: 1

   * - Pin
     - Corner
     - Earliest, ``close_11``
     - Mean, ``close_11``
     - Latest, ``close_11``
     - Earliest, ECO ``eco_4``
     - Mean, ECO ``eco_4``
     - Latest, ECO ``eco_4``
   * - ``clk``
     - slow
     - 3.984
     - 4.244
     - 4.508
     - 4.196
     - 4.415
     - 4.714
   * - ``clk``
     - typical
     - 2.452
     - 2.646
     - 2.783
     - 2.601
     - 2.750
     - 2.925
   * - ``clk``
     - fast
     - 1.610
     - 1.760
     - 1.851
     - 1.710
     - 1.830
     - 1.957
   * - ``reg_clk``
     - slow
     - 0.508
     - 0.523
     - 0.543
     - 0.519
     - 0.535
     - 0.557
   * - ``reg_clk``
     - typical
     - 0.313
     - 0.326
     - 0.340
     - 0.320
     - 0.334
     - 0.348
   * - ``reg_clk``
     - fast
     - 0.205
     - 0.217
     - 0.226
     - 0.209
     - 0.221
     - 0.230

The figures are those of the signed-off layouts, runs ``close_11`` and
``eco_4``, each with sign-off's extraction (the ECO's with the updated kit's
rules), from ``scripts/check_clock_tree.tcl``. The ECO's wire capacitance and
its repair rounds put about 0.17 ns on the mean ``clk`` arrival at slow. The
SRAM clock pins hang on an early branch of the ``clk`` tree and are left out of
the table; they lead the registers that drive them by at least 1.899 ns at
slow (2.041 ns on the ECO). Sign-off finds the registers on port paths within
0.248 ns of the mean at slow, 0.185 ns at typical and 0.143 ns at fast
(``hit_ready`` the earliest at each); on the ECO within 0.218, 0.127 and 0.114 ns (``seed_ready`` the latest at slow, ``hit_ready`` the earliest at typical and fast). The
project's script counts the reset synchronizers' first stages too, whose input
is the asynchronous reset, and finds every one within 0.260 ns of the mean at
slow (0.229 ns on the ECO).

Port budgets
------------

Each interface's budget is the time outside the block, counted from the mean
clock arrival at the block's registers. It applies in both directions, so the
ready signal that leaves the block has the budget of the data that enters it.
The minimum delays are 0.0 ns, so the chip must not change an input before the
block's mean clock arrival.

.. list-table:: Functional mode
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Clock
     - Budget in and out (ns)
   * - hit input (west)
     - ``hit_valid``, ``hit_data``
     - ``hit_ready``
     - ``clk``
     - 3.4
   * - seed input (north)
     - ``seed_valid``, ``seed_data``
     - ``seed_ready``
     - ``clk``
     - 4.3
   * - ROI output (east)
     - ``roi_ready``
     - ``roi_valid``, ``roi_data``
     - ``clk``
     - 3.8
   * - register port (south)
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 12.5

* Inputs are timed as driven by ``sg13g2_buf_2``. Outputs are timed into
  20 fF, and ``seed_ready`` into 50 fF. A weaker driver or a larger load comes
  out of the chip's share.
* Every data port has a register at the pin, except ``roi_ready``, which pops
  the ROI FIFO in its own cycle inside its 3.8 ns.
* ``scan_en`` and ``test_mode`` must be held at 0 in functional mode.
  ``scan_in`` and ``scan_out`` then carry no data, and their paths are bounded
  to one core period.
* ``rst_n`` and ``reg_rst_n`` are asynchronous. Their paths from the pin to the
  registers are bounded to one core period, with no hold check.
* In scan shift, every port has 16.0 ns in and out (40% of the 40 ns shift
  period), against ``clk`` for the core ports and chains 0 to 7 and against
  ``reg_clk`` for the register port and chain 8.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. Either may be asserted alone, at any
time, or both together, and no order between them is required.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - In the other clock
     - Clears
   * - ``rst_n``
     - 16 ``clk`` cycles (136.16 ns)
     - 5.4 ``reg_clk`` cycles
     - contexts, seed stage, banks, ROI FIFO, constants and counters; the SRAM
       contents are kept
   * - ``reg_rst_n``
     - 16 ``reg_clk`` cycles (400 ns)
     - at least 47 ``clk`` cycles
     - the register port's side of the handshake; an access that the core has
       taken completes once, and its result is not reported

* The lengths count cycles of running clocks, because they must cover the
  longest register access in progress and the release through the
  synchronizers (*Drawknife-KF specification*, Resets).
* After ``rst_n`` the constants are back at their reset values and ``enable``
  is 0, so ``hit_ready`` and ``seed_ready`` stay low until software has loaded
  the constants again and set ``enable``. The geometry RAM keeps its words.
* ``reg_rst_n`` alone leaves the constants and ``enable`` as they were.
* With ``test_mode`` high the flops take the resets straight from the pins, and
  both resets are held high while shifting.

Start-up and fills
------------------

After both resets, software loads the constants and the geometry RAM with
``enable`` at 0 and then writes ``CONTROL`` = 1:

* ``MEAS_VAR``, ``INIT_COV``, ``N_SIGMA``, ``H_LIMIT_P``, ``H_LIMIT_Z`` and
  ``DET_FLOOR``, and ``IDLE_TIMEOUT`` where its reset value of 256 does not fit,
* all 256 words of the geometry RAM, whose contents are undefined at power-up.

To change a constant later, software clears ``enable``, waits until
``STATUS.busy`` reads 0, writes the constant and sets ``enable`` again.

While running, the hit link stalls when the seeds lag the hits by two bunches,
and ``hit_ready`` stays low until a seed of a later bunch is presented. The seed
link must therefore keep up with the hit link on average, and each stream must
deliver its bunches in tag order.

Between fills, when the links pause for 31 bunch periods or more, the 6-bit
bunch tags can wrap. Software then writes ``CONTROL`` = 0x3 (``flush`` with
``enable`` kept at 1) before either link restarts. The flush waits until no
context is busy and the seed stage is empty, and ``STATUS.flush_pending``
reads 1 until it has acted.

Scan
----

Every flop is a scan flop. The flow stitches nine chains after global
placement: chains 0 to 7 on ``clk`` and chain 8 on ``reg_clk``. The flops of
each clock are ordered along a serpentine through the placement and cut into
chains of nearly equal length, and no chain ends on a synchronizer's first stage. The
flow writes the order of every chain into its reports (``scan_chains.txt``).
The lengths follow the layout, so the test patterns must be built from the
layout that is delivered.

.. list-table:: Chain lengths (flops)
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Run
   * - 0 to 6
     - ``clk``
     - 1,722
     - ``route_3``
   * - 7
     - ``clk``
     - 1,723
     - ``route_3``
   * - 8
     - ``reg_clk``
     - 133
     - ``route_3``

To shift, the tester holds ``scan_en`` and ``test_mode`` at 1 and both resets
high, and runs both clocks at 40 ns (25 MHz). ``scan_en`` opens every clock
gate. The chains never cross between the clocks, so the two clocks need no
alignment. The project's shift simulation on the routed netlist of ``close_3``
passes all nine chains. Only functional mode and scan shift are constrained,
and capture is not timed.

Changes against release 1.1
---------------------------

Release 1.2 keeps the ports, the register map, the pin order, the outline, the
supply pins, the constraints and the port budgets of release 1.1. It changes
the RTL in one rule and rebuilds the layout with a new ``clk`` tree. For the
chip:

* A seed that arrives in tag order up to 31 bunches ahead of the newest closed
  bunch waits for its own bunch and is refined (*Drawknife-KF interface*,
  Ordering); release 1.1 dropped a seed 3 to 31 bunches ahead, which happens
  after bunches with no seeds or no hits. ``seeds_dropped`` counts only seeds
  out of tag order.
* The ``clk`` tree has a trunk built by script, with lines of their own to the
  seven unit clock gates (*Drawknife-KF specification*, Clock tree). The mean
  ``clk`` arrival at the registers moves, so the chip's tree must balance the
  clock pin to the new insertion. The views of release 1.1 must not be mixed
  with the 1.2 layout.
* The clock network takes more power at the workload, and the idle share is
  higher, since the trunk's lines toggle in idle too.
* The scan chains keep their lengths, but their order follows the new
  placement. Test patterns must be built from the chain order of the 1.2
  layout (``scan_chains.txt`` in its reports).

.. list-table:: Figures that changed, slow corner unless given
   :header-rows: 1

   * - Figure
     - Release 1.1, ``close_9`` / ``eco_2``
     - Release 1.2, ``close_11`` / ``eco_4``
   * - ``clk`` arrival at the registers, earliest to latest (ns)
     - 4.026 to 4.557 / 4.115 to 4.716
     - 3.984 to 4.508 / 4.196 to 4.714
   * - ``clk`` mean arrival at slow, typical, fast (ns)
     - 4.281, 2.667, 1.771 / 4.392, 2.733, 1.810
     - 4.244, 2.646, 1.760 / 4.415, 2.750, 1.830
   * - ``reg_clk`` mean arrival at slow, typical, fast (ns)
     - 0.515, 0.322, 0.214 / 0.527, 0.329, 0.218
     - 0.523, 0.326, 0.217 / 0.535, 0.334, 0.221
   * - Port registers from the mean, sign-off (ns)
     - 0.188 / 0.172
     - 0.248 / 0.218
   * - Workload power at typical, sign-off (mW)
     - 51.0 / 52.2
     - 52.2 / 53.6
   * - Clock network at the workload, typical (mW)
     - 13.815 / 14.252
     - 14.627 / 15.174
   * - Idle against workload, standard cells, typical
     - 7.95% / 8.02%
     - 9.29% / 9.41%
   * - Setup and hold slack, worst (ns)
     - +0.433, +0.028 / +0.289, +0.030
     - +0.567, +0.047 / +0.414, +0.050

Pin order
---------

Pins stand in four groups: the seed input in the opening east of the north
SRAM strip, the register port and the test pins in the opening east of the
south strip, ``clk``, ``rst_n`` and the ROI output on the east edge below the
geometry RAM, and the hit input at the middle of the west edge. The tables are
written from the committed pin order with the arithmetic of the flow's pin
placement, and they match the pin boxes of a placed database built from the
same settings.

.. include:: pin_order_table.rst
