#!/usr/bin/env python3
"""Compare two sign-off reports (report.json) of the same configuration, for a rebuild against its record.

Compares the verdict, every figure, every check's status and its items' status and text, and the content hashes
of the inputs that both reports list (layout, netlist, constraints). Run times (figures ending in _s, and the
checks' seconds) differ from run to run and are not compared; the script says how many it passed over. Paths into
each report's own build folder (the folder above signoff/NAME/report.json) are read as the same folder. Inputs that
only one report lists are named. Any other difference is printed and the script exits 1; an unreadable report
exits 2.

  compare_reports.py RECORD.json REBUILD.json
"""
import json
import os
import sys


def load(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        print(f"compare_reports: {path}: {error}", file=sys.stderr)
        sys.exit(2)


def build_folder(path):
    """The build folder that holds signoff/NAME/report.json, as the report's texts spell it."""
    return os.path.dirname(os.path.dirname(os.path.dirname(os.path.realpath(path))))


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    old, new = load(sys.argv[1]), load(sys.argv[2])
    folders = (build_folder(sys.argv[1]), build_folder(sys.argv[2]))

    def text(item, which):
        return (item.get("text") or "").replace(folders[which], "BUILD")

    for report, path in ((old, sys.argv[1]), (new, sys.argv[2])):
        for key in ("verdict", "figures", "checks", "inputs"):
            if key not in report:
                print(f"compare_reports: {path}: no '{key}'", file=sys.stderr)
                sys.exit(2)
    differences = []
    if old["verdict"] != new["verdict"]:
        differences.append(f"verdict: {old['verdict']} -> {new['verdict']}")

    skipped = 0
    for key in sorted(set(old["figures"]) | set(new["figures"])):
        if key.endswith("_s"):
            skipped += 1
            continue
        a, b = old["figures"].get(key), new["figures"].get(key)
        if a != b:
            differences.append(f"figure {key}: {a} -> {b}")

    for name in sorted(set(old["checks"]) | set(new["checks"])):
        a, b = old["checks"].get(name), new["checks"].get(name)
        if a is None or b is None:
            differences.append(f"check {name}: only in {'the rebuild' if a is None else 'the record'}")
            continue
        if a["status"] != b["status"]:
            differences.append(f"check {name}: {a['status']} -> {b['status']}")
        items_a = {item["name"]: item for item in a.get("items", [])}
        items_b = {item["name"]: item for item in b.get("items", [])}
        for item in sorted(set(items_a) | set(items_b)):
            x, y = items_a.get(item), items_b.get(item)
            if x is None or y is None:
                differences.append(f"check {name} item {item}: only in {'the rebuild' if x is None else 'the record'}")
            elif (x.get("status"), text(x, 0)) != (y.get("status"), text(y, 1)):
                differences.append(f"check {name} item {item}: {x.get('status')} '{text(x, 0)}' -> "
                                   f"{y.get('status')} '{text(y, 1)}'")
        figures_a, figures_b = a.get("figures", {}), b.get("figures", {})
        for key in sorted(set(figures_a) | set(figures_b)):
            if key.endswith("_s"):
                continue
            if figures_a.get(key) != figures_b.get(key):
                differences.append(f"check {name} figure {key}: {figures_a.get(key)} -> {figures_b.get(key)}")

    shared = sorted(set(old["inputs"]) & set(new["inputs"]))
    only = sorted(set(old["inputs"]) ^ set(new["inputs"]))
    same_inputs = 0
    for path in shared:
        if old["inputs"][path] != new["inputs"][path]:
            differences.append(f"input {path}: content differs")
        else:
            same_inputs += 1

    print(f"compare_reports: {len(old['figures'])} and {len(new['figures'])} figures ({skipped} run times not "
          f"compared), {len(old['checks'])} and {len(new['checks'])} checks, {same_inputs} of {len(shared)} shared "
          f"inputs equal in content")
    for path in only:
        print(f"  input listed by one report only: {path}")
    for line in differences:
        print(f"  differs: {line}")
    print(f"compare_reports: {'EQUAL' if not differences else f'{len(differences)} DIFFERENCES'}")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
