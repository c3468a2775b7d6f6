import argparse
import json
import math
import sys
import traceback
from pathlib import Path

LIMIT_PCT = 8.0
CHANGES = ["cells_added", "cells_removed", "cells_resized"]


def finish(figure, verdict, note=""):
    print(f"CHECK eco_change_pct {figure} {LIMIT_PCT:.1f} {verdict}{f' ({note})' if note else ''}")
    sys.exit(0 if verdict == "PASS" else 1)


def crashed(kind, error, trace):
    traceback.print_exception(kind, error, trace)
    finish("-", "FAIL", f"the check stopped: {kind.__name__}: {error}")


sys.excepthook = crashed

parser = argparse.ArgumentParser()
parser.add_argument("report", type=Path, nargs="?", default=Path("build/signoff/drawknife_kf_eco/report.json"))
arguments = parser.parse_args()

# FIGURES OF THE ECO'S SIGN-OFF
if not arguments.report.is_file():
    finish("-", "FAIL", f"no sign-off report {arguments.report}")
try:
    figures = json.loads(arguments.report.read_text()).get("figures")
except ValueError as error:
    finish("-", "FAIL", f"{arguments.report} is not JSON: {error}")
if not isinstance(figures, dict):
    finish("-", "FAIL", f"{arguments.report} holds no figures")
missing = [name for name in CHANGES + ["placed_cells"] if name not in figures]
if missing:
    finish("-", "FAIL", f"{arguments.report} lacks {', '.join(missing)}: the frozen and placement checks must both run")
values = {}
for name in CHANGES + ["placed_cells"]:
    value = figures[name]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        finish("-", "FAIL", f"{name} is {value!r}, not a count")
    values[name] = value

# SHARE OF THE FROZEN DESIGN
# The frozen design's count follows from the final one, less what the ECO added and plus what it removed.
frozen = values["placed_cells"] - values["cells_added"] + values["cells_removed"]
if frozen <= 0:
    finish("-", "FAIL", f"the frozen design would hold {frozen:g} cells")
changed = sum(values[name] for name in CHANGES)
share = 100.0 * changed / frozen
print(f"  added {values['cells_added']:g}, removed {values['cells_removed']:g}, resized {values['cells_resized']:g} "
      f"of {frozen:g} frozen cells")
finish(f"{share:.3f}", "PASS" if share <= LIMIT_PCT else "FAIL")
