#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
from floorplan import read_pin_order  # noqa: E402


def lef_pins(path, macro):
    # centre of each signal pin's first rectangle, in um from the block's origin
    if not os.path.isfile(path):
        sys.exit(f"FAIL pin table: no LEF {path}")
    with open(path) as handle:
        text = handle.read()
    start = text.find(f"MACRO {macro}")
    if start < 0:
        sys.exit(f"FAIL pin table: {path} holds no macro {macro}")
    body = text[start:text.index(f"END {macro}", start)]
    pins = {}
    for name, block in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", block):
            continue
        rect = re.search(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", block)
        if not rect:
            sys.exit(f"FAIL pin table: pin {name} has no rectangle in {path}")
        layer, x1, y1, x2, y2 = rect.group(1), *map(float, rect.groups()[1:])
        pins[name.replace("\\", "")] = (layer, (x1 + x2) / 2, (y1 + y2) / 2)
    return pins


def runs(names):
    # consecutive bits of one bus as one row
    rows = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match and rows and rows[-1][0] == match.group(1) and rows[-1][2] + 1 == int(match.group(2)):
            rows[-1][2] += 1
            rows[-1][3].append(name)
        elif match:
            rows.append([match.group(1), int(match.group(2)), int(match.group(2)), [name]])
        else:
            rows.append([name, None, None, [name]])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--order", default="flow/meq_top/pin_order.cfg")
    parser.add_argument("--macro", default="meq_top")
    args = parser.parse_args()
    groups, problems = read_pin_order(args.order)
    if problems:
        sys.exit(f"FAIL pin table: {args.order}: {problems[0]}")
    pins = lef_pins(args.lef, args.macro)
    listed = [pin for _, _, names in groups for pin in names]
    missing = [pin for pin in listed if pin not in pins]
    extra = [pin for pin in pins if pin not in listed]
    if missing or extra:
        sys.exit(f"FAIL pin table: pins in the order but not the LEF {missing[:3]}, in the LEF but not the order {extra[:3]}")

    header = ("Edge", "Group", "Position", "Pin or bus", "Centre (um)")
    lines = []
    for edge, group, names in groups:
        position = 0
        axis = 1 if edge in ("west", "east") else 0
        for bus, low, high, members in runs(names):
            first = position + 1
            position += len(members)
            places = [pins[name][1 + axis] for name in members]
            label = f"``{bus}``" if low is None else f"``{bus}[{low}]``" if low == high else f"``{bus}[{low}:{high}]``"
            where = f"{'xy'[axis]} {places[0]:,.2f}" if len(places) == 1 else \
                f"{'xy'[axis]} {places[0]:,.2f} to {places[-1]:,.2f}"
            lines.append((edge, group, str(first) if first == position else f"{first}-{position}", label, where))
    widths = [max(len(row[column]) for row in lines + [header]) for column in range(5)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in lines:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
