import argparse
import json
import re
import subprocess
import sys
import traceback
from pathlib import Path

from gate_models import KIT, SRAM_MODELS, write_netlist

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"]


def finish(figure, verdict, note=""):
    print(f"CHECK reset_x_unknown {figure} 0 {verdict}{f' ({note})' if note else ''}")
    sys.exit(0 if verdict == "PASS" else 1)


def crashed(kind, error, trace):
    traceback.print_exception(kind, error, trace)
    finish("-", "FAIL", f"the check stopped: {kind.__name__}: {error}")


sys.excepthook = crashed


def mac_columns():
    text = (ROOT / "flow/config.mk").read_text()
    found = re.search(r"^export MAC_COLUMNS \?= *(\d+)", text, re.M)
    if not found:
        finish("-", "FAIL", "no MAC_COLUMNS in flow/config.mk")
    return found.group(1)


parser = argparse.ArgumentParser()
netlists = parser.add_mutually_exclusive_group()
netlists.add_argument("--netlist", type=Path, help="gate-level netlist, simulated with the kit's cell models")
netlists.add_argument("--odb", type=Path, help="database whose netlist is written by OpenROAD and simulated")
parser.add_argument("--replace", type=Path, action="append", default=[],
                    help="an RTL file that stands in for the design file of the same name")
parser.add_argument("--work", type=Path, default=ROOT / "build/checks/reset_x")
arguments = parser.parse_args()
arguments.work = arguments.work.resolve()
arguments.work.mkdir(parents=True, exist_ok=True)

# SOURCES
if arguments.odb:
    if not arguments.odb.is_file():
        finish("-", "FAIL", f"no database {arguments.odb}")
    arguments.netlist = write_netlist(arguments.odb, arguments.work)
    if not arguments.netlist:
        finish("-", "FAIL", f"OpenROAD could not write the netlist, see {arguments.work / 'write_netlist.log'}")
design = json.loads((ROOT / "design.json").read_text())
defines = []
if arguments.netlist:
    sources = [arguments.netlist]
    defines = ["-DGATE_LEVEL"]
else:
    stand_ins = {path.name: path for path in arguments.replace}
    sources = [stand_ins.pop(Path(name).name, ROOT / name) for name in design["files"]]
    if stand_ins:
        finish("-", "FAIL", f"no design file named {', '.join(stand_ins)}")
    defines = [f"-DMAC_COLUMNS={mac_columns()}"]
sources += SRAM_MODELS + CELL_MODELS + [ROOT / "tests/reset_x_tb.sv"]
missing = [str(path) for path in sources if not path.is_file()]
if missing:
    finish("-", "FAIL", f"missing {', '.join(missing)}")

# BUILD
program = arguments.work / "reset_x.vvp"
build = subprocess.run(["iverilog", "-g2012", *defines, "-s", "reset_x_tb", "-o", str(program), *map(str, sources)],
                       capture_output=True, text=True)
log = [line for line in (build.stdout + build.stderr).splitlines()
       if "sorry: ifnone with an edge-sensitive path" not in line and "constant selects in always_*" not in line]
(arguments.work / "build.log").write_text("\n".join(log) + "\n")
if build.returncode != 0:
    errors = [line for line in log if ": error:" in line or "error(s)" in line]
    for line in sorted(set(errors))[:10]:
        print(f"  {line}")
    finish("-", "FAIL", f"Icarus cannot build the {'netlist' if arguments.netlist else 'RTL'}, see {arguments.work / 'build.log'}")

# RUN
try:
    run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=1800, cwd=arguments.work)
except subprocess.TimeoutExpired:
    finish("-", "FAIL", "the simulation timed out")
(arguments.work / "run.log").write_text(run.stdout + run.stderr)
for line in run.stdout.splitlines():
    if line.startswith("UNKNOWN") or line.startswith("NO_ACK"):
        print(f"  {line}")
summary = re.search(r"^RESET_X samples (\d+) unknown (\d+)$", run.stdout, re.M)
if run.returncode != 0 or not summary:
    finish("-", "FAIL", f"the simulation ended without its summary, see {arguments.work / 'run.log'}")
samples, unknowns = map(int, summary.groups())
if samples == 0:
    finish("-", "FAIL", "no output was sampled")
if "NO_ACK" in run.stdout:
    finish(unknowns, "FAIL", "a register access got no acknowledge")
finish(unknowns, "PASS" if unknowns == 0 else "FAIL", f"{samples} samples")
