# Drawknife-KF

Drawknife-KF is the Kalman-filter region-of-interest extrapolator of a vertex-detector data concentrator.
It refines outer-tracker seeds through four pixel layers, outer to inner, and at every layer asks the
pixel front ends for a readout window sized by the projected covariance. It is one flat hard block on
IHP SG13G2 at 117.5 MHz (8.51 ns), with eight 512x32 hit-buffer SRAMs and one 256x32 geometry SRAM.

![routed layout of run close_8, Metal2 to Metal5](runs/layout.png)

Routed layout of run `close_8` (Metal2 red, Metal3 green, Metal4 blue, Metal5 yellow): the hit-buffer strips
along the north and south edges, the geometry RAM on the east edge, and the standard cells between them.

**Release 1.0 is declared at commit `e97694d`.** On a clean checkout of `e97694d`, `make signoff` ran in one
go (1 h 59 min; run `signoff_2`) and gave SIGNOFF PASS for the frozen design (run `close_8`, 30 checks) and for
the kit-update ECO on it (run `eco_1`, 31 checks), with the project's checks on both and `make check-eco`
passing; `make release` then ran `signoff run --release` on both configurations of that checkout (1 h 19 min;
run `release_1`): SIGNOFF PASS for both, lock, rtl and record among the checks (`runs/release_1.txt`,
`runs/close_8.rst`). The layout stages stood by their content stamps in that run: `close_8` is `make closed` at
commit `e0d916d` from an empty build folder, and `eco_1` is `make eco` at `1c08641` on it. `make signoff` from an
empty build folder in one go has not run as a run of this project; see Open.
The figures in this README come from the runs and commits named in the table and in `runs/runs.rst`.

**Release 1.1 is in progress and not declared; 1.0 stays the release.** Release 1.1 keeps the frozen RTL and
rebuilds the frozen layout with a new clock tree for power, then the ECO on it. What has landed:

- The baseline (`runs/baseline_1.rst`): `close_8` rebuilt from an empty build folder at `c139a01` (`make closed`,
  2 h 54 min beside other runs, identical to `close_8`) and measured with the scripts that judge 1.1. Workload
  power at typical on sign-off's extraction is 54.493 mW of standard cells, 18.090 mW of it in the clock network;
  skew on `clk` at slow is 0.882, 0.966 and 1.244 ns at the tree stage, after routing and on the final layout.
- The tree (`runs/tree_1.rst`, 21 trials on `close_8`'s placement; specification, Clock tree): the builder's tree
  without dummy loads, drive-8 buffers at the clock ports and beside every gate whose net misses 0.25 ns, copies
  and repeaters for slow nets, leaves sized to 0.15 ns and delay chains to drive 2, and a balance that delays
  early branches by whole small-buffer stages. On the trials' placement it gave 23% less clock-network power
  (13.9 against 18.0 mW) and skew 0.513 against 0.882 ns at the tree stage.
- The flow changes of 1.1: maximum transition 0.5 ns on data and 0.30 ns on clocks in both modes (specification,
  Maximum transition), scan port buffers at their pins, a buffer for every SRAM column, a 10% margin in the
  post-route limit repair, a skew balance on sign-off's extraction in each post-route round, the ECO configuration's coverage exclusions, and the clock-tree check holding the 1.1
  limits (skew 0.6 ns at slow, tree slew 0.30 ns, reset synchronizers in the 0.5 ns port window). That check
  fails on `close_8`, so `make signoff` at the head of main needs the 1.1 layout.
- Reports for the run records: `make report-paths` (ten worst setup paths at slow and hold paths at fast with
  the clock arrival at both ends) and `make report-clock-tree`.

The 1.1 layouts are run `close_9` (the frozen design with the 1.1 tree, build b12) and run `eco_2` (`make eco`
on it). `close_9`'s repair loop ran again at `6ad0aac` and met sign-off's timing in two rounds; its whole sign-off
(`--record`) gives SIGNOFF PASS (29 checks) with setup +0.433 ns and hold +0.028 ns, and its project checks pass:
skew 0.531 ns at slow, tree slew 0.256 ns, port registers and reset synchronizers within 0.198 ns, SRAM lead
1.925 ns, and 13.815 mW in the clock network at typical (23.6% below `close_8`'s 18.090) of 51.636 mW of standard
cells (54.493 on `close_8`). Under the kit update `eco_2` met sign-off's timing with no repair round, so it
changes no instance; its whole sign-off (`--record`) gives SIGNOFF PASS (30 checks) with setup +0.289 ns and hold
+0.030 ns. Its register skew reads 0.601 ns at slow, 1 ps over the frozen layout's limit, and is reported as the
specification gives it (`runs/close_9.rst`, `runs/eco_2.rst`). Release 1.1 is declared only after `make signoff`
and `make release` on a clean checkout.

**RTL freeze** is declared at commit `68080fe`, which merges the unit clock gates.
Later RTL changes need a reason from a report, a review or a failing test; none was made since. At freeze the die
is 2,577.60 x 1,731.24 um (core 2,558.40 x 1,708.56 um, aspect 1.50), at 54% utilization at the floorplan and
60% after routing.

## Targets and results

Frozen design: run `close_8` (`make closed` at `e0d916d`) and its `signoff run --release` in release 1.0
(`release_1`, at `e97694d`). ECO: run `eco_1` (`make eco` at `1c08641` on `close_8`) and its `signoff run
--release` in release 1.0. The project's checks and `make check-eco` are those of `make signoff` at `e97694d`
(`signoff_2`), which gave the same figures as every earlier run on these layouts. `runs/close_8.rst` records
them, and `runs/signoff.csv` is sign-off's record of both layouts (written by `--record` runs, landed at `1c08641`
and `4d1e695`).

| Target | Limit | Frozen design, `close_8` | ECO, `eco_1` | Source |
| --- | --- | --- | --- | --- |
| Sign-off verdict, `make signoff` | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass (lock, rtl, record among them), 4 not applicable | SIGNOFF PASS: 31 checks pass (lock, frozen, goals, rtl, record among them), 3 not applicable | sign-off, `signoff_2` |
| Release run | SIGNOFF PASS with `--release` | SIGNOFF PASS at eight jobs (30 checks); earlier, SIGNOFF FAIL on rtl alone twice at four jobs | SIGNOFF PASS at eight jobs (31 checks); earlier, SIGNOFF FAIL on rtl alone in a whole run at six jobs | sign-off `--release`, `release_1` |
| Setup, both modes, slow corner | slack >= 0 | +0.253 ns (+2.111 typical, +2.988 fast) | +0.124 ns (+2.030 typical, +2.941 fast); -0.131 ns before the ECO's repair | sign-off |
| Hold, both modes, every corner | slack >= 0 | +0.021 ns at fast, +0.066 typical, +0.094 slow | +0.051 ns at fast, +0.089 typical, +0.125 slow | sign-off |
| Slew, capacitance, fanout | kit and specification limits | all pass | all pass; 18 SRAM data pins over slew before the ECO's repair | sign-off |
| Clock-pin slew at typical | at most 150 ps | 117.7 ps | 113.6 ps | sign-off |
| Port registers near the mean clock arrival | within 0.5 ns | 0.345 ns at slow, 0.220 typical, 0.187 fast | 0.311 ns at slow, 0.200 typical, 0.173 fast | sign-off |
| Register clock insertion and skew | reported | slow 4.623 and 1.244 ns, typical 2.851 and 0.759, fast 1.891 and 0.543 | slow 4.739 and 1.216 ns, typical 2.919 and 0.741, fast 1.931 and 0.532 | `scripts/check_clock_tree.tcl` |
| SRAM clock lead over the driving registers | at least 1.0 ns at slow | 1.313 ns at slow, 0.830 typical, 0.559 fast | 1.330 ns at slow, 0.839 typical, 0.563 fast | `scripts/check_clock_tree.tcl` |
| Static IR drop per rail | at most 3% | 0.17% (2.08 mV) at typical; 0.18% slow, 0.17% fast | 0.18% (2.12 mV) at typical; 0.18% slow, 0.18% fast | sign-off (typical in the whole run, slow and fast in runs of their own) |
| Workload power, typical | reported | 53.8 mW | 55.1 mW | sign-off |
| DRC, LVS | no marker | pass, kit's main deck (extra rules left out, see below) | pass, as the frozen design | sign-off |
| Idle power against full load | at most 15% | 8.27% (4.51 mW) | 8.30% (4.62 mW) | `scripts/check_idle_power.py` |
| Hold buffers | under 8% of cell area | 1.85% | 1.85% | `scripts/check_hold_buffers.tcl` |
| Scan shift through all nine chains | every chain | all nine (7 x 1,722 and 1 x 1,723 on `clk`, 133 on `reg_clk`) | all nine, the same lengths | `scripts/check_scan_shift.py` |
| No control output unknown after reset | 0 | 0 of 1,128 samples, RTL and routed netlist | 0 of 1,128, routed netlist | `scripts/check_reset_x.py` |
| Banned cells | 0 | 0 | 0 | `scripts/check_banned_cells.tcl` |
| TopMetal2 spacing | 0 | 0 (no TopMetal2 is drawn) | 0 | `scripts/check_tm2_spacing.py` |
| Instances added, removed or resized against the frozen design | at most 8% | - | 0.047% (6 added, 0 removed, 53 resized of 125,741) | sign-off frozen and placement, `scripts/check_eco_share.py` |
| Ports, logic, pins, pin order, outline against the frozen design | unchanged | - | unchanged | sign-off frozen |
| Utilization and outline | 54%, aspect at most 1.6 | 54.0% at the floorplan, 1.50; die 2,577.60 x 1,731.24 um (the lock's goal) | outline unchanged, 59.4% after routing | floorplan check, sign-off |
| Seed interval x `MAC_COLUMNS` | at most 384 | 82.08 x 4 = 328 | the same RTL | bench run `workload` |
| Line and branch coverage | 90% each | 99.58%, 98.77% | 99.58%, 98.37% (see Open) | sign-off, coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off, mutants |

The kit's extra DRC rules are left out (`[decks] extra_rules = false`), as a release run of over 10,000 cells
leaves them out. On `close_1` they ran for over two hours: four of the six extra decks and all main decks found
nothing, and the two slowest were stopped unfinished.

## Status

Closed:

- Specification, interface with the full register map, operation table, design review and integration notes
  with the pin order table (`doc/`); the integration notes give the clock arrival, power and IR of both layouts.
- Bit-exact reference model with a floating-point twin (`model/`).
- Full RTL with all nine SRAMs and `MAC_COLUMNS` = 4, frozen, with unit clock gates above the register-bank gates.
- Self-checking bench of eleven runs, coverage and mutants, in CI.
- Release 1.0's clock tree: drive-8 buffers every 400 um, no tree net over eight sinks, the tree builder's delay
  chains shortened by hand where they overshoot (`flow/clock_repair.tcl`, `flow/clock_balance.tcl`), and the SRAM
  clock gates on an early branch of their own. The specification's Clock tree section now gives the 1.1 plan,
  which builds on these steps.
- The post-route repair as a loop on sign-off's extraction (`flow/close_loop.sh`, `flow/eco_repair.tcl`): setup is
  repaired on the extraction alone, read again after each resizing pass; buffering on the placement estimate runs
  only for misses left on the extraction; register clock pins over the tree's slew budget get a buffer, and a late
  port register's clock-pin buffer is fed one level up the tree.
- The frozen design, signed off: SIGNOFF PASS on `close_8`, rebuilt by `make closed` from an empty build folder,
  with the project's checks passing (`runs/close_8.rst`).
- Release 1.0 at `e97694d`: `make signoff` in one go on a clean checkout (`signoff_2`, with the built layouts
  standing by their stamps) and `make release` after it (`release_1`), SIGNOFF PASS on both configurations in
  each, lock among the checks (`runs/release_1.txt`).
- The kit update and its ECO (`eco/`, `signoff/drawknife_kf_eco.toml`): `eco/kit_update.py` writes the updated kit
  under `build/kit` (the five cells banned, Metal1 to Metal5 capacitance up 10% in the flow's RC and in sign-off's
  extraction rules), and the same repair loop runs on the frozen database with it. Run `eco_1` on `close_8`:
  under the updated rules the frozen layout misses setup by 0.131 ns on 5 endpoints and has 18 SRAM data pins
  over their slew limit; after two repair rounds the ECO's whole sign-off gives SIGNOFF PASS, its project checks
  and `make check-eco` pass, and 0.047% of instances changed.
- Timing of both modes at three corners and IR at three corners for both layouts: `doc/signoff_tables.rst`,
  generated by `scripts/signoff_tables.py` from sign-off's reports.
- Hand-off views (`make views`, `make views VIEWS_VARIANT=eco`): GDS, LEF abstract, netlists, Liberty at slow,
  typical and fast (each corner in a session of its own), SPEF and SDC; built for `close_8` and `eco_1` in release
  1.0's clean checkout after its `make signoff` (`make views-clean views`: 9 min 28 s and 9 min 14 s).
- The project's own checks, each seen to fail on a bad input (`runs/own_checks.rst`), run by `make signoff`.
- Layout stages stand by content (`scripts/stage_stamp.py`): `make routed`, `make closed` and `make eco` run
  again only when a file they read, a tool or kit file or a pinned setting has changed, so that a new checkout
  reuses the build folder and `make signoff` fits in a session when the layouts are built.

Open:

- Sign-off's rtl check does not give the same verdict at every job count. Of the whole runs on these layouts,
  the ten at eight jobs passed it and the three at four or six jobs failed it, each the same way: 2,402 of
  14,183 registers "differ" (the hit buffer's `read_first`, taken as one register on the RTL's side while the
  netlist's eight bits have no partner, and what it feeds), 56 SRAM data inputs differ, and 129 registers of the
  RTL that synthesis removed or merged have no partner; the runs at eight jobs prove 14,033 of 14,042 registers
  and all 1,402 macro inputs on the same inputs. It is not `--release`: every release run at eight jobs passed.
  Sign-off is pinned at eight jobs in the Makefile. The cause inside the check is not known, and the count of
  runs is small. The rtl check run alone on release 1.0's inputs at four, six and eight jobs reads 14,042
  registers of the RTL and passes every time, with identical scripts and readings in its folders
  (`runs/rtl_jobs.rst`), so the difference shows only in whole runs. Whole runs at four and eight jobs on the
  same inputs, to compare their rtl folders, have not run: a whole run peaks at about 31 GB and did not fit
  beside the 1.1 layout builds.
- `make signoff` has not run in one go from an empty build folder as a run of this project. The earlier estimate
  of ten hours was wrong: `make closed` from an empty build folder took 2 h 54 min (`baseline_1`, beside other
  runs), and the ECO with both sign-offs and the project's checks took about three hours more in earlier runs.
  Release 1.1's `make signoff` is to run in one go from an empty build folder. Release 1.0's `make signoff` (`signoff_2`) ran on a clean checkout with the build folder linked, so
  `routed`, `closed` and `eco` stood by their content stamps; those layouts were built from an empty folder by
  `make closed` (`close_8`) and then `make eco` on it (`eco_1`), each run alone. The stamps of those two runs
  were written by hand after `git diff` showed no input change (`runs/close_8.rst`). Two whole sign-off runs at
  eight jobs do not fit in this machine's memory side by side (a first attempt beside `make release` was stopped
  by the out-of-memory killer), so `make signoff` and `make release` run one after the other.
- The ECO's sign-off configuration of release 1.0 lacked the frozen configuration's two coverage exclusions of
  the register core's idle branches (98.37% of branches against 98.77%; both pass). The configuration now has
  them; no ECO has run with it yet.
- The limit repair of release 1.0 acted only on pins over their limit, so a round could leave pins that
  rerouting pushed over (5 SRAM data pins after the ECO's round 1, mended in round 2). It now mends pins within
  10% of their limit (`ECO_LIMIT_MARGIN`); no repair loop has run with it yet.
- Two mutants survive: the 512x32 wrapper's read flag and the hit buffer's idle-counter enable. A simulation of
  each beside the real logic, over all bench runs at three seeds, found no output that either changes (the
  captured word after a write is the one already held, and every way back into counting restarts the counter),
  so no test can catch them; sign-off's own equivalence proof did not finish on a design this size.
- The full-bin run gives 98 cycles a seed (392 column-cycles), above the 384 that the workload meets. It is an
  information figure; the specification (Throughput and sizing) now counts the wait for the search result,
  two lost turns a seed, and no longer claims that full bins keep the rate.
- The register core's two idle branches behind its unit gate are excluded from coverage with a written reason
  (`signoff/drawknife_kf.toml`).
- On release 1.0, the project's clock-tree report puts the reset synchronizer `u_core_reset.first_stage` 0.579 ns after the mean
  clock arrival at slow on `close_8` (0.551 ns on `eco_1`), behind a clock-pin buffer at the end of a long leaf
  wire. Its input is the asynchronous reset, so sign-off's port window leaves it out and the repair did not move
  it.
- The hit buffer's unit gate (drive 1) drives its subtree's root 791 um away, with 0.69 ns of slew at slow on
  that net on `close_8` (0.75 ns on `eco_1`, under the raised capacitance), at the input of
  `clkbuf_0_u_hit_buffer.g_occupancy[0].u_counter_gate.clk` (`scripts/check_clock_tree.tcl` in `signoff_2`);
  the registers below see clean edges, and a buffer after the gate (trial t5) made the skew worse. The 1.1 tree
  puts a drive-8 buffer beside every such gate before its skew balance, and its check holds both items to the
  specification; they stay open until a 1.1 layout is signed off.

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
runs at eight jobs (`JOBS` in the Makefile): its rtl check failed at four and six jobs on inputs that pass at
eight. `make release` then runs `signoff run --release` on both layouts.

The layout stages `routed`, `closed` and `eco` stand by content: `scripts/stage_stamp.py` keeps in
`build/stamps` a hash of each stage's input files, of the tools and kit files that the flow reads and of the
pinned settings, and the stage runs again only when one of them changed. A new checkout with a built build
folder so goes straight to sign-off (about two hours for both layouts); from an empty build folder `make
signoff` rebuilds both layouts first (`make closed` took 2 h 54 min on release 1.0's inputs), and the stages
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
