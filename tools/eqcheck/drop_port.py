#!/usr/bin/env python3
"""Copy a flat netlist with output ports turned into internal wires.

The equivalence reference leaves the scan outputs out, so the placed netlist
must lose them too. The nets stay, so the chain cells keep their loads.
"""
import re
import sys


def drop_ports(text, top, ports):
    start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if start is None:
        sys.exit(f"drop_port: module {top} not found")
    end = text.index("endmodule", start.end())
    head_end = text.index(");", start.end())
    header = text[start.end():head_end]
    body = text[head_end:end]

    for port in ports:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            sys.exit(f"drop_port: {top} has no port {port}")
        names.remove(port)
        header = "\n    " + ",\n    ".join(name for name in names if name) + "\n"
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"drop_port: no output declaration of {port}")

    return text[:start.end()] + header + body + text[end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_port.py IN.v OUT.v TOP PORT...")
    source, target, top = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, sys.argv[4:]))


if __name__ == "__main__":
    main()
