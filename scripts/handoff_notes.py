#!/usr/bin/env python3
import re
import sys

SDC_NOTE = """\
# resets: the modem top times no reset pin against a clock. Each pin is asynchronous and released through
# a synchronizer inside the block, and the 5 ns bound below, counted from the pin without clock insertion,
# is closed inside the block by its own sign-off. The input delays of 0 on these pins only launch that
# bound in each pin's domain.
"""

LIB_NOTE = """\
    /* reset pin: the modem top times it against no clock. The setup arcs below come from the block's
       5 ns bound from the pin, but count from the clock pin with the insertion inside them, so they do
       not hold that bound. The block's own sign-off closes the bound inside the block. */
"""


def fail(message):
    print(f"FAIL handoff-notes: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        fail(f"{path}: {error}")


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def sdc(path, ports):
    # the timer writes no comments, so the note goes in before the one bound whose -from is the reset pins
    lines = read(path)
    found = []
    start = None
    for index, line in enumerate(lines):
        if start is None:
            start = index
        if line.endswith("\\"):
            continue
        statement = " ".join(lines[start:index + 1])
        if statement.startswith("set_max_delay ") and \
                sorted(re.findall(r"get_ports \{([^}]+)\}", statement)) == sorted(ports):
            found.append(start)
        start = None
    if len(found) != 1:
        fail(f"{path}: {len(found)} max delays from exactly the reset pins {' '.join(ports)}, not one")
    lines[found[0]:found[0]] = SDC_NOTE.rstrip("\n").split("\n")
    write(path, lines)
    print(f"reset note in {path} at line {found[0] + 1}")


def lib(path, ports):
    lines = read(path)
    for port in ports:
        places = [index for index, line in enumerate(lines) if line.strip() == f'pin("{port}") {{']
        if len(places) != 1:
            fail(f"{path}: pin {port} found {len(places)} times, not once")
        lines[places[0]:places[0]] = LIB_NOTE.rstrip("\n").split("\n")
    write(path, lines)
    print(f"reset note in {path} at {len(ports)} pins")


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("sdc", "lib"):
        fail("usage: handoff_notes.py sdc|lib FILE PORT...")
    {"sdc": sdc, "lib": lib}[sys.argv[1]](sys.argv[2], sys.argv[3:])


if __name__ == "__main__":
    main()
