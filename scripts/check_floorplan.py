#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from floorplan import PIN_ORDER, read_pin_order
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
SLOW_LIB = f"{PDK}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
MACRO_DIR = f"{ROOT}/build/macros"
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met1", "met4", "met5"}
HALO = 5.0
MFG = 0.005

# SRAMs keep their met4 supply sides across the met5 straps and their pin faces north and south
ALLOWED_ORIENTATIONS = {"R0", "MX", "MY", "R180"}
# a band clear of macros across the top's full width, for the east-west traffic
LEAST_CLEAR_BAND = 120.0

# placed utilization before the clock tree: at the partition, its standard cells over its core beside
# the tap bank, the bank's channel and its column; at the top, the standard cells of all levels over
# the top's core less every SRAM
UTILIZATION = {"meq_stream": (0.45, 0.82), "meq_top": (0.30, 0.60)}
PARTITIONS = 4
# placed timing at the slow corner is within 5% of the period
CORE_PERIOD = 9.412
LEAST_SLACK = -0.05 * CORE_PERIOD
CHAINS = {"meq_stream": (0, 3), "meq_top": (12, 4)}


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def listed_open():
    path = os.path.join(ROOT, "signoff", "pending")
    if not os.path.exists(path):
        return set()
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}


def probe(level, database, sdc):
    libs = [SLOW_LIB] + [f"{MACRO_DIR}/{name}" for name in sorted(os.listdir(MACRO_DIR)) if name.endswith(".lib")]
    if level == "meq_top":
        libs.append(f"{ROOT}/build/meq_stream/abstract/meq_stream_slow.lib")
    tool = os.environ.get("PNR_EXE")
    if not tool:
        sys.exit("PNR_EXE is not set (the make include in tools/ sets it)")
    with tempfile.TemporaryDirectory() as folder:
        facts_path = os.path.join(folder, "facts.jsonl")
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        env = dict(os.environ, PROBE_OUT=facts_path, PROBE_DB=database, PROBE_SDC=sdc,
                   PROBE_LIBS=" ".join(libs), PROBE_SUPPLIES="VDD VSS",
                   PROBE_RC=f"{flow_home}/platforms/sky130hd/setRC.tcl")
        result = subprocess.run([tool, "-exit", "-no_init", f"{ROOT}/scripts/floorplan_probe.tcl"],
                                env=env, capture_output=True, text=True, timeout=1800)
        log = result.stdout + result.stderr
        if result.returncode != 0:
            print(log[-3000:])
            sys.exit(f"probe failed with exit code {result.returncode}")
        with open(facts_path) as handle:
            facts = [json.loads(line) for line in handle]
    return facts, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["meq_stream", "meq_top"])
    parser.add_argument("--db", help="placed database (default: the flow's 3_place.odb)")
    parser.add_argument("--sdc", help="constraints (default: the level's func SDC)")
    args = parser.parse_args()

    results = f"{ROOT}/build/{args.level}/results/sky130hd/{args.level}/base"
    database = args.db or f"{results}/3_place.odb"
    sdc = args.sdc or f"{ROOT}/constraints/{args.level}.func.sdc"
    for path in (database, sdc):
        if not os.path.exists(path):
            sys.exit(f"missing {path}")
    with open(f"{ROOT}/build/{args.level}/floorplan/floorplan.json") as handle:
        plan = json.load(handle)
    with open(f"{ROOT}/flow/common/config.mk") as handle:
        settings = dict(re.findall(r"^export (\w+)\s*=\s*(.*)$", handle.read(), re.M))

    facts, log = probe(args.level, database, sdc)
    check = Check()
    die = next(f for f in facts if f["kind"] == "die")
    core = next(f for f in facts if f["kind"] == "core")
    insts = [f for f in facts if f["kind"] == "inst"]
    pins = [f for f in facts if f["kind"] == "pin"]
    macros = [i for i in insts if i["block"] == 1]
    cells = [i for i in insts if i["block"] == 0]

    # outline
    check.expect([die["x1"], die["y1"], die["x2"], die["y2"]] == [round(v, 3) for v in plan["die"]],
                 f"die {die} is not the floorplan's {plan['die']}")
    width, height = die["x2"] - die["x1"], die["y2"] - die["y1"]
    if args.level == "meq_top":
        check.expect(1.58 <= width / height <= 1.62, f"outline aspect {width / height:.3f}, outside 1.58 to 1.62")

    # utilization
    core_area = (core["x2"] - core["x1"]) * (core["y2"] - core["y1"])
    macro_area = sum((m["x2"] - m["x1"]) * (m["y2"] - m["y1"]) for m in macros)
    cell_area = sum(c["area"] for c in cells if "tapvpwrvgnd" not in c["master"])
    summary_path = f"{ROOT}/build/{args.level}/place/summary.json"
    os.makedirs(os.path.dirname(summary_path), exist_ok=True)
    if args.level == "meq_stream":
        bank_band = (core["x2"] - core["x1"]) * (plan["bank"][2] - core["y1"])
        utilization = cell_area / (core_area - bank_band)
        summary = {"cell_area": cell_area, "cells": len(cells), "sram_area": macro_area}
    else:
        # the partitions' own cells and tap banks, as placed at their level
        stream_path = f"{ROOT}/build/meq_stream/place/summary.json"
        if not os.path.exists(stream_path):
            sys.exit(f"missing {stream_path}: check meq_stream first")
        with open(stream_path) as handle:
            stream = json.load(handle)
        sram_area = sum((m["x2"] - m["x1"]) * (m["y2"] - m["y1"]) for m in macros if m["master"] != "meq_stream")
        all_cells = cell_area + PARTITIONS * stream["cell_area"]
        all_srams = sram_area + PARTITIONS * stream["sram_area"]
        utilization = all_cells / (core_area - all_srams)
        summary = {"cell_area": cell_area, "cells": len(cells), "all_levels_cell_area": all_cells,
                   "all_levels_cells": len(cells) + PARTITIONS * stream["cells"], "all_sram_area": all_srams}
    low, high = UTILIZATION[args.level]
    check.expect(low <= utilization <= high, f"standard-cell utilization {utilization:.3f} outside {low} to {high}")

    # macros: status, grid, overlap, orientation, halo
    for macro in macros:
        check.expect(macro["status"] in ("FIRM", "LOCKED", "COVER"), f"{macro['name']} is {macro['status']}")
        inside = die["x1"] <= macro["x1"] and macro["x2"] <= die["x2"] and die["y1"] <= macro["y1"] and macro["y2"] <= die["y2"]
        check.expect(inside, f"{macro['name']} lies outside the die")
        on_grid = all(abs(round(macro[k] / MFG) * MFG - macro[k]) < 1e-6 for k in ("x1", "y1"))
        check.expect(on_grid, f"{macro['name']} is off the manufacturing grid")
        rules = [o for pattern, o in plan["orientations"].items() if fnmatch.fnmatchcase(macro["name"], pattern)]
        check.expect(len(rules) == 1, f"{macro['name']} has {len(rules)} orientation rules")
        if rules:
            check.expect(macro["orient"] == rules[0], f"{macro['name']} is {macro['orient']}, not {rules[0]}")
        check.expect(macro["orient"] in ALLOWED_ORIENTATIONS, f"{macro['name']} is rotated ({macro['orient']})")
        check.expect(macro["unconnected_supply"] == 0, f"{macro['name']} has an unconnected supply pin")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            overlap = first["x1"] < second["x2"] and second["x1"] < first["x2"] and first["y1"] < second["y2"] and second["y1"] < first["y2"]
            check.expect(not overlap, f"{first['name']} overlaps {second['name']}")
    if args.level == "meq_top":
        # the widest band that no macro crosses, between the partitions and the north row
        spans = sorted((m["y1"], m["y2"]) for m in macros)
        clear = 0.0
        reach = spans[0][1]
        for low, high in spans[1:]:
            clear = max(clear, low - reach)
            reach = max(reach, high)
        check.expect(clear >= LEAST_CLEAR_BAND, f"widest band clear of macros is {clear:.1f} um, less than {LEAST_CLEAR_BAND}")
        summary_band = clear
    intruders = [c["name"] for c in cells if "tapvpwrvgnd" not in c["master"] and any(
        c["x1"] < m["x2"] + HALO - 0.01 and m["x1"] - HALO + 0.01 < c["x2"] and c["y1"] < m["y2"] + HALO - 0.01 and m["y1"] - HALO + 0.01 < c["y2"]
        for m in macros)]
    check.expect(not intruders, f"{len(intruders)} cells inside a macro halo, such as {intruders[:3]}")
    blockages = [f for f in facts if f["kind"] == "blockage" and f["soft"] == 1]
    check.expect(len(blockages) >= plan.get("soft_blockages", 0), "soft blockages missing")

    # pins: sides and layers
    sides = {}
    if args.level == "meq_top":
        groups, problems = read_pin_order(PIN_ORDER)
        check.expect(not problems, f"pin order not read: {problems[:3]}")
        for edge, _, names in groups:
            for name in names:
                sides[name] = edge[0].upper()
    for pin in pins:
        if pin["sig"] in ("POWER", "GROUND"):
            layers = set(pin["layers"].split())
            check.expect(layers <= {"met5"}, f"supply pin {pin['name']} on {layers}")
            continue
        layers = set(pin["layers"].split())
        check.expect(bool(layers) and layers <= SIGNAL_LAYERS, f"pin {pin['name']} on {layers or 'no layer'}")
        side = "N" if abs(pin["y"] - die["y2"]) < 1 else "S" if abs(pin["y"] - die["y1"]) < 1 else \
            "W" if abs(pin["x"] - die["x1"]) < 1 else "E" if abs(pin["x"] - die["x2"]) < 1 else "?"
        expected = sides.get(pin["name"], "N") if args.level == "meq_top" else "N"
        check.expect(side == expected, f"pin {pin['name']} on side {side}, not {expected}")
    if args.level == "meq_top":
        north = [p for p in pins if sides.get(p["name"]) == "N"]
        order = [name for name, edge in sides.items() if edge == "N"]
        placed = [p["name"] for p in sorted(north, key=lambda p: p["x"])]
        check.expect(placed == order, "north pins are not in the pin order")

    # routing layers and supplies
    check.expect(settings.get("MAX_ROUTING_LAYER") == "met4", "signals may route above met4")
    for supply in (f for f in facts if f["kind"] == "supply"):
        layers = set(supply["layers"].split())
        check.expect(layers <= SUPPLY_LAYERS and "met5" in layers, f"supply {supply['name']} on {layers}")
    unconnected = [c["name"] for c in cells if c["unconnected_supply"]]
    check.expect(not unconnected, f"{len(unconnected)} cells with an unconnected supply pin, such as {unconnected[:3]}")
    for grid in (f for f in facts if f["kind"] == "grid"):
        check.expect(grid["connected"] == 1, f"grid of {grid['net']} is not connected: {str(grid['message'])[:200]}")
    placement = next(f for f in facts if f["kind"] == "placement")
    check.expect(placement["legal"] == 1, f"placement is not legal: {str(placement['message'])[:200]}")

    # scan chains
    first, count = CHAINS[args.level]
    flops = [c for c in cells if c["master"].startswith("sky130_fd_sc_hd__sdf")]
    plain = [c["name"] for c in cells if re.match(r"sky130_fd_sc_hd__df", c["master"])]
    check.expect(not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")
    source = {f["out"]: (f["in"], f["invert"]) for f in facts if f["kind"] == "buffer"}

    def resolve(net):
        # the driving net behind buffers and inverter pairs; an odd inverter count gives a name no net has
        parity = 0
        for _ in range(64):
            if net not in source:
                break
            net, invert = source[net]
            parity ^= int(invert)
        return f"{net}!inverted" if parity else net

    scan_en = next((p["net"] for p in pins if p["name"] == "scan_en"), None)
    off_enable = [f["name"] for f in flops if resolve(f["sce"]) != scan_en]
    check.expect(not off_enable, f"{len(off_enable)} scan flops not on scan_en")
    by_input = {}
    for cell in cells:
        key = cell["scd"] if cell["master"].startswith("sky130_fd_sc_hd__sdf") else cell["d"] if "dlxtn" in cell["master"] else None
        if key:
            key = resolve(key)
            by_input.setdefault(key, []).append(cell)
    pin_net = {p["name"]: p["net"] for p in pins}
    lengths = []
    reached = 0
    for chain in range(first, first + count):
        net = pin_net.get(f"scan_in[{chain}]")
        length = 0
        last = None
        clocks = []
        while net in by_input:
            successors = by_input[net]
            check.expect(len(successors) == 1, f"chain {chain} forks at {net}")
            last = successors[0]
            if "dlxtn" not in last["master"]:
                length += 1
                clocks.append(last["clock"])
            net = last["q"]
            if length > len(flops):
                break
        check.expect(net == resolve(pin_net.get(f"scan_out[{chain}]")), f"chain {chain} does not reach scan_out[{chain}]")
        check.expect(last is not None and "stage1" not in last["name"], f"chain {chain} ends on a synchronizer's first stage")
        lengths.append(length)
        reached += length
    check.expect(reached == len(flops), f"chains hold {reached} of {len(flops)} scan flops")
    if lengths and min(lengths) > 0:
        check.expect(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} differ by more than one flop")

    # constraints: nothing unmatched, no unconstrained endpoint
    sdc_log = log.split("sdc_begin", 1)[-1] if "sdc_begin" in log else log
    unmatched = re.findall(r".*(?:not found|matches nothing|no matching|STA-0366|STA-0349).*", sdc_log)
    check.expect(not unmatched, f"constraints that match nothing: {unmatched[:3]}")
    unconstrained = re.findall(r"Warning: There (?:is|are) (\d+) unconstrained endpoints?", log)
    check.expect(not unconstrained, f"{unconstrained[0] if unconstrained else 0} unconstrained endpoints")
    timing = {f["clock"]: f for f in facts if f["kind"] == "clock_timing"}
    core_timing = timing.get("core_clk")
    check.expect(core_timing is not None and isinstance(core_timing["wns"], float), "no timing of core_clk was read")
    if core_timing and isinstance(core_timing["wns"], float):
        met = core_timing["wns"] >= LEAST_SLACK
        message = f"core_clk worst setup slack {core_timing['wns']:.3f} ns is below {LEAST_SLACK:.3f} ns"
        key = f"placed_slack_{args.level}"
        if not met and key in listed_open():
            print(f"OPEN {message} (listed as {key} in signoff/pending)")
        else:
            check.expect(met, message)

    if args.level == "meq_top":
        summary["clear_band"] = summary_band
    summary.update({"utilization": utilization, "chains": lengths,
                    "setup": {clock: {k: f[k] for k in ("wns", "tns", "failing")} for clock, f in timing.items()}})
    with open(summary_path, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"{args.level}: utilization {utilization:.3f}, chains {lengths}")
    for clock, fact in sorted(timing.items()):
        print(f"{args.level}: {clock} setup WNS {fact['wns']} ns, TNS {fact['tns']:.3f} ns, {fact['failing']} failing endpoints "
              "(func mode, ideal clocks, ss_100C_1v60)")
    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
