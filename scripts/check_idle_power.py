import argparse
import json
import re
import subprocess
import sys
import traceback
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from gate_models import KIT, SRAM_MODELS, write_models, write_netlist

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PCT = 15.0
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
CELL_LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = [KIT / f"sg13g2_sram/lib/{name}_typ_1p20V_25C.lib"
                for name in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")]
SCOPE = ["power_window", "bench", "dut"]
LEAST_ANNOTATED_PCT = 90.0
CLOCK_TOLERANCE_PCT = 1.0
NET_LINE = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$")
UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def finish(figure, verdict, note=""):
    print(f"CHECK idle_power_pct {figure} {LIMIT_PCT:g} {verdict}{f' ({note})' if note else ''}")
    sys.exit(0 if verdict == "PASS" else 1)


def crashed(kind, error, trace):
    traceback.print_exception(kind, error, trace)
    finish("-", "FAIL", f"the check stopped: {kind.__name__}: {error}")


sys.excepthook = crashed


def run(command, log, minutes=30, **options):
    try:
        with open(log, "w") as output:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, text=True,
                                  timeout=60 * minutes, **options).returncode
    except subprocess.TimeoutExpired:
        return "timed out"


def activity(saif):
    """Toggle count and high time of each net of the block, the file's duration, and its time unit in ns."""
    nets, path = {}, []
    duration = unit = None
    with open(saif) as lines:
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if words[0] == "(TIMESCALE":
                found = re.fullmatch(r"\(TIMESCALE\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*\)", line.strip())
                unit = int(found.group(1)) * UNITS_NS[found.group(2)] if found else None
            elif words[0] == "(DURATION":
                duration = int(words[1].rstrip(")"))
            elif words[0] == "(INSTANCE":
                path.append(words[1])
            elif words[0] == "(NET":
                path.append(None)
            elif words[0] == ")":
                if path:
                    path.pop()
            elif path == [*SCOPE, None]:
                found = NET_LINE.match(line)
                if not found:
                    return None, None, None, f"unparsed line in {saif}: {line.strip()}"
                name, _, high, toggles = found.groups()
                nets[re.sub(r"\\(.)", r"\1", name)] = (int(toggles), int(high))
    if duration is None or unit is None:
        return None, None, None, f"{saif} has no duration or time scale"
    return nets, duration, unit, None


parser = argparse.ArgumentParser()
parser.add_argument("--odb", type=Path, required=True, help="routed database")
parser.add_argument("--spef", type=Path, required=True, help="parasitics at the typical corner")
parser.add_argument("--work", type=Path, default=ROOT / "build/checks/idle_power")
parser.add_argument("--window", action="append", default=[],
                    help="NAME=START:END: bound this window by other time figures of the bench")
parser.add_argument("--jobs", type=int, default=2)
arguments = parser.parse_args()
work = arguments.work.resolve()
work.mkdir(parents=True, exist_ok=True)
for path, what in ((arguments.odb, "routed database"), (arguments.spef, "typical-corner SPEF")):
    if not path.is_file():
        finish("-", "FAIL", f"no {what} at {path}")
windows = dict(WINDOWS)
figures = sorted({name for bounds in WINDOWS.values() for name in bounds})
for entry in arguments.window:
    found = re.fullmatch(r"(\w+)=(\w+):(\w+)", entry)
    if not found or found.group(1) not in WINDOWS or not {found.group(2), found.group(3)} <= set(figures):
        finish("-", "FAIL", f"--window {entry} is not NAME=START:END over {', '.join(figures)}")
    windows[found.group(1)] = (found.group(2), found.group(3))
design = json.loads((ROOT / "design.json").read_text())
bench = design["bench"]
workload = next((entry for entry in bench["plusargs"] if "workload" in entry), None)
if not workload:
    finish("-", "FAIL", "design.json has no workload run")
period_ns = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
plusargs = [*workload.split(), f"+period_ns={period_ns['clk']}"]

# NETLIST BENCH
# The wrapper opens the activity file when the bench records a window's start time. Verilator's SAIF counts from
# time zero and counts a net that is high at the opening as one transition, so each window also runs once more
# with the file closed at its opening, and the two files are subtracted.
models = write_models(work)
if not models:
    finish("-", "FAIL", f"Yosys could not read the kit's Liberty, see {work / 'cells.log'}")
netlist = write_netlist(arguments.odb, work)
if not netlist:
    finish("-", "FAIL", f"OpenROAD could not write the netlist, see {work / 'write_netlist.log'}")
cases = "\n".join(f'      "{name}": return bench.{name};' for name in figures)
changes = ", ".join(f"bench.{name}" for name in figures)
(work / "power_window.sv").write_text(f"""module power_window;
  {bench["top"]} bench ();
  string start_figure;
  string end_figure;
  string file;

  function automatic longint figure(string name);
    case (name)
{cases}
      default: return -1;
    endcase
  endfunction

  initial begin
    if ($value$plusargs("window_saif=%s", file)) begin
      void'($value$plusargs("window_start=%s", start_figure));
      void'($value$plusargs("window_end=%s", end_figure));
      if (figure(start_figure) < 0 || figure(end_figure) < 0) $fatal(1, "unknown window figure");
      while (figure(start_figure) == 0) @({changes});
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      if ($test$plusargs("window_opening")) $finish;
      while (figure(end_figure) == 0) @({changes});
      $display("WINDOW %0d %0d", figure(start_figure), figure(end_figure));
      $finish;
    end
  end
endmodule
""")

# Only the block's own nets are traced, not the bench or the insides of the cell and SRAM models.
(work / "trace.vlt").write_text(f"""`verilator_config
tracing_off -scope "power_window"
tracing_on -scope "power_window.bench.dut"
{''.join(f'tracing_off -file "{path}"{chr(10)}' for path in [*models, *SRAM_MODELS])}""")
# With tracing on, Verilator 5.046 can stop with an internal error (V3Localize) at the bench's forked blocks.
# Turning every forked block into a task of its own avoids it, at far less cost than turning gate optimization off.
command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--build-jobs", str(arguments.jobs),
           "-ftaskify-all-forked", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
           "-DFUNCTIONAL", "--timescale", "1ns/1ps", "--Mdir", str(work / "obj"), "--top-module", "power_window",
           "--trace-saif", "--trace-underscore", *map(str, [work / "trace.vlt", *models, *SRAM_MODELS, netlist]),
           *(str(ROOT / name) for name in bench["files"]), str(work / "power_window.sv")]
gates = work / "obj" / "Vpower_window"
gates.unlink(missing_ok=True)
if run(command, work / "build.log") != 0 or not gates.is_file():
    finish("-", "FAIL", f"Verilator could not build the netlist bench, see {work / 'build.log'}")


def simulate(window, opening):
    if window is None:
        log = work / "workload_run.log"
        return run([str(gates), *plusargs], log, minutes=20, cwd=ROOT), None, log
    name = f"{window}_opening" if opening else window
    saif, log = work / f"{name}.saif", work / f"{name}_run.log"
    saif.unlink(missing_ok=True)
    start, end = windows[window]
    status = run([str(gates), *plusargs, f"+window_start={start}", f"+window_end={end}", f"+window_saif={saif}",
                  *(["+window_opening"] if opening else [])], log, minutes=20, cwd=ROOT)
    return status, saif, log


# The whole workload run goes alongside, because the windows stop it early and the netlist must pass the bench.
with ThreadPoolExecutor(max_workers=max(1, min(5, arguments.jobs))) as pool:
    keys = [(window, opening) for window in WINDOWS for opening in (False, True)] + [(None, False)]
    runs = {key: pool.submit(simulate, *key) for key in keys}
    results = {key: future.result() for key, future in runs.items()}
status, _, log = results[(None, False)]
if status != 0 or not re.search(r"^BENCH PASS$", log.read_text(), re.M):
    failed = re.search(r"^BENCH FAIL.*$", log.read_text(), re.M)
    finish("-", "FAIL", f"the netlist fails the workload run ({failed.group(0) if failed else status}), see {log}")

# ACTIVITY PER WINDOW
for window in WINDOWS:
    counts = []
    for opening in (False, True):
        status, saif, log = results[(window, opening)]
        text = log.read_text()
        failed = re.search(r"^BENCH FAIL.*$", text, re.M)
        ended = opening or re.search(r"^WINDOW \d+ \d+$", text, re.M)
        if status != 0 or not saif.is_file() or failed or not ended:
            reason = failed.group(0) if failed else status
            finish("-", "FAIL", f"the {window} window did not run to its end ({reason}), see {log}")
        nets, duration, unit, problem = activity(saif)
        if problem:
            finish("-", "FAIL", problem)
        counts.append((nets, duration, unit))
    (nets, end, unit), (opened, start, opening_unit) = counts
    span_ns = (end - start) * unit
    if not nets or set(nets) != set(opened) or unit != opening_unit or span_ns <= 0:
        finish("-", "FAIL", f"the {window} activity files do not pair up ({len(nets)} and {len(opened)} nets)")
    window_nets = {}
    for name, (toggles, high) in nets.items():
        toggles -= opened[name][0]
        high -= opened[name][1]
        if toggles < 0 or not 0 <= high * unit <= span_ns:
            finish("-", "FAIL", f"net {name} has {toggles} transitions and {high} high in the {window} window")
        window_nets[name] = (toggles, high * unit / span_ns)
    print(f"  {window} window from {start * unit:.0f} to {end * unit:.0f} ns, {len(window_nets)} nets")

    # Both clocks must have run at their own period through the window.
    for port, period in period_ns.items():
        toggles = window_nets.get(port, (0, 0))[0]
        expected = 2 * span_ns / period
        if abs(toggles - expected) > expected * CLOCK_TOLERANCE_PCT / 100:
            finish("-", "FAIL", f"{port} made {toggles} transitions in the {window} window, where {expected:.0f} "
                                f"were expected")

    # Nets of equal activity are annotated together, in transitions per core clock period.
    groups = defaultdict(list)
    for name, (toggles, duty) in window_nets.items():
        groups[(round(toggles * period_ns["clk"] / span_ns, 6), round(duty, 4))].append(name)
    with open(work / f"{window}_activity.tcl", "w") as annotations:
        for (rate, duty), names in groups.items():
            annotations.write(f"annotate {rate} {duty} {{{' '.join('{' + name + '}' for name in names)}}}\n")

# POWER PER WINDOW
script = work / "power.tcl"
script.write_text(f"""read_liberty {CELL_LIBERTY}
{''.join(f'read_liberty {path}{chr(10)}' for path in SRAM_LIBERTY)}read_db {{{arguments.odb.resolve()}}}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc {ROOT / 'constraints/func.sdc'}
set_propagated_clock [all_clocks]
read_spef {{{arguments.spef.resolve()}}}

# Drivers without parasitics are counted only where their net reaches a load, so that the tree's dummy loads
# and unused inputs are passed over.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set loaded 0
foreach name [split $unannotated "\\n"] {{
  if {{![string match " *" $name]}} {{
    continue
  }}
  set pin [get_pins -quiet [string trim $name]]
  set net [expr {{[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet [string trim $name]]}}]
  if {{$net ni {{"" NULL}} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}} {{
    incr loaded
  }}
}}
puts "PARASITICS [lindex [regexp -inline {{Found (\\d+) unannotated drivers}} $unannotated] 1] $loaded"

proc annotate {{rate duty names}} {{
  set nets [get_nets -quiet $names]
  incr ::missing [expr {{[llength $names] - [llength $nets]}}]
  set pins [get_pins -quiet -of_objects $nets]
  if {{[llength $pins] > 0}} {{
    set_power_activity -pins $pins -activity $rate -duty $duty -clock [get_clocks clk]
  }}
}}
foreach window {{{' '.join(WINDOWS)}}} {{
  set ::missing 0
  source {work}/${{window}}_activity.tcl
  puts "WINDOW $window MISSING_NETS $::missing"
  report_activity_annotation
  report_power
  puts "WINDOW $window POWER_GROUPS [sta::design_power [sta::cmd_scene]]"
}}
""")
log = work / "power.log"
status = run(["openroad", "-no_init", "-exit", "-threads", str(max(1, min(4, arguments.jobs))), str(script)], log)
if status != 0:
    finish("-", "FAIL", f"the power report failed, see {log}")
text = log.read_text()
parasitics = re.search(r"^PARASITICS (\d+) (\d+)$", text, re.M)
if not parasitics:
    finish("-", "FAIL", f"no parasitic annotation report in {log}")
if int(parasitics.group(2)):
    finish("-", "FAIL", f"{parasitics.group(2)} loaded drivers have no parasitics from {arguments.spef}")
print(f"  parasitics on every loaded net, {parasitics.group(1)} drivers without a load left out")

power = {}
for window in WINDOWS:
    section = re.search(rf"^WINDOW {window} MISSING_NETS (\d+)$(.*?)^WINDOW {window} POWER_GROUPS ([^\n]+)$", text,
                        re.M | re.S)
    if not section:
        finish("-", "FAIL", f"the {window} power report is incomplete, see {log}")
    missing, report, groups = section.groups()
    sources = dict(re.findall(r"^(\w+)\s+(\d+)$", report[:report.find("Group")], re.M))
    values = [float(value) for value in groups.split()]
    if "unannotated" not in sources or len(values) != 24:
        finish("-", "FAIL", f"the {window} power report is incomplete, see {log}")
    if int(missing):
        finish("-", "FAIL", f"{missing} nets of the {window} activity are not in {arguments.odb}")

    # Groups of four (internal, switching, leakage, total): design, sequential, combinational, clock, macro, pad.
    total, sequential, combinational, clock, macro, pad = values[3::4]
    pins = sum(map(int, sources.values()))
    share = 100.0 * (pins - int(sources["unannotated"])) / pins
    power[window] = total - macro - pad
    print(f"  {window}: standard cells {1e3 * power[window]:.3f} mW (sequential {1e3 * sequential:.3f}, "
          f"combinational {1e3 * combinational:.3f}, clock {1e3 * clock:.3f}; macros {1e3 * macro:.3f} mW "
          f"apart), {share:.1f}% of pins from the run")
    if share < LEAST_ANNOTATED_PCT:
        finish("-", "FAIL", f"the {window} run gives activity to {share:.1f}% of pins, under {LEAST_ANNOTATED_PCT:g}%")

if power["load"] <= 0:
    finish("-", "FAIL", "the full-load power is not positive")
ratio = 100.0 * power["idle"] / power["load"]
finish(f"{ratio:.2f}", "PASS" if ratio <= LIMIT_PCT else "FAIL", "typical corner, standard cells")
