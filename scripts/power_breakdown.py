#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = {"meq_stream": "port registers and own cells", "meq_top": "top's own cells"}
ORDER = {
    "meq_stream": ["u_filter", "u_update", "u_tap_bank"],
    "meq_top": ["u_regressor", "u_regs", "g_lane[0]", "g_lane[1]", "g_lane[2]", "u_align",
                "u_combiner", "u_frame_timer", "g_framer[0]", "g_framer[1]", "g_framer[2]",
                "reset synchronizers"],
}
# the groups by their release-1.1 names and by those of their gated registers
NAMED = {
    "meq_stream": [("u_update/ctx_hist", r"u_update/(ctx_hist|g_ctx_hist\[\d+\]\.word)"),
                   ("u_update/tap_i + tap_q", r"u_update/(tap_[iq]|g_tap\[\d+\]\.value_[iq])"),
                   ("u_filter/window", r"u_filter/window")],
    "meq_top": [],
}
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "workload_ns"]
COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]
SHARED = "shared clock tree"
PARTITIONS = "partitions"
ENTRY = "clock to partitions"
TOLERANCE_MW = 0.01
FIELDS = ("flops", "flop_mw", "clock_mw", "comb_mw", "sram_mw", "total_mw")

STANDARD = "sky130_fd_sc_hd__"
SEQUENTIAL = re.compile(r"__(s?e?df|dl[xr])")
CLOCK_GATE = re.compile(r"__s?dlclkp")
BUFFER = re.compile(r"__(clk)?(buf|inv|dlybuf|bufinv|bufbuf|dlygate|dlymetal)")
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    if not path.is_file():
        fail(f"missing input {path}")
    return path.read_text()


def read_report(folder):
    try:
        report = json.loads(read_text(folder / "report.json"))
    except json.JSONDecodeError as error:
        fail(f"{folder / 'report.json'} cannot be read: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing or "top" not in report:
        fail(f"{folder / 'report.json'} has no {', '.join(missing) or 'top'}")
    return report


def macro_rule(config):
    # included files add up, as in the sign-off
    rule = {}
    pending = [config]
    while pending:
        path = pending.pop()
        try:
            data = tomllib.loads(read_text(path))
        except tomllib.TOMLDecodeError as error:
            fail(f"{path} cannot be read: {error}")
        for cell, value in data.get("power", {}).get("macro_mw", {}).items():
            rule[cell] = rule.get(cell, 0.0) + float(value)
        include = data.get("include", [])
        pending += [ROOT / name for name in ([include] if isinstance(include, str) else include)]
    return rule


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell"] + COLUMNS:
        fail(f"{path}: unexpected header")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError(f"{len(fields)} fields")
            values = [float(text) for text in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError("not a finite number")
        except ValueError as error:
            fail(f"{path}:{number} cannot be parsed ({error}): {line[:120]}")
        if fields[0] in power:
            fail(f"{path}:{number}: instance {fields[0]} appears twice")
        power[fields[0]] = (fields[1], values[3] * 1e3)
    if not power:
        fail(f"{path} lists no instances")
    return power


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    header = re.match(r"\s*module\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"{path}: no module header")
    cells, ports, aliases = {}, set(), {}
    for statement in text[header.end():].split(";"):
        statement = statement.strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword in ("", "wire", "endmodule"):
            continue
        if keyword in ("input", "output", "inout"):
            names = re.sub(r"^\w+\s*(\[\d+:\d+\])?", "", statement)
            ports.update(net_name(part) for part in names.split(","))
            continue
        if keyword == "assign":
            left, _, right = statement[6:].partition("=")
            aliases[net_name(left)] = net_name(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: cannot parse statement {statement[:120]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            nets = nets.strip()
            if nets.startswith("{"):
                pins[pin] = [net_name(part) for part in nets.strip("{}").split(",")]
            elif nets:
                pins[pin] = [net_name(nets)]
        cells[net_name(name)] = (cell, pins)
    return cells, ports, aliases


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if line.startswith("foreach"):
            break
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if not match:
            fail(f"{path}:{number} cannot be parsed: {line[:120]}")
        try:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
        except ValueError:
            fail(f"{path}:{number} cannot be parsed: {line[:120]}")
    return activity


def analyse(folder, level=None, config=None):
    report = read_report(folder)
    top = report["top"]
    if top not in LEVELS:
        fail(f"{folder}: level {top} is not one of {', '.join(LEVELS)}")
    if level and level != top:
        fail(f"{folder} is a run of {top}, not {level}")
    rule = macro_rule(config or ROOT / "signoff" / f"{top}.toml")
    power = read_instances(folder / "power" / "instances.tsv")
    cells, ports, aliases = read_netlist(folder / "layout" / "final.v")
    activity = read_activity(folder / "activity" / "activity.tcl")
    own = LEVELS[top]

    unknown = sorted(name for name in cells if name not in power)
    if unknown:
        fail(f"{len(unknown)} netlist instances have no power, such as {unknown[0]}")
    absent = sorted(name for name, (cell, _) in power.items()
                    if name not in cells and not PHYSICAL.search(cell))
    if absent:
        fail(f"{len(absent)} instances are not in the netlist, such as {absent[0]}")

    def kind(name):
        cell = power[name][0]
        if cell in LEVELS:
            return "partition"
        if not cell.startswith(STANDARD):
            return "sram"
        if CLOCK_GATE.search(cell):
            return "gate"
        if SEQUENTIAL.search(cell):
            return "flop"
        return "cell"

    def unit(name):
        if kind(name) == "partition":
            return PARTITIONS
        if re.match(r"(u_core_rst|u_ctl_rst|g_stream\[\d+\][./]u_stream_rst)[./]", name):
            return "reset synchronizers"
        match = re.match(r"([^./]+)[./]", name)
        return match.group(1) if match else own

    driver, loads = {}, defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = name
                else:
                    loads[net].append(name)

    def source(net):
        while net not in driver and net in aliases:
            net = aliases[net]
        return driver.get(net)

    # clock network, traced back from every clock pin
    sinks = {}
    for name, (cell, pins) in cells.items():
        if kind(name) == "flop":
            sinks[name] = [net for pin in CLOCK_PINS for net in pins.get(pin, [])]
        elif kind(name) in ("sram", "partition"):
            sinks[name] = [net for pin, nets in pins.items() if "clk" in pin.lower() for net in nets]
        else:
            continue
        if not sinks[name]:
            fail(f"no clock pin found on {name} ({cell})")
    reached, leaf_sinks, odd = defaultdict(set), defaultdict(list), []
    for sink, nets in sinks.items():
        for net in nets:
            first = True
            while (name := source(net)) is not None:
                cell, pins = cells[name]
                if kind(name) == "gate":
                    net = pins["CLK"][0]
                elif kind(name) == "cell" and BUFFER.search(cell):
                    net = pins["A"][0]
                else:
                    odd.append(f"clock of {sink} is driven by {name} ({cell})")
                    break
                reached[name].add(sink)
                if first:
                    leaf_sinks[name].append(sink)
                    first = False
    clock_unit = {}
    for name, driven in reached.items():
        units = {ENTRY if kind(sink) == "partition" else unit(sink) for sink in driven}
        clock_unit[name] = units.pop() if len(units) == 1 else SHARED

    # cells without hierarchy go to the unit that all their loads belong to
    placed = {}

    def load_units(name, seen):
        if name in placed:
            return {placed[name]}
        if name in seen:
            return set()
        seen.add(name)
        units = set()
        for pin, nets in cells[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                if re.sub(r"\[\d+\]$", "", net) in ports:
                    units.add(own)
                for load in loads.get(net, []):
                    if load in clock_unit:
                        units.add(own if clock_unit[load] in (SHARED, ENTRY) else clock_unit[load])
                    elif kind(load) == "partition":
                        units.add(own)
                    elif unit(load) == own and kind(load) == "cell":
                        units |= load_units(load, seen)
                    else:
                        units.add(unit(load))
        return units

    sys.setrecursionlimit(10000)
    by_loads = 0.0
    for name in cells:
        if kind(name) == "cell" and name not in clock_unit and unit(name) == own:
            units = load_units(name, set())
            placed[name] = units.pop() if len(units) == 1 else own
            if placed[name] != own:
                by_loads += power[name][1]

    # table by unit
    rows = defaultdict(lambda: {"flops": 0, "flop_mw": 0.0, "clock_mw": 0.0, "comb_mw": 0.0,
                                "sram_mw": 0.0, "partitions": 0})
    diodes = [0, 0, 0.0]
    for name, (cell, value) in power.items():
        what = kind(name)
        if name in clock_unit:
            rows[clock_unit[name]]["clock_mw"] += value
        elif what == "flop":
            rows[unit(name)]["flops"] += 1
            rows[unit(name)]["flop_mw"] += value
        elif what == "sram":
            rows[unit(name)]["sram_mw"] += value + rule.get(cell, 0.0)
        elif what == "partition":
            rows[PARTITIONS]["partitions"] += 1
            rows[PARTITIONS]["sram_mw"] += value
        else:
            rows[placed.get(name, unit(name))]["comb_mw"] += value
        if "__diode" in cell:
            diodes[0] += 1
            diodes[1] += value < 0
            diodes[2] += value
    for row in rows.values():
        row["total_mw"] = row["flop_mw"] + row["clock_mw"] + row["comb_mw"] + row["sram_mw"]

    # register groups
    cycles = activity.get("core_clk")
    if not cycles:
        fail(f"{folder / 'activity' / 'activity.tcl'} has no activity for core_clk")
    cycles /= 2

    def base(name):
        name = re.sub(r"\$.*$", "", name)
        head, _, last = name.rpartition("/") if "/" in name else ("", "", name)
        prefix, dot, last = last.rpartition(".")
        last = re.sub(r"_reg$", "", re.sub(r"(\[\d+\])+$", "", last))
        return (head + "/" if head else "") + prefix + dot + last

    groups = defaultdict(lambda: {"flops": 0, "flop_mw": 0.0, "leaf_mw": 0.0, "toggles": 0.0})
    for name, (cell, value) in power.items():
        if kind(name) != "flop":
            continue
        group = groups[base(name)]
        group["flops"] += 1
        group["flop_mw"] += value
        pins = cells[name][1]
        key = name.replace("/", ".") + (".Q" if "Q" in pins else ".Q_N")
        if key not in activity:
            fail(f"no activity for {key}")
        group["toggles"] += activity[key] / cycles
    whole = [0, 0.0]
    for name, driven in leaf_sinks.items():
        share = power[name][1] / len(driven)
        names = {base(sink) for sink in driven if kind(sink) == "flop"}
        if len(names) == 1 and all(kind(sink) == "flop" for sink in driven):
            whole[0] += 1
            whole[1] += power[name][1]
        for sink in driven:
            if kind(sink) == "flop":
                groups[base(sink)]["leaf_mw"] += share
    for group in groups.values():
        group["total_mw"] = group["flop_mw"] + group["leaf_mw"]

    # a named group also takes the gates and branch cells that clock its registers alone
    named = []
    for label, pattern in NAMED[top]:
        members = [name for name in groups if re.fullmatch(pattern, name)]
        if not members:
            fail(f"register group {label} is not in the netlist")
        merged = {field: sum(groups[member][field] for member in members)
                  for field in ("flops", "flop_mw", "leaf_mw", "toggles", "total_mw")}
        branch = sum(power[name][1] for name, driven in reached.items()
                     if name not in leaf_sinks
                     and all(kind(sink) == "flop" and re.fullmatch(pattern, base(sink)) for sink in driven))
        merged["leaf_mw"] += branch
        merged["total_mw"] += branch
        named.append((label, merged))

    figures = report["figures"]
    return {"top": top, "own": own, "figures": figures, "rule": rule,
            "rows": rows, "groups": groups, "named": named, "odd": odd, "diodes": diodes,
            "by_loads": by_loads, "leaves": len(leaf_sinks),
            "leaf_mw": sum(power[name][1] for name in leaf_sinks), "whole": whole}


def agreement(result):
    rows, figures = result["rows"].values(), result["figures"]
    return [("power_mw", sum(row["total_mw"] for row in rows), figures["power_mw"]),
            ("sequential_power_mw", sum(row["flop_mw"] for row in rows), figures["sequential_power_mw"]),
            ("clock_power_mw", sum(row["clock_mw"] for row in rows), figures["clock_power_mw"]),
            ("combinational_power_mw", sum(row["comb_mw"] for row in rows), figures["combinational_power_mw"]),
            ("macro_power_mw", sum(row["sram_mw"] for row in rows), figures["macro_power_mw"])]


def table(headers, rows):
    widths = [max(len(str(cells[index])) for cells in [headers] + rows)
              for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = [str(cells[0]).ljust(widths[0])]
        text += [str(cell).rjust(width) for cell, width in zip(cells[1:], widths[1:])]
        return "  ".join(text).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(cells) for cells in rows] + [rule])


def milliwatts(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="split a sign-off power run by unit and register group")
    parser.add_argument("folder", type=Path, help="output folder of the sign-off's power check")
    parser.add_argument("--level", choices=sorted(LEVELS))
    parser.add_argument("--config", type=Path, help="sign-off configuration (default signoff/LEVEL.toml)")
    parser.add_argument("--partition", type=Path,
                        help="partition run counted once for each partition instance of a top run")
    parser.add_argument("--groups", type=int, default=25, help="register groups listed (default 25)")
    arguments = parser.parse_args()

    result = analyse(arguments.folder, arguments.level, arguments.config)
    top, own, rows, figures = result["top"], result["own"], result["rows"], result["figures"]
    partition = None
    if arguments.partition:
        if top != "meq_top":
            fail("--partition applies to a run of meq_top")
        partition = analyse(arguments.partition, "meq_stream")

    print(f"{top}: {arguments.folder}, power_mw {figures['power_mw']:.3f} over {figures['workload_ns']:.0f} ns")
    rule_text = ", ".join(f"{cell} {value:g} mW" for cell, value in sorted(result["rule"].items()))
    print(f"SRAM column includes the sign-off's power.macro_mw for each instance ({rule_text or 'none'})")
    print()

    order = ORDER[top] + sorted(set(rows) - set(ORDER[top]) - {own, SHARED, ENTRY, PARTITIONS})
    order += [own, SHARED, ENTRY]
    listed = [(name, rows[name]) for name in order if name in rows]
    if PARTITIONS in rows:
        count = rows[PARTITIONS]["partitions"]
        if partition:
            each = {field: sum(row[field] for row in partition["rows"].values()) for field in FIELDS}
            listed.append((f"{PARTITIONS} ({count} x {partition['figures']['power_mw']:.3f})",
                           {field: count * each[field] for field in FIELDS}))
        else:
            listed.append((f"{PARTITIONS} ({count}, not in this run)", rows[PARTITIONS]))
    sums = {field: sum(row[field] for _, row in listed) for field in FIELDS}
    lines = [[name, f"{row['flops']:,}"] + [milliwatts(row[field]) for field in FIELDS[1:]]
             for name, row in listed + [("total", sums)]]
    print("Power by unit, mW")
    print()
    print(table(["Unit", "Flops", "Flops mW", "Clock mW", "Comb. mW", "SRAM mW", "Total mW"], lines))
    print()

    groups = result["groups"]
    ranked = sorted(groups.items(), key=lambda item: -item[1]["total_mw"])[:arguments.groups]
    for heading, listed, clock in (("Register groups named in the specification", result["named"], "Clock mW"),
                                   (f"Register groups, the top {len(ranked)} by power", ranked, "Leaves mW")):
        if not listed:
            continue
        headers = ["Register group", "Flops", "Flops mW", clock, "Toggles/cycle", "Total mW"]
        lines = [[name, f"{group['flops']:,}", milliwatts(group["flop_mw"]), milliwatts(group["leaf_mw"]),
                  f"{group['toggles'] / group['flops']:.3f}", milliwatts(group["total_mw"])]
                 for name, group in listed]
        print(heading)
        print()
        print(table(headers, lines))
        print()
    whole = result["whole"]
    print(f"clock leaves: {result['leaves']} cells, {result['leaf_mw']:.3f} mW; {whole[0]} of them "
          f"({whole[1]:.3f} mW) drive one group alone, the rest are shared by flop count")
    if result["named"]:
        print("clock mW of a named group: its leaves, and the gates and branch cells that clock it alone")
    print("toggles/cycle: mean Q toggles of a group's flops per core_clk cycle")
    count, negative, total = result["diodes"]
    print(f"cells without hierarchy placed by their loads: {result['by_loads']:.3f} mW")
    print(f"antenna diodes: {count}, {negative} of them below zero, {total * 1e6:.1f} nW in all")
    for line in result["odd"][:10]:
        print(f"note: {line}")
    if len(result["odd"]) > 10:
        print(f"note: {len(result['odd']) - 10} more clock pins like these")

    # closing check
    status = 0
    for run in [result] + ([partition] if partition else []):
        for name, ours, theirs in agreement(run):
            verdict = "agrees" if abs(ours - theirs) <= TOLERANCE_MW else "DIFFERS"
            if verdict != "agrees":
                status = 1
            difference = round(ours - theirs, 3) + 0.0
            print(f"{run['top']} {name}: rows {ours:.3f} mW, sign-off {theirs:.3f} mW, "
                  f"difference {difference:.3f} mW, {verdict}")
    if partition:
        print(f"with {rows[PARTITIONS]['partitions']} partitions of {partition['figures']['power_mw']:.3f} mW "
              f"from {arguments.partition}: {sums['total_mw']:.3f} mW")
    sys.exit(status)


if __name__ == "__main__":
    main()
