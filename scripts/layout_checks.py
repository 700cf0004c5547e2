#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

# the requirements' clock tree targets at the slow corner: skew, insertion (ns)
TREE_TARGETS = {"core_clk": (0.6, 4.5), "rx_clk0": (0.5, 3.5), "rx_clk1": (0.5, 3.5), "rx_clk2": (0.5, 3.5)}
MEASURED_CLOCKS = ["core_clk", "ctl_clk", "rx_clk0", "rx_clk1", "rx_clk2"]
# the clock whose balance between the top's registers and each partition copy's is reported
BALANCED_CLOCK = "core_clk"
REGISTER_TYPES = ("flop", "latch")
# clocks whose port budgets count from the register nearest the mean clock arrival
REFERENCED_CLOCKS = ["core_clk", "ctl_clk"]
SLOW_CORNER = "ss_100C_1v60"
HOLD_SHARE = 0.02
UTILIZATION_RULE = 0.55
PARTITIONS = 4

# fill and tap cells are no part of the standard-cell area
FILLER_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
FILLER_MASTER = re.compile(r"__(fill|decap|tapvpwrvgnd)_")


class Failed(Exception):
    pass


class Check:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def finish(self, summary):
        for failure in self.failures:
            print(f"  failed: {failure}")
        verdict = "FAIL" if self.failures else "PASS"
        print(f"{verdict} {self.name}: {summary}")
        return 1 if self.failures else 0


def read_facts(path, closed=True):
    if not os.path.exists(path):
        raise Failed(f"missing {path}")
    facts = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            try:
                facts.append(json.loads(line))
            except json.JSONDecodeError:
                raise Failed(f"{path} line {number} is not parsed: {line[:120]!r}")
    if closed and (not facts or facts[-1].get("kind") != "end"):
        raise Failed(f"{path} ends early (the probe did not finish)")
    return facts


def of_kind(facts, kind, path, allow_empty=False):
    found = [fact for fact in facts if fact.get("kind") == kind]
    if not found and not allow_empty:
        raise Failed(f"{path} has no '{kind}' section")
    return found


def number(value, what):
    if isinstance(value, (int, float)) and math.isfinite(value) and abs(value) < 1e6:
        return float(value)
    raise Failed(f"{what} is not a figure: {value!r}")


def area_figure(value, what):
    if isinstance(value, (int, float)) and math.isfinite(value) and value > 0:
        return float(value)
    raise Failed(f"{what} is not an area: {value!r}")


def session_line(facts, path):
    session = of_kind(facts, "session", path)[0]
    spefs = [session["top_spef"], session["partition_spef"]]
    estimated = any("estimated" in os.path.basename(spef) for spef in spefs)
    source = "ESTIMATED parasitics, not extracted" if estimated else "extracted parasitics"
    print(f"  {session['corner']}: top {session['top_netlist']} with {session['partitions']} partitions of "
          f"{session['partition_netlist']}; {source} ({', '.join(spefs)})")
    return session


def flat_sets(paths):
    sets = []
    for path in paths:
        facts = read_facts(path)
        session = session_line(facts, path)
        if int(session["partitions"]) != PARTITIONS:
            raise Failed(f"{path}: {session['partitions']} partitions linked, not {PARTITIONS}")
        sets.append((session["corner"], path, facts))
    return sets


def spread(times):
    values = list(times.values())
    return min(values), max(values), sum(values) / len(values)


# late arrivals of the balanced clock's registers, the top's own and each partition copy's, and its SRAM clock pins
def copy_balance(check, corner, label, late, kinds, partitions, each_sram):
    registers = {pin: time for pin, time in late.items() if kinds[pin] in REGISTER_TYPES}
    groups = {name: {} for name in ["top"] + partitions}
    for pin, time in registers.items():
        owner = next((name for name in partitions if pin.startswith(name + "/")), "top")
        groups[owner][pin] = time
    for name, members in groups.items():
        check.expect(members, f"{corner}: no {BALANCED_CLOCK} register in {name} {label}")
    srams = {pin: time for pin, time in late.items() if kinds[pin] == "sram"}
    check.expect(srams, f"{corner}: {BALANCED_CLOCK} reaches no SRAM clock pin {label}")
    if not registers or not groups["top"]:
        return None
    low, high, mean = spread(registers)
    top_low, top_high, top_mean = spread(groups["top"])
    earliest = min(registers, key=registers.get)
    latest = max(registers, key=registers.get)
    print(f"  {corner}: {BALANCED_CLOCK} registers {label} (late, flops and latches): all {len(registers)} from {low:.3f} ns "
          f"({earliest}) to {high:.3f} ns ({latest}), spread {high - low:.3f} ns, mean {mean:.3f} ns")
    print(f"  {corner}: {BALANCED_CLOCK} registers {label}, the top's own {len(groups['top'])} from "
          f"{top_low:.3f} to {top_high:.3f} ns (spread {top_high - top_low:.3f} ns, mean {top_mean:.3f} ns)")
    offsets = []
    for name in partitions:
        if not groups[name]:
            continue
        copy_low, copy_high, copy_mean = spread(groups[name])
        offsets.append(copy_mean - top_mean)
        print(f"  {corner}: {BALANCED_CLOCK} {label}, {name}: {len(groups[name])} registers, mean {copy_mean:.3f} ns, "
              f"{copy_mean - top_mean:+.3f} ns from the top's own, from {copy_low:.3f} to {copy_high:.3f} ns "
              f"(spread {copy_high - copy_low:.3f} ns)")
    if srams and each_sram:
        for pin, time in sorted(srams.items(), key=lambda item: item[1]):
            print(f"  {corner}: {BALANCED_CLOCK} SRAM clock pin {label} {pin} {time:.3f} ns, {time - mean:+.3f} ns from the register mean")
    elif srams:
        earliest = min(srams, key=srams.get)
        latest = max(srams, key=srams.get)
        print(f"  {corner}: {BALANCED_CLOCK} {len(srams)} SRAM clock pins {label} from {srams[earliest]:.3f} ns ({earliest}, "
              f"{srams[earliest] - mean:+.3f} ns from the register mean) to {srams[latest]:.3f} ns ({latest}, "
              f"{srams[latest] - mean:+.3f} ns)")
    return offsets, mean


# the balanced clock's latency in parts, with the derates and without them: each copy's trunk to the cell
# before its clock pin, the wire on to its root cell, its own tree to its registers and its sink range with
# the SRAM pins, and the top's own registers, which trail the copies by the difference of the means
def latency_parts(facts, path, partitions):
    sinks = [sink for sink in of_kind(facts, "sink", path)
             if sink["type"] != "gate" and BALANCED_CLOCK in sink["clocks"].split()]
    kinds = {sink["pin"]: sink["type"] for sink in sinks}
    modes = {"derated": ({sink["pin"]: sink["late"] for sink in sinks}, of_kind(facts, "clock_entry", path)),
             "underated": ({fact["pin"]: fact["late"] for fact in of_kind(facts, "sink_no_derate", path)
                            if fact["pin"] in kinds}, of_kind(facts, "clock_entry_no_derate", path))}
    parts = {}
    for mode, (late, entries) in modes.items():
        if set(late) != set(kinds):
            raise Failed(f"{path}: {len(set(kinds) - set(late))} {BALANCED_CLOCK} sinks lack an arrival {mode}")
        groups = {name: {"registers": [], "srams": []} for name in ["top"] + partitions}
        for pin, time in late.items():
            owner = next((name for name in partitions if pin.startswith(name + "/")), "top")
            kind = "srams" if kinds[pin] == "sram" else "registers"
            groups[owner][kind].append(number(time, f"{BALANCED_CLOCK} arrival {mode} at {pin}"))
        entry_of = {entry["partition"]: entry for entry in entries}
        result = {}
        for name, group in groups.items():
            if not group["registers"]:
                raise Failed(f"{path}: no {BALANCED_CLOCK} register {mode} in {name}")
            registers = group["registers"]
            every = registers + group["srams"]
            part = {"count": len(registers), "mean": sum(registers) / len(registers),
                    "least": min(registers), "most": max(registers),
                    "sink_least": min(every), "sink_most": max(every),
                    "sram_least": min(group["srams"]) if group["srams"] else None,
                    "sram_most": max(group["srams"]) if group["srams"] else None}
            part["middle"] = (part["sink_least"] + part["sink_most"]) / 2
            if name != "top":
                if name not in entry_of:
                    raise Failed(f"{path}: no clock entry {mode} for {name}")
                entry = entry_of[name]
                part["entry"] = f"{entry['master'].replace('sky130_fd_sc_hd__', '')} {entry['cell']}"
                part["entry_in"] = number(entry["input_late"], f"entry input arrival of {name}")
                part["trunk"] = number(entry["output_late"], f"entry output arrival of {name}")
                part["root"] = number(entry["root_late"], f"root arrival of {name}")
                part["own_tree"] = part["mean"] - part["root"]
            result[name] = part
        copies = [result[name] for name in partitions]
        result["trail"] = result["top"]["mean"] - sum(copy["mean"] for copy in copies) / len(copies)
        result["insertion"] = max(part["sink_most"] for part in [result["top"]] + copies)
        result["skew"] = result["insertion"] - min(part["sink_least"] for part in [result["top"]] + copies)
        parts[mode] = result
    return parts


def print_parts(corner, label, parts, partitions, estimate=None):
    for mode, result in parts.items():
        top = result["top"]
        gap = ""
        if estimate:
            gap = f" (estimate {estimate[mode]['insertion']:.3f} ns, {result['insertion'] - estimate[mode]['insertion']:+.3f} ns)"
        print(f"  {corner} {label} {mode}: insertion {result['insertion']:.3f} ns{gap}, skew {result['skew']:.3f} ns, "
              f"the top's registers trail the copies by {result['trail']:+.3f} ns")
        gap = ""
        if estimate:
            gap = f", {top['mean'] - estimate[mode]['top']['mean']:+.3f} ns from the estimate"
        srams = "" if top["sram_least"] is None else f", SRAM pins {top['sram_least']:.3f} to {top['sram_most']:.3f}"
        print(f"    top's own: {top['count']} registers {top['least']:.3f} to {top['most']:.3f} ns (spread "
              f"{top['most'] - top['least']:.3f}), mean {top['mean']:.3f}{gap}{srams}, sink middle {top['middle']:.3f}")
        for name in partitions:
            copy = result[name]
            gap = ""
            if estimate:
                before = estimate[mode][name]
                gap = (f"; from the estimate: trunk {copy['trunk'] - before['trunk']:+.3f}, own tree "
                       f"{copy['own_tree'] - before['own_tree']:+.3f}, mean {copy['mean'] - before['mean']:+.3f} ns")
            srams = "" if copy["sram_least"] is None else f", SRAM pins {copy['sram_least']:.3f} to {copy['sram_most']:.3f}"
            print(f"    {name}: entry {copy['entry']} in {copy['entry_in']:.3f} out {copy['trunk']:.3f} ns, root "
                  f"{copy['root']:.3f}, own tree {copy['own_tree']:.3f} (registers {copy['least'] - copy['root']:.3f} to "
                  f"{copy['most'] - copy['root']:.3f} behind the root), registers mean {copy['mean']:.3f}{srams}; sink range "
                  f"{copy['sink_least']:.3f} to {copy['sink_most']:.3f} ({copy['sink_most'] - copy['sink_least']:.3f}), middle "
                  f"{copy['middle'] - top['middle']:+.3f} ns from the top's middle{gap}")


def estimate_parts(path, corner):
    for facts_corner, facts_path, facts in flat_sets([path]):
        if facts_corner != corner:
            raise Failed(f"{path}: the estimate is at {facts_corner}, not {corner}")
        partitions = [fact["name"] for fact in of_kind(facts, "partition", facts_path)]
        return latency_parts(facts, facts_path, partitions)


# clock trees
def clock_tree(args):
    check = Check("clock-tree")
    targets = dict(TREE_TARGETS)
    for item in args.target:
        name, skew, insertion = item.split(",")
        targets[name] = (float(skew), float(insertion))
    summary = []
    for corner, path, facts in flat_sets(args.facts):
        sinks = of_kind(facts, "sink", path)
        gates = sum(1 for sink in sinks if sink["type"] == "gate")
        unclocked = sum(1 for sink in sinks if not sink["clocks"])
        print(f"  {corner}: {len(sinks)} clock pins, {gates} clock-gate pins left out, {unclocked} without a clock")
        arrival = {}
        balance = []
        for clock in MEASURED_CLOCKS:
            members = [sink for sink in sinks if sink["type"] != "gate" and clock in sink["clocks"].split()]
            if not check.expect(members, f"{corner}: {clock} reaches no sink"):
                continue
            late = {sink["pin"]: number(sink["late"], f"{clock} arrival at {sink['pin']}") for sink in members}
            early = [number(sink["early"], f"{clock} early arrival at {sink['pin']}") for sink in members]
            arrival[clock] = late
            latest = max(late, key=late.get)
            earliest = min(late, key=late.get)
            insertion = late[latest]
            skew = insertion - late[earliest]
            kinds = {kind: sum(1 for sink in members if sink["type"] == kind) for kind in ("flop", "latch", "sram")}
            limit = targets.get(clock)
            judged = limit is not None and corner == args.judged_corner
            verdict = ""
            if judged:
                ok = check.expect(skew <= limit[0], f"{corner}: {clock} skew {skew:.3f} ns over {limit[0]} ns")
                ok &= check.expect(insertion <= limit[1], f"{corner}: {clock} insertion {insertion:.3f} ns over {limit[1]} ns")
                verdict = f" against {limit[0]} / {limit[1]} ns: {'met' if ok else 'MISSED'}"
            elif limit is None:
                verdict = " (no target)"
            else:
                verdict = " (reported; targets are judged at the slow corner)"
            print(f"  {corner}: {clock} {len(members)} sinks ({kinds['flop']} flops, {kinds['latch']} latches, "
                  f"{kinds['sram']} SRAM pins) insertion {insertion:.3f} ns (late, at {latest}), earliest "
                  f"{late[earliest]:.3f} ns (at {earliest}), skew {skew:.3f} ns, least early arrival {min(early):.3f} ns{verdict}")
            if judged:
                summary.append(f"{clock} {skew:.3f}/{insertion:.3f}")
            if clock == BALANCED_CLOCK:
                balance.append((late, {sink["pin"]: sink["type"] for sink in members}))

        # the balanced clock with the derates, then on the probe's second pass without them
        partitions = [fact["name"] for fact in of_kind(facts, "partition", path)]
        if len(partitions) != PARTITIONS:
            raise Failed(f"{path}: {len(partitions)} partition instances named, not {PARTITIONS}")
        if balance:
            late, kinds = balance[0]
            derated = copy_balance(check, corner, "with derates", late, kinds, partitions, True)
            bare = {}
            for fact in of_kind(facts, "sink_no_derate", path):
                if fact["pin"] in late:
                    bare[fact["pin"]] = number(fact["late"], f"{BALANCED_CLOCK} arrival without derates at {fact['pin']}")
            missing = sorted(set(late) - set(bare))
            check.expect(not missing, f"{corner}: {len(missing)} {BALANCED_CLOCK} sinks have no arrival without derates "
                                      f"({', '.join(missing[:3])})")
            underated = copy_balance(check, corner, "without derates", bare, kinds, partitions, False) if bare else None
            if derated and underated:
                check.expect(underated[1] < derated[1], f"{corner}: {BALANCED_CLOCK} register mean without derates "
                             f"{underated[1]:.3f} ns is not below {derated[1]:.3f} ns with them, so the derates were not removed")
                if corner == args.judged_corner and derated[0] and underated[0]:
                    summary.append(f"copies from the top {min(derated[0]):+.3f} to {max(derated[0]):+.3f} "
                                   f"({min(underated[0]):+.3f} to {max(underated[0]):+.3f} without derates)")

        # latency parts and the skew's three parts; the builder's estimate is read for the gap
        parts = latency_parts(facts, path, partitions)
        estimate = estimate_parts(args.estimate, corner) if args.estimate and corner == args.judged_corner else None
        print_parts(corner, "latency parts", parts, partitions, estimate)
        if corner == args.judged_corner:
            derated = parts["derated"]
            offsets = [derated[name]["middle"] - derated["top"]["middle"] for name in partitions]
            ranges = [derated[name]["sink_most"] - derated[name]["sink_least"] for name in partitions]
            summary.append(f"copy ranges up to {max(ranges):.3f}, copy middles {min(offsets):+.3f} to {max(offsets):+.3f}, "
                           f"top's own spread {derated['top']['most'] - derated['top']['least']:.3f}, "
                           f"top trails {derated['trail']:+.3f}")

        # ctl_clk against core_clk at the registers that cross
        crossings = of_kind(facts, "crossing", path, allow_empty=True)
        if not check.expect(crossings, f"{corner}: no register crosses between ctl_clk and core_clk"):
            continue
        differences = []
        for crossing in crossings:
            launch = number(crossing["launch_late"], f"arrival at {crossing['launch']}")
            capture = number(crossing["capture_late"], f"arrival at {crossing['capture']}")
            core, control = (capture, launch) if crossing["from"] == "ctl_clk" else (launch, capture)
            differences.append((core - control, crossing["launch"], crossing["capture"]))
        worst = max(differences, key=lambda item: abs(item[0]))
        mean = sum(item[0] for item in differences) / len(differences)
        launch_regs = {item[1] for item in differences}
        capture_regs = {item[2] for item in differences}
        print(f"  {corner}: ctl/core crossings {len(differences)} paths ({len(launch_regs)} launch, {len(capture_regs)} "
              f"capture registers), core minus ctl arrival from {min(d[0] for d in differences):.3f} to "
              f"{max(d[0] for d in differences):.3f} ns, mean {mean:.3f} ns, worst {worst[0]:.3f} ns "
              f"({worst[1]} to {worst[2]})")
        if args.ctl_balance is not None:
            check.expect(abs(worst[0]) <= args.ctl_balance,
                         f"{corner}: ctl/core arrival difference {worst[0]:.3f} ns over {args.ctl_balance} ns")
        if corner == args.judged_corner:
            summary.append(f"ctl/core {worst[0]:.3f}")
    if not summary:
        check.expect(False, f"no figures at the judged corner {args.judged_corner}")
    return check.finish(f"skew/insertion (ns) at {args.judged_corner}: " + ", ".join(summary))


# the latency's parts at several points of one build, each against the first
def latency_points(args):
    check = Check("latency-points")
    first = None
    table = []
    for item in args.point:
        name, _, path = item.partition("=")
        if not path:
            raise Failed(f"point {item!r} is not NAME=FACTS")
        ((corner, facts_path, facts),) = flat_sets([path])
        partitions = [fact["name"] for fact in of_kind(facts, "partition", facts_path)]
        parts = latency_parts(facts, facts_path, partitions)
        print_parts(corner, name, parts, partitions, first)
        first = first or parts
        for mode in parts:
            result = parts[mode]
            copies = [result[partition] for partition in partitions]
            table.append((name, mode, result["insertion"], result["skew"], min(c["trunk"] for c in copies),
                          max(c["trunk"] for c in copies), sum(c["own_tree"] for c in copies) / len(copies),
                          result["top"]["mean"], result["trail"], result["top"]["most"] - result["top"]["least"]))
    print("  point      mode       insertion  skew   trunk         own tree  top mean  trail   top spread")
    for row in table:
        print(f"  {row[0]:<10} {row[1]:<10} {row[2]:9.3f} {row[3]:6.3f}  {row[4]:.3f}-{row[5]:.3f}  {row[6]:8.3f} "
              f"{row[7]:9.3f} {row[8]:+7.3f} {row[9]:8.3f}")
    return check.finish(f"{len(args.point)} points read")


# flat timing
def flat_timing(args):
    check = Check("flat-timing")
    summary = []
    for corner, path, facts in flat_sets(args.facts):
        timing = of_kind(facts, "timing", path)[0]
        annotation = of_kind(facts, "annotation", path)[0]
        figures = {key: number(timing[key], f"{corner} {key}") for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")}
        print(f"  {corner}: setup WNS {figures['setup_wns']:.3f} ns, TNS {figures['setup_tns']:.3f} ns; "
              f"hold WNS {figures['hold_wns']:.3f} ns, TNS {figures['hold_tns']:.3f} ns; "
              f"{annotation['unannotated_drivers']} drivers without parasitics, "
              f"{annotation.get('unannotated_loaded', 'an unknown number')} of them with loads")
        loaded = number(annotation.get("unannotated_loaded", "missing"), f"{corner} unannotated_loaded")
        for fact in of_kind(facts, "unannotated_loaded", path, allow_empty=True):
            print(f"  {corner}: no parasitics on {fact['net']}, driven by {fact['pin']}")
        check.expect(loaded == 0, f"{corner}: {loaded} drivers with loads have no parasitics")
        unmatched = number(of_kind(facts, "spef_names", path)[0].get("unmatched", "missing"), f"{corner} spef unmatched")
        print(f"  {corner}: {unmatched:.0f} names of the parasitics not found in the netlists")
        for fact in of_kind(facts, "spef_unmatched", path, allow_empty=True):
            print(f"  {corner}: {fact['message']}")
        check.expect(unmatched == 0, f"{corner}: {unmatched:.0f} names of the parasitics are not in the netlists")
        for fact in of_kind(facts, "clock_slack", path):
            print(f"  {corner}: {fact['clock']} worst {fact['check']} slack {fact['slack']}")
        references = {}
        for fact in of_kind(facts, "reference", path):
            references.setdefault(fact["clock"], []).append(fact)
        for clock in REFERENCED_CLOCKS:
            found = references.get(clock, [])
            if not check.expect(len(found) == 1, f"{corner}: {len(found)} reference facts of {clock}, not 1"):
                continue
            fact = found[0]
            registers = number(fact.get("registers", "missing"), f"{corner} {clock} reference registers")
            check.expect(registers == 1, f"{corner}: {clock} port budgets count from {registers:.0f} registers, not 1")
            late = number(fact["late"], f"{corner} {clock} arrival at {fact['pin']}")
            early = number(fact["early"], f"{corner} {clock} early arrival at {fact['pin']}")
            mean = number(fact["mean"], f"{corner} {clock} mean arrival")
            print(f"  {corner}: {clock} port budgets count from {fact['pin']}, clock arrival {early:.3f} / {late:.3f} ns "
                  f"(early / late), midway {(early + late) / 2 - mean:+.3f} ns from the mean arrival of {mean:.3f} ns")
        check.expect(figures["setup_wns"] >= args.min_slack, f"{corner}: setup WNS {figures['setup_wns']:.3f} ns below {args.min_slack} ns")
        check.expect(figures["hold_wns"] >= args.min_slack, f"{corner}: hold WNS {figures['hold_wns']:.3f} ns below {args.min_slack} ns")
        for kind in ("setup", "hold"):
            paths = sorted((fact for fact in of_kind(facts, "worst", path) if fact["check"] == kind), key=lambda fact: fact["slack"])
            if not check.expect(paths, f"{corner}: no {kind} path was reported"):
                continue
            for fact in paths[:args.paths]:
                slack = number(fact["slack"], f"{corner} worst slack")
                print(f"  {corner}: worst {kind} {slack:.3f} ns {fact['start']} ({fact['start_clock']}) -> {fact['end']} ({fact['end_clock']})")
        gating = of_kind(facts, "gating", path)[0]
        gates = number(gating.get("gates", "missing"), f"{corner} clock gates")
        if check.expect(gates > 0, f"{corner}: no clock gate was found"):
            for kind in ("setup", "hold"):
                slack = number(gating.get(f"{kind}_slack", "missing"), f"{corner} gating {kind} slack")
                print(f"  {corner}: {gates:.0f} clock gates, worst gating {kind} {slack:.3f} ns at {gating.get(f'{kind}_pin')}")
                check.expect(slack >= args.min_slack, f"{corner}: gating {kind} slack {slack:.3f} ns below {args.min_slack} ns")
        boundary = of_kind(facts, "boundary", path)
        for kind in ("setup", "hold"):
            paths = sorted((fact for fact in boundary if fact["check"] == kind), key=lambda fact: fact["slack"])
            if not check.expect(paths, f"{corner}: no {kind} path crosses a partition boundary"):
                continue
            for fact in paths[:args.paths]:
                slack = number(fact["slack"], f"{corner} boundary slack")
                print(f"  {corner}: boundary {kind} {slack:.3f} ns {fact['start']} ({fact['start_clock']}) -> "
                      f"{fact['end']} ({fact['end_clock']}), through {fact['partition']}")
        summary.append(f"{corner} setup {figures['setup_wns']:.3f} (TNS {figures['setup_tns']:.1f}), "
                       f"hold {figures['hold_wns']:.3f} (TNS {figures['hold_tns']:.1f})")
    return check.finish("; ".join(summary) + f" ns, against {args.min_slack} ns")


# level databases
def level_cells(path):
    facts = read_facts(path)
    session = of_kind(facts, "session", path)[0]
    core = of_kind(facts, "core", path)[0]
    insts = of_kind(facts, "inst", path)
    macros = [inst for inst in insts if inst["block"] == 1]
    fillers = []
    cells = []
    for inst in insts:
        if inst["block"] == 0:
            filler = inst["type"] in FILLER_TYPES or FILLER_MASTER.search(inst["master"])
            (fillers if filler else cells).append(inst)
    return session, core, macros, fillers, cells


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def free_core(core, macros, halo):
    boxes = []
    for macro in macros:
        box = (max(core["x1"], macro["x1"] - halo), max(core["y1"], macro["y1"] - halo),
               min(core["x2"], macro["x2"] + halo), min(core["y2"], macro["y2"] + halo))
        if box[0] < box[2] and box[1] < box[3]:
            boxes.append(box)
    core_area = (core["x2"] - core["x1"]) * (core["y2"] - core["y1"])
    return core_area, core_area - union_area(boxes)


def hold_buffers(args):
    check = Check("hold-buffers")
    pattern = re.compile(args.pattern)
    summary = []
    for path in args.level:
        session, core, macros, fillers, cells = level_cells(path)
        if not check.expect(cells, f"{path}: no standard cells"):
            continue
        area = sum(cell["area"] for cell in cells)
        holds = [cell for cell in cells if pattern.match(cell["name"].rsplit("/", 1)[-1])]
        hold_area = sum(cell["area"] for cell in holds)
        share = hold_area / area
        delay_cells = [cell for cell in cells if re.search(r"__(clkdlybuf|dlygate|dlymetal)", cell["master"])]
        repaired = [cell for cell in cells if cell["source"] == "TIMING"]
        masters = {}
        for cell in holds:
            masters[cell["master"]] = masters.get(cell["master"], 0) + 1
        print(f"  {session['design']} ({session['database']}): {len(holds)} hold buffers named {args.pattern}, "
              f"{hold_area:.1f} um2 of {area:.1f} um2 standard cells ({100 * share:.3f}%)")
        print(f"  {session['design']}: hold buffer cells {dict(sorted(masters.items()))}; for comparison, delay cells "
              f"of any origin {len(delay_cells)} ({sum(c['area'] for c in delay_cells):.1f} um2), cells placed by timing "
              f"repair {len(repaired)} ({sum(c['area'] for c in repaired):.1f} um2)")
        check.expect(share < args.limit, f"{session['design']}: hold buffers take {100 * share:.3f}% of the standard-cell area, "
                                         f"not under {100 * args.limit:.1f}%")
        summary.append(f"{session['design']} {100 * share:.3f}%")
    return check.finish(", ".join(summary) + f" of standard-cell area, against {100 * args.limit:.1f}%")


def utilization(args):
    check = Check("utilization")
    levels = {}
    for path in args.level:
        session, core, macros, fillers, cells = level_cells(path)
        check.expect(cells, f"{path}: no standard cells")
        levels[session["design"]] = (session, core, macros, fillers, cells)
    for name in ("meq_stream", "meq_top"):
        if name not in levels:
            raise Failed(f"no database of {name} was given")
    summary = []
    figures = {}
    for name, (session, core, macros, fillers, cells) in levels.items():
        core_area, free = free_core(core, macros, args.halo)
        area = sum(cell["area"] for cell in cells)
        taps = sum(cell["area"] for cell in fillers if "tap" in cell["master"])
        figures[name] = (area, macros)
        value = area / free
        print(f"  {name} ({session['database']}): {len(cells)} standard cells {area:.0f} um2 (taps {taps:.0f} um2 apart), "
              f"core {core_area:.0f} um2, free of {len(macros)} macros and {args.halo} um halos {free:.0f} um2: {100 * value:.1f}%")
        summary.append(f"{name} {100 * value:.1f}%")
        if args.limit is not None:
            check.expect(value <= args.limit, f"{name}: {100 * value:.1f}% over {100 * args.limit:.1f}%")
    stream_area, stream_macros = figures["meq_stream"]
    session, core, macros, fillers, cells = levels["meq_top"]
    partitions = [macro for macro in macros if macro["master"] == "meq_stream"]
    check.expect(len(partitions) == PARTITIONS, f"meq_top places {len(partitions)} partitions, not {PARTITIONS}")
    srams = sum(macro["area"] for macro in macros if macro["master"] != "meq_stream")
    srams += len(partitions) * sum(macro["area"] for macro in stream_macros)
    core_area = (core["x2"] - core["x1"]) * (core["y2"] - core["y1"])
    free = core_area - srams

    # the outline rule: standard cells of all levels over the top's core less its SRAMs, at the start
    # from the scan netlists and as placed in the routed levels
    with open(args.sizes) as handle:
        sizes = json.load(handle)
    starting_cells = area_figure(sizes["all_cells_after_scan"], "cells after scan")
    if not check.expect(abs(area_figure(sizes["all_sram_area"], "SRAM area") - srams) < 1.0,
                        f"SRAM area {srams:.0f} um2 of the layout differs from {sizes['all_sram_area']:.0f} um2 of {args.sizes}"):
        raise Failed("the floorplan's sizes and the layout disagree")
    placed_cells = figures["meq_top"][0] + len(partitions) * stream_area
    starting = starting_cells / free
    placed = placed_cells / free
    rule_core = starting_cells / UTILIZATION_RULE + srams
    print(f"  outline rule: top core {core_area:.0f} um2 less SRAMs {srams:.0f} um2 leaves {free:.0f} um2; at "
          f"{100 * UTILIZATION_RULE:.0f}% of it the scan netlists' {starting_cells:.0f} um2 would need a core of {rule_core:.0f} um2")
    print(f"  all levels: starting {100 * starting:.1f}% (scan netlists, {starting_cells:.0f} um2), "
          f"placed {100 * placed:.1f}% (routed levels, {placed_cells:.0f} um2)")
    if args.limit is not None:
        check.expect(placed <= args.limit, f"all levels placed {100 * placed:.1f}% over {100 * args.limit:.1f}%")
    summary.append(f"all levels starting {100 * starting:.1f}%, placed {100 * placed:.1f}% of the core less SRAMs "
                   f"(rule {100 * UTILIZATION_RULE:.0f}%)")
    return check.finish(", ".join(summary))


# net lengths of a floorplan attempt
def wires(args):
    check = Check("wires")
    facts = read_facts(args.facts)
    nets = of_kind(facts, "net", args.facts)
    groups = {}
    for net in nets:
        groups.setdefault(net["group"], []).append(number(net["length"], f"length of {net['name']}"))
    for name in ("gray", "align0", "align1", "align2", "align_local", "hist_even", "hist_odd"):
        check.expect(name in groups, f"no nets of {name}")
    summary = []
    for name, lengths in sorted(groups.items()):
        lengths.sort()
        print(f"  {name}: {len(lengths)} nets, longest {lengths[-1]:.0f} um, median {lengths[len(lengths) // 2]:.0f} um, "
              f"total {sum(lengths):.0f} um")
        summary.append(f"{name} {lengths[-1]:.0f}")
    return check.finish("longest half-perimeter (um): " + ", ".join(summary))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    tree = commands.add_parser("clock-tree")
    tree.add_argument("facts", nargs="+")
    tree.add_argument("--target", action="append", default=[], help="CLOCK,SKEW,INSERTION in ns")
    tree.add_argument("--judged-corner", default=SLOW_CORNER)
    tree.add_argument("--ctl-balance", type=float, help="largest ctl/core arrival difference in ns")
    tree.add_argument("--estimate", help="the tree builder's estimate at the judged corner, facts of the same probe")

    points = commands.add_parser("latency-points")
    points.add_argument("point", nargs="+", help="NAME=FACTS, the first taken as the estimate")

    timing = commands.add_parser("flat-timing")
    timing.add_argument("facts", nargs="+")
    timing.add_argument("--min-slack", type=float, default=0.0)
    timing.add_argument("--paths", type=int, default=3)

    hold = commands.add_parser("hold-buffers")
    hold.add_argument("level", nargs="+")
    hold.add_argument("--limit", type=float, default=HOLD_SHARE)
    hold.add_argument("--pattern", default=r"hold\d+$")

    fill = commands.add_parser("utilization")
    fill.add_argument("level", nargs="+")
    fill.add_argument("--limit", type=float)
    fill.add_argument("--halo", type=float, default=5.0)
    fill.add_argument("--sizes", required=True, help="the top floorplan's sizes.json")

    wire = commands.add_parser("wires")
    wire.add_argument("facts")

    args = parser.parse_args()
    run = {"clock-tree": clock_tree, "latency-points": latency_points, "flat-timing": flat_timing,
           "hold-buffers": hold_buffers, "utilization": utilization, "wires": wires}[args.command]
    try:
        sys.exit(run(args))
    except (Failed, KeyError, ValueError, TypeError) as error:
        print(f"FAIL {args.command}: {type(error).__name__ if not isinstance(error, Failed) else 'input'}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
