# Drawknife-KF

Drawknife-KF is the Kalman-filter region-of-interest extrapolator of a vertex-detector data concentrator.
It refines outer-tracker seeds through four pixel layers, outer to inner, and at every layer asks the
pixel front ends for a readout window sized by the projected covariance. It is one flat hard block on
IHP SG13G2 at 117.5 MHz (8.51 ns), with eight 512x32 hit-buffer SRAMs and one 256x32 geometry SRAM.

![routed layout of run route_3, Metal2 to Metal5](runs/layout.png)

Routed layout of run `route_3` (Metal2 red, Metal3 green, Metal4 blue, Metal5 yellow): the hit-buffer strips
along the north and south edges, the geometry RAM on the east edge, and the standard cells between them.

**The design is not signed off.** The first full pass is done: the frozen RTL has been taken through the planned
clock tree, routing, post-route repair and GDS (runs `route_3` and `close_3`), and a whole `signoff run` on that
layout ends in SIGNOFF OPEN: 26 checks pass, and every miss of the other three is a row of `signoff/pending`.

**RTL freeze** is declared at commit `68080fe`, which merges the unit clock gates.
Later RTL changes need a reason from a report, a review or a failing test. At freeze the die is 2,577.60 x
1,731.24 um (core 2,558.40 x 1,708.56 um, aspect 1.50), at 54% utilization at the floorplan and 60% after
routing.

## Targets and results

Figures come from run `close_3` (whole `signoff run` on the frozen RTL after post-route repair, the layout that
`make layout` builds at this commit) unless the row says otherwise; `runs/runs.rst` gives each run's commit.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup, both modes, slow corner | slack >= 0 | -0.012 ns, 1 endpoint (`func`); -0.300 ns on 23 before repair | `close_3` sign-off |
| Hold, both modes, every corner | slack >= 0 | -0.005 ns at fast, 1 endpoint (an SRAM read flag) | `close_3` sign-off |
| Slew, capacitance, fanout | kit and specification limits | 1 SRAM data pin over slew (0.606 ns against 0.595); one clock buffer drives 16 sinks against 8 | `close_3` sign-off |
| Clock-pin slew at typical | at most 150 ps | 230 ps on 16 register clock pins | `close_3` sign-off |
| Port registers near the mean clock arrival | within 0.5 ns | 0.597 ns, 66 of 507 port registers (the seed and hit port banks) | `close_3` sign-off |
| Static IR drop per rail | at most 3% | 0.19% (2.3 mV) on the worse rail, fed at the TopMetal1 pins, at 57.7 mW of workload power | `close_3` sign-off |
| DRC, LVS | no marker | pass, kit's main deck (extra rules left out, see below) | `close_3` sign-off |
| Idle power against full load | at most 15% | 8.71% (5.09 against 58.36 mW, typical corner) | `scripts/check_idle_power.py` on `close_3` |
| Hold buffers | under 8% of cell area | 2.33% | `scripts/check_hold_buffers.tcl` on `close_3` |
| SRAM clock lead over the driving registers | at least 1.0 ns at slow | 1.971 ns at slow, 0.854 ns at fast | `scripts/check_clock_tree.tcl` on `close_3` |
| Register clock skew and insertion delay | reported | slow: skew 1.239 ns, insertion 5.758 ns; fast: 0.566 ns, 2.395 ns | `scripts/check_clock_tree.tcl` on `close_3` |
| Scan shift through all nine chains | every chain | 8 x 1,722 or 1,723 on `clk`, 133 on `reg_clk`, all pass | `scripts/check_scan_shift.py` on `close_3` |
| No control output unknown after reset | 0 | 0 of 1,128 samples, RTL and routed netlist | `scripts/check_reset_x.py` |
| Banned cells, TopMetal2 spacing | 0, 0 | 0, 0 (no TopMetal2) | project checks on `close_3` |
| Utilization and outline | 54%, aspect at most 1.6 | 54.0%, 1.50 | floorplan check |
| Seed interval x `MAC_COLUMNS` | at most 384 | 82.08 x 4 = 328 | bench run `workload` |
| Line and branch coverage | 90% each | 99.6%, 98.4% | `signoff run`, coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | `signoff run`, mutants |
| ECO changes, ECO banned cells | 8%, 0 | not started | |

The whole run also passes lock, design, bench, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, antenna, power, corners, parasitics, sdc, constrained and exceptions. The kit's extra
DRC rules are left out (`[decks] extra_rules = false`), as a release run of over 10,000 cells leaves them out.
On `close_1` (the RTL before the unit gates) they ran for over two hours: four of the six extra decks and all
main decks found nothing, and the two slowest were stopped unfinished.

## Status

Closed:

- Specification, interface, operation table and design review (`doc/`).
- Bit-exact reference model with a floating-point twin (`model/`).
- Full RTL with all nine SRAMs and `MAC_COLUMNS` = 4, frozen, with unit clock gates above the register-bank gates.
- Self-checking bench of eleven runs, coverage and mutants, in CI.
- The planned clock tree: the SRAM clock gates on an early branch of their own (`flow/pre_cts.tcl`,
  `flow/sram_clock.tcl`), at least 1.0 ns ahead of their driving registers at the slow corner after OCV.
- Routing with no global-route overflow, antenna repair, fill, GDS, and a whole `signoff run` on the result.
- The project's own checks, each seen to fail on a bad input (`runs/own_checks.rst`), run by `make signoff`.

Open:

- Timing closure of the frozen RTL: after post-route repair one setup endpoint (-0.012 ns) and one hold endpoint
  (-0.005 ns) remain, and one SRAM data pin is over slew.
- The clock tree of the two-level gating: one buffer with 16 sinks, 16 register clock pins over 150 ps at
  typical, and port registers up to 0.60 ns from the mean arrival. The stock tree builder balances the gated
  branches with 436 buffers and leaves these. Splitting such nets inside the post-route repair left the new nets
  unrouted (run `close_4`); the split belongs after the tree, in `flow/post_cts.tcl`.
- `make signoff` has not yet run end to end in one go. Its stages ran separately in this pass: the flow to the
  routed database (`make routed`), the whole `signoff run`, and the post-route repair with the committed script.
- The late kit update and its ECO.
- Surviving mutants, each needing a better test: the SRAM wrapper's read flag, the status register's view of
  a seed in the load register (one cycle), the idle counter's enable, and a layer-0 read enable. Layer 0 is the
  last layer, so its search and state update reach no output but the counters.
- The full-bin run gives 98 cycles a seed (392 column-cycles), above the 384 that the workload meets. It is an
  information figure, but the specification's argument that full bins keep the rate counts only lane
  occupancy and not the wait for the result.
- The register core's coverage lost two idle branches behind its new unit gate (98.4% of branches).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file (`drawknife_kf` is the top) |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, floating-point reference and their tests |
| `tools/` | generator of the sequence table (`rtl/kf_sequence_rom.sv`, `rtl/kf_sequence_pkg.sv`, `doc/operations.rst`) |
| `tests/` | case generator, generated cases (`tests/cases/`), the four-state reset bench and the faults that show the project's checks fail |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl hooks, including the post-route repair |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, the locked limits and the open items (`signoff/pending`) |
| `doc/` | specification, interface, operation table, design review |
| `runs/` | run table, run records, `signoff.csv` and the picture |

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model and case tests, then side by side the function checks
(`signoff run ... --only lock,design,bench,coverage,mutants`) and the flow through detailed placement with the
floorplan check and `signoff run --early` on the placed database. It takes about 15 minutes on 15 cores.

`make signoff` rebuilds the layout from a clean checkout (`make layout`: the flow to the routed database, sign-off's
extraction of it, the post-route repair and the final GDS, about two hours on eight threads), runs the whole
`signoff run` and then the project's checks (`make check-project`), and fails if either fails. Other targets:
`make synth`, `make floorplan`, `make place`, `make routed`, `make bench`, `make sequence`, `make cases` and
`make picture`.

## Tools

- `signoff`, the sign-off command installed on the machine. Only SIGNOFF PASS is signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus
  Verilog, KLayout (with its Python module in `$PYTHON_EXE`)
- IHP SG13G2 as installed in `$PDK_ROOT`
- Python 3 with numpy and pytest, and pngquant for `make picture`
