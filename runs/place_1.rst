First placement of the full design
==================================

Run ``place_1``: RTL as first written, ``MAC_COLUMNS`` = 6, core 1,999.68 x
2,109.24 um, flow through detailed placement with repair_design, ideal clocks,
timed at ``slow_1p08V_125C`` with placement parasitics, 5% derates and 0.26 ns
setup uncertainty. The outline was stretched in height to hold 56% once the
real size was known.

What the tools said
-------------------

::

    [INFO RSZ-0026] Removed 88499 buffers.
    Design area 2346270 um^2 56% utilization.
    worst slack max -1.44
    tns max -2201

Endpoints with negative slack, by group of registers (2,590 in all)::

    2048 u_hit_buffer.g_occupancy[]
     280 u_update_engine.g_context[].g_word[]
     151 u_roi_gen
      37 u_hit_selector.g_lane[].u_lane
      32 u_update_engine.g_column[].u_column
      28 u_hit_buffer
      12 u_reg_port.u_core

Diagnosis
---------

* The search lane computes its bins, reads the occupancy multiplexer and sets up
  its walk in one cycle (-1.44 ns).
* The hit buffer selects the hit, decodes its bin and updates one of 2,048
  counter bits in the cycle after the port register, with a fanout of the
  decoded enable across all counters (-1.41 ns).
* The ROI generator's square root, ``N_SIGMA`` product, clamps and bounds sit in
  too few stages (-1.27 ns).
* The decoded context select fans out to all 752 context bits before the
  column word selects, about 4 ns of buffer tree (-0.41 ns), and the seed
  verdict runs combinationally from the hit buffer through the seed stage into
  the engine's load multiplexer (-0.51 ns).

None of these is a flow setting. They go back to the RTL as pipeline stages
(lane start, counter update with forwarding, ROI generator), a registered and
replicated context select, and a registered load.

Size
----

Without the mapper's buffers the design has 89,500 cells and 13,400 flops at six
columns and 83,400 cells at four, far above the planned 32,000. The
specification's planned size was corrected, ``MAC_COLUMNS`` set to 4, and the
outline redrawn to 2,496.00 x 1,670.76 um at 54%.

Not checked
-----------

Hold was not judged (ideal clocks). Nothing was routed.
