#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
LANES = 3
BITS = 4
PARTITIONS = 4
MAX_DELAY = 5.0
MAX_SKEW = 1.0

# the write pointer goes from the lane's clock to core_clk, the read pointer back
DIRECTIONS = {"write": ("rx_clk{lane}", "core_clk"), "read": ("core_clk", "rx_clk{lane}")}
LAUNCH = re.compile(r"^g_lane\[(?P<lane>\d+)\]\.u_lane/u_fifo\.(?P<side>write|read)_gray\[(?P<bit>\d+)\](\$.*)?$")
CAPTURE = re.compile(r"^g_lane\[(?P<lane>\d+)\]\.u_lane/u_fifo\.u_(?P<side>write|read)_sync\.stage1\[(?P<bit>\d+)\](\$.*)?$")


class Failed(Exception):
    pass


def figure(value, what):
    if isinstance(value, (int, float)) and math.isfinite(value) and abs(value) < 1e6:
        return float(value)
    raise Failed(f"{what} is not a figure: {value!r}")


def read_facts(path):
    if not os.path.exists(path):
        raise Failed(f"missing {path}")
    facts = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            try:
                facts.append(json.loads(line))
            except json.JSONDecodeError:
                raise Failed(f"{path} line {number} is not parsed: {line[:120]!r}")
    if not facts or facts[-1].get("kind") != "end":
        raise Failed(f"{path} ends early (the probe did not finish)")
    return facts


def single(facts, kind, path):
    found = [fact for fact in facts if fact.get("kind") == kind]
    if len(found) != 1:
        raise Failed(f"{path} has {len(found)} '{kind}' lines, not one")
    return found[0]


def judge_corner(corner, path, facts, args, failures):
    def expect(condition, message):
        if not condition:
            failures.append(f"{corner}: {message}")
        return condition

    session = single(facts, "session", path)
    expect(session["partitions"] == PARTITIONS, f"{session['partitions']} partitions linked, not {PARTITIONS}")
    expect(single(facts, "spef_names", path)["unmatched"] == 0, "names of the parasitics are missing from the netlist")
    unannotated = single(facts, "annotation", path)["unannotated_drivers"]
    expect(isinstance(unannotated, int), f"annotation report unparsed: {unannotated!r}")

    buses = {}
    for register in (fact for fact in facts if fact.get("kind") == "gray_register"):
        expect(register["complete"] == 1, f"{register['name']} lacks a clock, D or Q pin")
        for role, pattern in (("launch", LAUNCH), ("capture", CAPTURE)):
            match = pattern.match(register["name"])
            if match:
                key = (int(match["lane"]), match["side"])
                bit = buses.setdefault(key, {}).setdefault(int(match["bit"]), {})
                expect(role not in bit, f"{register['name']} found twice")
                bit[role] = register
    paths = {}
    for fact in (fact for fact in facts if fact.get("kind") == "gray_path"):
        start = fact["start"].rsplit("/", 1)[0]
        end = fact["end"].rsplit("/", 1)[0]
        paths[(start, end)] = fact

    expected = {(lane, side) for lane in range(LANES) for side in DIRECTIONS}
    for lane, side in sorted(set(buses) - expected):
        expect(False, f"unexpected pointer bus lane {lane} {side}")
    rows = []
    for lane, side in sorted(expected):
        launch_clock, capture_clock = (name.format(lane=lane) for name in DIRECTIONS[side])
        bits = buses.get((lane, side))
        if not expect(bits, f"lane {lane} {side} pointer ({launch_clock} to {capture_clock}) is missing"):
            continue
        if not expect(sorted(bits) == list(range(BITS)), f"lane {lane} {side} pointer has bits {sorted(bits)}"):
            continue
        delays = []
        windows = []
        slacks = []
        for bit, pair in sorted(bits.items()):
            if not expect(set(pair) == {"launch", "capture"}, f"lane {lane} {side} bit {bit} lacks a register"):
                continue
            launch, capture = pair["launch"], pair["capture"]
            expect(launch["clock"] == launch_clock, f"{launch['name']} is clocked by '{launch['clock']}', not {launch_clock}")
            expect(capture["clock"] == capture_clock, f"{capture['name']} is clocked by '{capture['clock']}', not {capture_clock}")
            timed = paths.get((launch["name"], capture["name"]))
            if not expect(timed is not None, f"no timed path from {launch['name']} to {capture['name']}"):
                continue
            expect(timed["unannotated"] == 0, f"{timed['unannotated']} drivers without parasitics on {capture['name']}/D")
            slacks.append(figure(timed["slack"], f"slack at {capture['name']}"))
            clock_late = figure(launch["clock_late"], f"clock arrival at {launch['name']}")
            d_late = figure(capture["d_late"], f"arrival at {capture['name']}/D")
            d_early = figure(capture["d_early"], f"early arrival at {capture['name']}/D")
            capture_late = figure(capture["clock_late"], f"clock arrival at {capture['name']}")
            capture_early = figure(capture["clock_early"], f"early clock arrival at {capture['name']}")
            delay = d_late - clock_late
            delays.append(delay)
            windows.append((d_late - capture_late, d_early - capture_early))
            expect(delay <= args.max_delay, f"lane {lane} {side} bit {bit} takes {delay:.3f} ns, over {args.max_delay} ns")
        if len(windows) != BITS:
            continue
        # each first stage's data arrival against its own clock, late and early apart
        late_skew = max(window[0] for window in windows) - min(window[0] for window in windows)
        early_skew = max(window[1] for window in windows) - min(window[1] for window in windows)
        skew = max(late_skew, early_skew)
        expect(skew <= args.max_skew, f"lane {lane} {side} pointer skew {skew:.3f} ns, over {args.max_skew} ns")
        rows.append((lane, side, launch_clock, capture_clock, min(delays), max(delays), late_skew, early_skew, min(slacks)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts", nargs="+")
    parser.add_argument("--max-delay", type=float, default=MAX_DELAY)
    parser.add_argument("--max-skew", type=float, default=MAX_SKEW)
    parser.add_argument("--json", help="write the table as JSON lines to this file")
    args = parser.parse_args()

    failures = []
    tables = {}
    try:
        for path in args.facts:
            facts = read_facts(path)
            corner = single(facts, "session", path)["corner"]
            if corner in tables:
                raise Failed(f"corner {corner} given twice")
            tables[corner] = judge_corner(corner, path, facts, args, failures)
    except (Failed, KeyError, TypeError) as error:
        print(f"  failed: {error}")
        print("FAIL gray-bus: the facts could not be read")
        return 1
    for corner in CORNERS:
        if corner not in tables:
            failures.append(f"corner {corner} is missing")
    for corner in sorted(set(tables) - set(CORNERS)):
        failures.append(f"unexpected corner {corner}")

    print(f"{'corner':14} {'lane':>4} {'pointer':8} {'launch':>9} {'capture':>9} {'delay min':>9} {'delay max':>9} "
          f"{'skew late':>9} {'skew early':>10} {'slack':>7}")
    records = []
    for corner in CORNERS:
        for lane, side, launch, capture, low, high, late, early, slack in tables.get(corner, []):
            print(f"{corner:14} {lane:>4} {side:8} {launch:>9} {capture:>9} {low:9.3f} {high:9.3f} {late:9.3f} {early:10.3f} {slack:7.3f}")
            records.append({"corner": corner, "lane": lane, "pointer": side, "launch": launch, "capture": capture,
                            "delay_min": round(low, 4), "delay_max": round(high, 4), "skew_late": round(late, 4),
                            "skew_early": round(early, 4), "slack": round(slack, 4)})
    if args.json:
        with open(args.json, "w") as handle:
            handle.write("".join(json.dumps(record) + "\n" for record in records))

    for failure in failures:
        print(f"  failed: {failure}")
    worst_delay = max((record["delay_max"] for record in records), default=float("nan"))
    worst_skew = max((max(record["skew_late"], record["skew_early"]) for record in records), default=float("nan"))
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} gray-bus: {len(records)} of {len(CORNERS) * LANES * len(DIRECTIONS)} pointer buses at "
          f"{len(tables)} corners, launch to first stage at most {worst_delay:.3f} ns (limit {args.max_delay}), "
          f"bit-to-bit skew at most {worst_skew:.3f} ns (limit {args.max_skew})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
