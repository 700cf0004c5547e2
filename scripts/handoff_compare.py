#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = ["rx0", "rx1", "rx2", "tx", "samples", "soft", "axi", "resets", "test"]
COMPARED = [name for name in GROUPS if name != "resets"]
CORNERS = ["slow", "fast"]
LABELS = {
    "rx0": "lane 0 receive inputs", "rx1": "lane 1 receive inputs", "rx2": "lane 2 receive inputs",
    "tx": "transmit outputs", "samples": "samples", "soft": "soft output", "axi": "AXI4-Lite",
    "resets": "resets", "test": "test pins",
}


def fail(message):
    print(f"FAIL handoff-compare: {message}")
    sys.exit(1)


def harness(netlist, out):
    # a module with meq_top's own ports, each wired straight to the one instance of the timing view
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^module meq_top\s*\(([^;]*)\);", text, re.M)
    if not match:
        fail(f"{netlist}: no module meq_top")
    names = re.findall(r"\w+", match.group(1))
    body = text[match.end():text.index("endmodule", match.end())]
    declared = {name: (direction, bits or "") for direction, bits, name in
                re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", body, re.M)}
    if sorted(declared) != sorted(names):
        fail(f"{netlist}: the ports of meq_top and their declarations differ")
    lines = [f"module meq_top_harness ({', '.join(names)});"]
    lines += [f"  {declared[name][0]} {declared[name][1]}{name};" for name in names]
    lines.append(f"  meq_top u_top ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_report(path):
    references = {}
    handoff = {}
    groups = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            match = re.fullmatch(r"reference (\w+) late (-?[\d.]+) early (-?[\d.]+) mean (-?[\d.]+) pin (\S+)", line)
            if match:
                references[match.group(1)] = {"max": float(match.group(2)), "min": float(match.group(3)),
                                              "mean": float(match.group(4)), "pin": match.group(5)}
                continue
            match = re.fullmatch(r"handoff-reference (\w+) late (-?[\d.]+) early (-?[\d.]+) pin (\S+)", line)
            if match:
                handoff[match.group(1)] = {"max": float(match.group(2)), "min": float(match.group(3)),
                                           "pin": match.group(4)}
                continue
            match = re.fullmatch(r"group (\w+) ports (\d+) setup (\S+) (\S+) (\S+) hold (\S+) (\S+) (\S+)", line)
            if match:
                name = match.group(1)
                if name in groups:
                    fail(f"{path}: group {name} twice")
                values = {}
                for check, (slack, start, end) in (("setup", match.group(3, 4, 5)), ("hold", match.group(6, 7, 8))):
                    if slack == "none":
                        values[check] = None
                    elif re.fullmatch(r"-?\d+\.\d+", slack):
                        values[check] = (float(slack), start, end)
                    else:
                        fail(f"{path}: unparsed slack '{slack}' of group {name}")
                groups[name] = {"ports": int(match.group(2)), **values}
                continue
            if line == "end":
                ended = True
                continue
            fail(f"{path}: unparsed line '{line}'")
    if not ended:
        fail(f"{path}: cut short, no end line")
    return references, handoff, groups


def shift(written, flat_report, out):
    # the harness's port delays that count from the view's own clock pin are counted from the clock edge
    # at the port instead, plus the arrival at the register that the flat design counts them from
    references, _, _ = read_report(flat_report)
    pattern = re.compile(r"^(set_(input|output)_delay) (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\] (.*?)"
                         r"-reference_pin \[get_pins \{u_top/(\w+)\}\] (.*)$")
    shifted = 0
    lines = []
    with open(written) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if "-reference_pin" in line:
                match = pattern.match(line)
                if not match:
                    fail(f"{written}: unparsed line '{line}'")
                command, direction, value, clock, flags, pin, ports = match.groups()
                side = "max" if "-max" in flags.split() else "min" if "-min" in flags.split() else None
                if side is None or pin != clock:
                    fail(f"{written}: '{line}' names no side or another clock's pin")
                if clock not in references:
                    fail(f"{flat_report}: no reference arrival for {clock}")
                arrival = references[clock][side]
                value = float(value) + (arrival if direction == "input" else -arrival)
                line = f"{command} {value:.4f} -clock [get_clocks {{{clock}}}] {flags}{ports}"
                shifted += 1
            lines.append(line)
    if shifted == 0:
        fail(f"{written}: no port delay counts from the view's clock pin")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"shifted {shifted} port delays of {written}")


def compare(args):
    rows = []
    worst = None
    failures = []
    offsets = []
    resets = []
    for corner, flat_path, harness_path in zip(CORNERS, args.flat, args.harness):
        references, handoff, flat = read_report(flat_path)
        _, _, model = read_report(harness_path)
        for name in GROUPS:
            for result, where in ((flat, "flat"), (model, "harness")):
                if name not in result:
                    failures.append(f"{corner}: group {name} missing from the {where} result")
            if name not in flat or name not in model:
                continue
            if flat[name]["ports"] != model[name]["ports"]:
                failures.append(f"{corner}: group {name} has {flat[name]['ports']} ports flat and {model[name]['ports']} in the harness")
            if name not in COMPARED:
                resets.append((corner, flat[name]["setup"], model[name]["setup"]))
                continue
            row = [corner, name]
            for check in ("setup", "hold"):
                both = (flat[name][check], model[name][check])
                if both == (None, None):
                    row += ["none", "none", "-"]
                    continue
                if None in both:
                    failures.append(f"{corner}: {check} of group {name} is timed in one result only")
                    row += [f"{v[0]:.3f}" if v else "none" for v in both] + ["-"]
                    continue
                difference = both[1][0] - both[0][0]
                row += [f"{both[0][0]:.3f}", f"{both[1][0]:.3f}", f"{difference:+.3f}"]
                if abs(difference) > args.bound:
                    failures.append(f"{corner}: {check} of group {name} differs by {difference:+.3f} ns, "
                                    f"outside {args.bound} ns")
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, corner, name, check, both)
            rows.append(row)
        for extra in sorted(set(flat) | set(model)):
            if extra not in GROUPS:
                failures.append(f"{corner}: unknown group {extra}")
        # the mean is taken midway between each register's early and late arrival
        for clock, reference in sorted(references.items()):
            middle = (reference["min"] + reference["max"]) / 2 - reference["mean"]
            print(f"{corner}: {clock} budgets count from {reference['pin']}, clock arrival {reference['min']:.3f} / "
                  f"{reference['max']:.3f} ns (early / late), {middle:+.3f} ns from the mean arrival of {reference['mean']:.3f} ns")
            if clock not in handoff:
                failures.append(f"{corner}: no arrival of the hand-off SDC's {clock} reference")
                continue
            other = handoff[clock]
            offsets.append((corner, clock, other["pin"], other["min"] - reference["min"], other["max"] - reference["max"],
                            (other["min"] + other["max"]) / 2 - reference["mean"]))
        for clock in sorted(set(handoff) - set(references)):
            failures.append(f"{corner}: the hand-off SDC counts {clock} from a register, the flat constraints do not")
    for corner in CORNERS[len(args.flat):]:
        failures.append(f"corner {corner} missing")

    header = ["corner", "group", "setup flat", "setup view", "diff", "hold flat", "hold view", "diff"]
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) if index > 1 else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))
    if worst:
        difference, corner, name, check, both = worst
        print(f"largest difference: {difference:+.3f} ns, {check} of {LABELS[name]} at {corner} "
              f"(flat {both[0][0]:.3f} ns {both[0][1]} -> {both[0][2]}; view {both[1][0]:.3f} ns {both[1][1]} -> {both[1][2]})")

    print("resets not compared: a timing view counts each reset pin from the clock pin with each register's "
          "insertion inside its arcs, while the flat top bounds the pin at 5 ns from the pin without insertion, "
          "so the two cannot agree. The modem top times no reset pin against a clock, and the block's own "
          "sign-off closes the 5 ns bound.")
    for corner, flat_setup, view_setup in resets:
        figures = [f"{where} {value[0]:.3f} ns" if value else f"{where} none" for where, value in
                   (("flat", flat_setup), ("view", view_setup))]
        print(f"  {corner}: reset setup slack, not compared: {', '.join(figures)}")

    # measured, not bounded, since the offsets hold only for this layout
    for corner, clock, pin, early, late, middle in offsets:
        print(f"{corner}: the hand-off SDC counts {clock} from {pin}, {early:+.3f} / {late:+.3f} ns (early / late) "
              f"from the flat reference register and {middle:+.3f} ns from the mean arrival")
    for failure in failures:
        print(f"  failed: {failure}")
    if failures or worst is None:
        fail(f"{len(failures)} of the comparisons failed")
    print(f"PASS handoff-compare: {len(COMPARED)} groups at {len(CORNERS)} corners within {args.bound} ns, "
          f"resets not compared")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("harness")
    command.add_argument("netlist")
    command.add_argument("out")
    command = commands.add_parser("shift")
    command.add_argument("written")
    command.add_argument("flat_report")
    command.add_argument("out")
    command = commands.add_parser("compare")
    command.add_argument("--flat", nargs="+", required=True)
    command.add_argument("--harness", nargs="+", required=True)
    command.add_argument("--bound", type=float, required=True)
    args = parser.parse_args()
    if args.command == "harness":
        harness(args.netlist, args.out)
    elif args.command == "shift":
        shift(args.written, args.flat_report, args.out)
    else:
        if len(args.flat) != len(args.harness) or len(args.flat) > len(CORNERS):
            fail("give one flat and one harness report for each corner, slow first")
        compare(args)


if __name__ == "__main__":
    main()
