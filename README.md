# Drawknife-KF

Drawknife-KF is the Kalman-filter region-of-interest extrapolator of a vertex-detector data concentrator.
It refines outer-tracker seeds through four pixel layers, outer to inner, and at every layer asks the
pixel front ends for a readout window sized by the projected covariance. It is one flat hard block on
IHP SG13G2 at 117.5 MHz (8.51 ns), with eight 512x32 hit-buffer SRAMs and one 256x32 geometry SRAM.

![routed layout of run route_3, Metal2 to Metal5](runs/layout.png)

Routed layout of run `route_3` (Metal2 red, Metal3 green, Metal4 blue, Metal5 yellow): the hit-buffer strips
along the north and south edges, the geometry RAM on the east edge, and the standard cells between them.

**The design is not signed off.** The frozen RTL has been taken through the budgeted clock tree of this pass
(run `route_5`), routed, and is being closed by the post-route repair loop on sign-off's extraction (run
`close_5`). The last whole `signoff run` is still that of `close_3` (SIGNOFF OPEN, 26 checks passing); the
figures below say which run they come from. The README's figures were taken at commit `1be57a2` and later.

**RTL freeze** is declared at commit `68080fe`, which merges the unit clock gates.
Later RTL changes need a reason from a report, a review or a failing test; none was made since. At freeze the die
is 2,577.60 x 1,731.24 um (core 2,558.40 x 1,708.56 um, aspect 1.50), at 54% utilization at the floorplan and
60% after routing.

## Targets and results

`close_5 r1` is sign-off's timing (`--only parasitics,slack,electrical`) of `route_5` after one round of the
post-route repair; `route_5` figures without a suffix are of the routed database before repair, with sign-off's
extraction. `runs/runs.rst` gives each run's commit.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup, both modes, slow corner | slack >= 0 | -0.245 ns on 6 bank-gate enables from the engine's turn counter (`close_5 r1`); -0.578 ns on 9 before repair | sign-off timing |
| Hold, both modes, every corner | slack >= 0 | +0.018 ns (`close_5 r1`); -0.108 ns on 30 before repair | sign-off timing |
| Slew, capacitance, fanout | kit and specification limits | all pass (`close_5 r1`) | sign-off timing |
| Clock-pin slew at typical | at most 150 ps | not yet judged by sign-off on `route_5`; 230 ps on 16 pins on `close_3` | |
| Port registers near the mean clock arrival | within 0.5 ns | 0.379 ns at slow, 0.185 ns at fast (`route_5`); 0.597 ns on `close_3` | `scripts/check_clock_tree.tcl` |
| Register clock insertion and skew | reported | slow 4.343 and 0.966 ns, typical 2.669 and 0.577 ns, fast 1.777 and 0.432 ns (`route_5`); slow 5.758 and 1.239 ns on `close_3` | `scripts/check_clock_tree.tcl` |
| SRAM clock lead over the driving registers | at least 1.0 ns at slow | 1.311 ns at slow, 0.554 ns at fast (`route_5`) | `scripts/check_clock_tree.tcl` |
| Static IR drop per rail | at most 3% | 0.19% (2.3 mV) on the worse rail at 57.7 mW (`close_3`) | sign-off |
| DRC, LVS | no marker | pass, kit's main deck, on `close_3` (extra rules left out, see below) | sign-off |
| Idle power against full load | at most 15% | 8.71% (5.09 against 58.36 mW, typical corner) on `close_3` | `scripts/check_idle_power.py` |
| Hold buffers | under 8% of cell area | 2.33% on `close_3` | `scripts/check_hold_buffers.tcl` |
| Scan shift through all nine chains | every chain | all pass on `close_3` | `scripts/check_scan_shift.py` |
| No control output unknown after reset | 0 | 0 of 1,128 samples, RTL and routed netlist (`close_3`) | `scripts/check_reset_x.py` |
| Banned cells, TopMetal2 spacing | 0, 0 | 0, 0 (no TopMetal2) on `close_3` | project checks |
| Utilization and outline | 54%, aspect at most 1.6 | 54.0%, 1.50 | floorplan check |
| Seed interval x `MAC_COLUMNS` | at most 384 | 82.08 x 4 = 328 | bench run `workload` |
| Line and branch coverage | 90% each | 99.58%, 98.77% | `signoff run`, coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | `signoff run`, mutants |
| ECO changes, ECO banned cells | 8%, 0 | the ECO has not run on the closed layout | |

The kit's extra DRC rules are left out (`[decks] extra_rules = false`), as a release run of over 10,000 cells
leaves them out. On `close_1` they ran for over two hours: four of the six extra decks and all main decks found
nothing, and the two slowest were stopped unfinished.

## Status

Closed:

- Specification, interface with the full register map, operation table, design review and integration notes
  with the pin order table (`doc/`).
- Bit-exact reference model with a floating-point twin (`model/`).
- Full RTL with all nine SRAMs and `MAC_COLUMNS` = 4, frozen, with unit clock gates above the register-bank gates.
- Self-checking bench of eleven runs, coverage and mutants, in CI.
- The clock tree to a budget derived in the specification (Clock tree): drive-8 buffers every 400 um, no tree
  net over eight sinks, the tree builder's delay chains shortened by hand where they overshoot
  (`flow/clock_repair.tcl`, `flow/clock_balance.tcl`), and the SRAM clock gates on an early branch of their own.
- The post-route repair as a loop on sign-off's extraction (`flow/close_loop.sh`, `flow/eco_repair.tcl`).
- Hand-off views (`make views`): GDS, LEF abstract, netlists, Liberty at slow, typical and fast, SPEF and SDC.
- The project's own checks, each seen to fail on a bad input (`runs/own_checks.rst`), run by `make signoff`.

Open:

- Timing closure of the frozen RTL on `route_5`: after one repair round, six bank-gate enables from the engine's
  turn counter miss setup by up to 0.245 ns; the second round is running. The whole sign-off of the closed
  layout has not run yet.
- `make signoff` has not yet run end to end in one go; its stages ran separately.
- The kit update and its ECO: the scripts (`eco/`, `signoff/drawknife_kf_eco.toml`) are being written and have
  not run on the closed layout.
- Two mutants survive: the 512x32 wrapper's read flag and the hit buffer's idle-counter enable. A simulation of
  each beside the real logic, over all bench runs at three seeds, found no output that either changes (the
  captured word after a write is the one already held, and every way back into counting restarts the counter),
  so no test can catch them; sign-off's own equivalence proof did not finish on a design this size.
- The full-bin run gives 98 cycles a seed (392 column-cycles), above the 384 that the workload meets. It is an
  information figure, but the specification's argument that full bins keep the rate counts only lane
  occupancy and not the wait for the result.
- The register core's two idle branches behind its unit gate are excluded from coverage with a written reason
  (`signoff/drawknife_kf.toml`).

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

`make signoff` rebuilds the layout from a clean checkout (`make layout`: the flow to the routed database, then
the post-route repair loop, which times each round with sign-off's own extraction, and the final GDS; the flow
runs on eight threads, pinned in `flow/flow.mk`, since detailed routing depends on the count), runs the whole
`signoff run` and then the project's checks (`make check-project`), and fails if either fails. It takes about
five hours on this machine.

`make views` writes the hand-off views of the final layout under `build/views/closed` (with `VIEWS_VARIANT=eco`,
of the ECO): the GDS, a LEF abstract, the netlist with and without supply pins, Liberty timing models of the
functional mode at the slow, typical and fast corners (each written in a session of its own, from an SDC
without a driving cell), the SPEF of sign-off's extraction at each corner and the SDC of each mode. It uses
sign-off's parasitics of that layout, so it runs after `signoff run`. The mode SDCs are the committed ones,
which source the sign-off command's `sdc.tcl`.

Other targets: `make synth`, `make floorplan`, `make place`, `make routed`, `make closed`, `make bench`,
`make sequence`, `make cases` and `make picture`.

## Tools

- `signoff`, the sign-off command installed on the machine. Only SIGNOFF PASS is signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus
  Verilog, KLayout (with its Python module in `$PYTHON_EXE`)
- IHP SG13G2 as installed in `$PDK_ROOT`
- Python 3 with numpy and pytest, and pngquant for `make picture`
