import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from gate_models import KIT, SRAM_MODELS, write_models, write_netlist

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PCT = 15.0
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
CELL_LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = [KIT / f"sg13g2_sram/lib/{name}_typ_1p20V_25C.lib"
                for name in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")]
LEAST_ANNOTATED_PCT = 90.0


def finish(figure, verdict, note=""):
    print(f"CHECK idle_power_pct {figure} {LIMIT_PCT:g} {verdict}{f' ({note})' if note else ''}")
    sys.exit(0 if verdict == "PASS" else 1)


def run(command, log, minutes=30, **options):
    try:
        with open(log, "w") as output:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, text=True,
                                  timeout=60 * minutes, **options).returncode
    except subprocess.TimeoutExpired:
        finish("-", "FAIL", f"{Path(command[0]).name} timed out, see {log}")


def activity(vcd, scope):
    """Transitions and share of time high of each net of the scope, and the file's span in ns."""
    names, path, current = {}, [], []
    counts = {}
    start = end = None
    time = 0
    scale, in_timescale = None, False
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    with open(vcd) as lines:
        for line in lines:
            if "$timescale" in line or in_timescale:
                in_timescale = "$end" not in line
                found = re.search(r"(\d+)\s*(ms|us|ns|ps|fs|s)\b", line)
                scale = int(found.group(1)) * units[found.group(2)] if found else scale
                continue
            if line.startswith("#"):
                time = int(line[1:])
                start = time if start is None else start
                end = time
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                path.append(words[2])
            elif words[0] == "$upscope":
                path.pop()
            elif words[0] == "$var" and "/".join(path) == scope:
                width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
                low = int(re.match(r"\[(\d+)(?::(\d+))?\]", words[5]).group(2) or 0) if width > 1 else 0
                names[code] = [name if width == 1 else f"{name}[{low + bit}]" for bit in range(width)]
            elif line[0] in "01xzXZ" and line[1:].strip() in names:
                current = [(line[1:].strip(), line[0])]
            elif line[0] in "bB" and len(words) == 2 and words[1] in names:
                bits = words[0][1:].rjust(len(names[words[1]]), "0")
                current = [(words[1], bits[::-1])]
            else:
                continue
            for code, bits in current:
                for name, value in zip(names[code], bits):
                    last, since, toggles, high = counts.get(name, (None, time, 0, 0))
                    if value != last:
                        toggles += last is not None and last in "01" and value in "01"
                        high += time - since if last == "1" else 0
                        counts[name] = (value, time, toggles, high)
            current = []
    if start is None or end <= start or scale is None:
        return {}, 0
    totals = {}
    for name, (last, since, toggles, high) in counts.items():
        totals[name] = (toggles, (high + (end - since if last == "1" else 0)) / (end - start))
    return totals, (end - start) * scale


parser = argparse.ArgumentParser()
parser.add_argument("--odb", type=Path, required=True, help="routed database")
parser.add_argument("--spef", type=Path, required=True, help="parasitics at the typical corner")
parser.add_argument("--work", type=Path, default=ROOT / "build/checks/idle_power")
parser.add_argument("--vcd", action="append", default=[], help="WINDOW=FILE: take this window's activity from FILE")
parser.add_argument("--scope", default="power_window/bench/dut", help="the block's scope in the activity files")
parser.add_argument("--jobs", type=int, default=2)
arguments = parser.parse_args()
work = arguments.work.resolve()
work.mkdir(parents=True, exist_ok=True)
for path, what in ((arguments.odb, "routed database"), (arguments.spef, "typical-corner SPEF")):
    if not path.is_file():
        finish("-", "FAIL", f"no {what} at {path}")
given = dict(entry.split("=", 1) for entry in arguments.vcd)
if set(given) - set(WINDOWS):
    finish("-", "FAIL", f"--vcd names a window other than {', '.join(WINDOWS)}")
design = json.loads((ROOT / "design.json").read_text())
bench = design["bench"]
workload = next((entry for entry in bench["plusargs"] if "workload" in entry), None)
if not workload:
    finish("-", "FAIL", "design.json has no workload run")
period_ns = design["clocks"][0]["period_ns"]
plusargs = [*workload.split(), f"+period_ns={period_ns}"]

# NETLIST BENCH
# The wrapper traces the block from the moment the bench records its window's start time to the moment it records
# its end time, and then stops the run.
if len(given) < len(WINDOWS):
    models = write_models(work)
    if not models:
        finish("-", "FAIL", f"Yosys could not read the kit's Liberty, see {work / 'cells.log'}")
    netlist = write_netlist(arguments.odb, work)
    if not netlist:
        finish("-", "FAIL", f"OpenROAD could not write the netlist, see {work / 'write_netlist.log'}")
    waits = "\n".join(f"""    if (window == "{window}") begin
      wait (bench.{start} != 0);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      wait (bench.{end} != 0);
      $display("WINDOW {window} %0d %0d", bench.{start}, bench.{end});
    end""" for window, (start, end) in WINDOWS.items())
    (work / "power_window.sv").write_text(f"""module power_window;
  {bench["top"]} bench ();
  string window;
  string file;
  initial begin
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("window_vcd=%s", file));
{waits}
    $finish;
  end
endmodule
""")
    # With tracing on, Verilator 5.046 stops with an internal error (V3Localize) on the bench's forked tasks unless
    # its gate optimization is off. That makes the C++ large, so it is compiled at -O1.
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--build-jobs", str(arguments.jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-DFUNCTIONAL",
               "--timescale", "1ns/1ps", "-fno-gate", "-MAKEFLAGS", "OPT_FAST=-O1", "--Mdir", str(work / "obj"),
               "--top-module", "power_window", "--trace", "--trace-depth", "3", *map(str, [*models, *SRAM_MODELS, netlist]),
               *(str(ROOT / name) for name in bench["files"]), str(work / "power_window.sv")]
    gates = work / "obj" / "Vpower_window"
    if run(command, work / "build.log") or not gates.is_file():
        finish("-", "FAIL", f"Verilator could not build the netlist bench, see {work / 'build.log'}")

    for window in WINDOWS:
        if window in given:
            continue
        vcd = work / f"{window}.vcd"
        vcd.unlink(missing_ok=True)
        log = work / f"{window}_run.log"
        run([str(gates), *plusargs, f"+window={window}", f"+window_vcd={vcd}"], log, minutes=60, cwd=ROOT)
        opened = re.search(rf"^WINDOW {window} (\d+) (\d+)$", log.read_text(), re.M)
        if not vcd.is_file() or not opened:
            finish("-", "FAIL", f"the {window} window did not run to its end, see {log}")
        print(f"  {window} window from {opened.group(1)} to {opened.group(2)} ns")
        given[window] = vcd

# POWER PER WINDOW
power = {}
for window in WINDOWS:
    vcd = Path(given[window]).resolve()
    if not vcd.is_file():
        finish("-", "FAIL", f"no activity file {vcd} for the {window} window")
    nets, span_ns = activity(vcd, arguments.scope)
    if not nets:
        finish("-", "FAIL", f"{vcd} holds no value change under the scope {arguments.scope}")

    # Nets of equal activity are annotated together, in transitions per core clock period.
    groups = defaultdict(list)
    for name, (toggles, duty) in nets.items():
        groups[(round(toggles * period_ns / span_ns, 6), round(duty, 4))].append(name)
    with open(work / f"{window}_activity.tcl", "w") as annotations:
        for (rate, duty), names in groups.items():
            annotations.write(f"annotate {rate} {duty} {{{' '.join('{' + name + '}' for name in names)}}}\n")
    print(f"  {window}: {len(nets)} nets over {span_ns:.0f} ns")

    script = work / f"{window}_power.tcl"
    script.write_text(f"""read_liberty {CELL_LIBERTY}
{''.join(f'read_liberty {path}{chr(10)}' for path in SRAM_LIBERTY)}read_db {{{arguments.odb.resolve()}}}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc {ROOT / 'constraints/func.sdc'}
set_propagated_clock [all_clocks]
read_spef {{{arguments.spef.resolve()}}}
set missing 0
proc annotate {{rate duty names}} {{
  set nets [get_nets -quiet $names]
  incr ::missing [expr {{[llength $names] - [llength $nets]}}]
  set pins [get_pins -quiet -of_objects $nets]
  if {{[llength $pins] > 0}} {{
    set_power_activity -pins $pins -activity $rate -duty $duty -clock [get_clocks clk]
  }}
}}
source {work / f"{window}_activity.tcl"}
puts "MISSING_NETS $missing"
report_activity_annotation
report_power
puts "POWER_GROUPS [sta::design_power [sta::cmd_scene]]"
""")
    log = work / f"{window}_power.log"
    if run(["openroad", "-no_init", "-exit", "-threads", "2", str(script)], log):
        finish("-", "FAIL", f"the {window} power report failed, see {log}")
    text = log.read_text()
    groups = re.search(r"^POWER_GROUPS (.+)$", text, re.M)
    missing = re.search(r"^MISSING_NETS (\d+)$", text, re.M)
    sources = dict(re.findall(r"^(\w+)\s+(\d+)$", text[missing.end():text.find("Group")], re.M)) if missing else {}
    if not groups or "unannotated" not in sources:
        finish("-", "FAIL", f"the {window} power report is incomplete, see {log}")
    values = [float(value) for value in groups.group(1).split()]
    if len(values) != 24:
        finish("-", "FAIL", f"the {window} power report has {len(values)} figures, where 24 were expected")
    # Groups of four (internal, switching, leakage, total): design, sequential, combinational, clock, macro, pad.
    total, macro, pad = values[3], values[19], values[23]
    pins = sum(map(int, sources.values()))
    share = 100.0 * (pins - int(sources["unannotated"])) / pins
    power[window] = total - macro - pad
    print(f"  {window}: standard cells {1e3 * power[window]:.3f} mW (macros {1e3 * macro:.3f} mW), "
          f"{share:.1f}% of pins and all but {missing.group(1)} nets from the run")
    if share < LEAST_ANNOTATED_PCT:
        finish("-", "FAIL", f"the {window} run gives activity to {share:.1f}% of pins, under {LEAST_ANNOTATED_PCT:g}%")

if power["load"] <= 0:
    finish("-", "FAIL", "the full-load power is not positive")
ratio = 100.0 * power["idle"] / power["load"]
finish(f"{ratio:.2f}", "PASS" if ratio <= LIMIT_PCT else "FAIL", "typical corner, standard cells")
