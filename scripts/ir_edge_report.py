#!/usr/bin/env python3
"""Static IR drop of a level fed at its met5 straps' west and east ends, against the level's share.

    python3 scripts/ir_edge_report.py LEVEL REPORT.json LIMITS.toml
"""
import json
import re
import sys
import tomllib

SUPPLIES = ("VDD", "VSS")
DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$")
FEED = re.compile(r"(\w+) at the (\d+) points of power\.sources")


def fail(level, reason):
    print(f"FAIL ir-edge {level}: {reason}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    level, report_path, limits_path = sys.argv[1:4]

    try:
        with open(limits_path, "rb") as handle:
            share = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(level, f"no ir_drop_pct under [limits] in {limits_path} ({error})")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        checks = report["checks"]
    except (OSError, KeyError, ValueError) as error:
        fail(level, f"no readable run report {report_path} ({error})")

    # the drop means nothing without the power it was computed from
    for name in ("power", "ir"):
        if name not in checks:
            fail(level, f"the run has no {name} check")
    if checks["power"].get("status") != "pass":
        fail(level, f"the power check is {checks['power'].get('status')}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        fail(level, "the run gives no power_mw figure")

    # every supply must have been fed at the table's points, not over its whole pins
    fed = {}
    for note in checks["ir"].get("notes", []):
        for supply, points in FEED.findall(note):
            fed[supply] = int(points)
    rows = {}
    for item in checks["ir"].get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        supply = item["name"][len("drop/"):]
        match = DROP.match(item.get("text", ""))
        if not match:
            fail(level, f"unparsed drop of {supply}: {item.get('text')!r}")
        drop_pct, bar, drop_mv, where = match.groups()
        rows[supply] = (float(drop_pct), float(bar), float(drop_mv), where)

    print(f"IR drop of {level}, fed only at the met5 straps' west and east ends")
    print(f"run: {report_path} (verdict {report.get('verdict')}), power {power:.1f} mW")
    print(f"share of the specification's drop for this level: {share}%")
    print()
    print(f"{'supply':8}{'drop %':>10}{'drop mV':>10}{'feed points':>13}  worst at")
    for supply in SUPPLIES:
        if supply not in rows:
            continue
        drop_pct, _, drop_mv, where = rows[supply]
        print(f"{supply:8}{drop_pct:>10.4f}{drop_mv:>10.2f}{fed.get(supply, 0):>13}  {where}")
    print()

    for supply in SUPPLIES:
        if supply not in rows:
            fail(level, f"the run gives no drop of {supply}")
        if fed.get(supply, 0) == 0:
            fail(level, f"{supply} was not fed at the edge points of power.sources")
    worst = max(SUPPLIES, key=lambda supply: rows[supply][0])
    if rows[worst][0] > share:
        fail(level, f"{worst} drops {rows[worst][0]:.4f}%, over the share of {share}%")
    if checks["ir"].get("status") != "pass":
        fail(level, f"the ir check is {checks['ir'].get('status')}")
    print(f"PASS ir-edge {level}: worst drop {rows[worst][0]:.4f}% ({worst}) within {share}%")


main()
