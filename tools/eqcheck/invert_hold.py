#!/usr/bin/env python3
"""Copy a routed netlist with one hold buffer turned into an inverter, as the bad input of the routed proof.

The buffer is the first one whose output drives a D pin, so that the change shows in the functional
mode, where the scan inputs are not read.
"""
import re
import sys

INSTANCE = re.compile(r"^(\s*)(sky130_fd_sc_hd__\w+)(\s+)(hold\d+)(\s*\()(.*?)\);", re.M | re.S)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: invert_hold.py IN.v OUT.v")
    text = open(sys.argv[1]).read()
    for match in INSTANCE.finditer(text):
        output = re.search(r"\.X\(([^)]*)\)", match.group(6))
        if output is None:
            continue
        net = output.group(1).strip()
        if not re.search(r"\.D\(" + re.escape(net) + r"\s*\)", text):
            continue
        pins = match.group(6).replace(".X(", ".Y(")
        changed = f"{match.group(1)}sky130_fd_sc_hd__inv_1{match.group(3)}{match.group(4)}{match.group(5)}{pins});"
        with open(sys.argv[2], "w") as handle:
            handle.write(text[:match.start()] + changed + text[match.end():])
        print(f"{match.group(4)}: {match.group(2)} made sky130_fd_sc_hd__inv_1, driving {net}")
        return
    sys.exit("invert_hold: no hold buffer drives a D pin")


if __name__ == "__main__":
    main()
