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

# targets of the plan
TOP_UTIL = 0.55
STREAM_UTIL = 0.60
ASPECT = 1.6
PLACED_AREA_UM2 = 4.3e6

# bands of meq_top, north to south
NORTH_BAND = 100.0
MIDDLE_BAND = 170.0
SRAM_GAP = 60.0
SRAM_GRID = 6.9
SRAM_GRID_OFFSET = 0.8

# power grid shared by both levels (met5 straps of the partition continue the top's)
MET4_PITCH = 27.14
MET4_OFFSET = 13.57
MET5_PITCH = 27.2
MET5_OFFSET = 13.6

# the grid counts its strap offset from the first row, so the top's core starts on a row (8 rows up)
# and its met5 straps line up with those of the partitions, which continue them
TOP_MARGIN = 8 * ROW_H
EAST_COLUMN = 40.0
LEAST_CHANNEL = 20.0
# the grid reaches the outer partitions only through their inner channel, and pdngen left 20 um empty
OUTER_CHANNEL = 30.0
STREAM_MARGIN_X = 13.8
STREAM_MARGIN_Y = 13.6
BANK_CHANNEL = 24.0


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

    top_core_area = (all_cells + all_srams) / TOP_UTIL
    stream_core_area = stream_cells / STREAM_UTIL + sram_area[SRAM_256]
    return {
        "stream": stream, "top": top, "sram": sram, "sram_area": sram_area,
        "stream_cells_after_scan": stream_cells, "top_cells_after_scan": top_cells,
        "all_cells_after_scan": all_cells, "all_sram_area": all_srams,
        "top_core_area": top_core_area, "stream_core_area": stream_core_area,
        "placed_outline_area": PLACED_AREA_UM2,
        "placed_outline_utilization": (all_cells + all_srams) / PLACED_AREA_UM2,
    }


def top_outline(size):
    width = snap(math.sqrt(size["top_core_area"] * ASPECT), SITE_W)
    height = snap(size["top_core_area"] / width, ROW_H)
    return width, height


def stream_outline(size):
    # the partitions fill the south band of the top, so their height follows from the top's bands
    top_width, top_height = top_outline(size)
    align_height = size["sram"][SRAM_256][1]
    south = top_height - NORTH_BAND - align_height - MIDDLE_BAND - 2 * SRAM_GAP / 3
    core_height = snap_down(south, MET5_PITCH)
    core_width = snap(size["stream_core_area"] / core_height, SITE_W)
    # the tap bank sits on the west edge, and a column east of it holds the update unit's adder,
    # a met4 strap that ties the grid above and below it together, and addr1 and csb1
    least_width = math.ceil((size["sram"][SRAM_256][0] + EAST_COLUMN) / SITE_W) * SITE_W
    core_width = max(core_width, round(least_width, 3))
    return core_width, core_height


def clear_of_straps(x, width, core_x):
    # A partition edge within 1.5 um of a met4 strap's centre left the strap's end too close to the
    # partition's met4 obstruction (a spacing fault at the top). The edge is moved by whole sites until
    # both edges keep 3 um from the centres, which come every half pitch, VDD and VSS in turn.
    half_pitch = MET4_PITCH / 2

    def clearance(left):
        gaps = []
        for edge in (left, left + width):
            phase = (edge - core_x - MET4_OFFSET) % half_pitch
            gaps.append(min(phase, half_pitch - phase))
        return min(gaps)

    for step in range(40):
        for candidate in (x + step * SITE_W, x - step * SITE_W):
            if clearance(candidate) >= 3.0:
                return snap(candidate, SITE_W)
    sys.exit(f"no place near {x} keeps a partition clear of the met4 straps")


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
    bank_top = snap_down(core[1] + BANK_CHANNEL + bank_h, SRAM_GRID) + SRAM_GRID_OFFSET
    if bank_top - bank_h < core[1] + BANK_CHANNEL:
        bank_top += SRAM_GRID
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
    write_common(out, die, core, pins, macros, extra={"bank": [bank_x, bank_y, bank_top]})
    return die, core


def top_files(size, out):
    core_w, core_h = top_outline(size)
    m = TOP_MARGIN
    die = (0.0, 0.0, snap(core_w + 2 * m, SITE_W), snap(core_h + 2 * m, MFG))
    core = (m, m, m + core_w, m + core_h)
    ports = netlist_ports("meq_top")
    align_w, align_h = size["sram"][SRAM_256]
    hist_w, hist_h = size["sram"][SRAM_512]

    # north edge: lane 0, lane 1, samples and soft output, core clock and reset, lane 2;
    # each group is centred over its alignment SRAM, which sit in the same order
    lanes = [group(ports, f"rx_clk{n}", f"rx_rst_n{n}", f"rx_data{n}", f"rx_mark{n}", f"rx_skip{n}",
                   f"tx_data{n}", f"tx_mark{n}", f"tx_skip{n}") for n in range(3)]
    local = group(ports, "samp_valid", "samp_sync", "samp_i", "samp_q", "soft_valid", "soft_i", "soft_q",
                  "core_clk", "core_rst_n")
    north_groups = [lanes[0], lanes[1], local, lanes[2]]
    west = group(ports, "ctl_clk", "ctl_rst_n", "s_axi_.*")
    south = group(ports, "test_mode", "scan_en", "scan_in", "scan_out")
    placed = sum(north_groups, []) + west + south
    missing = {name for name, _ in ports} - set(placed)
    if missing:
        sys.exit(f"ports without a place: {sorted(missing)}")

    # alignment row: four SRAMs spread evenly, mirrored so that din0 faces north
    slot = (core_w - 4 * align_w) / 4
    align_x = [snap(core[0] + slot / 2 + i * (align_w + slot), SITE_W) for i in range(4)]
    align_top = snap_down(core[3] - NORTH_BAND, SRAM_GRID) + SRAM_GRID_OFFSET
    if align_top > core[3] - NORTH_BAND:
        align_top -= SRAM_GRID
    align_y = round(align_top - align_h, 3)

    pitch = 6 * MET2_TRACKS[1]
    pins = []
    for index, names in enumerate(north_groups):
        centre = align_x[index] + align_w / 2
        half = max(len(names) * pitch / 2 + pitch, align_w / 2)
        pins += pin_tcl(names, "met2", "N", die, spread(len(names), centre - half, centre + half, pitch, MET2_TRACKS), 0.28, 1.0)
    pins += pin_tcl(west, "met3", "W", die, spread(len(west), core[1] + core_h / 2, core[3] - NORTH_BAND, 4 * MET3_TRACKS[1], MET3_TRACKS), 0.3, 1.0)

    # south band: u_stream0, u_stream1, the history stack, u_stream3, u_stream2
    # the partition as it was laid out
    with open(os.path.join(ROOT, "build", "meq_stream", "floorplan", "floorplan.json")) as handle:
        stream_die = json.load(handle)["die"]
    stream_die_w = stream_die[2] - stream_die[0]
    stream_die_h = stream_die[3] - stream_die[1]
    free = core_w - 4 * stream_die_w - hist_w
    if free < 4 * LEAST_CHANNEL:
        sys.exit(f"south band is {4 * LEAST_CHANNEL - free:.0f} um short of its channels")
    # the history stack's channels carry its read data and addresses north to the middle band, so
    # they get what the two outer channels, which carry only test pins, do not need
    outer_channel = OUTER_CHANNEL
    inner_channel = (free - 2 * outer_channel) / 2 - 1.0
    channels = [outer_channel, inner_channel, inner_channel, outer_channel]
    # the partitions' met5 straps continue the top's, so their origin sits on the strap pitch
    stream_y = round(core[1] - STREAM_MARGIN_Y, 3)
    x = core[0]
    stream_x = []
    for index in range(5):
        if index == 2:
            hist_x = snap(x, SITE_W)
            x = hist_x + hist_w + channels[index]
            continue
        stream_x.append(snap(x, SITE_W))
        x = stream_x[-1] + stream_die_w + channels[min(index, 3)]
    stream_x = [clear_of_straps(x, stream_die_w, core[0]) for x in stream_x]
    stream_order = [0, 1, 3, 2]
    hist_top_upper = snap_down(align_y - MIDDLE_BAND, SRAM_GRID) + SRAM_GRID_OFFSET
    hist_y_upper = round(hist_top_upper - hist_h, 3)
    hist_top_lower = snap_down(hist_y_upper - SRAM_GAP, SRAM_GRID) + SRAM_GRID_OFFSET
    hist_y_lower = round(hist_top_lower - hist_h, 3)
    if stream_y + stream_die_h > align_y - MIDDLE_BAND + 1e-6:
        sys.exit("partitions reach into the middle band")

    # test pins in the four channels of the south edge
    ends = [stream_x[0] + stream_die_w, stream_x[1] + stream_die_w, hist_x + hist_w, stream_x[2] + stream_die_w]
    starts = [stream_x[1], hist_x, stream_x[2], stream_x[3]]
    share = math.ceil(len(south) / 4)
    for index in range(4):
        names = south[index * share:(index + 1) * share]
        pins += pin_tcl(names, "met2", "S", die, spread(len(names), ends[index], starts[index], 2 * MET2_TRACKS[1], MET2_TRACKS), 0.28, 1.0)

    macros = ["set block [ord::get_db_block]", "", "# alignment row, in pin order"]
    for index, pattern in enumerate(["*u_align0.*", "*u_align1.*", "*u_align_local.*", "*u_align2.*"]):
        macros.append(f"place_at [instance_named {SRAM_256} {pattern}] {align_x[index]} {align_y} MX")
    macros += ["", "# history stack under the combiner, the upper one mirrored so that its port 0 faces the middle band"]
    macros.append(f"place_at [instance_named {SRAM_512} *u_hist_even.*] {hist_x} {hist_y_upper} MX")
    macros.append(f"place_at [instance_named {SRAM_512} *u_hist_odd.*] {hist_x} {hist_y_lower} R0")
    macros += ["", "# partitions, west to east"]
    for slot_index, stream in enumerate(stream_order):
        macros.append(f"place_at [instance_named meq_stream *g_stream*{stream}*.u_stream] "
                      f"{stream_x[slot_index]} {stream_y} R0")
    # soft blockages over the narrow channels; the halos round the macros are the flow's. The wide
    # spaces between the alignment SRAMs stay open, so that the north band's logic can spread there.
    macros += ["", "# soft blockages over the channels"]
    macros.append(f"soft_blockage {hist_x:.3f} {hist_top_lower + 5.0:.3f} {hist_x + hist_w:.3f} {hist_y_upper - 5.0:.3f}")
    band_top = stream_y + stream_die_h
    edges = [stream_x[0], stream_x[0] + stream_die_w, stream_x[1], stream_x[1] + stream_die_w, hist_x, hist_x + hist_w,
             stream_x[2], stream_x[2] + stream_die_w, stream_x[3], stream_x[3] + stream_die_w]
    for index in range(1, len(edges) - 1, 2):
        macros.append(f"soft_blockage {edges[index] + 5.0:.3f} {core[1]:.3f} {edges[index + 1] - 5.0:.3f} {band_top:.3f}")

    write_common(out, die, core, pins, macros, extra={
        "align_x": align_x, "align_y": align_y, "align_top": align_top,
        "hist_x": hist_x, "hist_y": [hist_y_upper, hist_y_lower],
        "stream_x": stream_x, "stream_order": stream_order, "stream_y": stream_y,
        "stream_die": [stream_die_w, stream_die_h]})

    order = os.path.join(ROOT, "flow", "meq_top", "pin_order.cfg")
    with open(order, "w") as handle:
        handle.write("# generated by flow/floorplan.py from the synthesized port list\n")
        handle.write("# edge, then pins in order (north and south west to east, west south to north)\n")
        handle.write("#N\n" + "".join(f"{name}\n" for name in sum(north_groups, [])))
        handle.write("#W\n" + "".join(f"{name}\n" for name in west))
        handle.write("#S\n" + "".join(f"{name}\n" for name in south))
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
    args = parser.parse_args()
    size = sizes()
    if args.level == "meq_stream":
        die, core = stream_files(size, args.out)
    else:
        die, core = top_files(size, args.out)
    top_w, top_h = top_outline(size)
    report = dict(size)
    report["top_core"] = [top_w, top_h]
    report["stream_core"] = list(stream_outline(size))
    placed_w = math.sqrt(PLACED_AREA_UM2 * ASPECT)
    report["placed_outline"] = [round(placed_w, 1), round(PLACED_AREA_UM2 / placed_w, 1)]
    with open(os.path.join(args.out, "sizes.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    print(json.dumps({k: report[k] for k in ("top_core", "stream_core", "placed_outline",
                                               "all_cells_after_scan", "all_sram_area",
                                               "placed_outline_utilization")}))


if __name__ == "__main__":
    main()
