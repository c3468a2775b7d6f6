Placement on the redrawn outline
================================

Run ``place_3``: the RTL of ``place_2`` on the outline redrawn for 54%, core
2,558.40 x 1,708.56 um, run from a clean build folder as CI runs it
(``make ci-flow``, eight threads, 11 minutes 20 seconds). This is the run
whose figures the README gives.

::

    PASS core 2558.40 x 1708.56 um, aspect 1.497 (at most 1.6)
    PASS utilization at the floorplan 54.0% (target 54% within 3 points)
    PASS east openings beside the strips 831.84 um (about 250 um)
    PASS chain 8 on reg_clk, 133 flops
    MODE func CORNER slow setup 0.207 hold -0.452
    MODE func CORNER fast setup 2.741 hold -0.193
    MODE shift CORNER slow setup 3.855 hold -0.452
    MODE shift CORNER fast setup 6.476 hold -0.193

The early sign-off run passed lock, constrained, exceptions and sdc on this
database. Chains 0 to 7 hold 1,721 to 1,725 flops each.

The worst setup paths end in the ROI generator's lane request (+0.207 ns) and
the hit buffer's bank state (+0.299 ns). Hold is not judged before the clock
tree.

Not checked: clock tree, routing, hold, power and every layout check of a whole
sign-off run.
