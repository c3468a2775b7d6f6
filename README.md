# Drawknife-KF

Drawknife-KF is the Kalman-filter region-of-interest extrapolator of a vertex-detector data concentrator.
It refines outer-tracker seeds through four pixel layers, outer to inner, and at every layer asks the
pixel front ends for a readout window sized by the projected covariance. It is one flat hard block on
IHP SG13G2 at 117.5 MHz (8.51 ns), with eight 512x32 hit-buffer SRAMs and one 256x32 geometry SRAM.

![placement density of run place_3](runs/placement.png)

Placement density of run `place_3`: the hit-buffer strips along the north and south edges, the geometry
RAM on the east edge, and the standard cells between them.

**The design is not signed off.** It has been taken once through the stock clock tree and routing to zero
router markers (run `route_1`), and sign-off timing has run on that layout. No whole `signoff run` has been
made.

## Targets and results

Figures come from the commit that carries this README. Placed timing is before the clock tree, with ideal
clocks and the placement's wire estimate, so it is a guide and not a sign-off figure.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup, `func`, slow corner | slack >= 0 | -0.820 ns, 4 endpoints (routed, sign-off timing); +0.207 ns placed | `route_1`; `place_3` |
| Setup, `shift`, slow corner | slack >= 0 | +3.855 ns (placed, ideal clocks) | `place_3` |
| Hold, both modes, both corners | slack >= 0 | -0.084 ns at fast, 27 SRAM pins; -0.028 ns at slow (routed, sign-off timing, stock tree with 4,464 hold buffers) | `route_1` |
| Slew, capacitance, port skew | kit and specification limits | 12 SRAM address pins over slew, 3 pins over capacitance, port skew 0.507 ns against 0.5 | `route_1` |
| Utilization at the floorplan | 54% | 54.0% | `place_3`, floorplan check |
| Core outline and aspect | at most 1.6:1 | 2,558.40 x 1,708.56 um, 1.50 | `place_3`, floorplan check |
| Seed interval x `MAC_COLUMNS` | at most 384 | 82.08 x 4 = 328 | bench run `workload` |
| Line and branch coverage | 90% each | 99.6%, 98.5% | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | `signoff run --only mutants` |
| Idle power against full load | at most 15% | not measured (needs a routed database) | `scripts/check_idle_power.py` |
| Hold buffers | under 8% of cell area | not measured | `scripts/check_hold_buffers.tcl` |
| Static IR drop per rail | at most 3% | not measured | |
| Scan shift through all nine chains | every chain | not run on a stitched final netlist | `scripts/check_scan_shift.py` |
| Banned cells in the frozen design | 0 | 0 (placed) | `scripts/check_banned_cells.tcl` |
| ECO changes, ECO banned cells | 8%, 0 | not started | |

The placed design has 89,600 cells after synthesis (without the mapper's buffers) and 13,900 flops at
`MAC_COLUMNS` = 4. That is far above the 32,000 cells first planned, and the specification records the
corrected size and its causes.

## Status

Closed:

- Specification, interface, operation table and design review (`doc/`).
- Bit-exact reference model with a floating-point twin (`model/`).
- Full RTL with all nine SRAMs and `MAC_COLUMNS` = 4, placed on the designed floorplan with placed setup slack
  positive in both modes.
- Self-checking bench of eleven runs, coverage and mutants passing in CI.
- Constraints for `func` and `shift`, the flow through detailed placement, the floorplan check and the early
  sign-off run in CI.

Open:

- Clock tree with the planned early SRAM clocks (at least 1.0 ns at the slow corner), routing, GDS and a whole
  `signoff run`. The project's own checks for hold buffers, idle power, clock tree, TopMetal2 spacing and scan
  shift exist but have not run on a final database.
- RTL freeze is not declared.
- The late kit update and its ECO.
- Surviving mutants, each needing a better test: the SRAM wrapper's read flag, the idle counter's enable, the
  reset of the engine's `row_wait_result`, and three in the search lanes and hit-buffer read enables of layer
  0. Layer 0 is the last layer, so its search and state update reach no output but the counters.
- The full-bin run gives 98 cycles a seed (392 column-cycles), above the 384 that the workload meets. It is an
  information figure, but the specification's argument that full bins keep the rate counts only lane
  occupancy and not the wait for the result.
- The bench's eleven runs take about 14 s of simulation, but with the build and the kit's SRAM models the
  bench check takes about 60 s, over the 40 s aimed at.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file (`drawknife_kf` is the top) |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, floating-point reference and their tests |
| `tools/` | generator of the sequence table (`rtl/kf_sequence_rom.sv`, `rtl/kf_sequence_pkg.sv`, `doc/operations.rst`) |
| `tests/` | case generator, generated cases (`tests/cases/`), the four-state reset bench and the faults that show the project's checks fail |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl hooks |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, operation table, design review |
| `runs/` | run table, run records and the picture |

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model and case tests, then side by side the function checks
(`signoff run ... --only lock,design,bench,coverage,mutants`) and the flow through detailed placement with the
floorplan check and `signoff run --early` on the placed database. It takes about 15 minutes on 15 cores.

Other targets: `make synth`, `make floorplan`, `make place`, `make bench`, `make sequence` (regenerates the
sequence table), `make cases` (regenerates the bench cases), `make picture`, `make layout` (the flow to GDS),
`make signoff` (layout, the sign-off command and the project's checks, hours) and `make check-project`.

## Tools

- `signoff`, the sign-off command installed on the machine. Only SIGNOFF PASS is signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus
  Verilog, KLayout (with its Python module in `$PYTHON_EXE`)
- IHP SG13G2 as installed in `$PDK_ROOT`
- Python 3 with numpy and pytest, and pngquant for `make picture`
