#!/usr/bin/env python3
"""Write the kit's cell models without the cells that tests/scan/cells.v models, and fail on a
sequential cell of the netlists that neither file gives race-free."""

import re
import sys


def main():
    kit, own, out = sys.argv[1:4]
    netlists = sys.argv[4:]
    with open(own) as handle:
        replaced = set(re.findall(r"^module (\S+)", handle.read(), flags=re.M))
    with open(kit) as handle:
        text = handle.read()
    removed = 0
    for name in replaced:
        text, count = re.subn(r"^module " + re.escape(name) + r" \(.*?^endmodule\n", "", text, flags=re.M | re.S)
        removed += count
    with open(out, "w") as handle:
        handle.write(text)

    used = set()
    for path in netlists:
        with open(path) as handle:
            used |= set(re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s", handle.read(), flags=re.M))
    sequential = {cell for cell in used if re.match(r"sky130_fd_sc_hd__(s?e?df|dl(?!y)|s?dlclkp)", cell)}
    missing = sorted(sequential - replaced)
    print(f"{len(replaced)} sequential cells modelled here, {removed} kit definitions left out, "
          f"{len(sequential)} sequential cell types in the netlists")
    if missing:
        print("no race-free model for: " + " ".join(missing))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
