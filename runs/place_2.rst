Placement after the RTL pipeline stages
=======================================

Run ``place_2``: ``MAC_COLUMNS`` = 4, the RTL after the stages that
``place_1`` called for, core 2,496.00 x 1,670.76 um. Flow through detailed
placement, then ``scripts/report_placed_timing.tcl`` with the sign-off SDC of
``func`` and the placement's wire estimate. Clocks are ideal.

What changed in the RTL
-----------------------

* Search lane: bins registered when a request is taken, occupancy looked up
  from a flop one cycle later, the second bin looked up while the first is read,
  and one more chi-square stage (the four weight products registered).
* Hit buffer: four stages from the port register to the SRAM write, with the
  occupancy count forwarded between back-to-back hits of one bin and after a
  bank is opened. Write address, data and flags come straight from flops at each
  macro.
* ROI generator: ``N_SIGMA`` products, clamps, bounds and the pixel multiplier
  each in a stage of their own.
* Update engine: the context select is a set of one-hot registers loaded a cycle
  ahead and replicated for each pair of words (kept apart from synthesis's
  register merging), the sequence row is fetched two cycles ahead, and the
  seed stage registers the load, so no path runs from the hit buffer's verdict
  into the context words.
* Register core: reads take one more ``clk`` cycle.

The lane latency grew by two to three cycles, which the 36-cycle update bound
tolerates (it needs at least 12). The bench passed after every change, and the
workload's seed interval stayed at 82 cycles, the table's 4 T(4) + 2.

Results
-------

::

    MODE func CORNER slow setup 0.283 hold -0.437
    MODE func CORNER fast setup 2.754 hold -0.186
    tns max 0.00
    Design area 2358682 um^2 57% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_1
     - place_2
   * - MAC_COLUMNS
     - 6
     - 4
   * - cells after synthesis, without mapper buffers
     - 89,500
     - 89,600
   * - worst setup slack, func, slow (ns)
     - -1.44
     - +0.283
   * - setup TNS (ns)
     - -2,201
     - 0
   * - utilization at the floorplan
     - 56%
     - 56.6%

Hold is negative only because the clocks are ideal and no hold repair has run
yet. The floorplan check passed every item but one in spirit: utilization was
56.6% against the 54% start, inside its 3-point tolerance but off target, so
the outline was redrawn to 2,558.40 x 1,708.56 um for ``place_3``.
