#!/usr/bin/env python3
"""Time by stage of a 'make signoff' run that started from an empty build folder.

Reads the build folder after the run: the flow's own step logs (their "Elapsed time" lines) for the stages up to
routing, and the times at which each later stage wrote its last file (stage stamps, sign-off reports, the project
checks' folders, the repair loop's timing runs). The start is the time given with --start (seconds since the epoch)
or, without it, the first file that the run wrote. A missing log, stamp or report fails the script, since the run
then did not go through that stage.

  report_stage_times.py BUILD [--start EPOCH] [--end EPOCH]
"""
import argparse
import datetime
import glob
import os
import re
import sys

FLOW_STEPS = [
    ("synthesis", "1_"),
    ("floorplan", "2_"),
    ("placement", "3_"),
    ("clock tree", "4_"),
    ("global routing", "5_1_"),
    ("detailed routing", "5_2_"),
    ("fill", "5_3_"),
]


def fail(message):
    print(f"report_stage_times: {message}", file=sys.stderr)
    sys.exit(1)


def elapsed_seconds(log):
    total = 0
    found = False
    with open(log, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            match = re.search(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec", line)
            if match:
                hours, minutes, seconds = match.groups()
                total += int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
                found = True
    if not found:
        fail(f"{log}: no 'Elapsed time' line")
    return total


def mtime(path):
    if not os.path.exists(path):
        fail(f"{path}: missing")
    return os.path.getmtime(path)


def newest(folder):
    times = [os.path.getmtime(os.path.join(root, name))
             for root, _dirs, names in os.walk(folder) for name in names]
    if not times:
        fail(f"{folder}: missing or empty")
    return max(times)


def oldest(folder):
    times = [os.path.getmtime(os.path.join(root, name))
             for root, _dirs, names in os.walk(folder) for name in names]
    if not times:
        fail(f"{folder}: missing or empty")
    return min(times)


def hms(seconds):
    seconds = int(round(seconds))
    return f"{seconds // 3600} h {seconds % 3600 // 60:02d} min {seconds % 60:02d} s"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build")
    parser.add_argument("--start", type=float)
    parser.add_argument("--end", type=float)
    args = parser.parse_args()
    build = args.build
    logs = os.path.join(build, "flow/logs/ihp-sg13g2/drawknife_kf/base")
    start = args.start if args.start is not None else oldest(os.path.join(build, "flow"))

    print("Flow steps up to routing (their own elapsed times)")
    for name, prefix in FLOW_STEPS:
        step_logs = sorted(glob.glob(os.path.join(logs, prefix + "*.log")))
        if not step_logs:
            fail(f"{logs}: no {prefix}* logs")
        print(f"  {name:<18} {hms(sum(elapsed_seconds(log) for log in step_logs))}")

    close = os.path.join(build, "flow/close")
    rounds = sorted(glob.glob(os.path.join(close, "timing_*.log")), key=lambda p: int(re.findall(r"\d+", p)[-1]))
    if not rounds:
        fail(f"{close}: no repair-loop timing runs")
    marks = [
        ("routed (synthesis to fill)", mtime(os.path.join(build, "stamps/routed.json"))),
    ]
    for log in rounds:
        marks.append((f"  repair loop: {os.path.basename(log)[:-4]} done", mtime(log)))
    marks += [
        ("closed (repair loop, final report, GDS)", mtime(os.path.join(build, "stamps/closed.json"))),
        ("frozen sign-off", mtime(os.path.join(build, "signoff/drawknife_kf/report.json"))),
        ("frozen project checks", newest(os.path.join(build, "checks"))),
        ("ECO (repair loop, final report, GDS)", mtime(os.path.join(build, "stamps/eco.json"))),
        ("ECO sign-off", mtime(os.path.join(build, "signoff/drawknife_kf_eco/report.json"))),
        ("ECO project checks", newest(os.path.join(build, "checks_eco"))),
    ]
    if args.end is not None:
        marks.append(("make check-eco and the end", args.end))

    print("Stages (wall clock, from the end of the one before)")
    last = start
    for name, when in marks:
        if when < last - 1:
            fail(f"{name} ended before the stage before it")
        if name.startswith("  "):
            print(f"{name:<44} at {hms(when - start)}")
            continue
        print(f"  {name:<42} {hms(when - last)}   ends at {hms(when - start)}"
              f"  ({datetime.datetime.fromtimestamp(when, datetime.timezone.utc):%H:%M:%S} UTC)")
        last = when
    print(f"  total{'':<37} {hms(last - start)}")


if __name__ == "__main__":
    main()
