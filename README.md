# Drawknife-KF

Drawknife-KF is the Kalman-filter region-of-interest extrapolator of a vertex-detector data concentrator.
It refines outer-tracker seeds through four pixel layers, outer to inner, and at every layer asks the
pixel front ends for a readout window sized by the projected covariance. It is one flat hard block on
IHP SG13G2 at 117.5 MHz (8.51 ns), with eight 512x32 hit-buffer SRAMs and one 256x32 geometry SRAM.

![routed layout of run close_8, Metal2 to Metal5](runs/layout.png)

Routed layout of run `close_8` (Metal2 red, Metal3 green, Metal4 blue, Metal5 yellow): the hit-buffer strips
along the north and south edges, the geometry RAM on the east edge, and the standard cells between them.

**The frozen design is signed off: SIGNOFF PASS on run `close_8`.** `close_8` is `make closed` at commit `e0d916d`
on a build folder that started empty: synthesis to the routed database in 2 h 25 min, then two rounds of the
post-route repair loop on sign-off's extraction, which now also moves the clock-pin buffers of late port registers
up the tree, and the final GDS (`runs/close_8.rst`). The whole `signoff run` of `close_8` (configuration at
`8db0f56`, `--record`, recorded in `runs/signoff.csv`) gives SIGNOFF PASS: 29 checks pass, among them slack
(setup +0.253 ns and hold +0.021 ns in both modes at every corner), clocks (port registers within 0.345 ns of the
mean arrival, where `close_7` had 0.642), electrical, DRC, LVS, IR (0.17%), power (53.8 mW), gatesim, equiv, rtl,
mutants and coverage; the pending list is empty, and the project's checks pass. It was not made by one `make
signoff` in one go: `make closed`, `signoff run` and `make check-project` ran one after another in this session,
and the ECO of the kit update runs on `close_8` after them (see Status). The figures in this README come from the
commits named in `runs/runs.rst`.

**RTL freeze** is declared at commit `68080fe`, which merges the unit clock gates.
Later RTL changes need a reason from a report, a review or a failing test; none was made since. At freeze the die
is 2,577.60 x 1,731.24 um (core 2,558.40 x 1,708.56 um, aspect 1.50), at 54% utilization at the floorplan and
60% after routing.

## Targets and results

Figures come from run `close_8` (`make closed` at `e0d916d` from an empty build folder, the whole `signoff run` of
it at `8db0f56`, and the project's checks on it) unless the row names another run. `runs/close_8.rst` records it,
`runs/close_6.rst` the runs before, and `runs/runs.rst` gives each run's commit. `runs/signoff.csv` is sign-off's
record of `close_8`'s whole run.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sign-off verdict, frozen design | SIGNOFF PASS | SIGNOFF PASS on `close_8`: 29 checks pass, 5 not applicable (frozen, rebuilt, levels, faults, record); SIGNOFF OPEN on `close_7` (port skew) | sign-off |
| Setup, both modes, slow corner | slack >= 0 | met: +0.253 ns on `close_8` (+2.111 typical, +2.988 fast); -0.578 ns on 9 endpoints before any repair | sign-off |
| Hold, both modes, every corner | slack >= 0 | met: +0.021 ns at fast, +0.066 typical, +0.094 slow on `close_8` | sign-off |
| Slew, capacitance, fanout | kit and specification limits | all pass | sign-off |
| Clock-pin slew at typical | at most 150 ps | 117.7 ps; 242.8 ps on 20 of 13,910 register clock pins before the repair | sign-off |
| Port registers near the mean clock arrival | within 0.5 ns | 0.345 ns at slow (`seed_ready`), 0.220 typical, 0.187 fast, 0 of 507 over; 0.642 ns at slow on `close_7` | sign-off |
| Register clock insertion and skew | reported | slow 4.623 and 1.244 ns, typical 2.851 and 0.759 ns, fast 1.891 and 0.543 ns | `scripts/check_clock_tree.tcl` |
| SRAM clock lead over the driving registers | at least 1.0 ns at slow | 1.313 ns at slow, 0.830 ns at typical, 0.559 ns at fast | `scripts/check_clock_tree.tcl` |
| Static IR drop per rail | at most 3% | 0.17% (2.08 mV) on the worse rail at typical, fed at the TopMetal1 pins, at 53.8 mW of workload power | sign-off |
| DRC, LVS | no marker | pass, kit's main deck (extra rules left out, see below) | sign-off |
| Idle power against full load | at most 15% | 8.27% (typical corner, standard cells) | `scripts/check_idle_power.py` |
| Hold buffers | under 8% of cell area | 1.85% | `scripts/check_hold_buffers.tcl` |
| Scan shift through all nine chains | every chain | all nine pass (7 x 1,722 and 1 x 1,723 on `clk`, 133 on `reg_clk`) | `scripts/check_scan_shift.py` |
| No control output unknown after reset | 0 | 0 of 1,128 samples, RTL and routed netlist | `scripts/check_reset_x.py` |
| Banned cells, TopMetal2 spacing | 0, 0 | 0, 0 (no TopMetal2 is drawn) | project checks |
| Utilization and outline | 54%, aspect at most 1.6 | 54.0%, 1.50; die 2,577.60 x 1,731.24 um (the lock's goal) | floorplan check, sign-off goals |
| Seed interval x `MAC_COLUMNS` | at most 384 | 82.08 x 4 = 328 | bench run `workload` |
| Line and branch coverage | 90% each | 99.58%, 98.77% | sign-off, coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | sign-off, mutants |
| ECO: all of the above, changes, banned cells | as above, 8%, 0 | not signed off: run `eco_1` on `close_8` after two repair rounds, setup +0.124 ns, hold +0.051 ns, slew, capacitance, fanout and clocks pass, no banned cell, 0.047% of cells changed; whole sign-off and project checks not run (see Status) | sign-off (loop timing, frozen), `scripts/check_banned_cells.tcl`, `scripts/check_eco_share.py` |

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
- The post-route repair as a loop on sign-off's extraction (`flow/close_loop.sh`, `flow/eco_repair.tcl`): setup is
  repaired on the extraction alone, read again after each resizing pass; buffering on the placement estimate runs
  only for misses left on the extraction; register clock pins over the tree's slew budget get a buffer. Setup,
  slew, capacitance, fanout and clock-pin slew close inside it (`close_6`).
- Hand-off views (`make views`): GDS, LEF abstract, netlists, Liberty at slow, typical and fast, SPEF and SDC;
  built for `close_8` in 7 min 48 s. The ECO's views (`VIEWS_VARIANT=eco`) need the ECO's whole sign-off first.
- The project's own checks, each seen to fail on a bad input (`runs/own_checks.rst`), run by `make signoff`.
- The frozen design, signed off: SIGNOFF PASS on `close_8`, rebuilt by `make closed` from an empty build folder,
  with the project's checks passing (`runs/close_8.rst`).
- Port skew, open on `close_6` and `close_7` (0.642 ns), passes on `close_8` (0.345 ns at slow): the repair now
  feeds a late port register's clock-pin buffer from one level higher up the tree, through a drive-8 buffer of
  its own at the driving end of the long wire. Register insertion and skew at slow stay where the clock-pin
  buffers took them on `close_6` (4.623 and 1.244 ns on `close_8`).

Open:

- `make signoff` has not run end to end in one go. Its frozen half ran as separate steps from an empty build
  folder (run `close_8`; `make closed`: 2 h 25 min to the routed database and 2 h 45 min for the repair loop and GDS;
  the whole `signoff run`, 52 min; `make check-project`), which gave SIGNOFF PASS; the ECO half follows. The
  whole target takes about eight hours here, as long as a session.
- `signoff run --release` on `close_8` fails on the rtl check alone: it left 2,457 points unmatched and paired
  the hit buffer's `read_first` register with the netlist's differently, where the whole run on the same layout,
  RTL and configuration proved it (`runs/close_8.rst`). The cause is not found; the frozen design has SIGNOFF PASS
  from the whole run but no passing release run.
- The kit update and its ECO (`eco/`, `signoff/drawknife_kf_eco.toml`, `scripts/check_eco_share.py`): `make eco`
  ran on `close_8` (run `eco_1`, `runs/close_8.rst`). Under the updated rules the frozen layout misses setup by
  0.131 ns on 5 endpoints and has 18 SRAM data pins over their slew limit; after two repair rounds sign-off's
  slack, electrical and clocks checks pass on the updated extraction (setup +0.124 ns, hold +0.051 ns, port
  registers within 0.311 ns), with no banned cell, ports, logic, pins, pin order and outline kept, and 0.047% of
  cells changed (6 added, 53 resized; sign-off's frozen and placement checks and `scripts/check_eco_share.py`). The
  ECO's whole sign-off, the project's checks on it and
  `signoff run --release` on it have not run; the ECO is not signed off. The limit repair acts only on pins over
  their limit, so a round can leave pins that rerouting pushed over (5 SRAM data pins after round 1).
- Timing and IR tables: `doc/signoff_tables.rst` (generated by `scripts/signoff_tables.py`) holds the frozen
  `close_8`: timing of both modes at three corners from the whole run, and IR at typical from it and at slow and
  fast from `signoff/drawknife_kf_ir_slow.toml` and `signoff/drawknife_kf_ir_fast.toml` (VDD 0.175% and 0.174%,
  all passing). The ECO's rows wait for the ECO's whole sign-off.
- Release 1.0 is not declared: the ECO is not signed off, and `make signoff` has not run in one go.
- Two mutants survive: the 512x32 wrapper's read flag and the hit buffer's idle-counter enable. A simulation of
  each beside the real logic, over all bench runs at three seeds, found no output that either changes (the
  captured word after a write is the one already held, and every way back into counting restarts the counter),
  so no test can catch them; sign-off's own equivalence proof did not finish on a design this size.
- The full-bin run gives 98 cycles a seed (392 column-cycles), above the 384 that the workload meets. It is an
  information figure, but the specification's argument that full bins keep the rate counts only lane
  occupancy and not the wait for the result.
- The register core's two idle branches behind its unit gate are excluded from coverage with a written reason
  (`signoff/drawknife_kf.toml`).
- The project's clock-tree report puts the reset synchronizer `u_core_reset.first_stage` 0.579 ns after the mean
  clock arrival at slow on `close_8`, behind a clock-pin buffer at the end of a long leaf wire. Its input is the
  asynchronous reset, so sign-off's port window leaves it out and the repair did not move it.
- The hit buffer's unit gate (drive 1) drives its subtree's root 791 um away, with 0.69 ns of slew at slow on
  that net; the registers below see clean edges, and a buffer after the gate (trial t5) made the skew worse.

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
`signoff run` and the project's checks (`make check-project`) on it, then builds the kit-update ECO from that
layout (`make eco`: `eco/kit_update.py` writes the updated kit under `build/kit`, and the same repair loop runs
with it), runs the ECO's sign-off (`make eco-signoff`), the project's checks on the ECO and the ECO's own checks
(`make check-eco`: no banned cell, at most 8% of instances changed). It fails if any step fails, after running
them all. It takes about nine hours on this machine, longer than one session; the stages can be run one at a
time (`make closed`, `make eco`, and so on). Do not run `make -n` on these targets: GNU make runs recipe lines
that hold `$(MAKE)` even then, and the repair loop empties its folders.

`signoff run signoff/drawknife_kf_ir_slow.toml --only power,ir --out build/signoff/ir_slow` (and `_ir_fast`,
and the `drawknife_kf_eco_ir_*` pair for the ECO) take power and static IR drop at the slow and fast corners;
sign-off's own run takes them at typical. `scripts/signoff_tables.py` writes the timing and IR tables of the
hand-off notes from sign-off's reports.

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
- Python 3 with numpy and pytest, and pngquant for `make picture` (Debian package `pngquant`)
