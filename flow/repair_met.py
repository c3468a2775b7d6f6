#!/usr/bin/env python3
"""Exit 0 when sign-off's slack, electrical and clocks checks in REPORT passed every item, 1 when an item missed, 2
when the report cannot be read or lacks one of those checks. An item that only asks for a pending row to be removed is not a
miss of the layout."""
import json
import sys

CHECKS = ("slack", "electrical", "clocks")

try:
    report = json.load(open(sys.argv[1]))
    checks = report["checks"]
    missed = []
    for name in CHECKS:
        items = checks[name]["items"]
        if checks[name]["status"] == "error" or not items:
            raise KeyError(f"{name} did not run")
        missed += [f"{name} {item['name']}" for item in items
                   if item["status"] != "pass" and not item["name"].startswith("pending/")]
except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
    print(f"repair status: cannot read {sys.argv[1:]}: {error}")
    sys.exit(2)

for line in missed:
    print(f"repair status: open {line}")
print(f"repair status: {'met' if not missed else f'{len(missed)} items open'}")
sys.exit(1 if missed else 0)
