#!/usr/bin/env python3
"""Feed points of a level's supplies for the sign-off's IR-drop check, as a [power] table.

The partition's supply pins are its met5 straps, and the top's met5 straps meet them only at the
partition's west and east edges (architecture, power grid). This writes one feed point on met5 at
the west end and one at the east end of each horizontal met5 strap of VDD and VSS in the DEF, so
that the IR-drop check feeds the partition where the top does, not over the straps' whole length.

    python3 scripts/power_sources.py DEF > table.toml
"""
import re
import sys


def straps(text, net):
    """Horizontal met5 stripes of a special net: {y: [(x1, x2), ...]} in DEF units."""
    start = re.search(r"^\s*-\s+%s\s" % re.escape(net), text, re.M)
    if not start:
        raise SystemExit(f"power_sources: no special net {net}")
    body = text[start.start():text.index(";", start.start())]
    found = {}
    for match in re.finditer(r"met5 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", body):
        _, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if y1 == y2:
            found.setdefault(int(y1), []).append((min(int(x1), int(x2)), max(int(x1), int(x2))))
    if not found:
        raise SystemExit(f"power_sources: {net} has no horizontal met5 strap")
    return found


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    print(f"# written by scripts/power_sources.py from {sys.argv[1]}")
    print("[power]")
    for net in ("VDD", "VSS"):
        found = straps(special, net)
        west_edge = min(x1 for segments in found.values() for x1, _ in segments)
        east_edge = max(x2 for segments in found.values() for _, x2 in segments)
        reach = 10 * units
        points = []
        for y, segments in sorted(found.items()):
            west = min(x1 for x1, _ in segments)
            east = max(x2 for _, x2 in segments)
            # 0.8 um inside each end that reaches the level's edge (within 10 um), on the strap's centre
            # line; a strap cut short by a macro is fed only where it reaches an edge
            if west <= west_edge + reach:
                points.append(f'["met5", {(west / units) + 0.8:.2f}, {y / units:.2f}]')
            if east >= east_edge - reach:
                points.append(f'["met5", {(east / units) - 0.8:.2f}, {y / units:.2f}]')
        if not points:
            raise SystemExit(f"power_sources: no strap of {net} reaches an edge")
        print(f"sources.{net} = [" + ", ".join(points) + "]")


main()
