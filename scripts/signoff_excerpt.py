#!/usr/bin/env python3
"""Short excerpt of a sign-off report, for runs/signoff/.

    python3 scripts/signoff_excerpt.py build/signoff/LEVEL/report.json COMMIT > runs/signoff/LEVEL.txt

Writes the verdict, the figures, one line for each check (status, items, notes) and the items of the
checks that carry the level's main figures. Every other item stays in the report itself.
"""
import json
import os
import sys

# checks whose items are copied in full, and how many characters of each item's text are kept
DETAILED = ("slack", "clocks", "electrical", "power", "ir", "routing", "antenna", "drc", "lvs", "crossings", "mutants")
WIDTH = 150


def local(text):
    """Paths under the build folder's real location are written as build/."""
    real = os.path.realpath("build")
    return text.replace(real + "/", "build/") if real != os.path.abspath("build") else text


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    path, commit = sys.argv[1], sys.argv[2]
    report = json.load(open(path))
    checks = report.get("checks")
    if not isinstance(checks, dict) or "verdict" not in report:
        raise SystemExit(f"signoff_excerpt: {path} has no verdict or checks")
    print(f"Excerpt of the sign-off report of {report['name']} (commit {commit}), written by")
    print(f"scripts/signoff_excerpt.py; verdict {report['verdict']}")
    print()
    print("figures (per-clock arrivals, per-layer wire lengths and wire capacitance left out):")
    for key, value in sorted(report.get("figures", {}).items()):
        if key.startswith(("clock_arrival_", "wire_capacitance_", "wire_length_")) and key != "wire_length_um":
            continue
        shown = f"{value:.4g}" if isinstance(value, float) else str(value)
        print(f"  {key} = {shown}")
    print()
    for name, check in checks.items():
        items = check.get("items", [])
        failed = sum(1 for item in items if item.get("status") != "pass")
        print(f"{check['status'].upper():5} {name:12} {len(items)} items, {failed} not passed")
        for note in check.get("notes", []):
            print(local(f"      note: {note}")[:WIDTH + 12])
        if name in DETAILED:
            for item in items:
                print(local(f"      {item['status']:4} {item['name']}: {item['text']}")[:WIDTH + 12])


main()
