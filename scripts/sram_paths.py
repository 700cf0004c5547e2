#!/usr/bin/env python3
import argparse
import sys

CHECKS = ("setup into", "setup out_of", "hold into", "hold out_of")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", nargs="+", help="LEVEL:MODE:CORNER=FILE")
    args = parser.parse_args()
    failures = []
    rows = []
    for item in args.results:
        name, _, path = item.partition("=")
        try:
            with open(path) as handle:
                lines = [line.split() for line in handle if line.strip()]
        except OSError as error:
            failures.append(f"{name}: {error}")
            continue
        found = {}
        for fields in lines:
            if len(fields) < 3 or f"{fields[0]} {fields[1]}" not in CHECKS:
                failures.append(f"{name}: unparsed line {' '.join(fields)}")
                continue
            found[f"{fields[0]} {fields[1]}"] = fields[2:]
        for check in CHECKS:
            if check not in found:
                failures.append(f"{name}: no {check} path")
                continue
            slack, *ends = found[check]
            if slack == "none":
                rows.append((name, check, "none", ""))
                continue
            try:
                value = float(slack)
            except ValueError:
                failures.append(f"{name}: {check} slack {slack} is no number")
                continue
            rows.append((name, check, f"{value:+.3f}", " to ".join(ends)))
            if value < 0.0:
                failures.append(f"{name}: {check} slack {value:.3f} ns")
    width = max((len(row[0]) for row in rows), default=10)
    for row in rows:
        print(f"  {row[0]:<{width}}  {row[1]:<12}  {row[2]:>7}  {row[3]}")
    for failure in failures:
        print(f"FAIL sram-paths: {failure}")
    if failures:
        return 1
    print(f"PASS sram-paths: {len(rows)} path groups into and out of the SRAMs meet")
    return 0


if __name__ == "__main__":
    sys.exit(main())
