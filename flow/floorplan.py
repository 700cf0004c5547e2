#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
SLOW_LIB = f"{PDK}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM_LEF = f"{PDK}/sky130A/libs.ref/sky130_sram_macros/lef"
SRAM_256 = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_512 = "sky130_sram_2kbyte_1rw1r_32x512_8"
LOCKUP = "sky130_fd_sc_hd__dlxtn_1"

SITE_W = 0.46
MET2_TRACKS = (0.23, 0.46)
MET3_TRACKS = (0.34, 0.68)
ROW_H = 2.72
MFG = 0.005

# the outline rule: the standard cells of all levels after scan at 55% of the top's core less its SRAMs
RULE_UTIL = 0.55
ASPECT = 1.6
ASPECT_RANGE = (1.585, 1.615)
PLACED_AREA_UM2 = 4.3e6

# the partition's routed cells at STREAM_UTIL of its core beside the tap bank, its channel and its column;
# routing adds taps, tree and repair cells to the scan netlist's area (234,638 over 219,971 um2 in the
# first full pass)
STREAM_UTIL = 0.81
STREAM_GROWTH = 1.067

# the partition's core height in met5 pitches, chosen by the density study of release 1.1; the clock
# gates of release 1.2 took the hold muxes out, and its cells alone would size it a pitch lower
STREAM_PITCHES = 36

# arrangement of meq_top: "stacked" keeps the four alignment SRAMs in the north row and the history
# stack between the partitions; "split" puts both history SRAMs and two alignment SRAMs in the north
# row and stacks the other two alignment SRAMs between the partitions
ARRANGEMENT = "split"

# bands of meq_top, north to south; the die's height beyond the bands' least goes to the middle band
NORTH_BAND = 80.0
MIDDLE_BAND = 130.0
SRAM_GAP = 60.0
SRAM_GRID = 6.9
SRAM_GRID_OFFSET = 0.8
# least spaces beside the SRAMs of the north row, and under the stack of the south band
ROW_GAP = 40.0
STACK_FOOT = 40.0

# power grid shared by both levels (met5 straps of the partition continue the top's)
MET4_PITCH = 27.14
MET4_OFFSET = 13.57
MET5_PITCH = 27.2
MET5_OFFSET = 13.6

# the grid counts its strap offset from the first row, so the top's core starts on a row (8 rows up)
# and its met5 straps line up with those of the partitions, which continue them
TOP_MARGIN = 8 * ROW_H
EAST_COLUMN = 40.0
# The nets of the stack's lower SRAM and the upper SRAM's read port (152, from scripts/pass_nets.tcl) pass
# the upper SRAM in the two gaps beside it, on met2 and met4 at the global router's adjusted capacity
# (pre_grt.tcl) less the met4 straps.
PASS_NETS = 152
PASS_TRACKS_PER_UM = 0.65 / 0.46 + 0.90 / 0.92 * (1 - 2 * 1.6 / 27.14)
PASS_GAP = round(PASS_NETS / 2 / PASS_TRACKS_PER_UM, 1)
STREAM_MARGIN_X = 13.8
STREAM_MARGIN_Y = 13.6
BANK_CHANNEL = 24.0


# the top's pins by edge and group; the north groups stand over the SRAMs and logic that they feed
PIN_ORDER = os.path.join(ROOT, "flow", "meq_top", "pin_order.cfg")
PIN_EDGES = ("north", "west", "east")
NORTH_GROUPS = ["lane0", "lane1", "local", "lane2"]


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def lib_areas(path):
    areas = {}
    name = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and name:
                areas[name] = float(match.group(1))
                name = None
    return areas


def lef_size(macro):
    with open(f"{SRAM_LEF}/{macro}.lef") as handle:
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read()).groups()
    return float(width), float(height)


def flat_counts(stat_path):
    counts = {}
    with open(stat_path) as handle:
        text = handle.read()
    section = text.split("=== design hierarchy ===")[1]
    for count, _area, cell in re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", section, re.M):
        counts[cell] = counts.get(cell, 0) + int(count)
    if not counts:
        sys.exit(f"{stat_path}: no cell counts")
    return counts


def scan_twin(cell):
    match = re.match(r"sky130_fd_sc_hd__(df\w+?)_(\d)$", cell)
    if not match:
        return None
    return f"sky130_fd_sc_hd__s{match.group(1)}_{match.group(2)}"


def level_area(level, areas):
    counts = flat_counts(f"{ROOT}/build/{level}/synth/stat.txt")
    cells = 0
    std_area = 0.0
    scan_area = 0.0
    flops = 0
    for cell, count in counts.items():
        if not cell.startswith("sky130_fd_sc_hd__"):
            continue
        cells += count
        std_area += count * areas[cell]
        twin = scan_twin(cell)
        if twin:
            if twin not in areas:
                sys.exit(f"no scan twin for {cell}")
            flops += count
            scan_area += count * (areas[twin] - areas[cell])
    return {"cells": cells, "flops": flops, "std_area": std_area, "scan_area": scan_area,
            "srams": {m: counts.get(m, 0) for m in (SRAM_256, SRAM_512)}}


def netlist_ports(level):
    with open(f"{ROOT}/build/{level}/synth/netlist.v") as handle:
        text = handle.read()
    start = text.index(f"module {level}(")
    body = text[start:text.index("endmodule", start)]
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", body, re.M):
        if msb:
            bits = range(int(lsb), int(msb) + 1)
            ports += [(f"{name}[{bit}]", direction) for bit in bits]
        else:
            ports.append((name, direction))
    return ports


def sizes():
    areas = lib_areas(SLOW_LIB)
    stream = level_area("meq_stream", areas)
    top = level_area("meq_top", areas)
    sram = {m: lef_size(m) for m in (SRAM_256, SRAM_512)}
    sram_area = {m: w * h for m, (w, h) in sram.items()}

    # lockup latches: two on each of the four top chains
    top_lockups = 8 * areas[LOCKUP]
    stream_cells = stream["std_area"] + stream["scan_area"]
    top_cells = top["std_area"] + top["scan_area"] + top_lockups
    all_srams = 4 * sram_area[SRAM_256] + sum(top["srams"][m] * sram_area[m] for m in sram_area)
    all_cells = 4 * stream_cells + top_cells

    rule_core_area = all_cells / RULE_UTIL + all_srams
    rule_width = math.sqrt(rule_core_area * ASPECT)
    return {
        "stream": stream, "top": top, "sram": sram, "sram_area": sram_area,
        "stream_cells_after_scan": stream_cells, "top_cells_after_scan": top_cells,
        "all_cells_after_scan": all_cells, "all_sram_area": all_srams,
        "rule_core_area": rule_core_area, "rule_core": [round(rule_width, 1), round(rule_core_area / rule_width, 1)],
        "rule_die_area": (rule_width + 2 * TOP_MARGIN) * (rule_core_area / rule_width + 2 * TOP_MARGIN),
        "placed_outline_area": PLACED_AREA_UM2,
    }


def bank_band(size):
    # height of the tap bank, the channel under it and its grid step, above the partition's core edge
    bank_h = size["sram"][SRAM_256][1]
    bank_top = snap_down(STREAM_MARGIN_Y + BANK_CHANNEL + bank_h, SRAM_GRID) + SRAM_GRID_OFFSET
    if bank_top - bank_h < STREAM_MARGIN_Y + BANK_CHANNEL:
        bank_top += SRAM_GRID
    return round(bank_top - STREAM_MARGIN_Y, 3)


def stream_outline(size):
    # the tap bank sits on the west edge, and a column east of it holds the update unit's adder,
    # a met4 strap that ties the grid above and below it together, and addr1 and csb1
    core_width = round(math.ceil((size["sram"][SRAM_256][0] + EAST_COLUMN) / SITE_W) * SITE_W, 3)
    # the core height is a whole number of met5 pitches, so the straps end alike at both edges
    routed = size["stream_cells_after_scan"] * STREAM_GROWTH
    if routed / (core_width * (STREAM_PITCHES * MET5_PITCH - bank_band(size))) > STREAM_UTIL + 0.005:
        sys.exit(f"the partition's cells need more than {STREAM_PITCHES} met5 pitches at {STREAM_UTIL} beside the bank")
    return core_width, round(STREAM_PITCHES * MET5_PITCH, 3)


def stream_density(size, core_width, core_height):
    return size["stream_cells_after_scan"] * STREAM_GROWTH / (core_width * (core_height - bank_band(size)))


def top_outline(size, stream_die):
    # the least core that the arrangement's rows and bands need, then heightened to the aspect limit
    stream_w, stream_h = stream_die
    align_w, align_h = size["sram"][SRAM_256]
    hist_w, hist_h = size["sram"][SRAM_512]
    # the partitions stand STREAM_MARGIN_Y below the core edge, so their straps continue the top's
    south_h = stream_h - STREAM_MARGIN_Y
    if ARRANGEMENT == "stacked":
        _, _, south_w = south_slots(TOP_MARGIN, stream_w, hist_w)
        need_w = south_w
        need_h = south_h + MIDDLE_BAND + align_h + NORTH_BAND + SRAM_GRID
    elif ARRANGEMENT == "split":
        _, _, south_w = south_slots(TOP_MARGIN, stream_w, align_w)
        north_w = 2 * align_w + 2 * hist_w + 5 * ROW_GAP
        need_w = max(south_w, north_w)
        need_h = south_h + MIDDLE_BAND + hist_h + NORTH_BAND + SRAM_GRID
    else:
        sys.exit(f"unknown arrangement {ARRANGEMENT}")
    die_w = max(need_w + 2 * TOP_MARGIN, ASPECT_RANGE[0] * (need_h + 2 * TOP_MARGIN))
    die_h = max(need_h + 2 * TOP_MARGIN, die_w / ASPECT_RANGE[1])
    width = math.ceil((die_w - 2 * TOP_MARGIN) / SITE_W - 1e-9) * SITE_W
    height = math.ceil((die_h - 2 * TOP_MARGIN) / ROW_H - 1e-9) * ROW_H
    return round(width, 3), round(height, 3), round(need_w, 1), round(need_h, 1)


def clear_of_straps(x, width, core_x):
    # A partition edge within 1.5 um of a met4 strap's centre left the strap's end too close to the
    # partition's met4 obstruction (a spacing fault at the top). The edge is moved east by whole sites until
    # both edges keep 3 um from the centres, which come every half pitch, VDD and VSS in turn.
    half_pitch = MET4_PITCH / 2

    def clearance(left):
        gaps = []
        for edge in (left, left + width):
            phase = (edge - core_x - MET4_OFFSET) % half_pitch
            gaps.append(min(phase, half_pitch - phase))
        return min(gaps)

    start = math.ceil(round(x / SITE_W, 6)) * SITE_W
    for step in range(40):
        candidate = start + step * SITE_W
        if clearance(candidate) >= 3.0:
            return snap(candidate, SITE_W)
    sys.exit(f"no place east of {x} keeps a partition clear of the met4 straps")


def south_slots(core_x, stream_w, stack_w):
    # the narrowest band over the first partition's places within one strap pitch
    slots = [south_slots_from(core_x + step * SITE_W, core_x, stream_w, stack_w) for step in range(60)]
    return min(slots, key=lambda slot: slot[2])


def south_slots_from(start, core_x, stream_w, stack_w):
    # west to east: u_stream0, u_stream1, the stack, u_stream3, u_stream2. Each pair of partitions is
    # as close as the straps allow, and the stack keeps PASS_GAP or more on each side.
    first = clear_of_straps(start, stream_w, core_x)
    second = clear_of_straps(first + stream_w, stream_w, core_x)
    stack_west = second + stream_w + PASS_GAP
    third = clear_of_straps(stack_west + stack_w + PASS_GAP, stream_w, core_x)
    # the stack takes the middle of what the strap clearance added to its gaps
    spare = third - (stack_west + stack_w + PASS_GAP)
    stack_x = snap(stack_west + spare / 2, SITE_W)
    fourth = clear_of_straps(third + stream_w, stream_w, core_x)
    return [first, second, third, fourth], stack_x, round(fourth + stream_w - core_x, 3)


def pin_tcl(pins, layer, edge, die, positions, pin_width, pin_depth):
    lines = []
    llx, lly, urx, ury = die
    for name, x in zip(pins, positions):
        if edge in ("N", "S"):
            y = ury - pin_depth / 2 if edge == "N" else lly + pin_depth / 2
            size = f"{pin_width} {pin_depth}"
            location = f"{snap(x, MFG)} {snap(y, MFG)}"
        else:
            x_pos = llx + pin_depth / 2 if edge == "W" else urx - pin_depth / 2
            size = f"{pin_depth} {pin_width}"
            location = f"{snap(x_pos, MFG)} {snap(x, MFG)}"
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location}}} -pin_size {{{size}}}")
    return lines


def spread(count, start, end, pitch, track):
    # pins on the routing tracks (offset, pitch) of their layer, centred in [start, end]
    if count == 0:
        return []
    offset, track_pitch = track
    span = (count - 1) * pitch
    if span > end - start:
        sys.exit(f"{count} pins do not fit in {end - start:.1f} um")
    first = offset + round(((start + end - span) / 2 - offset) / track_pitch) * track_pitch
    return [round(first + i * pitch, 3) for i in range(count)]


def group(ports, *patterns):
    chosen = []
    for pattern in patterns:
        chosen += [name for name, _ in ports if re.fullmatch(pattern, name.split("[")[0]) and name not in chosen]
    return chosen


def read_pin_order(path):
    # [(edge, group, pins)] in the file's order, and the lines that could not be read
    groups = []
    problems = []
    if not os.path.isfile(path):
        sys.exit(f"FAIL pin order: no file {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0]
            if not text.strip():
                continue
            words = text.split()
            if text[0].isspace():
                if not groups:
                    problems.append(f"line {number} continues no group")
                    continue
                entries = words
            else:
                if len(words) < 2 or words[0] not in PIN_EDGES:
                    problems.append(f"line {number} names no edge of {', '.join(PIN_EDGES)} and a group")
                    continue
                edge, name, entries = words[0], words[1], words[2:]
                if any(group[1] == name for group in groups):
                    problems.append(f"line {number}: group {name} twice")
                groups.append((edge, name, []))
            for entry in entries:
                match = re.fullmatch(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?", entry)
                if not match:
                    problems.append(f"line {number}: '{entry}' is no pin or bit range")
                    continue
                name, first, last = match.groups()
                if first is None:
                    groups[-1][2].append(name)
                    continue
                last = first if last is None else last
                step = 1 if int(last) >= int(first) else -1
                groups[-1][2].extend(f"{name}[{bit}]" for bit in range(int(first), int(last) + step, step))
    return groups, problems


def pin_order(path, ports):
    # the pin order file against the level's ports: every port once, and nothing else
    groups, problems = read_pin_order(path)
    listed = [pin for _, _, pins in groups for pin in pins]
    names = {name for name, _ in ports}
    seen = set()
    for pin in listed:
        if pin in seen:
            problems.append(f"{pin} is listed twice")
        elif pin not in names:
            problems.append(f"{pin} is not a port of meq_top")
        seen.add(pin)
    problems += [f"{name} is missing" for name, _ in ports if name not in seen]
    north = [name for edge, name, _ in groups if edge == "north"]
    if north != NORTH_GROUPS:
        problems.append(f"the north groups are {' '.join(north)}, not {' '.join(NORTH_GROUPS)} from west to east")
    if problems:
        for problem in problems[:10]:
            print(f"{path}: {problem}", file=sys.stderr)
        if len(problems) > 10:
            print(f"{path}: and {len(problems) - 10} more", file=sys.stderr)
        more = f", and {len(problems) - 1} more" if len(problems) > 1 else ""
        sys.exit(f"FAIL pin order: {path}: {problems[0]}{more}")
    return groups


def stream_files(size, out):
    core_w, core_h = stream_outline(size)
    die = (0.0, 0.0, snap(core_w + 2 * STREAM_MARGIN_X, SITE_W), snap(core_h + 2 * STREAM_MARGIN_Y, MFG))
    core = (STREAM_MARGIN_X, STREAM_MARGIN_Y, STREAM_MARGIN_X + core_w, STREAM_MARGIN_Y + core_h)

    # all signal pins on the north edge, grouped by interface, clock and reset in the middle
    ports = netlist_ports("meq_stream")
    west = group(ports, "samp_.*", "psum_.*", "err_.*", "hist_.*")
    middle = group(ports, "core_clk", "core_rst_n", "test_mode", "scan_en", "scan_in", "scan_out")
    east = group(ports, "tap_.*", "cfg_.*", "stat_.*")
    ordered = west + middle + east
    missing = {name for name, _ in ports} - set(ordered)
    if missing:
        sys.exit(f"ports without a place: {sorted(missing)}")
    positions = spread(len(ordered), core[0], core[2], 4 * MET2_TRACKS[1], MET2_TRACKS)
    pins = pin_tcl(ordered, "met2", "N", die, positions, 0.28, 1.0)

    # tap bank: read port (dout1) north towards the update unit's read register, write port (din0)
    # south over its write register, and addr1 and csb1 on the east side beside the adder
    bank_w, bank_h = size["sram"][SRAM_256]
    bank_x = core[0]
    bank_top = round(core[1] + bank_band(size), 3)
    bank_y = round(bank_top - bank_h, 3)
    macros = [
        "set block [ord::get_db_block]",
        "",
        "# tap bank",
        f"set bank [lindex [macro_instances {SRAM_256}] 0]",
        f"place_at [$bank getName] {bank_x} {bank_y} R0",
        "",
        "# Every net to the bank's south and west pins runs through the channel under it and the east column.",
        "# Logic placed there crowded both, so the placer is kept out of them.",
        f"soft_blockage {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {bank_y - 5.0:.3f}",
        f"soft_blockage {bank_x + bank_w + 5.0:.3f} {core[1]:.3f} {core[2]:.3f} {bank_top:.3f}",
    ]
    write_common(out, die, core, pins, macros, extra={
        "bank": [bank_x, bank_y, bank_top], "density_beside_bank": round(stream_density(size, core_w, core_h), 4),
        "orientations": {"*u_tap_bank*": "R0"}})
    return die, core


def grid_top(limit):
    # the highest SRAM top edge at or below limit on the SRAMs' grid
    top = snap_down(limit, SRAM_GRID) + SRAM_GRID_OFFSET
    if top > limit + 1e-6:
        top -= SRAM_GRID
    return round(top, 3)


def top_files(size, out, pin_order_path):
    # the partition as it was laid out
    with open(os.path.join(ROOT, "build", "meq_stream", "floorplan", "floorplan.json")) as handle:
        stream_die = json.load(handle)["die"]
    stream_die_w = stream_die[2] - stream_die[0]
    stream_die_h = stream_die[3] - stream_die[1]
    core_w, core_h, _, _ = top_outline(size, (stream_die_w, stream_die_h))
    m = TOP_MARGIN
    die = (0.0, 0.0, snap(core_w + 2 * m, SITE_W), snap(core_h + 2 * m, MFG))
    core = (m, m, m + core_w, m + core_h)
    ports = netlist_ports("meq_top")
    align_w, align_h = size["sram"][SRAM_256]
    hist_w, hist_h = size["sram"][SRAM_512]

    # north edge: lane 0, lane 1, samples and soft output, core clock and reset, lane 2
    order = pin_order(pin_order_path, ports)
    north_groups = [pins for edge, _, pins in order if edge == "north"]
    west = [pin for edge, _, pins in order if edge == "west" for pin in pins]
    east = [pin for edge, _, pins in order if edge == "east" for pin in pins]

    # partitions at the core's south edge, their origin on the strap pitch, so that their met5
    # straps continue the top's
    stream_y = round(core[1] - STREAM_MARGIN_Y, 3)
    band_top = stream_y + stream_die_h
    row_top = grid_top(core[3] - NORTH_BAND)
    macros = ["set block [ord::get_db_block]", ""]
    orientations = {}

    if ARRANGEMENT == "stacked":
        # alignment row in pin order, mirrored so that din0 faces north; the history stack under the
        # combiner between partitions 1 and 3
        slot = (core_w - 4 * align_w) / 4
        north_x = [snap(core[0] + slot / 2 + i * (align_w + slot), SITE_W) for i in range(4)]
        north = [(SRAM_256, "*u_align0.*", north_x[0], align_h, "MX"), (SRAM_256, "*u_align1.*", north_x[1], align_h, "MX"),
                 (SRAM_256, "*u_align_local.*", north_x[2], align_h, "MX"), (SRAM_256, "*u_align2.*", north_x[3], align_h, "MX")]
        pin_centres = [x + align_w / 2 for x in north_x]
        row_bottom = row_top - align_h
        stack_w = hist_w
        stack_master = SRAM_512
        stack = ["*u_hist_even.*", "*u_hist_odd.*"]
    else:
        # north row: lane 0's alignment SRAM, the history pair under the sample pins, lane 2's alignment
        # SRAM, all mirrored so that port 0 faces the north band; lane 1's and the local alignment SRAMs
        # stack between partitions 1 and 3
        widths = [align_w, hist_w, hist_w, align_w]
        gap = (core_w - sum(widths)) / 5
        north_x = []
        x = core[0] + gap
        for width in widths:
            north_x.append(snap(x, SITE_W))
            x += width + gap
        north = [(SRAM_256, "*u_align0.*", north_x[0], align_h, "MX"), (SRAM_512, "*u_hist_even.*", north_x[1], hist_h, "MX"),
                 (SRAM_512, "*u_hist_odd.*", north_x[2], hist_h, "MX"), (SRAM_256, "*u_align2.*", north_x[3], align_h, "MX")]
        # lane 1 over the space between lane 0's SRAM and the history pair, the local pins between the two
        pin_centres = [north_x[0] + align_w / 2, (north_x[0] + align_w + north_x[1]) / 2,
                       (north_x[1] + hist_w + north_x[2]) / 2, north_x[3] + align_w / 2]
        row_bottom = row_top - hist_h
        stack_w = align_w
        stack_master = SRAM_256
        stack = ["*u_align1.*", "*u_align_local.*"]
    if row_bottom - band_top < MIDDLE_BAND - 1e-6:
        sys.exit(f"middle band of {row_bottom - band_top:.1f} um, less than {MIDDLE_BAND}")

    pitch = 6 * MET2_TRACKS[1]
    pins = []
    spans = []
    for names, centre in zip(north_groups, pin_centres):
        half = len(names) * pitch / 2 + pitch
        spans.append((centre - half, centre + half))
        pins += pin_tcl(names, "met2", "N", die, spread(len(names), centre - half, centre + half, pitch, MET2_TRACKS), 0.28, 1.0)
    for first, second in zip(spans, spans[1:]):
        if first[1] > second[0]:
            sys.exit("north pin groups overlap")
    pins += pin_tcl(west, "met3", "W", die, spread(len(west), band_top, core[3] - NORTH_BAND, 4 * MET3_TRACKS[1], MET3_TRACKS), 0.3, 1.0)
    # east pins face the middle band, which carries their nets to the partitions' north edges
    pins += pin_tcl(east, "met3", "E", die, spread(len(east), band_top, row_bottom, 4 * MET3_TRACKS[1], MET3_TRACKS), 0.3, 1.0)

    # south band: the partitions at their slots, west to east u_stream0, u_stream1, u_stream3, u_stream2
    stream_x, stack_x, south_w = south_slots(core[0], stream_die_w, stack_w)
    if south_w > core_w + 1e-6:
        sys.exit(f"south band is {south_w - core_w:.1f} um wider than the core")
    stream_order = [0, 1, 3, 2]

    if ARRANGEMENT == "stacked":
        # the upper history SRAM mirrored so that its port 0 faces the middle band
        stack_h = hist_h
        upper_top = grid_top(min(row_bottom - MIDDLE_BAND, band_top))
        lower_top = grid_top(upper_top - stack_h - SRAM_GAP)
    else:
        # at the foot of the band, so that the space above it joins the middle band; both read ports
        # face the gap between the two
        stack_h = align_h
        lower_top = grid_top(core[1] + STACK_FOOT + stack_h + SRAM_GRID)
        upper_top = grid_top(lower_top + SRAM_GAP + stack_h + SRAM_GRID)
    stack_y = [round(upper_top - stack_h, 3), round(lower_top - stack_h, 3)]
    if stack_y[1] < core[1] or upper_top > band_top + 1e-6:
        sys.exit("the stack does not fit beside the partitions")

    macros.append("# north row, in pin order")
    for master, pattern, x, height, orient in north:
        macros.append(f"place_at [instance_named {master} {pattern}] {x} {round(row_top - height, 3)} {orient}")
        orientations[pattern] = orient
    macros += ["", "# stack between partitions 1 and 3, the upper SRAM mirrored"]
    macros.append(f"place_at [instance_named {stack_master} {stack[0]}] {stack_x} {stack_y[0]} MX")
    macros.append(f"place_at [instance_named {stack_master} {stack[1]}] {stack_x} {stack_y[1]} R0")
    orientations[stack[0]] = "MX"
    orientations[stack[1]] = "R0"
    macros += ["", "# partitions, west to east"]
    for slot_index, stream in enumerate(stream_order):
        macros.append(f"place_at [instance_named meq_stream *g_stream*{stream}*.u_stream] "
                      f"{stream_x[slot_index]} {stream_y} R0")
    orientations["*u_stream"] = "R0"
    # soft blockages over the narrow channels; the halos round the macros are the flow's. The spaces
    # between the SRAMs of the north row stay open, so that the north band's logic can spread there.
    macros += ["", "# soft blockages over the channels"]
    macros.append(f"soft_blockage {stack_x:.3f} {lower_top + 5.0:.3f} {stack_x + stack_w:.3f} {stack_y[0] - 5.0:.3f}")
    edges = [stream_x[0], stream_x[0] + stream_die_w, stream_x[1], stream_x[1] + stream_die_w, stack_x, stack_x + stack_w,
             stream_x[2], stream_x[2] + stream_die_w, stream_x[3], stream_x[3] + stream_die_w]
    for index in range(1, len(edges) - 1, 2):
        if edges[index + 1] - edges[index] > 10.0:
            macros.append(f"soft_blockage {edges[index] + 5.0:.3f} {core[1]:.3f} {edges[index + 1] - 5.0:.3f} {band_top:.3f}")

    write_common(out, die, core, pins, macros, extra={
        "arrangement": ARRANGEMENT, "north_x": north_x, "row_top": row_top, "row_bottom": row_bottom,
        "middle_band": round(row_bottom - band_top, 3), "stack_x": stack_x, "stack_y": stack_y,
        "stream_x": stream_x, "stream_order": stream_order, "stream_y": stream_y,
        "stream_die": [stream_die_w, stream_die_h], "orientations": orientations})
    return die, core


def write_common(out, die, core, pins, macros, extra):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "floorplan.mk"), "w") as handle:
        handle.write(f"export DIE_AREA = {' '.join(str(v) for v in die)}\n")
        handle.write(f"export CORE_AREA = {' '.join(str(round(v, 3)) for v in core)}\n")
    with open(os.path.join(out, "pins.tcl"), "w") as handle:
        handle.write("\n".join(pins) + "\n")
    with open(os.path.join(out, "macros.tcl"), "w") as handle:
        handle.write(f"source {ROOT}/flow/common/macro_place.tcl\n\n")
        handle.write("\n".join(macros) + "\n")
    with open(os.path.join(out, "floorplan.json"), "w") as handle:
        soft = sum(1 for line in macros if line.startswith("soft_blockage"))
        json.dump({"die": die, "core": core, "soft_blockages": soft, **extra}, handle, indent=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["meq_stream", "meq_top"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin-order", default=PIN_ORDER)
    args = parser.parse_args()
    size = sizes()
    if args.level == "meq_stream":
        die, core = stream_files(size, args.out)
    else:
        die, core = top_files(size, args.out, args.pin_order)
    report = dict(size)
    report["stream_core"] = list(stream_outline(size))
    if args.level == "meq_top":
        with open(os.path.join(args.out, "floorplan.json")) as handle:
            plan = json.load(handle)
        report["top_core"] = [round(core[2] - core[0], 3), round(core[3] - core[1], 3)]
        report["top_need"] = list(top_outline(size, plan["stream_die"])[2:])
    report["die"] = [die[2] - die[0], die[3] - die[1]]
    report["die_area"] = round(report["die"][0] * report["die"][1])
    report["die_aspect"] = round(report["die"][0] / report["die"][1], 4)
    with open(os.path.join(args.out, "sizes.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    print(json.dumps({k: report[k] for k in ("die", "die_area", "die_aspect", "stream_core", "rule_core",
                                               "rule_die_area", "all_cells_after_scan", "all_sram_area")
                      if k in report}))


if __name__ == "__main__":
    main()
