#!/usr/bin/env python3
import argparse
import os
import re
import sys

# a taper run is pin access only inside a window round a pin of its own net: a standard cell's outline
# grown by one cell row, or a macro pin's or port's shape grown by the macro halo (--halo)
CELL_ROW = 2.72

# A net keeps its rule while no more than this share of its wire lies away from its pins at single spacing.
# The router writes short stretches so where it changes layer or lands a via beside another net's wire; they
# are listed, and a net routed at single spacing over a longer stretch fails.
AWAY_SHARE = 0.02

# a stage's log is whole once the flow's closing time line or the ECO's summary is written
STAGE_END = re.compile(r"^(Elapsed time: |router violations )")

ROUTING = re.compile(r"^(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s")
ROUTING_INSIDE = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\s")
RULE = re.compile(r"\+ NONDEFAULTRULE\s+(\S+)")
USE = re.compile(r"\+ USE\s+(\S+)")
PORT = re.compile(r"\(\s*PIN\s+\S+\s*\)")
VIA_NAME = re.compile(r"^[A-Za-z_][\w$.\[\]/\\-]*$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# orientations that keep a master's width and height, the only ones handled
UPRIGHT = {"N", "S", "FN", "FS"}
PLACEMENT = {"PLACED", "FIXED", "COVER"}
KINDS = ("cell pin", "macro pin", "port")

# the kit's clock gates drive their gated clock on this pin
GATED_CLOCK = "GCLK"

# the one exemption, printed with its reason in every report
AT_REGISTERS = ("a net from a leaf buffer or gate to its registers' and latches' clock pins alone (antenna "
                "diodes aside) may go without the rule, because the tree builder never rules the nets at "
                "registers and the specification asks the rule of the trees' upper nets; a net that also drives "
                "a buffer, an inverter, a clock gate, an SRAM or a partition is judged")
LOAD_NAMES = {"register": ("register clock pin", "register clock pins"),
              "buffer": ("buffer or inverter", "buffers or inverters"),
              "gate": ("clock gate", "clock gates"), "macro": ("macro pin", "macro pins"),
              "no output": ("cell without an output", "cells without an output"),
              "open": ("buffer with an open output", "buffers with an open output"),
              "other": ("pin the trace cannot follow", "pins the trace cannot follow")}

# LEF lines that open or close a block and carry no ';'
LEF_BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}


class Failed(Exception):
    pass


class Net:
    def __init__(self, name):
        self.name = name
        self.header = []
        self.rule = None
        self.use = None
        self.port = False
        self.pins = []
        self.paths = []
        self.patches = []
        self.routed = False
        self.length = 0
        self.taper = 0
        self.runs = []


class Run:
    def __init__(self):
        self.length = 0
        self.box = None
        self.elements = set()

    def what(self):
        if "wire" in self.elements:
            return "taper run"
        return "taper via alone"

    def add(self, x, y):
        if self.box is None:
            self.box = (x, y, x, y)
        else:
            x1, y1, x2, y2 = self.box
            self.box = (min(x1, x), min(y1, y), max(x2, x), max(y2, y))


class Window:
    def __init__(self, kind, label, box):
        self.kind = kind
        self.label = label
        self.box = box
        self.span = box[2] - box[0] + box[3] - box[1]

    def holds(self, box):
        return (self.box[0] <= box[0] and self.box[1] <= box[1]
                and box[2] <= self.box[2] and box[3] <= self.box[3])

    def beyond(self, box):
        return max(self.box[0] - box[0], self.box[1] - box[1], box[2] - self.box[2], box[3] - self.box[3], 0)


class Master:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.kind = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.directions = {}
        self.uses = {}


class Port:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.parts = [{"shapes": [], "location": None, "orientation": None}]


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def loads_text(loads):
    return ", ".join(f"{number} {LOAD_NAMES[kind][number != 1]}"
                     for kind, number in sorted(loads.items(), key=lambda entry: -entry[1]))


def integer(word, where):
    if re.fullmatch(r"-?\d+", word):
        return int(word)
    raise Failed(f"{where}: {word!r} is not a coordinate")


def decimal(word, where):
    if re.fullmatch(r"-?(\d+\.?\d*|\.\d+)", word):
        return float(word)
    raise Failed(f"{where}: {word!r} is not a number")


def place(box, units):
    x1, y1, x2, y2 = (f"{value / units:.3f}" for value in box)
    if box[:2] == box[2:]:
        return f"({x1}, {y1}) um"
    return f"({x1}, {y1}) to ({x2}, {y2}) um"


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
    elements = set()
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
                elements.add("wire")
            previous = (x, y)
            points.append(previous)
            virtual = False
            index = end + 1
        elif word == "RECT":
            if words[index + 1:index + 2] != ["("] or words[index + 6:index + 7] != [")"]:
                raise Failed(f"{where}: a patch is not 'RECT ( dx1 dy1 dx2 dy2 )'")
            for value in words[index + 2:index + 6]:
                integer(value, where)
            elements.add("patch")
            index += 7
        elif word == "MASK":
            integer(words[index + 1] if index + 1 < len(words) else "", where)
            index += 2
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif previous is not None and VIA_NAME.match(word):
            elements.add("via")
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                index += 1
        else:
            raise Failed(f"{where}: {word!r} is not parsed")
    if not points:
        raise Failed(f"{where}: no point")
    return layer, taper, points, length, elements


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
    for _, taper, points, length, elements in net.paths:
        net.length += length
        # the DEF marks every patch of a rule net TAPER, near a pin or not, so a patch alone is counted apart
        if taper and elements == {"patch"}:
            net.patches.append(points[0])
        elif taper:
            net.taper += length
            tapers.append((points, length, elements))
            for point in points[1:]:
                parent[root(point)] = root(points[0])
    runs = {}
    for points, length, elements in tapers:
        run = runs.setdefault(root(points[0]), Run())
        run.length += length
        run.elements |= elements
        for x, y in points:
            run.add(x, y)
    net.runs = sorted(runs.values(), key=lambda run: -run.length)


def connections(net, header, where):
    words = header.split(" + ")[0].split()[2:]
    pins = []
    for index in range(0, len(words), 4):
        group = words[index:index + 4]
        if len(group) != 4 or group[0] != "(" or group[3] != ")" or "*" in group[1:3]:
            raise Failed(f"{where}: the pins of net {net.name} are not parsed: {' '.join(group)!r}")
        pins.append((group[1], group[2]))
    if not pins and net.rule is not None:
        raise Failed(f"{where}: net {net.name} has no pin")
    return pins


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
            net.pins = connections(net, header, where)
            net.header = []
            net.paths = []
            nets.append(net)
            net = None
    raise Failed(f"{path}: the NETS section is cut short (no END NETS)")


def statements(path, lines, section):
    words = []
    start = None
    for number, line in lines:
        text = line.split()
        if not text:
            continue
        if text[:2] == ["END", section]:
            if words:
                raise Failed(f"{path} line {start}: the {section} section ends inside a statement")
            return
        if start is None:
            start = number
        words.extend(text)
        if words[-1] == ";":
            if words[0] != "-" or len(words) < 3:
                raise Failed(f"{path} line {start}: not the start of an entry of the {section} section")
            yield f"{path} line {start}", words[:-1]
            words = []
            start = None
    raise Failed(f"{path}: the {section} section has no end")


def read_components(path, lines, declared):
    components = {}
    for where, words in statements(path, lines, "COMPONENTS"):
        location = None
        orientation = None
        for index, word in enumerate(words):
            if word in PLACEMENT and words[index - 1] == "+":
                if words[index + 1:index + 2] != ["("] or words[index + 4:index + 5] != [")"]:
                    raise Failed(f"{where}: the placement of {words[1]} is not parsed")
                location = (integer(words[index + 2], where), integer(words[index + 3], where))
                orientation = words[index + 5] if index + 5 < len(words) else None
                if orientation not in ORIENTATIONS:
                    raise Failed(f"{where}: {words[1]} has no orientation")
        components[words[1]] = (words[2], location, orientation)
    if len(components) != declared:
        raise Failed(f"{path}: {len(components)} components read, {declared} declared")
    return components


def box_of(words, where):
    if len(words) != 8 or words[0::4] != ["(", "("] or words[3::4] != [")", ")"]:
        raise Failed(f"{where}: a shape is not '( x1 y1 ) ( x2 y2 )'")
    x1, y1, x2, y2 = (integer(word, where) for word in (words[1], words[2], words[5], words[6]))
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_ports(path, lines, declared):
    ports = {}
    for where, words in statements(path, lines, "PINS"):
        port = Port(words[1])
        index = 2
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise Failed(f"{where}: {words[index]!r} in pin {port.name} is not parsed")
            keyword = words[index + 1]
            index += 2
            end = index
            while end < len(words) and words[end] != "+":
                end += 1
            values = words[index:end]
            part = port.parts[-1]
            if keyword == "NET" and values:
                port.net = values[0]
            elif keyword == "PORT":
                if part["shapes"] or part["location"]:
                    port.parts.append({"shapes": [], "location": None, "orientation": None})
            elif keyword == "LAYER" and values:
                first = values.index("(") if "(" in values else len(values)
                part["shapes"].append((values[0], box_of(values[first:], where)))
            elif keyword in PLACEMENT:
                if len(values) != 5 or values[0] != "(" or values[3] != ")" or values[4] not in ORIENTATIONS:
                    raise Failed(f"{where}: the placement of pin {port.name} is not parsed")
                part["location"] = (integer(values[1], where), integer(values[2], where))
                part["orientation"] = values[4]
            elif keyword in ("POLYGON", "VIA"):
                raise Failed(f"{where}: pin {port.name} has a {keyword} shape, which the check does not handle")
            index = end
        ports[port.name] = port
    if len(ports) != declared:
        raise Failed(f"{path}: {len(ports)} pins read, {declared} declared")
    return ports


def read_def(path):
    if not os.path.isfile(path):
        raise Failed(f"missing {path}")
    if os.path.getsize(path) == 0:
        raise Failed(f"{path} is empty")
    design = None
    units = None
    rules = None
    components = None
    ports = None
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
            elif words[0] == "COMPONENTS":
                components = read_components(path, lines, integer(words[1], f"{path} line {number}"))
            elif words[0] == "PINS":
                ports = read_ports(path, lines, integer(words[1], f"{path} line {number}"))
            elif words[0] == "NETS":
                if design is None or units is None:
                    raise Failed(f"{path}: no DESIGN or UNITS ahead of the NETS section")
                if rules is None:
                    raise Failed(f"{path} has no NONDEFAULTRULES section")
                if components is None or ports is None:
                    raise Failed(f"{path}: no COMPONENTS or PINS section ahead of the NETS section")
                nets = read_nets(path, lines, integer(words[1], f"{path} line {number}"), rules)
                return design, units, rules, nets, components, ports
    raise Failed(f"{path} has no NETS section")


def lef_statements(path):
    words = []
    start = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            if not words and text[0] in LEF_BLOCKS and text[-1] != ";" and not text[-1].endswith(";"):
                yield number, text
                continue
            if start is None:
                start = number
            for word in text:
                if word.endswith(";"):
                    if word != ";":
                        words.append(word[:-1])
                    yield start, words
                    words = []
                    start = None
                else:
                    words.append(word)
    if words:
        raise Failed(f"{path} line {start}: a statement has no closing ';'")


def read_lef(path, masters):
    if not os.path.isfile(path):
        raise Failed(f"missing LEF {path}")
    if os.path.getsize(path) == 0:
        raise Failed(f"LEF {path} is empty")
    master = None
    pin = None
    layer = None
    block = None
    read = 0
    for number, words in lef_statements(path):
        where = f"{path} line {number}"
        keyword = words[0]
        if master is None:
            # a property definition also begins with MACRO, but ends in ';'
            if keyword == "MACRO" and len(words) == 2:
                master = Master(words[1], path)
            continue
        if block == "OBS":
            if keyword == "END":
                block = None
        elif block == "PORT":
            if keyword == "END":
                block = "PIN"
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                values = words[3:] if words[1:2] == ["MASK"] else words[1:]
                if (keyword == "RECT" and len(values) != 4) or len(values) < 4 or len(values) % 2:
                    raise Failed(f"{where}: a {keyword} of pin {pin} of {master.name} is not parsed")
                values = [decimal(value, where) for value in values]
                xs = values[0::2]
                ys = values[1::2]
                master.pins[pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword != "CLASS":
                raise Failed(f"{where}: pin {pin} of {master.name} has a {keyword} shape, "
                             f"which the check does not handle")
        elif block == "PIN":
            if keyword == "PORT":
                block = "PORT"
                layer = None
            elif keyword == "DIRECTION":
                master.directions[pin] = words[1]
            elif keyword == "USE":
                master.uses[pin] = words[1]
            elif keyword == "END":
                if words[1:] != [pin]:
                    raise Failed(f"{where}: pin {pin} of {master.name} ends as {' '.join(words)!r}")
                block = None
        elif keyword == "PIN":
            pin = words[1]
            master.pins.setdefault(pin, [])
            block = "PIN"
        elif keyword == "OBS":
            block = "OBS"
        elif keyword == "CLASS":
            master.kind = words[1]
        elif keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise Failed(f"{where}: the SIZE of {master.name} is not 'SIZE width BY height'")
            master.size = (decimal(words[1], where), decimal(words[3], where))
        elif keyword == "ORIGIN":
            master.origin = (decimal(words[1], where), decimal(words[2], where))
        elif keyword == "END":
            if words[1:] != [master.name]:
                raise Failed(f"{where}: MACRO {master.name} ends as {' '.join(words)!r}")
            if master.size is None or master.kind is None:
                raise Failed(f"{where}: MACRO {master.name} has no SIZE or CLASS")
            undirected = [name for name in master.pins if name not in master.directions
                          and master.uses.get(name) not in ("POWER", "GROUND")]
            if undirected:
                raise Failed(f"{where}: pin {undirected[0]} of {master.name} has no DIRECTION")
            if master.name in masters:
                raise Failed(f"{path} defines {master.name} again, after {masters[master.name].path}")
            masters[master.name] = master
            master = None
            read += 1
    if master is not None:
        raise Failed(f"{path}: MACRO {master.name} has no END")
    if not read:
        raise Failed(f"{path} defines no MACRO")


def pin_windows(net, units, components, ports, masters, halo):
    row = round(CELL_ROW * units)
    grow_x, grow_y = (round(value * units) for value in halo)
    windows = []
    for instance, pin in net.pins:
        if instance == "PIN":
            port = ports.get(pin)
            if port is None:
                raise Failed(f"net {net.name}: port {pin} is not in the PINS section")
            if port.net != net.name:
                raise Failed(f"net {net.name}: port {pin} names the net {port.net}")
            for part in port.parts:
                if not part["shapes"] or part["location"] is None:
                    raise Failed(f"net {net.name}: port {pin} has a part without a shape or a placement")
                if part["orientation"] not in UPRIGHT:
                    raise Failed(f"net {net.name}: port {pin} stands in orientation {part['orientation']}, "
                                 f"which the check does not handle")
                x, y = part["location"]
                for _, (x1, y1, x2, y2) in part["shapes"]:
                    if part["orientation"] in ("S", "FN"):
                        x1, x2 = -x2, -x1
                    if part["orientation"] in ("S", "FS"):
                        y1, y2 = -y2, -y1
                    box = (x + x1 - grow_x, y + y1 - grow_y, x + x2 + grow_x, y + y2 + grow_y)
                    windows.append(Window("port", pin, box))
            continue

        component = components.get(instance)
        if component is None:
            raise Failed(f"net {net.name}: instance {instance} is not in the COMPONENTS section")
        name, location, orientation = component
        master = masters.get(name)
        if master is None:
            raise Failed(f"net {net.name}: {instance} is a {name}, which no LEF given defines")
        if pin not in master.pins:
            raise Failed(f"net {net.name}: {name} has no pin {pin} ({instance}, {master.path})")
        if location is None:
            raise Failed(f"net {net.name}: {instance} is not placed")
        if orientation not in UPRIGHT:
            raise Failed(f"net {net.name}: {instance} stands in orientation {orientation}, "
                         f"which the check does not handle")
        if master.origin != (0.0, 0.0):
            raise Failed(f"{master.path}: {name} has an ORIGIN other than 0 0, which the check does not handle")
        width, height = (round(value * units) for value in master.size)
        x, y = location
        label = f"{instance}/{pin} ({name})"
        if master.kind == "CORE":
            windows.append(Window("cell pin", label, (x - row, y - row, x + width + row, y + height + row)))
        elif master.kind == "BLOCK":
            if not master.pins[pin]:
                raise Failed(f"{master.path}: pin {pin} of {name} has no shape")
            for _, shape in master.pins[pin]:
                x1, y1, x2, y2 = (round(value * units) for value in shape)
                if orientation in ("S", "FN"):
                    x1, x2 = width - x2, width - x1
                if orientation in ("S", "FS"):
                    y1, y2 = height - y2, height - y1
                box = (x + x1 - grow_x, y + y1 - grow_y, x + x2 + grow_x, y + y2 + grow_y)
                windows.append(Window("macro pin", label, box))
        else:
            raise Failed(f"{master.path}: {name} is of CLASS {master.kind}, neither a standard cell (CORE) "
                         f"nor a macro (BLOCK)")
    return windows


def judge_run(run, windows):
    holding = [window for window in windows if window.holds(run.box)]
    # a run longer than its window's width and height together turns back on itself, which a pin access does not
    allowing = [window for window in holding if run.length <= window.span]
    if allowing:
        return min(allowing, key=lambda window: window.span), None
    if holding:
        return max(holding, key=lambda window: window.span), "long"
    return min(windows, key=lambda window: window.beyond(run.box)), "outside"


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


class ClockNet:
    def __init__(self, net, root, depth):
        self.net = net
        self.root = root
        self.depth = depth
        self.loads = {}
        self.driver = None

    def exempt(self):
        return bool(self.loads) and set(self.loads) <= {"register", "no output"} and "register" in self.loads


def signal_pins(master, direction):
    return [pin for pin, way in master.directions.items()
            if way == direction and master.uses.get(pin, "SIGNAL") in ("SIGNAL", "CLOCK")]


def master_of(instance, components, masters, net_name):
    component = components.get(instance)
    if component is None:
        raise Failed(f"net {net_name}: instance {instance} is not in the COMPONENTS section")
    master = masters.get(component[0])
    if master is None:
        raise Failed(f"net {net_name}: {instance} is a {component[0]}, which no LEF given defines")
    return master


def role(master, pin, net_name):
    if pin not in master.directions:
        raise Failed(f"net {net_name}: pin {pin} of {master.name} has no DIRECTION in {master.path}")
    if master.kind == "BLOCK":
        return "macro"
    if master.kind != "CORE":
        raise Failed(f"{master.path}: {master.name} is of CLASS {master.kind}, neither a standard cell (CORE) "
                     f"nor a macro (BLOCK)")
    outputs = signal_pins(master, "OUTPUT")
    clock_pin = master.uses.get(pin) == "CLOCK"
    if not outputs:
        return "no output"
    if GATED_CLOCK in outputs and clock_pin:
        return "gate"
    if len(outputs) == 1 and len(signal_pins(master, "INPUT")) == 1:
        return "buffer"
    if clock_pin:
        return "register"
    return "other"


def trace_clocks(nets, components, masters):
    # every net on a way from a clock root through buffers, inverters and clock gates to a clock pin, and every
    # net the DEF marks as a clock
    on_pin = {}
    for net in nets:
        for instance, pin in net.pins:
            if instance != "PIN":
                on_pin[(instance, pin)] = net

    def driver(net):
        for instance, pin in net.pins:
            if instance != "PIN":
                master = master_of(instance, components, masters, net.name)
                if master.directions.get(pin) == "OUTPUT":
                    return instance, pin, master
        return None

    # roots: walk back from every register, latch and clock gate clock pin
    roots = {}
    walked = set()
    stack = []
    for net in nets:
        for instance, pin in net.pins:
            if instance != "PIN":
                master = master_of(instance, components, masters, net.name)
                if master.kind == "CORE" and master.uses.get(pin) == "CLOCK" and master.directions.get(pin) == "INPUT":
                    stack.append(net)
                    break
    while stack:
        net = stack.pop()
        if net.name in walked:
            continue
        walked.add(net.name)
        source = driver(net)
        if source is None:
            roots[net.name] = "port" if net.port else "no driver"
            continue
        instance, pin, master = source
        inputs = signal_pins(master, "INPUT") if master.kind == "CORE" else []
        if pin == GATED_CLOCK:
            inputs = [item for item in inputs if master.uses.get(item) == "CLOCK"]
        elif len(inputs) != 1 or len(signal_pins(master, "OUTPUT")) != 1:
            roots[net.name] = f"{instance}/{pin} ({master.name})"
            continue
        if len(inputs) != 1 or (instance, inputs[0]) not in on_pin:
            raise Failed(f"net {net.name}: the clock input of {instance} ({master.name}) is not connected")
        stack.append(on_pin[(instance, inputs[0])])

    # forward from the roots, nearest first
    by_name = {net.name: net for net in nets}
    clock = {}
    queue = [(by_name[name], name, 0) for name in sorted(roots)]
    open_pins = []
    stopped = []
    while queue:
        following = []
        for net, root, depth in queue:
            if net.name in clock:
                continue
            item = clock[net.name] = ClockNet(net, root, depth)
            source = driver(net)
            item.driver = source[:2] if source else None
            for instance, pin in net.pins:
                if instance == "PIN":
                    continue
                master = master_of(instance, components, masters, net.name)
                if master.directions.get(pin) == "OUTPUT":
                    continue
                kind = role(master, pin, net.name)
                if kind in ("buffer", "gate"):
                    output = GATED_CLOCK if kind == "gate" else signal_pins(master, "OUTPUT")[0]
                    if (instance, output) in on_pin:
                        following.append((on_pin[(instance, output)], root, depth + 1))
                    else:
                        kind = "open"
                        open_pins.append(f"{instance}/{output} ({master.name}) on {net.name}")
                elif kind == "other":
                    stopped.append(f"{instance}/{pin} ({master.name}) on {net.name}")
                item.loads[kind] = item.loads.get(kind, 0) + 1
        queue = following
    for net in nets:
        if net.use == "CLOCK" and net.name not in clock:
            item = clock[net.name] = ClockNet(net, None, None)
            source = driver(net)
            item.driver = source[:2] if source else None
    return roots, clock, open_pins, stopped


def maker(item):
    if item.net.port:
        return "port nets"
    if item.net.name.startswith("clknet_"):
        return "tree builder's nets (clknet_)"
    if item.driver is None:
        return "nets without a driver"
    instance, pin = item.driver
    if pin == GATED_CLOCK:
        return "clock gate outputs"
    return f"nets driven by {re.sub(r'[0-9]+$', '', instance)}*"


def judge_level(name, def_path, log_paths, pattern, masters, halo, failures):
    design, units, rules, nets, components, io_pins = read_def(def_path)
    if design != name:
        raise Failed(f"{def_path} holds {design}, not {name}")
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
    runs = sum(len(net.runs) for net in ruled)
    print(f"  {name}: {len(ruled)} nets with a rule, {total:.1f} um routed, {taper:.1f} um of it as taper on "
          f"{len(tapered)} nets in {count(runs, 'run')}; a run is pin access only within {CELL_ROW} um of a cell, "
          f"or {halo[0]:g} by {halo[1]:g} um of a macro pin or port, of its own net")

    access = {kind: [] for kind in KINDS}
    lost = []
    patches = []
    for net in ruled:
        windows = pin_windows(net, units, components, io_pins, masters, halo)
        for x, y in sorted(set(net.patches)):
            if not any(window.holds((x, y, x, y)) for window in windows):
                patches.append((net.name, (x, y, x, y)))
        for run in net.runs:
            window, reason = judge_run(run, windows)
            if reason is None:
                access[window.kind].append((run.length, net.name, window.label))
            else:
                lost.append((net, run, window, reason))
    for kind in KINDS:
        if access[kind]:
            length, net_name, label = max(access[kind])
            print(f"  {name}: pin-access taper runs at {kind}s: {len(access[kind])}, longest {length / units:.2f} um "
                  f"({net_name} at {label})")
        else:
            print(f"  {name}: pin-access taper runs at {kind}s: 0")
    print(f"  {name}: taper patches, not judged: {sum(len(net.patches) for net in ruled)}, at "
          f"{count(len(patches), 'place')} outside every pin window")
    for net_name, box in patches:
        print(f"  {name}: {net_name} has a taper patch outside every pin window at {place(box, units)}")
    for net, run, window, reason in sorted(lost, key=lambda item: (item[0].name, -item[1].length)):
        if reason == "long":
            detail = (f"within the window of {window.kind} {window.label}, but longer than its width and height "
                      f"together ({window.span / units:.2f} um)")
        else:
            detail = (f"outside every pin window of its net (nearest {window.kind} {window.label}, "
                      f"{window.beyond(run.box) / units:.2f} um beyond its window)")
        print(f"  {name}: {net.name} has a taper away from its pins: {run.what()} {run.length / units:.2f} um at "
              f"{place(run.box, units)}, {detail}")
    away = {}
    for net, run, _, _ in lost:
        away[net.name] = away.get(net.name, 0) + run.length
    routed = {net.name: net.length for net in ruled}
    lost_nets = set()
    for net_name, length in sorted(away.items(), key=lambda item: -item[1] / routed[item[0]]):
        share = length / routed[net_name]
        if share > AWAY_SHARE:
            lost_nets.add(net_name)
            print(f"  {name}: {net_name} lost its rule in detailed routing: {length / units:.2f} of "
                  f"{routed[net_name] / units:.1f} um ({100 * share:.2f}%) away from its pins at single spacing, "
                  f"over {100 * AWAY_SHARE:g}%")
    worst = max((length / routed[net_name] for net_name, length in away.items()), default=0.0)
    print(f"  {name}: tapers away from pins: {count(len(lost), 'run')} on {count(len(away), 'net')}, "
          f"{sum(away.values()) / units:.2f} um, at most {100 * worst:.2f}% of a net's wire "
          f"(a net loses its rule over {100 * AWAY_SHARE:g}%)")
    if lost_nets:
        failures.append(f"{name}: {count(len(lost_nets), 'net')} lost the rule in detailed routing, over "
                        f"{100 * AWAY_SHARE:g}% of its wire away from its pins at single spacing")

    dropped, counts = dropped_nets(log_paths, pattern)
    known = {net.name: net for net in nets}
    for net_name in sorted(dropped):
        net = known.get(net_name)
        state = "not in the DEF" if net is None else ("with its rule in the DEF" if net.rule else "without a rule in the DEF")
        print(f"  {name}: {net_name} lost its rule in global routing ({', '.join(dropped[net_name])}; {state})")
    print(f"  {name}: nets whose rule the router's global route dropped: {len(dropped)} distinct ({', '.join(counts)})")
    if dropped:
        failures.append(f"{name}: the router's global route dropped the rule of {count(len(dropped), 'net')}")

    roots, clock, open_pins, stopped = trace_clocks(nets, components, masters)
    if not roots:
        raise Failed(f"{def_path}: no clock pin is reached from any root")
    print(f"  {name}: clock roots: " + ", ".join(f"{net_name} ({kind})" for net_name, kind in sorted(roots.items())))
    traced = [item for item in clock.values() if item.root is not None]
    marked = [item for item in clock.values() if item.net.use == "CLOCK"]
    loads = {}
    for item in clock.values():
        for kind, number in item.loads.items():
            loads[kind] = loads.get(kind, 0) + number
    print(f"  {name}: clock nets: {len(clock)} read, {len(traced)} on the ways from the roots to the clock pins and "
          f"{len(marked)} marked USE CLOCK ({len(clock) - len(traced)} marked only, {len(clock) - len(marked)} "
          f"not marked); their loads: {loads_text(loads)}")
    for pin in open_pins:
        print(f"  {name}: buffer output without a net, taken as a load: {pin}")
    for pin in stopped:
        print(f"  {name}: the clock reaches {pin}, which is neither a buffer, an inverter, a clock gate, a register "
              f"nor a macro, so the trace cannot follow it")
    if stopped:
        failures.append(f"{name}: the clock reaches {count(len(stopped), 'pin')} that the trace cannot follow")

    groups = {}
    for item in clock.values():
        state = "ruled" if item.net.rule else ("exempt" if item.exempt() else "missing")
        group = groups.setdefault(maker(item), {"ruled": 0, "exempt": 0, "missing": 0})
        group[state] += 1
    for group, states in sorted(groups.items(), key=lambda entry: -sum(entry[1].values())):
        print(f"  {name}: {group}: {sum(states.values())}, {states['ruled']} with the rule, {states['exempt']} at "
              f"registers without it, {states['missing']} without it")
    exempt = [item for item in clock.values() if not item.net.rule and item.exempt()]
    missing = [item for item in clock.values() if not item.net.rule and not item.exempt()]
    print(f"  {name}: exempt: {count(len(exempt), 'clock net')} at registers without the rule; {AT_REGISTERS}")
    for item in sorted(missing, key=lambda entry: (maker(entry), entry.depth is None, entry.depth or 0, entry.net.name)):
        where = "marked USE CLOCK off the clock ways" if item.root is None else f"depth {item.depth} from {item.root}"
        drives = loads_text(item.loads) or "no load"
        print(f"  {name}: {item.net.name} has no rule ({maker(item)}): {where}, drives {drives}")
    ruled_clock = len(clock) - len(exempt) - len(missing)
    elsewhere = [net for net in ruled if net.name not in clock]
    print(f"  {name}: clock nets judged: {len(clock)}, {ruled_clock} with the rule, {len(exempt)} exempt at registers, "
          f"{len(missing)} without the rule; rule nets that are no clock net: {len(elsewhere)}")
    if missing:
        failures.append(f"{name}: {count(len(missing), 'clock net')} without the rule, not at registers")

    either = set(dropped) | lost_nets
    pin_access = sum(len(runs) for runs in access.values())
    return (f"{name} {len(ruled)} rule nets, {len(dropped)} dropped in global routing, {pin_access} pin-access "
            f"taper runs, {len(lost)} taper runs away from pins, {count(len(lost_nets), 'net')} lost in detailed routing "
            f"({count(len(either), 'net')} lost in all), taper {taper:.1f} um, {len(clock)} clock nets judged, "
            f"{len(missing)} without the rule and {len(exempt)} exempt at registers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dropped", required=True,
                        help="regular expression of the router's line for a net whose rule it dropped, name in group 1")
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar="NAME DEF LOG",
                        help="level name, its final DEF and its global-route logs")
    parser.add_argument("--lef", nargs="+", action="extend", required=True,
                        help="LEF files of the standard cells, the SRAMs and the partition")
    parser.add_argument("--halo", nargs=2, type=float, required=True, metavar=("X", "Y"),
                        help="the flow's macro halo in um, which bounds the window round a macro pin or port")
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
        masters = {}
        for path in args.lef:
            read_lef(path, masters)
        for level in args.level:
            if len(level) < 3:
                raise Failed(f"--level {' '.join(level)}: a name, a DEF and at least one log are needed")
            summary.append(judge_level(level[0], level[1], level[2:], pattern, masters, args.halo, failures))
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
