#!/usr/bin/env python3
"""Trace the scan chains of the top and partition netlists from each scan_out
port back to its scan_in port, and count the flops and lockup latches on the way."""

import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "HI", "LO", "GCLK", "SUM", "COUT"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf")
LATCH = re.compile(r"sky130_fd_sc_hd__dl[a-z]*_")
PARTITION = "meq_stream"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.driver = {}


def tokens(text):
    position = 0
    size = len(text)
    while position < size:
        char = text[position]
        if char.isspace():
            position += 1
        elif char == "\\":
            end = position
            while end < size and not text[end].isspace():
                end += 1
            yield text[position + 1:end]
            position = end
        elif char in "(){},.;":
            yield char
            position += 1
        else:
            end = position
            while end < size and not text[end].isspace() and text[end] not in "(){},.;":
                end += 1
            yield text[position:end]
            position = end


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_expression(items):
    """Nets of a connection, most significant first."""
    nets = []
    depth = 0
    current = ""
    for item in items:
        if item == "{":
            depth += 1
        elif item == "}":
            depth -= 1
        elif item == ",":
            if current:
                nets.append(current)
            current = ""
        else:
            current += item
    if current:
        nets.append(current)
    return nets


def parse(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    module = None
    statement = []
    for token in tokens(text):
        if module is None:
            if token == "module":
                statement = ["module"]
            elif statement and statement[0] == "module":
                statement.append(token)
                if token == ";":
                    module = Module(statement[1])
                    modules[module.name] = module
                    statement = []
            continue
        if token == "endmodule":
            module = None
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        read_statement(module, statement)
        statement = []
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS or is_partition_output(modules, cell, pin):
                    for bit, net in enumerate(reversed(nets)):
                        key = pin if len(nets) == 1 else f"{pin}[{bit}]"
                        module.driver[net] = (name, key)
    return modules


def is_partition_output(modules, cell, pin):
    return cell == PARTITION and PARTITION in modules and modules[PARTITION].ports.get(pin, ("",))[0] == "output"


def read_statement(module, statement):
    if not statement:
        return
    head = statement[0]
    if head in ("input", "output", "inout"):
        width = 1
        rest = statement[1:]
        if rest and rest[0].startswith("["):
            high, low = re.match(r"\[(\d+):(\d+)\]", rest[0]).groups()
            width = abs(int(high) - int(low)) + 1
            rest = rest[1:]
        for name in parse_expression(rest):
            module.ports[name] = (head, width)
        return
    if head in ("wire", "assign", "supply0", "supply1", "reg"):
        if head == "assign":
            raise SystemExit(f"{module.name}: assign statements are not traced: {' '.join(statement)}")
        return
    if len(statement) < 3 or statement[2] != "(":
        return
    cell, name = statement[0], statement[1]
    pins = {}
    index = 3
    while index < len(statement):
        if statement[index] == ".":
            pin = statement[index + 1]
            assert statement[index + 2] == "("
            depth = 1
            end = index + 3
            while depth:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                end += 1
            pins[pin] = parse_expression(statement[index + 3:end - 1])
            index = end
        else:
            index += 1
    module.instances[name] = (cell, pins)


def port_bit(name, index, width):
    return name if width == 1 else f"{name}[{index}]"


def trace(modules, module, net, flops, lockups, inversions, seen, path=""):
    """Walk back from a net to a scan_in port; return that port's bit."""
    for _ in range(200000):
        match = re.fullmatch(r"scan_in(\[(\d+)\])?", net)
        if match and net.split("[")[0] in module.ports:
            return int(match.group(2) or 0)
        if net not in module.driver:
            raise ValueError(f"{module.name}: net {net} has no driver on the way to scan_in")
        name, pin = module.driver[net]
        cell, pins = module.instances[name]
        if (module.name, name) in seen:
            raise ValueError(f"{module.name}: loop through {name}")
        seen.add((module.name, name))
        if SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
            flops.append(path + name)
            if pin == "Q_N":
                inversions[0] += 1
            net = pins["SCD"][0]
        elif LATCH.match(cell) and pin == "Q":
            lockups.append(path + name)
            net = pins["D"][0]
        elif BUFFER.match(cell):
            net = pins["A"][0]
        elif INVERTER.match(cell):
            inversions[0] += 1
            net = pins["A"][0]
        elif cell == PARTITION:
            bit = int(re.fullmatch(r"scan_out\[(\d+)\]", pin).group(1))
            partition = modules[PARTITION]
            width = partition.ports["scan_out"][1]
            start = trace(modules, partition, port_bit("scan_out", bit, width), flops, lockups, inversions, set(),
                          f"{path}{name}/")
            nets = pins["scan_in"]
            net = nets[len(nets) - 1 - start]
        else:
            raise ValueError(f"{module.name}: net {net} is driven by {cell} {name} pin {pin}, not a chain element")
    raise ValueError(f"{module.name}: chain longer than 200000 steps")


def all_scan_flops(modules, top):
    count = 0
    for cell, _ in modules[top].instances.values():
        if SCAN_FLOP.match(cell):
            count += 1
        elif cell == PARTITION:
            count += all_scan_flops(modules, PARTITION)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = parse(args.partition)
    if PARTITION not in modules:
        raise SystemExit(f"{args.partition} holds no module {PARTITION}")
    top_modules = parse(args.top)
    top_modules[PARTITION] = modules[PARTITION]
    for module in top_modules.values():
        if module.name != PARTITION:
            # drivers of partition pins need the partition's port directions
            for name, (cell, pins) in module.instances.items():
                if cell == PARTITION:
                    for pin, nets in pins.items():
                        if top_modules[PARTITION].ports.get(pin, ("",))[0] == "output":
                            for bit, net in enumerate(reversed(nets)):
                                module.driver[net] = (name, f"{pin}[{bit}]" if len(nets) > 1 else pin)
    top = top_modules["meq_top"]
    failures = 0
    traced = []
    lines = []
    for chain in range(args.chains):
        flops = []
        lockups = []
        inversions = [0]
        try:
            start = trace(top_modules, top, f"scan_out[{chain}]", flops, lockups, inversions, set())
        except ValueError as error:
            print(f"chain {chain}: broken: {error}")
            failures += 1
            lines.append(f"{chain} -1 0 0")
            continue
        if start != chain:
            print(f"chain {chain}: scan_out[{chain}] leads back to scan_in[{start}]")
            failures += 1
        traced.extend(flops)
        lines.append(f"{chain} {len(flops)} {len(lockups)} {inversions[0] % 2}")
        print(f"chain {chain}: {len(flops)} flops, {len(lockups)} lockup latches, {inversions[0]} inversions, "
              f"from scan_in[{start}]")
    total = all_scan_flops(top_modules, "meq_top")
    unique = len(set(traced))
    print(f"scan flops in the netlists: {total}, on chains: {len(traced)} ({unique} distinct)")
    if unique != len(traced):
        print("a flop is on two chains")
        failures += 1
    if unique != total:
        print(f"{total - unique} scan flops are on no chain")
        failures += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
