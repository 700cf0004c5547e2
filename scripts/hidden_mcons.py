#!/usr/bin/env python3
"""Lists the mcons that a cell's layout holds inside one of its pins' li1 shapes while its LEF leaves
them out, for the cells that the given netlists use. The router sees only the LEF and may put its own
li1-to-met1 via beside such an mcon, and the two cuts then merge into one that breaks the kit's mcon
length rule (ct.1_b). flow/common/pre_drt.tcl keeps the router's cuts clear of the mcons listed here.

    $PYTHON_EXE scripts/hidden_mcons.py CELL_GDS CELL_LEF NETLIST...

Prints one line per cell, pin and mcon (um, in the cell's coordinates); exits 1 if a cell of the
netlists is missing from the LEF or the GDS.
"""
import re
import sys

import klayout.db as db

RECT = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)")


def rects(text):
    return [tuple(round(float(v) * 1000) for v in match) for match in RECT.findall(text)]


def layer_blocks(text, layer):
    """The RECTs under each 'LAYER layer ;' statement of a LEF body, up to the next LAYER or END."""
    found = []
    for block in re.finditer(r"LAYER %s ;(.*?)(?=LAYER|END)" % layer, text, re.S):
        found.extend(rects(block.group(1)))
    return found


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    gds, lef_path, netlists = sys.argv[1], sys.argv[2], sys.argv[3:]
    lef = open(lef_path).read()
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s", open(netlist).read(), re.M))
    layout = db.Layout()
    layout.read(gds)
    mcon = layout.layer(67, 44)
    missing = 0
    for name in sorted(used):
        macro = re.search(r"^MACRO %s$(.*?)^END %s$" % (name, name), lef, re.M | re.S)
        cell = layout.cell(name)
        if not macro or cell is None:
            print(f"missing: {name} in the {'LEF' if not macro else 'GDS'}")
            missing += 1
            continue
        listed = set(layer_blocks(macro.group(1), "mcon"))
        drawn = [(box.left, box.bottom, box.right, box.top) for box in (shape.bbox() for shape in cell.shapes(mcon).each())]
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", macro.group(1), re.S):
            if pin.group(1) in ("VPWR", "VGND", "VPB", "VNB"):
                continue
            for shape in layer_blocks(pin.group(2), "li1"):
                for cut in drawn:
                    inside = cut[0] < shape[2] and cut[2] > shape[0] and cut[1] < shape[3] and cut[3] > shape[1]
                    if inside and cut not in listed:
                        print(f"{name} {pin.group(1)}: mcon " + " ".join(f"{v / 1000:.3f}" for v in cut))
    sys.exit(1 if missing else 0)


main()
