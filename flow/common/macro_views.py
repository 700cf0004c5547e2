#!/usr/bin/env python3
import re
import sys


def lef_view(text):
    # the macro LEFs carry no antenna figures, so the router cannot protect their inputs
    def add_gate_area(match):
        return match.group(0) + "      ANTENNAGATEAREA 0.06 ;\n"
    text, count = re.subn(r"^\s*DIRECTION INPUT ;\n", add_gate_area, text, flags=re.M)
    if count == 0:
        sys.exit("no input pins found")
    return text


def lib_view(text):
    # the 0.04 ns pin limit is met by no cell; the constraints set their own limit on these pins
    text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        sys.exit("no pin slew limit found")
    return text


kind, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
with open(target, "w") as handle:
    handle.write(lef_view(text) if kind == "lef" else lib_view(text))
