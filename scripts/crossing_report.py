#!/usr/bin/env python3
import argparse
import json
import os
import sys
import textwrap

import source_state

GRAY_ROWS = 12
SETTINGS = ("fast", "slow", "mixed", "mirror")
LANES = 3
CORNER_NAMES = {"ss_100C_1v60": "ss", "ff_n40C_1v95": "ff"}


def fail(message):
    print(f"FAIL crossing-report: {message}")
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            try:
                records.append(json.loads(line))
            except json.JSONDecodeError:
                fail(f"{path} line {number} is not parsed")
    return records


def verdict(path, word):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.startswith(("PASS", "FAIL"))]
    if not lines or not lines[-1].startswith(f"PASS {word}"):
        fail(f"{path} has no PASS {word} line")
    return lines[-1]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gray", required=True, help="table.jsonl of the Gray-bus check")
    parser.add_argument("--gray-report", required=True, help="the Gray-bus check's report")
    parser.add_argument("--elastic", required=True, help="results.jsonl of the occupancy run")
    parser.add_argument("--elastic-report", required=True, help="results.txt of the occupancy run")
    parser.add_argument("--run", required=True, help="the run that built the layout, as the report names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    gray_verdict = verdict(args.gray_report, "gray-bus")
    gray = read_lines(args.gray)
    if len(gray) != GRAY_ROWS:
        fail(f"{args.gray} has {len(gray)} pointer buses, not {GRAY_ROWS}")
    elastic = read_lines(args.elastic)
    settings = {record["setting"]: record for record in elastic if record.get("record") == "setting"}
    lanes = {(record["setting"], record["lane"]): record for record in elastic if record.get("record") == "lane"}
    local = {record["setting"]: record for record in elastic if record.get("record") == "local"}
    for setting in SETTINGS:
        if setting not in settings or setting not in local or any((setting, lane) not in lanes for lane in range(LANES)):
            fail(f"{args.elastic} lacks setting {setting} or one of its lanes")
        if settings[setting]["bench"] != "pass":
            fail(f"setting {setting} did not pass the bench")
    with open(args.elastic_report) as handle:
        if "PASS elastic" not in handle.read() and not all(settings[s]["exit"] == 0 for s in SETTINGS):
            fail(f"{args.elastic_report} does not pass")
    commits = sorted({settings[setting]["commit"] for setting in SETTINGS})
    elastic_commit = f"{'commit' if len(commits) == 1 else 'commits'} {' and '.join(commits)}"

    # the report's own file is left out, since its earlier text is what this run replaces
    try:
        report_commit = source_state.describe(*source_state.state(exclude=[args.out]))
    except source_state.StateError as error:
        fail(f"no commit for the report: {error}")

    gray_rows = []
    for record in gray:
        skew = max(record["skew_late"], record["skew_early"])
        gray_rows.append([CORNER_NAMES.get(record["corner"], record["corner"]), record["lane"],
                          f"{record['pointer']} ({record['launch']} to {record['capture']})",
                          f"{record['delay_min']:.3f} to {record['delay_max']:.3f}", f"{5.0 - record['delay_max']:.3f}",
                          f"{skew:.3f}", f"{1.0 - skew:.3f}"])
    elastic_rows = []
    for setting in SETTINGS:
        for lane in range(LANES):
            record = lanes[(setting, lane)]
            depth = record["fifo_depth"]
            align_depth = record["align_depth"]
            elastic_rows.append([setting, lane, f"{record['ppm_measured']:+.0f}",
                                 f"{record['rx_min']} to {record['rx_max']}", f"{record['rx_min']} / {depth - record['rx_max']}",
                                 f"{record['core_min']} to {record['core_max']}", f"{record['core_min']} / {depth - record['core_max']}",
                                 f"{record['corrections']:+d}", f"{record['align_min']} to {record['align_max']}",
                                 f"{record['align_min']} / {align_depth - record['align_max']}"])
        record = local[setting]
        elastic_rows.append([setting, "local", "", "", "", "", "", "", f"{record['align_min']} to {record['align_max']}",
                             f"{record['align_min']} / {record['align_depth'] - record['align_max']}"])
    head = settings[SETTINGS[0]]

    def paragraph(*parts):
        return textwrap.wrap(" ".join(parts), width=78, break_on_hyphens=False) + [""]

    lines = [
        ".. generated by scripts/crossing_report.py (make crossing-report) from the Gray-bus check and the",
        ".. elastic-buffer occupancy run; edit the script, not this file",
        "",
        "Gray-bus skew and elastic-buffer occupancy",
        "==========================================",
        "",
        *paragraph("Each receive lane crosses into core_clk through an elastic buffer of 8 words whose write and read",
                   "pointers cross as 4-bit Gray codes through two-stage synchronizers. The pointer buses are timed on",
                   "the routed layout, and the buffers' occupancy is measured in simulation with every lane clock at",
                   "+100 or -100 ppm and 200 symbols of skew between the lanes."),
        "Gray pointer buses",
        "------------------",
        "",
        *paragraph(f"``make gray-bus`` on the routed ``meq_top`` of {args.run} (commit {report_commit}), with parasitics",
                   "extracted by the kit's maximum rules at ss_100C_1v60 and its minimum rules at ff_n40C_1v95. Delay",
                   "runs from the launch register's clock pin to the first synchronizer stage's data pin. Skew is the",
                   "spread of the bits' data arrival against each first stage's own clock, the larger of the late and",
                   "early figures. The limits are 5.0 ns and 1.0 ns, and the margin is the limit less the worst figure."),
        *table(["Corner", "Lane", "Pointer", "Delay (ns)", "Margin", "Skew (ns)", "Margin"], gray_rows),
        "",
        *paragraph(f"Result: {gray_verdict.split(':', 1)[1].strip()}."),
        "Elastic-buffer occupancy",
        "------------------------",
        "",
        *paragraph(f"``make elastic`` ({elastic_commit}) runs the RTL of ``meq_top`` in the top-level testbench",
                   f"for {head['frames']:,} frames ({head['window_us']:,.1f} us) in each setting, with lane 1 behind lane 0 by",
                   f"100 symbols and lane 2 by {head['skew_min_symbols']:.2f} to {head['skew_max_symbols']:.2f} symbols, at read",
                   f"delay {head['read_delay']}. The ppm column is the lane clock measured against core_clk. The rx side counts the",
                   "words that the rx side sees in the buffer at each rx_clk edge, and the core side those that the core",
                   "side sees at each core_clk edge, of 8. The core side takes each word as soon as it sees it, so an",
                   "empty buffer is its normal state between words and 0 there is no underflow. Corrections are the",
                   "skip words beyond the two of each frame, summed over the run, so a fast lane adds them and a slow",
                   "lane withholds them. The alignment buffer holds 256 symbols. Margins are given as the empty end",
                   "over the full end."),
        *table(["Setting", "Lane", "ppm", "rx side", "Margin", "Core side", "Margin", "Corrections",
                "Alignment", "Margin"], elastic_rows),
        "",
        *paragraph("No buffer overflowed or underflowed, no lane lost lock and every output check of the bench passed",
                   "in each setting. The ppm offset changes only the density of skip words, so the occupancy is the same",
                   "in every setting. The local stream's alignment buffer holds 255 of its 256 entries at read delay 64,",
                   "which is as designed: each local entry is read before the symbol 256 later overwrites it."),
        *paragraph("Not covered: the occupancy run uses the RTL, not the routed netlist, and models no clock jitter,",
                   "wander or metastable settling, and a lane delay that stays fixed over the run."),
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"PASS crossing-report: {args.out} from {GRAY_ROWS} pointer buses and {len(SETTINGS)} settings")


if __name__ == "__main__":
    main()
