# Drawknife-KF

Drawknife-KF is the Kalman-filter region-of-interest extrapolator of a vertex-detector data concentrator.
It refines outer-tracker seeds through four pixel layers, outer to inner, and at every layer asks the
pixel front ends for a readout window sized by the projected covariance. It is one flat hard block on
IHP SG13G2 at 117.5 MHz (8.51 ns), with eight 512x32 hit-buffer SRAMs and one 256x32 geometry SRAM.

![routed layout of run close_11, Metal2 to Metal5](runs/layout.png)

Routed layout of run `close_11`, the frozen design of release 1.2 (Metal2 red, Metal3 green, Metal4 blue,
Metal5 yellow): the hit-buffer strips along the north and south edges, the geometry RAM on the east edge, and the
standard cells between them.

**Release 1.2 is declared at commit `dd4062b`; it supersedes release 1.1.** It carries the current RTL, whose seed
rule changed at `eca6ffc`: a head seed that lies 3 to 31 bunches ahead of the newest closed bunch waits for its own
bunch instead of being dropped (specification, Seed rules), so a seed in tag order is no longer lost after bunches
with no seeds or no hits (bench run `seed_gaps`). Its `clk` tree has the script-built trunk and the early feeds of
the specification's Clock tree. The layouts are those of build b14: `close_11` is `make closed` from an empty build
folder at `eca6ffc` (`runs/close_11.rst`), and `eco_4` is `make eco` on it at `f16b23a` (`runs/eco_4.rst`). The
frozen layout's whole sign-off with `--record` at `914bdc7` gave SIGNOFF PASS (29 checks), and the ECO's at
`f16b23a` SIGNOFF PASS (30 checks); the project's checks pass on both and `make check-eco` passes. On a
clean checkout of `dd4062b`, with the layouts standing by their content stamps, `make release` gave SIGNOFF PASS for
both (79 min 9 s; run `release_4`, `runs/release_4.txt`). Unlike releases 1.0 and 1.1, 1.2 was not judged by one
`make signoff` in one go on the declaration commit: its two sign-offs, the project's checks and `make check-eco`
ran as the separate make targets that `make signoff` calls, on the same layouts.

Release 1.1 (`7e352d0`; `close_9` and `eco_2`, build b12) and release 1.0 (`e97694d`; `close_8` and `eco_1`) stay
buildable from their commits, whose README gives their declaration runs (`signoff_2` and `release_1`; `signoff_3`,
`release_2` and `signoff_4`, which rebuilt 1.1 from an empty build folder with every figure equal). Their layouts
carry the earlier RTL, which drops such a seed. Against `close_9`, `close_11` has a shorter `clk` tree (3.984 to
4.508 ns at slow against 4.026 to 4.557) and skew 0.525 against 0.531 ns, but its clock network takes 14.627 against
13.815 mW at the workload and its idle share is 9.29% against 7.95%, since the trunk's lines to the seven unit
gates toggle in idle too. Both meet every target.

**RTL freeze** is declared at commit `68080fe`, which merges the unit clock gates.
Later RTL changes need a reason from a report, a review or a failing test. One was made since, the seed rule at
`eca6ffc`, for the failing bench run `seed_gaps`. At freeze the die
is 2,577.60 x 1,731.24 um (core 2,558.40 x 1,708.56 um, aspect 1.50), at 54% utilization at the floorplan and
60% after routing.

## Targets and results

Release 1.2: runs `close_11` (build b14, `make closed` at `eca6ffc`, judged at `914bdc7`) and `eco_4` (`make eco`
at `f16b23a`, judged there), each by a whole sign-off with `--record` and the project's checks, and both in
`release_4` at `dd4062b`. Release 1.1: runs `close_9` (build b12: placement at `93a52f2`, tree and routing at
`219448c`, repair loop at `6ad0aac`) and `eco_2` (`make eco` at `6ad0aac`), judged in `signoff_3` and `release_2`
at `7e352d0` and rebuilt with every figure equal in `signoff_4`; release 1.0's figures (`close_8`, `eco_1`) stand in
the README at `e97694d`. The clock-network and standard-cell power split is `scripts/check_idle_power.py` on
sign-off's typical extraction.

| Target | Limit | 1.2 frozen, `close_11` | 1.2 ECO, `eco_4` | 1.1 frozen, `close_9` | 1.1 ECO, `eco_2` | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks (`--record` at `914bdc7`) | PASS, 30 checks (`--record` at `f16b23a`) | PASS, 30 checks (`signoff_3`) | PASS, 31 checks (`signoff_3`) | sign-off |
| Release run | SIGNOFF PASS with `--release` | PASS (`release_4`) | PASS (`release_4`) | PASS (`release_2`) | PASS (`release_2`) | sign-off `--release` |
| Setup, both modes, slow (typical, fast) | slack >= 0 | +0.567 ns (+2.088, +2.952) | +0.414 ns (+2.002, +2.897) | +0.433 ns (+2.023, +2.935) | +0.289 ns (+1.939, +2.887); no repair needed | sign-off |
| Hold, both modes, fast (typical, slow) | slack >= 0 | +0.047 ns (+0.097, +0.142) | +0.050 ns (+0.090, +0.111) | +0.028 ns (+0.084, +0.154) | +0.030 ns (+0.078, +0.130) | sign-off |
| Slew, capacitance, fanout | kit and specification limits | all pass, worst data pin 0.461 ns (0.5) | all pass, worst data pin 0.470 ns (0.5) | all pass, worst data pin 0.455 ns (0.5) | all pass, worst data pin 0.496 ns (0.5) | sign-off |
| Clock-pin slew at typical | at most 150 ps | 125.6 ps | 113.7 ps | 122.4 ps | 127.1 ps | sign-off |
| Port registers from the mean clock arrival, slow (typical, fast) | within 0.5 ns | 0.248 ns (0.185, 0.143) | 0.218 ns (0.127, 0.114) | 0.188 ns (0.116, 0.098) | 0.172 ns (0.099, 0.088) | sign-off |
| Port registers and reset synchronizers from the mean, every corner | within 0.5 ns (1.1) | 0.260 ns at slow | 0.229 ns at slow | 0.198 ns at slow | 0.201 ns at slow | `scripts/check_clock_tree.tcl` |
| Register skew on `clk` at slow (typical, fast) | at most 0.6 ns on the frozen layout (1.1) | 0.525 ns (0.331, 0.242) | 0.519 ns (0.324, 0.248), reported | 0.531 ns (0.315, 0.209) | 0.601 ns (0.354, 0.205), reported | `scripts/check_clock_tree.tcl` |
| Register insertion on `clk`, slow | reported | 3.984 to 4.508 ns | 4.196 to 4.714 ns | 4.026 to 4.557 ns | 4.115 to 4.716 ns | `scripts/check_clock_tree.tcl` |
| Worst tree net slew at slow | at most 0.30 ns (1.1) | 0.236 ns | 0.255 ns | 0.256 ns | 0.279 ns | `scripts/check_clock_tree.tcl` |
| SRAM clock lead over the driving registers at slow | at least 1.0 ns | 1.899 ns | 2.041 ns | 1.925 ns | 1.934 ns | `scripts/check_clock_tree.tcl` |
| Clock-network power, workload, typical | at most 15.38 mW, 15% under `close_8` (1.1) | 14.627 mW (-19.1%) | 15.174 mW (-16.1%) | 13.815 mW (-23.6%) | 14.252 mW | power split |
| Standard-cell power, workload, typical | under `close_8`'s (1.1) | 52.810 mW | 54.208 mW | 51.636 mW | 52.837 mW | power split |
| Workload power, typical | reported | 52.2 mW | 53.6 mW | 51.0 mW | 52.2 mW | sign-off |
| Idle power against full load | at most 15% | 9.29% | 9.41% | 7.95% | 8.02% | `scripts/check_idle_power.py` |
| Static IR drop per rail, typical | at most 3% | 0.24% (2.88 mV) | 0.25% (3.00 mV) | 0.17% (2.08 mV) | 0.18% (2.15 mV) | sign-off |
| Static IR drop, slow and fast | at most 3% | 0.24%, 0.24% | 0.25%, 0.25% | 0.18%, 0.17% | 0.19%, 0.18% | sign-off, runs of their own |
| DRC, LVS | no marker | pass (main deck) | pass (main deck) | pass (main deck) | pass | sign-off |
| Hold buffers | under 8% of cell area | 1.51% (4,062) | 1.53% (4,135) | 1.37% (3,675) | 1.37% | `scripts/check_hold_buffers.tcl` |
| Scan shift through all nine chains | every chain | all nine, the same lengths | all nine, the same lengths | all nine, the same lengths | all nine | `scripts/check_scan_shift.py` |
| No control output unknown after reset | 0 | 0 of 1,128, RTL and routed netlist | 0 of 1,128, RTL and routed netlist | 0 of 1,128, RTL and routed netlist | 0 of 1,128 | `scripts/check_reset_x.py` |
| Banned cells | 0 | 0 | 0 | 0 | 0 | `scripts/check_banned_cells.tcl` |
| TopMetal2 spacing | 0 | 0 (no TopMetal2 drawn) | 0 (no TopMetal2 drawn) | 0 (no TopMetal2 drawn) | 0 | `scripts/check_tm2_spacing.py` |
| Instances changed against the frozen design | at most 8% | - | 0.212% (210 added, 71 resized, none removed, of 132,329) | - | 0% | sign-off, `scripts/check_eco_share.py` |
| Ports, logic, pins, pin order, outline against the frozen design | unchanged | - | unchanged | - | unchanged | sign-off frozen |
| Placed cells | about 32,000 (requirements), corrected in the specification | 132,180 standard cells and nine SRAMs | 132,390 standard cells and nine SRAMs (210 added) | not in the run records | as `close_9` (0% changed) | sign-off placement and frozen checks, `runs/close_8.rst` |
| Utilization and outline | 54%, aspect at most 1.6 | the same floorplan; 60.5% after routing | outline unchanged; 60.5% after routing | the same floorplan; 60.2% after routing | outline unchanged | floorplan check, sign-off |
| Seed interval x `MAC_COLUMNS` | at most 384, for bunches whose hits plus about 100 cycles fit in (seeds per bunch - 7) seed intervals | 82.08 x 4 = 328 (48 seeds a bunch); two-seed bunches 181.67 x 4 = 727, as information | the same RTL | 82.08 x 4 = 328; two-seed bunches 181.67 x 4 = 727 | the same RTL | bench runs `workload` and `two_seed` |
| Line and branch coverage | 90% each | 99.58%, 98.76% | 99.58%, 98.76% | 99.58%, 98.77% | 99.58%, 98.77% | sign-off, coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off, mutants |

Targets marked (1.1) are those of release 1.1 and later, from the specification's Clock tree and Maximum transition
sections. The kit's extra DRC rules are
left out (`[decks] extra_rules = false`), as a release run of over 10,000 cells leaves them out. On `close_1`
they ran for over two hours: four of the six extra decks and all main decks found nothing, and the two slowest
were stopped unfinished.

## Status

Closed:

- Specification, interface with the full register map, operation table, design review and integration notes
  with the pin order table (`doc/`); the integration notes give the clock arrival, power and IR of release 1.2's
  layouts and what changed for the chip against release 1.1.
- Bit-exact reference model with a floating-point twin (`model/`).
- Full RTL with all nine SRAMs and `MAC_COLUMNS` = 4, frozen, with unit clock gates above the register-bank gates.
- Self-checking bench of twelve runs, coverage and mutants, in CI.
- Release 1.0 at `e97694d` (`close_8`, `eco_1`), SIGNOFF PASS in `signoff_2` and `release_1`.
- Release 1.1's baseline: `close_8` rebuilt from an empty build folder at `c139a01` and measured with the
  scripts that judge 1.1 (`runs/baseline_1.rst`).
- Release 1.1's clock tree (`flow/post_cts.tcl` and the scripts it calls; specification, Clock tree): the
  builder's tree without dummy loads, drive-8 buffers at the clock ports and beside every gate whose net misses
  0.25 ns, copies and repeaters for slow nets, leaves sized to 0.15 ns, delay chains at drive 2, a balance that
  delays early branches by whole drive-2 stages at the tree stage and again on sign-off's extraction in each
  repair round, and a buffer for every SRAM column. 21 trials are recorded in `runs/tree_1.rst`.
- Maximum transition of 0.5 ns on data and 0.30 ns on clocks in both modes (specification, Maximum transition),
  scan port buffers at their pins, and a limit repair with a 10% margin that buffers drivers with no stronger
  size.
- The frozen design of release 1.1, `close_9`: SIGNOFF PASS, the project's checks passing, every tree and power
  target of 1.1 met on the final layout (`runs/close_9.rst`).
- The ECO of release 1.1, `eco_2`: no repair needed under the kit update, SIGNOFF PASS, the project's checks and
  `make check-eco` passing (`runs/eco_2.rst`).
- The seed rule of the current RTL: a seed in tag order is held for its own bunch whatever the bunches before it
  carried (specification, Seed rules and Bank release; interface, Ordering); bench run `seed_gaps` holds both
  cases, and fails on the earlier RTL.
- The frozen design of release 1.2, `close_11`: `make closed` from an empty build folder with the script-built
  trunk of the specification's Clock tree (two repair rounds), SIGNOFF PASS, every project check passing
  (`runs/close_11.rst`).
- The ECO of release 1.2, `eco_4`: the kit update on `close_11`, three repair rounds, SIGNOFF PASS, the project's
  checks and `make check-eco` passing (`runs/eco_4.rst`).
- Release 1.2 at `dd4062b` (`close_11`, `eco_4`): `make release` on a clean checkout gives SIGNOFF PASS for both
  (run `release_4`, 79 min 9 s), the record check among them.
- The plan's script-built `clk` trunk with delays matched by its topology, declared in release 1.2's layouts
  (release 1.1's keep the builder's trunk). Its trials are recorded in `runs/tree_1.rst`, `runs/tree_2.rst` and
  `runs/tree_3.rst`, and build b13 (`close_10`, `eco_3`, `release_3`) took it through sign-off on release 1.1's
  RTL; those layouts are not declared.
- The ECO configuration's coverage exclusions, `make report-paths` and `make report-clock-tree` for the run
  records, and design review rows R3-1 to R3-6 with the runs that cover them.
- Timing of both modes at three corners and IR at three corners for both layouts of release 1.2:
  `doc/signoff_tables.rst`, generated by `scripts/signoff_tables.py` from sign-off's reports of `close_11` and
  `eco_4` and from runs of the power and IR checks at slow and fast.
- Hand-off views (`make views`, `make views VIEWS_VARIANT=eco`): GDS, LEF abstract, netlists, Liberty at slow,
  typical and fast (each corner in a session of its own), SPEF and SDC. Built for `close_11` (6 min 53 s) and
  `eco_4` (6 min 22 s) in build b14 after their sign-offs (for release 1.1, `close_9` and `eco_2` in b12).
- The project's own checks, each seen to fail on a bad input (`runs/own_checks.rst`), run by `make signoff`.
- Layout stages stand by content (`scripts/stage_stamp.py`).
- Release 1.1 from an empty build folder in one go (`signoff_4`, `runs/signoff_4.rst`): 4 h 40 min 54 s on eight
  threads, exit 0. By stage: routed 1 h 29 min (detailed routing 39 min), the frozen repair loop with its final
  report and GDS 1 h 35 min, sign-off 17 min, project checks 12 min, the ECO 17 min, its sign-off 27 min, its
  checks 24 min, `make check-eco` 11 s. The final databases equal `close_9`'s and `eco_2`'s byte for byte, the
  GDS files all but their dates (`scripts/compare_gds.py`), and every sign-off figure, check and item equals
  `signoff_3`'s (`scripts/compare_reports.py`). Its report folder holds `scan_chains.txt`, which b12's lacked.

Open:

- On b14's placement the tree stage's own slew and skew judgement, made in a session with both repair corners, read
  the seed stage's load clock net at 0.25 ns or less where the project's check, at slow alone, reads 0.356 ns on
  the same database (`runs/close_11.rst`). Routing brought that net to 0.236 ns, so no target was missed.
- Sign-off's rtl check failed in whole runs at four and six jobs on release 1.0's inputs (2,402 of 14,183 registers, the hit buffer's `read_first` taken as one register) and passed at eight. On release 1.1's inputs, which hold the same RTL, a whole run at four jobs on `close_9` passed it with the same 14,042 registers, readings, compare points and counterexamples as `signoff_3` at eight (`runs/rtl_jobs.rst`), and the check alone passed at four, six and eight jobs on 1.0's inputs. The construct read differently in the failing runs is not found, and their folders are gone. This is a matter of the sign-off command, and sign-off stays at eight jobs.
- The ECO's repair loop judges only sign-off's checks. On `eco_4` it ran three rounds, the most that
  `CLOSE_ROUNDS` allows: each round's limit repair met the data transition limit with its 10% margin, but the
  next round's routing lengthened other nets that no round had changed (a group-gate enable's net from 26.3 to
  35.0 fF, a drive-1 buffer's from 37.1 to 57.0 fF at slow), which then crossed 0.5 ns (`runs/eco_4.rst`). The
  third round met every check; had it not, the loop would have gone on to the final report and GDS with the
  misses left for sign-off to find. The margin does not cover rerouting after legalization, and no fix is made.
- The loop judges none of the project's tree limits. `eco_4`'s register skew is 0.519 ns at slow; `eco_2`'s was
  0.601 ns, 1 ps over the frozen layout's 0.6 ns. The specification gives the limit to the frozen layout and
  reports the ECO's skew, so the project's checks report it on the ECO (`CHECK_SKEW_LIMIT=-`). A loop that also
  judges the project's tree limits would change the frozen stage's inputs and was not run.
- Release 1.2 was not judged by one `make signoff` from an empty build folder in one go on its declaration
  commit, as releases 1.0 and 1.1 were: its frozen layout was built from an empty build folder, and its sign-offs,
  the project's checks, `make check-eco` and `make release` ran as separate make targets on the layouts standing by
  their content stamps.
- `flow/clock_skew_routed.tcl` repeats procedures of `flow/clock_skew.tcl`. Merging them changes the frozen
  stage's inputs; build b14 was made without it, so it waits for the next layout rebuild.
- Two mutants survive: the 512x32 wrapper's read flag and the hit buffer's idle-counter enable. A simulation of
  each beside the real logic, over all bench runs at three seeds, found no output that either changes (the
  captured word after a write is the one already held, and every way back into counting restarts the counter),
  so no test can catch them; sign-off's own equivalence proof did not finish on a design this size.
- The full-bin run gives 98 cycles a seed (392 column-cycles), above the 384 that the workload meets. It is an
  information figure; the specification (Throughput and sizing) counts the wait for the search result, two lost
  turns a seed, and does not claim that full bins keep the rate.
- The register core's two idle branches behind its unit gate are excluded from coverage with a written reason
  (`signoff/drawknife_kf.toml`, `signoff/drawknife_kf_eco.toml`).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file (`drawknife_kf` is the top) |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, floating-point reference and their tests |
| `trials/` | scripts of tree-stage trials that the build does not read (`trials/tree_2/` and `trials/tree_3/`, recorded in `runs/tree_2.rst` and `runs/tree_3.rst`); their patches apply to the flow at `46b35b2`, and they run on a checkout of that commit |
| `tools/` | generator of the sequence table (`rtl/kf_sequence_rom.sv`, `rtl/kf_sequence_pkg.sv`, `doc/operations.rst`) |
| `tests/` | case generator, generated cases (`tests/cases/`), the four-state reset bench and the faults that show the project's checks fail |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl hooks, including the post-route repair |
| `eco/` | the kit update (`eco/kit_update.py`), the ECO's flow settings and make targets |
| `scripts/` | the project's own checks and reports, and the layout stages' content stamps |
| `signoff/` | sign-off configuration, the locked limits and the open items (`signoff/pending`) |
| `doc/` | specification, interface, operation table, design review |
| `runs/` | run table, run records, `signoff.csv` and the picture |

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model and case tests, then side by side the function checks
(`signoff run ... --only lock,design,bench,coverage,mutants`) and the flow through detailed placement with the
floorplan check and `signoff run --early` on the placed database. It takes about 15 minutes on 15 cores.

`make signoff` builds the layout (`make layout`: the flow to the routed database, then the post-route repair
loop, which times each round with sign-off's own extraction, and the final GDS; the flow runs on eight threads,
pinned in `flow/flow.mk`, since detailed routing depends on the count), runs the whole `signoff run` and the
project's checks (`make check-project`) on it, then builds the kit-update ECO from that layout (`make eco`:
`eco/kit_update.py` writes the updated kit under `build/kit`, and the same repair loop runs with it), runs the
ECO's sign-off (`make eco-signoff`), the project's checks on the ECO and the ECO's own checks (`make check-eco`:
no banned cell, at most 8% of instances changed). It fails if any step fails, after running them all. Sign-off
runs at eight jobs (`JOBS` in the Makefile): its rtl check failed in whole runs at four and six jobs on inputs
that pass at eight. The project's checks on the ECO report its register skew and do not judge it
(`CHECK_SKEW_LIMIT=-`). `make release` then runs `signoff run --release` on both layouts. For a new layout,
`make signoff SIGNOFF_FLAGS=--record` writes both sign-off runs' figures to `runs/signoff.csv`.

The layout stages `routed`, `closed` and `eco` stand by content: `scripts/stage_stamp.py` keeps in
`build/stamps` a hash of each stage's input files, of the tools and kit files that the flow reads and of the
pinned settings, and the stage runs again only when one of them changed. A new checkout with a built build
folder so goes straight to sign-off (about 1 h 15 min for both layouts of 1.1); from an empty build folder
`make signoff` rebuilds both layouts first (`make closed` took 2 h 54 min on release 1.0's inputs), and the stages
can be run one at a time (`make closed`, `make eco`, and so on). Do not run `make -n` on these targets: GNU make runs recipe lines that
hold `$(MAKE)` even then, and the repair loop empties its folders.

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

Other targets: `make synth`, `make floorplan`, `make place`, `make routed`, `make closed`, `make eco`,
`make release`, `make bench`, `make sequence`, `make cases` and `make picture`.

## Tools

- `signoff`, the sign-off command installed on the machine. Only SIGNOFF PASS is signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus
  Verilog, KLayout (with its Python module in `$PYTHON_EXE`)
- IHP SG13G2 as installed in `$PDK_ROOT`
- Python 3 with numpy and pytest, and pngquant for `make picture` (Debian package `pngquant`)
