#!/usr/bin/env python3
"""Timing and IR tables of the hand-off notes, generated from sign-off's report.json.

Usage: signoff_tables.py --out FILE [--ir LABEL=REPORT ...] LABEL=REPORT [LABEL=REPORT ...]

Each LABEL names a layout (for example 'frozen, run close_6') and REPORT is the report.json of a sign-off run on
it. The timing table gives, for each mode and corner, the worst setup and hold slack and the number of setup
endpoints that miss, from sign-off's slack check; the IR table gives sign-off's static drop per supply net at the
corner that sign-off's power check uses. A report given with --ir comes from a run of the power and IR checks
alone (another corner's configuration) and adds IR rows only. The output file says that it is generated and from
what.

Exits 1 when a report lacks the slack or IR sections, or a line in them cannot be read: a table with a hole is
never written.
"""
import argparse
import json
import re
import sys

SLACK = re.compile(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns \(at least 0\)")
MISSED = re.compile(r"([0-9]+) of ([0-9]+) endpoints miss")


class Unreadable(Exception):
    pass


def load(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")


def slack_rows(report, path):
    check = report.get("checks", {}).get("slack")
    if not check or check.get("status") in (None, "not run"):
        raise Unreadable(f"{path}: no slack check")
    rows = {}
    for item in check.get("items", []):
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[0] not in ("setup", "hold"):
            continue
        kind, mode, corner = parts
        match = SLACK.match(item["text"])
        if not match:
            raise Unreadable(f"{path}: cannot read slack item {item['name']}: {item['text']}")
        missed = MISSED.search(item["text"])
        entry = rows.setdefault((mode, corner), {})
        entry[kind] = float(match.group(1))
        entry[kind + "_missed"] = int(missed.group(1)) if missed else 0
        entry[kind + "_status"] = item["status"]
    if not rows:
        raise Unreadable(f"{path}: the slack check has no setup or hold items")
    for key, entry in rows.items():
        if "setup" not in entry or "hold" not in entry:
            raise Unreadable(f"{path}: {key[0]} at {key[1]} lacks setup or hold")
    return rows


def ir_rows(report, path):
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") in (None, "not run"):
        raise Unreadable(f"{path}: no IR check")
    corner = power_corner(report, path)
    rows = []
    for item in check.get("items", []):
        if item["name"].startswith("pending/"):
            continue
        rows.append((item["name"], corner, item["status"], item["text"]))
    if not rows:
        raise Unreadable(f"{path}: the IR check has no items")
    return rows


def power_corner(report, path):
    """The corner of the power check, whose workload power the IR analysis uses."""
    check = report.get("checks", {}).get("power")
    for item in (check or {}).get("items", []):
        found = re.search(r"\bcorner (\S+)", item.get("text", ""))
        if item["name"] == "total" and found:
            return found.group(1).rstrip(",;")
    raise Unreadable(f"{path}: no corner in the power check's total")


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--ir", action="append", default=[], metavar="LABEL=REPORT",
                        help="a report of the power and IR checks alone: IR rows only")
    parser.add_argument("reports", nargs="+", metavar="LABEL=REPORT")
    args = parser.parse_args()

    timing = []
    ir = []
    sources = []
    try:
        for spec in args.reports + args.ir:
            ir_only = spec in args.ir and spec not in args.reports
            if "=" not in spec:
                raise Unreadable(f"argument {spec!r} is not LABEL=REPORT")
            label, path = spec.split("=", 1)
            report = load(path)
            sources.append(f"{label} (sign-off {report.get('version', '?')}, verdict {report.get('verdict', '?')})")
            for (mode, corner), entry in ([] if ir_only else sorted(slack_rows(report, path).items())):
                timing.append([label, mode, corner, f"{entry['setup']:+.3f}", str(entry["setup_missed"]),
                               f"{entry['hold']:+.3f}", str(entry["hold_missed"])])
            for name, corner, status, text in ir_rows(report, path):
                ir.append([label, name, corner, status, text])
    except Unreadable as error:
        print(f"signoff_tables: {error}", file=sys.stderr)
        return 1

    lines = [
        "..",
        "   Generated by scripts/signoff_tables.py from sign-off's report of each layout below; do not edit.",
        "",
        "Drawknife-KF sign-off timing and IR tables",
        "==========================================",
        "",
        "Timing by mode and corner",
        "-------------------------",
        "",
        "Worst slack in ns over all path groups of the mode, and the endpoints that miss, from sign-off's slack "
        "check. Sources: " + "; ".join(sources) + ".",
        "",
    ]
    lines += table(["Layout", "Mode", "Corner", "Setup WNS", "Setup misses", "Hold WNS", "Hold misses"], timing)
    lines += [
        "Static IR drop",
        "--------------",
        "",
        "Sign-off's static drop on each supply net, at the workload power of its power check.",
        "",
    ]
    lines += table(["Layout", "Item", "Corner", "Status", "Sign-off's reading"], ir)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"signoff_tables: {len(timing)} timing rows, {len(ir)} IR rows to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
