#!/usr/bin/env python3
import argparse
import os
import re
import sys

# a pin-access taper stays within its cell's row (2.72 um); the clean partition's longest run is 1.71 um
TAPER_RUN_LIMIT = 2.72

# a stage's log is whole once the flow's closing time line or the ECO's summary is written
STAGE_END = re.compile(r"^(Elapsed time: |router violations )")

ROUTING = re.compile(r"^(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s")
ROUTING_INSIDE = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\s")
RULE = re.compile(r"\+ NONDEFAULTRULE\s+(\S+)")
USE = re.compile(r"\+ USE\s+(\S+)")
PORT = re.compile(r"\(\s*PIN\s+\S+\s*\)")
VIA_NAME = re.compile(r"^[A-Za-z_][\w$.\[\]/\\-]*$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Failed(Exception):
    pass


class Net:
    def __init__(self, name):
        self.name = name
        self.header = []
        self.rule = None
        self.use = None
        self.port = False
        self.paths = []
        self.routed = False
        self.length = 0
        self.taper = 0
        self.runs = []


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def integer(word, where):
    if re.fullmatch(r"-?\d+", word):
        return int(word)
    raise Failed(f"{where}: {word!r} is not a coordinate")


def read_path(words, where):
    if not words:
        raise Failed(f"{where}: no layer")
    layer = words[0]
    index = 1
    taper = False
    if index < len(words) and words[index] == "TAPER":
        taper = True
        index += 1
    elif index < len(words) and words[index] == "TAPERRULE":
        taper = True
        index += 2
    if index < len(words) and words[index] == "STYLE":
        integer(words[index + 1] if index + 1 < len(words) else "", where)
        index += 2
    points = []
    length = 0
    previous = None
    virtual = False
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index) if ")" in words[index:] else -1
            values = words[index + 1:end]
            if end < 0 or len(values) not in (2, 3):
                raise Failed(f"{where}: a point is not '( x y [extension] )'")
            if previous is None and "*" in values[:2]:
                raise Failed(f"{where}: the first point repeats a coordinate with '*'")
            x = previous[0] if values[0] == "*" else integer(values[0], where)
            y = previous[1] if values[1] == "*" else integer(values[1], where)
            if len(values) == 3:
                integer(values[2], where)
            if previous is not None and not virtual:
                if x != previous[0] and y != previous[1]:
                    raise Failed(f"{where}: a diagonal segment")
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            points.append(previous)
            virtual = False
            index = end + 1
        elif word == "RECT":
            if words[index + 1:index + 2] != ["("] or words[index + 6:index + 7] != [")"]:
                raise Failed(f"{where}: a patch is not 'RECT ( dx1 dy1 dx2 dy2 )'")
            for value in words[index + 2:index + 6]:
                integer(value, where)
            index += 7
        elif word == "MASK":
            integer(words[index + 1] if index + 1 < len(words) else "", where)
            index += 2
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif previous is not None and VIA_NAME.match(word):
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                index += 1
        else:
            raise Failed(f"{where}: {word!r} is not parsed")
    if not points:
        raise Failed(f"{where}: no point")
    return layer, taper, points, length


def measure(net):
    # taper runs: taper wire joined where its paths meet
    parent = {}

    def root(point):
        while parent.setdefault(point, point) != point:
            parent[point] = parent[parent[point]]
            point = parent[point]
        return point

    net.routed = bool(net.paths)
    tapers = []
    for _, taper, points, length in net.paths:
        net.length += length
        if taper:
            net.taper += length
            tapers.append((points, length))
            for point in points[1:]:
                parent[root(point)] = root(points[0])
    runs = {}
    for points, length in tapers:
        key = root(points[0])
        runs[key] = runs.get(key, 0) + length
    net.runs = sorted(runs.values(), reverse=True)


def read_rules(path, lines, declared):
    rules = {}
    name = None
    for _, line in lines:
        words = line.split()
        if not words:
            continue
        if words[:2] == ["END", "NONDEFAULTRULES"]:
            if len(rules) != declared:
                raise Failed(f"{path}: {len(rules)} non-default rules read, {declared} declared")
            return rules
        if words[0] == "-":
            name = words[1]
            rules[name] = {}
        elif name is not None and words[:2] == ["+", "LAYER"]:
            spacing = words[words.index("SPACING") + 1] if "SPACING" in words else None
            width = words[words.index("WIDTH") + 1] if "WIDTH" in words else None
            rules[name][words[2]] = (width, spacing)
    raise Failed(f"{path}: the NONDEFAULTRULES section has no end")


def read_nets(path, lines, declared, rules):
    nets = []
    net = None
    routed = False
    for number, line in lines:
        text = line.strip()
        if not text:
            continue
        where = f"{path} line {number}"
        if text == "END NETS":
            if net is not None:
                raise Failed(f"{where}: END NETS inside net {net.name}")
            if len(nets) != declared:
                raise Failed(f"{path}: {len(nets)} nets read, {declared} declared")
            return nets
        closing = text.endswith(";")
        body = text[:-1].rstrip() if closing else text
        if net is None:
            if not body.startswith("- "):
                raise Failed(f"{where}: not the start of a net: {text[:120]!r}")
            net = Net(body.split()[1])
            routed = False
        elif body.startswith("- "):
            raise Failed(f"{where}: net {net.name} has no closing ';'")
        match = ROUTING.match(body)
        if match:
            words = body[len(match.group(1)):].split()
            net.paths.append(read_path(words, where))
            routed = True
        elif ROUTING_INSIDE.search(body) or (routed and not body.startswith("+ ")):
            raise Failed(f"{where}: routing line not parsed: {text[:120]!r}")
        else:
            net.header.append(body)
        if closing:
            header = " ".join(net.header)
            rule = RULE.search(header)
            use = USE.search(header)
            net.rule = rule.group(1) if rule else None
            net.use = use.group(1) if use else None
            net.port = bool(PORT.search(header))
            if net.rule is not None and net.rule not in rules:
                raise Failed(f"{where}: net {net.name} names the rule {net.rule}, which the DEF does not define")
            if net.rule is not None:
                measure(net)
            net.header = []
            net.paths = []
            nets.append(net)
            net = None
    raise Failed(f"{path}: the NETS section is cut short (no END NETS)")


def read_def(path):
    if not os.path.isfile(path):
        raise Failed(f"missing {path}")
    if os.path.getsize(path) == 0:
        raise Failed(f"{path} is empty")
    design = None
    units = None
    rules = None
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "NONDEFAULTRULES":
                rules = read_rules(path, lines, integer(words[1], f"{path} line {number}"))
            elif words[0] == "NETS":
                if design is None or units is None:
                    raise Failed(f"{path}: no DESIGN or UNITS ahead of the NETS section")
                if rules is None:
                    raise Failed(f"{path} has no NONDEFAULTRULES section")
                nets = read_nets(path, lines, integer(words[1], f"{path} line {number}"), rules)
                return design, units, rules, nets
    raise Failed(f"{path} has no NETS section")


def dropped_nets(paths, pattern):
    dropped = {}
    counts = []
    for path in paths:
        if not os.path.isfile(path):
            raise Failed(f"missing log {path}")
        if os.path.getsize(path) == 0:
            raise Failed(f"log {path} is empty")
        names = set()
        ended = False
        with open(path, errors="replace") as handle:
            for line in handle:
                match = pattern.search(line)
                if match:
                    names.add(match.group(1))
                if STAGE_END.match(line):
                    ended = True
        if not ended:
            raise Failed(f"log {path} ends before its stage did")
        for name in names:
            dropped.setdefault(name, []).append(os.path.basename(path))
        counts.append(f"{os.path.basename(path)} {len(names)}")
    return dropped, counts


def judge_level(name, def_path, log_paths, pattern, failures):
    design, units, rules, nets = read_def(def_path)
    if design != name:
        raise Failed(f"{def_path} holds {design}, not {name}")
    limit = round(TAPER_RUN_LIMIT * units)
    for rule, layers in sorted(rules.items()):
        spacing = ", ".join(f"{layer} {width}/{space}" for layer, (width, space) in layers.items())
        print(f"  {name}: rule {rule}, width/spacing in DEF units: {spacing}")
    ruled = [net for net in nets if net.rule is not None]
    if not ruled:
        raise Failed(f"{def_path} has no net with a non-default rule")
    unrouted = [net.name for net in ruled if not net.routed]
    if unrouted:
        raise Failed(f"{def_path}: {len(unrouted)} nets with a rule have no routed wire ({', '.join(unrouted[:5])})")

    total = sum(net.length for net in ruled) / units
    taper = sum(net.taper for net in ruled) / units
    tapered = [net for net in ruled if net.taper > 0]
    longest = max(ruled, key=lambda net: net.runs[0] if net.runs else 0)
    longest_run = longest.runs[0] / units if longest.runs else 0.0
    print(f"  {name}: {len(ruled)} nets with a rule, {total:.1f} um routed, {taper:.1f} um of it as taper on "
          f"{len(tapered)} nets, longest taper run {longest_run:.2f} um ({longest.name}); a run over "
          f"{TAPER_RUN_LIMIT} um is a rule lost in detailed routing")

    lost = sorted((net for net in ruled if net.runs and net.runs[0] > limit), key=lambda net: -net.runs[0])
    for net in lost:
        print(f"  {name}: {net.name} lost its rule in detailed routing: taper run {net.runs[0] / units:.2f} um, "
              f"taper {net.taper / units:.1f} of {net.length / units:.1f} um")
    if lost:
        failures.append(f"{name}: {count(len(lost), 'net')} lost the rule in detailed routing "
                        f"({sum(net.taper for net in lost) / units:.1f} um of taper)")

    dropped, counts = dropped_nets(log_paths, pattern)
    known = {net.name: net for net in nets}
    for net_name in sorted(dropped):
        net = known.get(net_name)
        state = "not in the DEF" if net is None else ("with its rule in the DEF" if net.rule else "without a rule in the DEF")
        print(f"  {name}: {net_name} lost its rule in global routing ({', '.join(dropped[net_name])}; {state})")
    print(f"  {name}: nets whose rule the router's global route dropped: {len(dropped)} distinct ({', '.join(counts)})")
    if dropped:
        failures.append(f"{name}: the router's global route dropped the rule of {count(len(dropped), 'net')}")

    clock = [net for net in nets if net.rule is None and (net.name.startswith("clknet_") or (net.use == "CLOCK" and net.port))]
    leaves = [net for net in clock if net.name.startswith("clknet_leaf_")]
    branches = [net for net in clock if net.name.startswith("clknet_") and not net.name.startswith("clknet_leaf_")]
    ports = [net for net in clock if not net.name.startswith("clknet_")]
    ruled_leaves = [net for net in ruled if net.name.startswith("clknet_leaf_")]
    print(f"  {name}: clock nets without a rule: {len(leaves)} leaf nets, {len(branches)} other tree nets, "
          f"{len(ports)} clock port nets; {len(ruled_leaves)} leaf nets carry a rule")
    if branches:
        print(f"  {name}: tree nets above the leaves without a rule: {', '.join(net.name for net in branches)}")

    either = set(dropped) | {net.name for net in lost}
    return (f"{name} {len(ruled)} rule nets, {len(dropped)} dropped in global routing, {len(lost)} lost in detailed "
            f"routing ({len(either)} in all), taper {taper:.1f} um, longest run {longest_run:.2f} um, "
            f"{len(leaves)} leaf nets without a rule")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dropped", required=True,
                        help="regular expression of the router's line for a net whose rule it dropped, name in group 1")
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar="NAME DEF LOG",
                        help="level name, its final DEF and its global-route logs")
    args = parser.parse_args()
    failures = []
    summary = []
    try:
        try:
            pattern = re.compile(args.dropped)
        except re.error as error:
            raise Failed(f"the dropped-rule pattern is not a regular expression: {error}")
        if not args.dropped.strip() or pattern.groups != 1:
            raise Failed(f"the dropped-rule pattern must hold one group, the net's name: {args.dropped!r}")
        for level in args.level:
            if len(level) < 3:
                raise Failed(f"--level {' '.join(level)}: a name, a DEF and at least one log are needed")
            summary.append(judge_level(level[0], level[1], level[2:], pattern, failures))
    except (Failed, ValueError, IndexError) as error:
        kind = "input" if isinstance(error, Failed) else type(error).__name__
        print(f"FAIL clock-rules: {kind}: {error}")
        sys.exit(1)
    for failure in failures:
        print(f"  failed: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} clock-rules: " + "; ".join(summary))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
