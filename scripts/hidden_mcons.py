#!/usr/bin/env python3
"""Lists the mcons that a cell's layout holds inside one of its pins' li1 shapes while its LEF leaves
them out, for the cells that the given netlists or cell names use. The router sees only the LEF and may
put its own li1-to-met1 via beside such an mcon, and the two cuts then merge into one that breaks the
kit's mcon length rule (ct.1_b). flow/common/pre_drt.tcl keeps the router's cuts clear of the mcons in
its table, flow/common/hidden_mcons.txt, and runs this probe with --table before detailed routing.

    python3 scripts/hidden_mcons.py [--table TABLE] CELL_GDS CELL_LEF NETLIST... | --cells CELL...

Prints one line per cell, pin and mcon (um, in the cell's coordinates). Exits 1 if a library cell in
use is missing from the LEF or the GDS and, with a table, if a hidden mcon of a cell in use is not in
the table or an entry of the table that matches a cell in use lies on none of its hidden mcons.
"""
import argparse
import fnmatch
import re
import sys

import klayout.db as db

PREFIX = "sky130_fd_sc_hd__"
RECT = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)")


def rects(text):
    return [tuple(round(float(v) * 1000) for v in match) for match in RECT.findall(text)]


def layer_blocks(text, layer):
    """The RECTs under each 'LAYER layer ;' statement of a LEF body, up to the next LAYER or END."""
    found = []
    for block in re.finditer(r"LAYER %s ;(.*?)(?=LAYER|END)" % layer, text, re.S):
        found.extend(rects(block.group(1)))
    return found


def read_table(path):
    """(pattern, rect in nm) for each line 'PATTERN X1 Y1 X2 Y2' (um) of the keep-out table."""
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 5:
                sys.exit(f"{path} line {number} is not 'PATTERN X1 Y1 X2 Y2': {line.strip()}")
            entries.append((words[0], tuple(round(float(v) * 1000) for v in words[1:])))
    if not entries:
        sys.exit(f"{path} holds no entry")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("netlists", nargs="*")
    parser.add_argument("--cells", nargs="+", default=[], help="names of the cells in use")
    parser.add_argument("--table", help="keep-out table that every hidden mcon of a cell in use must be in")
    args = parser.parse_args()

    used = set(args.cells)
    for netlist in args.netlists:
        used |= set(re.findall(r"^\s*(%s\w+)\s" % PREFIX, open(netlist).read(), re.M))
    if not used:
        sys.exit("hidden_mcons: no cell in use was given")
    table = read_table(args.table) if args.table else []

    lef = open(args.lef).read()
    layout = db.Layout()
    layout.read(args.gds)
    mcon = layout.layer(67, 44)
    faults = 0
    others = sorted(name for name in used if not name.startswith(PREFIX))
    found = {}
    for name in sorted(used - set(others)):
        macro = re.search(r"^MACRO %s$(.*?)^END %s$" % (name, name), lef, re.M | re.S)
        cell = layout.cell(name)
        if not macro or cell is None:
            print(f"missing: {name} in the {'LEF' if not macro else 'GDS'}")
            faults += 1
            continue
        listed = set(layer_blocks(macro.group(1), "mcon"))
        drawn = [(box.left, box.bottom, box.right, box.top) for box in (shape.bbox() for shape in cell.shapes(mcon).each())]
        found[name] = set()
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", macro.group(1), re.S):
            if pin.group(1) in ("VPWR", "VGND", "VPB", "VNB"):
                continue
            for shape in layer_blocks(pin.group(2), "li1"):
                for cut in drawn:
                    inside = cut[0] < shape[2] and cut[2] > shape[0] and cut[1] < shape[3] and cut[3] > shape[1]
                    if not inside or cut in listed:
                        continue
                    found[name].add(cut)
                    line = f"{name} {pin.group(1)}: mcon " + " ".join(f"{v / 1000:.3f}" for v in cut)
                    if args.table:
                        keepers = [pattern for pattern, rect in table if rect == cut and fnmatch.fnmatchcase(name, pattern)]
                        if keepers:
                            line += f", kept out by {keepers[0]}"
                        else:
                            line += ", NOT IN THE TABLE"
                            faults += 1
                    print(line)

    for pattern, rect in table:
        for name in sorted(found):
            if fnmatch.fnmatchcase(name, pattern) and rect not in found[name]:
                print(f"table entry {pattern} " + " ".join(f"{v / 1000:.3f}" for v in rect) + f" lies on no hidden mcon of {name}")
                faults += 1

    hidden = sum(len(cuts) for cuts in found.values())
    print(f"hidden mcons: {hidden} in {sum(1 for cuts in found.values() if cuts)} of {len(found)} library cells in use; "
          f"not library cells, so not probed: {', '.join(others) if others else 'none'}")
    if faults:
        print(f"hidden mcons: {faults} faults")
    sys.exit(1 if faults else 0)


main()
