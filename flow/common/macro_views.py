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


def gate_area_on_every_layer(head, placed=False):
    # The abstract ties each input's gate area to the layer on which the level's own wire reaches the
    # gate, so the top's router saw no gate under its lower wires and left one at 738 times the gate area
    # in met3 side area, which the sign-off counts. The area is given for every layer.
    head, count = re.subn(r"ANTENNAGATEAREA ([0-9.]+) LAYER met[0-9] ;", r"ANTENNAGATEAREA \1 ;", head)
    if count == 0 and not placed:
        sys.exit("no gate area on the level's inputs")
    return head


def supply_pins_on_met5(head):
    for supply in ("VDD", "VSS"):
        pin = re.search(rf"^\s*PIN {supply}\n(.*?)^\s*END {supply}$", head, flags=re.M | re.S)
        if not pin or "LAYER met5 ;" not in pin.group(1):
            sys.exit(f"supply pin {supply} has no met5 strap")


def abstract_view(text, placed=False):
    # The partition's supply pins are its met5 straps, which the top's met5 straps continue, so met5
    # is left open over the block: its only met5 shapes are those straps, and signals stop at met4.
    head, separator, obstructions = text.partition("\n  OBS\n")
    obstructions, count = re.subn(r"^\s*LAYER met5 ;\n(?:\s*RECT [^\n]*\n)+", "", obstructions, flags=re.M)
    if not separator or count != 1:
        sys.exit("no met5 obstruction found")
    supply_pins_on_met5(head)
    return gate_area_on_every_layer(head, placed) + separator + obstructions


def placed_abstract_view(text):
    # a placed partition has no wires yet, so its abstract has no gate areas; such a view serves only
    # to place the top early
    return abstract_view(text, placed=True)


def closed_view(text):
    # the top keeps met5 obstructed too, since the straps over its partitions' tap banks are not in its pins
    head, separator, obstructions = text.partition("\n  OBS\n")
    if not separator or "LAYER met5 ;" not in obstructions:
        sys.exit("no met5 obstruction found")
    supply_pins_on_met5(head)
    return gate_area_on_every_layer(head) + separator + obstructions


VIEWS = {"lef": lef_view, "lib": lib_view, "abstract": abstract_view, "placed_abstract": placed_abstract_view,
         "closed": closed_view}

kind, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
with open(target, "w") as handle:
    handle.write(VIEWS[kind](text))
