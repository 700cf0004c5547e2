#!/usr/bin/env python3
"""Copy a netlist with one scan flop damaged: its scan enable tied low (sce), which the
trace still accepts, or its scan input tied low (cut), which breaks the traced chain."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--mode", choices=("sce", "cut"), default="sce")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    pin = "SCE" if args.mode == "sce" else "SCD"
    flops = list(re.finditer(r"sky130_fd_sc_hd__sdf\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.S))
    if not flops:
        print("no scan flop in the netlist")
        return 1
    flop = flops[len(flops) // 2]
    body = flop.group(2)
    damaged, count = re.subn(r"\." + pin + r"\((.*?)\)", f".{pin}(1'b0)", body, count=1)
    if count != 1:
        print(f"flop {flop.group(1)} has no {pin} connection")
        return 1
    start, end = flop.span(2)
    with open(args.out, "w") as handle:
        handle.write(text[:start] + damaged + text[end:])
    print(f"{args.mode}: {pin} of {flop.group(1).strip()} tied low in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
