#!/usr/bin/env python3
"""Elastic-buffer and alignment-buffer occupancy of the top level at +-100 ppm with 200 symbols of skew.

    python3 tests/elastic/run.py run --simulator COMMAND --out DIR [--case ppm|skew]
    python3 tests/elastic/run.py check RESULTS.jsonl
    python3 tests/elastic/run.py bad --simulator COMMAND --good RESULTS.jsonl --out DIR
    python3 tests/elastic/run.py netlist --simulator COMMAND --top TOP.v --partition STREAM.v
        --library FILE... --bench FILE... --out DIR [--damage NAME] [--settings NAME...]
    python3 tests/elastic/run.py netlist-check RESULTS.jsonl
    python3 tests/elastic/run.py netlist-bad (the netlist options) --good RESULTS.jsonl --out DIR

COMMAND runs the testbench with the plusargs appended; {cache} in it stands for a folder of each run's own,
and {files} for the file list that the netlist run writes.
"""
import argparse
import concurrent.futures
import csv
import fcntl
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import source_state

SETTINGS = {
    "fast": (100.0, 100.0, 100.0),
    "slow": (-100.0, -100.0, -100.0),
    "mixed": (100.0, -100.0, 100.0),
    "mirror": (-100.0, 100.0, -100.0),
}
FRAMES = 8000
BASE_NS = 1000.0
SKEW_SYMBOLS = 200.0
SEED = 1
SIM_SECONDS = 600

FIFO_DEPTH = 8
ALIGN_DEPTH = 256
SYMBOL_CYCLES = 4.25
LANE_WORD_CYCLES = 1.7
MIN_CORRECTIONS = 5
PPM_TOLERANCE = 1.0
CORRECTION_TOLERANCE = 2
SKEW_TOLERANCE = 1.0

# bad inputs run through the simulator: the setting they change and the plusargs that change it
CASES = {
    "ppm": ("fast", {"ppm1": "1000"}),
    "skew": ("slow", {"skew_symbols": "260"}),
}

SRAM_CHATTER = re.compile(r"^\s*\d+ (Reading|Writing) ")
TOKEN = re.compile(r"^([a-z_]+)=(-?[0-9]+(?:\.[0-9]+)?|[a-z0-9]+)$")

LINE_KEYS = {
    "setting": {"name", "pattern", "read_delay", "frames", "core_period_ns", "skew_symbols"},
    "peer": {"lane", "ppm_core", "ppm_nominal", "delay_ns"},
    "lane": {"lane", "rx_edges", "rx_span_ps", "payload", "skips", "groups", "net", "inserted", "removed",
             "irregular", "rx_min", "rx_max", "core_min", "core_max", "overflows", "underflows", "unlocked",
             "lock_drops"},
    "align": {"source", "reads", "min", "max", "misses"},
    "skew": {"pairs", "min_cycles", "max_cycles"},
    "core": {"edges", "span_ps"},
    "stat": {"lane", "lock_loss", "fifo_high"},
}

RECORD_KEYS = {
    "setting": {"setting", "commit", "ppm", "frames", "read_delay", "pattern", "seed", "window_us", "skew_set_symbols",
                "skew_min_symbols", "skew_max_symbols", "bench", "bench_errors", "exit", "run_seconds"},
    "lane": {"setting", "lane", "ppm_set", "ppm_measured", "delay_ns", "rx_min", "rx_max", "core_min",
             "core_max", "fifo_high", "fifo_depth", "rx_words", "payload", "skips", "corrections",
             "corrections_expected", "inserted", "removed", "irregular", "overflows", "underflows",
             "unlocked_cycles", "lock_drops", "lock_loss", "align_min", "align_max", "align_depth",
             "align_reads", "align_misses"},
    "local": {"setting", "align_min", "align_max", "align_depth", "align_reads", "align_misses"},
}


def number(text):
    return float(text) if "." in text else int(text)


# simulation

def plusargs(setting, extra):
    values = {f"ppm{lane}": f"{value:g}" for lane, value in enumerate(SETTINGS[setting])}
    values.update({"base_ns": f"{BASE_NS:g}", "skew_symbols": f"{SKEW_SYMBOLS:g}", "frames": str(FRAMES)})
    values.update(extra)
    return (["+test=elastic", f"+seed={SEED}", f"+setting={setting}"]
            + [f"+{name}={value}" for name, value in values.items()]
            + ["+verilator+quiet", "+period_ns=9.412"])


# a run given a lock file holds it until the bench prints its first line, so that one build runs at a time
def simulate(simulator, setting, extra, folder, files="", build_lock=None):
    log_path = os.path.join(folder, f"{setting}.log")
    cache = os.path.join(folder, "cache", setting)
    command = ["timeout", str(SIM_SECONDS)] + [word.replace("{cache}", cache).replace("{files}", files)
                                               for word in shlex.split(simulator)]
    command += plusargs(setting, extra)
    lock = open(build_lock, "w") if build_lock else None
    if lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
    start = time.monotonic()
    dropped = 0
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            if lock and line.startswith("test "):
                lock.close()
                lock = None
            if SRAM_CHATTER.match(line):
                dropped += 1
            else:
                log.write(line)
        status = process.wait()
        log.write(f"{dropped} lines of the SRAM models' read and write trace left out\n")
    if lock:
        lock.close()
    return log_path, status, time.monotonic() - start, status == 124


def parse_log(path, kinds=tuple(LINE_KEYS)):
    lines = {kind: [] for kind in kinds}
    problems = []
    verdict = None
    errors = 0
    with open(path) as log:
        for index, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if line in ("BENCH PASS", "BENCH FAIL"):
                verdict = line.split()[1].lower()
                continue
            match = re.match(r"^(\d+) errors$", line)
            if match:
                errors = int(match.group(1))
                continue
            if not line.startswith("ELASTIC"):
                continue
            words = line.split()
            if len(words) < 2 or words[1] not in kinds:
                problems.append(f"unparsed line {index} of {path}: {line}")
                continue
            fields = {}
            for word in words[2:]:
                token = TOKEN.match(word)
                if not token or token.group(1) in fields:
                    fields = None
                    break
                value = token.group(2)
                fields[token.group(1)] = number(value) if re.match(r"^-?[0-9]", value) else value
            if fields is None or set(fields) != LINE_KEYS[words[1]]:
                problems.append(f"unparsed line {index} of {path}: {line}")
                continue
            lines[words[1]].append(fields)
    return lines, verdict, errors, problems


def commit():
    return source_state.describe(*source_state.state())


def records_of(setting, lines, verdict, errors, status, seconds, source):
    want = {"setting": 1, "peer": 3, "lane": 3, "align": 4, "skew": 1, "core": 1, "stat": 3}
    for kind, count in want.items():
        if len(lines[kind]) != count:
            raise ValueError(f"{len(lines[kind])} ELASTIC {kind} lines, expected {count}")
    head = lines["setting"][0]
    core = lines["core"][0]
    skew = lines["skew"][0]
    peers = {entry["lane"]: entry for entry in lines["peer"]}
    lanes = {entry["lane"]: entry for entry in lines["lane"]}
    stats = {entry["lane"]: entry for entry in lines["stat"]}
    aligns = {entry["source"]: entry for entry in lines["align"]}
    if set(peers) != {0, 1, 2} or set(lanes) != {0, 1, 2} or set(stats) != {0, 1, 2}:
        raise ValueError("lane lines do not cover lanes 0 to 2 once each")
    if set(aligns) != {"lane0", "lane1", "lane2", "local"}:
        raise ValueError("alignment lines do not cover the three lanes and the local sum once each")
    if head["name"] != setting:
        raise ValueError(f"the run reports setting {head['name']}")
    if core["edges"] < 2 or skew["pairs"] < 1:
        raise ValueError("the measurement window holds no core cycles or no symbol of lane 2")

    core_period = core["span_ps"] / (core["edges"] - 1)
    records = [{
        "record": "setting", "setting": setting, "commit": source, "ppm": [peers[lane]["ppm_core"] for lane in range(3)],
        "frames": head["frames"], "read_delay": head["read_delay"], "pattern": head["pattern"], "seed": SEED,
        "window_us": round(core["span_ps"] / 1.0e6, 3), "skew_set_symbols": head["skew_symbols"],
        "skew_min_symbols": round(skew["min_cycles"] / SYMBOL_CYCLES, 2),
        "skew_max_symbols": round(skew["max_cycles"] / SYMBOL_CYCLES, 2),
        "bench": verdict or "none", "bench_errors": errors, "exit": status, "run_seconds": round(seconds, 1),
    }]
    for lane in range(3):
        probe = lanes[lane]
        if probe["rx_edges"] < 2:
            raise ValueError(f"lane {lane} saw no rx_clk edge in the window")
        rx_period = probe["rx_span_ps"] / (probe["rx_edges"] - 1)
        ratio = LANE_WORD_CYCLES * core_period / rx_period
        ppm_set = peers[lane]["ppm_core"]
        align = aligns[f"lane{lane}"]
        records.append({
            "record": "lane", "setting": setting, "lane": lane, "ppm_set": ppm_set,
            "ppm_measured": round((ratio - 1.0) * 1.0e6, 3), "delay_ns": peers[lane]["delay_ns"],
            "rx_min": probe["rx_min"], "rx_max": probe["rx_max"], "core_min": probe["core_min"],
            "core_max": probe["core_max"], "fifo_high": stats[lane]["fifo_high"], "fifo_depth": FIFO_DEPTH,
            "rx_words": probe["rx_edges"], "payload": probe["payload"], "skips": probe["skips"],
            "corrections": probe["net"],
            "corrections_expected": round(probe["groups"] * 10 * ppm_set * 1.0e-6 / (1.0 + ppm_set * 1.0e-6), 2),
            "inserted": probe["inserted"], "removed": probe["removed"], "irregular": probe["irregular"],
            "overflows": probe["overflows"], "underflows": probe["underflows"],
            "unlocked_cycles": probe["unlocked"], "lock_drops": probe["lock_drops"],
            "lock_loss": stats[lane]["lock_loss"], "align_min": align["min"], "align_max": align["max"],
            "align_depth": ALIGN_DEPTH, "align_reads": align["reads"], "align_misses": align["misses"],
        })
    local = aligns["local"]
    records.append({
        "record": "local", "setting": setting, "align_min": local["min"], "align_max": local["max"],
        "align_depth": ALIGN_DEPTH, "align_reads": local["reads"], "align_misses": local["misses"],
    })
    return records


# check of a results file

def check(path):
    failures = []
    records = []
    try:
        with open(path) as handle:
            text = handle.read().splitlines()
    except OSError as error:
        return [f"no results file {path} ({error})"]
    for index, line in enumerate(text, 1):
        try:
            record = json.loads(line)
            kind = record["record"]
            missing = RECORD_KEYS[kind] - set(record)
        except (ValueError, KeyError, TypeError):
            failures.append(f"unparsed line {index} of {path}")
            continue
        if missing:
            failures.append(f"unparsed line {index} of {path} (no {', '.join(sorted(missing))})")
            continue
        records.append(record)

    for setting, ppm in SETTINGS.items():
        heads = [r for r in records if r["record"] == "setting" and r["setting"] == setting]
        lanes = [r for r in records if r["record"] == "lane" and r["setting"] == setting]
        locals_ = [r for r in records if r["record"] == "local" and r["setting"] == setting]
        if not heads:
            failures.append(f"missing setting {setting}")
            continue
        if len(heads) != 1 or len(locals_) != 1 or sorted(r["lane"] for r in lanes) != [0, 1, 2]:
            failures.append(f"setting {setting}: expected one setting line, lanes 0 to 2 and the local sum once each")
            continue
        failures += check_setting(setting, ppm, heads[0], lanes, locals_[0])
    for record in records:
        if record["setting"] not in SETTINGS:
            failures.append(f"unknown setting {record['setting']}")
    return failures


def check_setting(setting, ppm, head, lanes, local):
    failures = []
    where = f"setting {setting}"
    if head["bench"] != "pass" or head["exit"] != 0 or head["bench_errors"] != 0:
        failures.append(f"{where}: the testbench ended {head['bench']} with {head['bench_errors']} errors "
                        f"and exit {head['exit']}")
    if [float(value) for value in head["ppm"]] != list(ppm):
        failures.append(f"{where}: lanes set to {head['ppm']} ppm, the setting is {list(ppm)}")
    for name in ("skew_min_symbols", "skew_max_symbols"):
        if abs(head[name] - SKEW_SYMBOLS) > SKEW_TOLERANCE:
            failures.append(f"{where}: lane 2 trails lane 0 by {head[name]} symbols, expected {SKEW_SYMBOLS:g} "
                            f"+-{SKEW_TOLERANCE:g}")

    for lane in sorted(lanes, key=lambda r: r["lane"]):
        at = f"{where}, lane {lane['lane']}"
        target = ppm[lane["lane"]]
        if abs(lane["ppm_measured"] - target) > PPM_TOLERANCE:
            failures.append(f"{at}: rx_clk at {lane['ppm_measured']:+.3f} ppm against core_clk, the setting "
                            f"asks {target:+g} ppm")
        if lane["overflows"] != 0 or lane["rx_max"] > FIFO_DEPTH or lane["core_max"] > FIFO_DEPTH:
            failures.append(f"{at}: elastic buffer overflow ({lane['overflows']} words lost, occupancy up to "
                            f"{max(lane['rx_max'], lane['core_max'])} of {FIFO_DEPTH})")
        if lane["underflows"] != 0 or lane["rx_min"] < 0 or lane["core_min"] < 0:
            failures.append(f"{at}: elastic buffer underflow ({lane['underflows']} reads of unwritten entries)")
        if lane["unlocked_cycles"] != 0 or lane["lock_drops"] != 0 or lane["lock_loss"] != 0:
            failures.append(f"{at}: lock lost ({lane['lock_drops']} drops, {lane['unlocked_cycles']} cycles "
                            f"unlocked, LOCK_LOSS {lane['lock_loss']})")
        if lane["fifo_high"] != lane["core_max"]:
            failures.append(f"{at}: FIFO_HIGH reads {lane['fifo_high']}, the core side reached {lane['core_max']}")
        if abs(lane["corrections"]) < MIN_CORRECTIONS:
            failures.append(f"{at}: too few corrections ({lane['corrections']}, at least {MIN_CORRECTIONS})")
        if (abs(lane["corrections"] - lane["corrections_expected"]) > CORRECTION_TOLERANCE
                or lane["irregular"] != 0):
            failures.append(f"{at}: {lane['corrections']} corrections ({lane['irregular']} irregular frames) "
                            f"where {lane['ppm_set']:+g} ppm gives {lane['corrections_expected']}")
        failures += check_align(at, lane, head["frames"])
    failures += check_align(f"{where}, local sum", local, head["frames"])
    return failures


def check_align(at, entry, frames):
    failures = []
    if entry["align_min"] < 1 or entry["align_misses"] != 0:
        failures.append(f"{at}: alignment buffer underflow (down to {entry['align_min']} symbols, "
                        f"{entry['align_misses']} reads not summed)")
    if entry["align_max"] > ALIGN_DEPTH:
        failures.append(f"{at}: alignment buffer overflow ({entry['align_max']} of {ALIGN_DEPTH} symbols)")
    if entry["align_reads"] < 4 * frames - 8:
        failures.append(f"{at}: {entry['align_reads']} alignment reads in {frames} frames")
    return failures


# reports

COLUMNS = ["setting", "lane", "ppm_set", "ppm_measured", "delay_ns", "rx_min", "rx_max", "core_min", "core_max",
           "fifo_high", "fifo_depth", "rx_words", "payload", "skips", "corrections", "corrections_expected",
           "inserted", "removed", "overflows", "underflows", "lock_drops", "align_min", "align_max", "align_depth",
           "align_misses"]


def rows_of(records):
    rows = []
    for record in records:
        if record["record"] == "lane":
            rows.append({name: record[name] for name in COLUMNS})
        elif record["record"] == "local":
            row = {name: "" for name in COLUMNS}
            row.update({name: record[name] for name in ("setting", "align_min", "align_max", "align_depth",
                                                        "align_misses")})
            row["lane"] = "local"
            rows.append(row)
    return rows


def write_reports(records, folder):
    with open(os.path.join(folder, "results.jsonl"), "w") as handle:
        for record in records:
            handle.write(json.dumps(record) + "\n")
    rows = rows_of(records)
    with open(os.path.join(folder, "results.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)

    heads = {r["setting"]: r for r in records if r["record"] == "setting"}
    lines = ["Elastic buffers in words (depth 8), alignment buffers in symbols (depth 256).",
             "The margin is the alignment entries left at the empty end and at the full end.", "",
             f"{'setting':8} {'lane':5} {'ppm':>5} {'measured':>9} {'delay us':>8} {'rx side':>7} {'core side':>9} "
             f"{'FIFO_HIGH':>9} {'skips':>6} {'corrections':>11} {'alignment':>9} {'margin':>7}"]
    for row in rows:
        if row["lane"] == "local":
            lines.append(f"{row['setting']:8} {'local':5} {'':>5} {'':>9} {'':>8} {'':>7} {'':>9} {'':>9} {'':>6} "
                         f"{'':>11} {row['align_min']:>4}..{row['align_max']:<3} "
                         f"{row['align_min']:>3}/{row['align_depth'] - row['align_max']:<3}")
            continue
        lines.append(f"{row['setting']:8} {row['lane']:<5} {row['ppm_set']:>+5.0f} {row['ppm_measured']:>+9.3f} "
                     f"{row['delay_ns'] / 1000.0:>8.3f} {row['rx_min']:>4}..{row['rx_max']:<1} "
                     f"{row['core_min']:>6}..{row['core_max']:<1} {row['fifo_high']:>9} {row['skips']:>6} "
                     f"{row['corrections']:>+11} {row['align_min']:>4}..{row['align_max']:<3} "
                     f"{row['align_min']:>3}/{row['align_depth'] - row['align_max']:<3}")
    lines.append("")
    for name, head in heads.items():
        lines.append(f"{name}: {head['frames']} frames ({head['window_us']} us), read delay {head['read_delay']}, "
                     f"lane 2 behind lane 0 by {head['skew_min_symbols']} to {head['skew_max_symbols']} symbols, "
                     f"bench {head['bench']}, {head['run_seconds']} s, commit {head['commit']}")
    with open(os.path.join(folder, "results.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return "\n".join(lines)


# commands

def run(simulator, folder, case):
    os.makedirs(folder, exist_ok=True)
    program = shutil.which(shlex.split(simulator)[0]) if simulator.strip() else None
    if program is None:
        print(f"FAIL elastic: no simulator in '{simulator}'")
        return 1
    try:
        source = commit()
    except source_state.StateError as error:
        return verdict_of("elastic", [f"no commit for the results: {error}"])
    extra = {setting: {} for setting in SETTINGS}
    if case:
        setting, arguments = CASES[case]
        extra[setting] = arguments
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        jobs = {setting: pool.submit(simulate, simulator, setting, extra[setting], folder) for setting in SETTINGS}
        results = {setting: job.result() for setting, job in jobs.items()}

    records = []
    failures = []
    for setting, (log_path, status, seconds, timed_out) in results.items():
        if timed_out:
            failures.append(f"setting {setting}: timed out after {SIM_SECONDS} s ({log_path})")
            continue
        lines, verdict, errors, problems = parse_log(log_path)
        failures += problems
        try:
            records += records_of(setting, lines, verdict, errors, status, seconds, source)
        except ValueError as error:
            failures.append(f"setting {setting}: {error} ({log_path})")
        if verdict != "pass":
            with open(log_path) as log:
                shown = [line.rstrip() for line in log if line.startswith("ERROR")][:5]
            for line in shown:
                print(f"  {setting}: {line}")
    print(write_reports(records, folder))
    print(f"total run time {time.monotonic() - start:.1f} s")
    failures += check(os.path.join(folder, "results.jsonl"))
    return verdict_of("elastic", failures)


def verdict_of(name, failures):
    for failure in failures:
        print(f"FAIL {name}: {failure}")
    if failures:
        return 1
    print(f"PASS {name}")
    return 0


def damage(good, folder):
    with open(good) as handle:
        records = [json.loads(line) for line in handle]

    def lane(record, setting, number):
        return record["record"] == "lane" and record["setting"] == setting and record["lane"] == number

    damaged = {}
    damaged["missing"] = ([r for r in records if r["setting"] != "mixed"], "missing setting mixed")
    lines = [json.dumps(r) for r in records]
    lines.insert(3, "fast lane 0 rx_min=1 rx_max=3")
    damaged["unparsed"] = (lines, "unparsed line 4")
    overflow = [dict(r) for r in records]
    for record in overflow:
        if lane(record, "slow", 2):
            record["overflows"] = 1
            record["rx_max"] = FIFO_DEPTH + 1
    damaged["overflow"] = (overflow, "elastic buffer overflow")
    few = [dict(r) for r in records]
    for record in few:
        if lane(record, "mirror", 0):
            record["corrections"] = -3
    damaged["corrections"] = (few, "too few corrections")
    late = [dict(r) for r in records]
    for record in late:
        if lane(record, "mixed", 2):
            record["align_min"] = 0
    damaged["late"] = (late, "alignment buffer underflow")

    paths = {}
    for name, (content, message) in damaged.items():
        path = os.path.join(folder, f"{name}.jsonl")
        with open(path, "w") as handle:
            for item in content:
                handle.write((item if isinstance(item, str) else json.dumps(item)) + "\n")
        paths[name] = (path, message)
    return paths


def bad(simulator, good, folder):
    os.makedirs(folder, exist_ok=True)
    if not os.path.isfile(good):
        return verdict_of("elastic-bad", [f"no results of the good run ({good})"])
    script = os.path.abspath(__file__)
    cases = []
    for name, (setting, arguments) in CASES.items():
        message = {"ppm": "the setting asks +100 ppm", "skew": "alignment buffer underflow"}[name]
        command = [sys.executable, script, "run", "--simulator", simulator, "--out", os.path.join(folder, name),
                   "--case", name]
        changed = " ".join(f"+{key}={value}" for key, value in arguments.items())
        cases.append((f"{setting} with {changed}", command, message))
    for name, (path, message) in damage(good, folder).items():
        cases.append((f"results file, {name}", [sys.executable, script, "check", path], message))

    missed = []
    for label, command, message in cases:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        fails = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        if result.returncode != 0 and any(message in line for line in fails):
            print(f"failed as expected: {label}")
            print("  " + next(line for line in fails if message in line))
        else:
            print(f"NOT FAILED as expected (exit {result.returncode}): {label}")
            for line in fails[:3]:
                print("  " + line)
            missed.append(f"{label} did not fail with '{message}'")
    return verdict_of("elastic-bad", missed)


# routed netlists

# the probe's names are gone from the routed netlists, so only the bench's own lines are read there
NETLIST_LINES = ("setting", "peer", "stat")

NETLIST_KEYS = {
    "netlist": {"setting", "commit", "top", "partition", "damage", "ppm", "frames", "pattern", "read_delay",
                "bench", "bench_errors", "error_lines", "exit", "run_seconds"},
    "netlist_lane": {"setting", "lane", "ppm_set", "fifo_high", "fifo_depth", "lock_loss"},
}

# A run builds on two to three threads for about 5 s and then simulates on one, with a little more for its
# output. Two runs go side by side and one builds at a time, so that they keep within four threads.
NETLIST_WORKERS = 2

# damaged copies of the top: a flop whose D pin is tied high, the setting that runs it and the failure that
# it must raise; the first two are status registers, the last an entry of lane 0's elastic buffer
DAMAGES = {
    "fifo_high": (r"\\g_lane\[1\]\.u_lane/u_fifo\.fifo_high\[3\]", "mixed", "FIFO high mark reaches the FIFO depth"),
    "lock_loss": (r"\\u_regs/u_bridge\.lock_loss\[16\]", "slow", "lane 2 lost lock"),
    "entry": (r"\\g_lane\[0\]\.u_lane/u_fifo\.entry\[3\]\[5\]", "fast", "the testbench ended fail"),
}


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


def damage_netlist(source, target, pattern):
    with open(source) as handle:
        text = handle.read()
    cells = list(re.finditer(r"^\s*sky130_fd_sc_hd__\w+\s+(" + pattern + r"(?:\$\S*)?)\s+\((.*?)\);", text,
                             re.MULTILINE | re.DOTALL))
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named like {pattern} in {source}, expected one flop")
    cell = cells[0]
    pins, count = re.subn(r"\.D\([^()]*\)", ".D(1'b1)", cell.group(2))
    if count != 1:
        raise ValueError(f"cell {cell.group(1)} of {source} has {count} D pins, expected one")
    with open(target, "w") as handle:
        handle.write(text[:cell.start(2)] + pins + text[cell.end(2):])
    return cell.group(1)


def error_lines(path):
    with open(path) as log:
        return sum(1 for line in log if line.startswith("ERROR"))


def netlist_records(setting, path, status, seconds, sources, damage, source):
    lines, verdict, errors, problems = parse_log(path, NETLIST_LINES)
    if problems:
        raise ValueError(problems[0])
    want = {"setting": 1, "peer": 3, "stat": 3}
    for kind, count in want.items():
        if len(lines[kind]) != count:
            raise ValueError(f"{len(lines[kind])} ELASTIC {kind} lines, expected {count}")
    head = lines["setting"][0]
    peers = {entry["lane"]: entry for entry in lines["peer"]}
    stats = {entry["lane"]: entry for entry in lines["stat"]}
    if set(peers) != {0, 1, 2} or set(stats) != {0, 1, 2}:
        raise ValueError("lane lines do not cover lanes 0 to 2 once each")
    if head["name"] != setting:
        raise ValueError(f"the run reports setting {head['name']}")
    records = [{
        "record": "netlist", "setting": setting, "commit": source, "top": sources["top"],
        "partition": sources["partition"], "damage": damage, "ppm": [peers[lane]["ppm_core"] for lane in range(3)],
        "frames": head["frames"], "pattern": head["pattern"], "read_delay": head["read_delay"],
        "bench": verdict or "none", "bench_errors": errors, "error_lines": error_lines(path), "exit": status,
        "run_seconds": round(seconds, 1),
    }]
    for lane in range(3):
        records.append({
            "record": "netlist_lane", "setting": setting, "lane": lane, "ppm_set": peers[lane]["ppm_core"],
            "fifo_high": stats[lane]["fifo_high"], "fifo_depth": FIFO_DEPTH, "lock_loss": stats[lane]["lock_loss"],
        })
    return records


def check_netlist(path, settings=tuple(SETTINGS)):
    failures = []
    records = []
    try:
        with open(path) as handle:
            text = handle.read().splitlines()
    except OSError as error:
        return [f"no results file {path} ({error})"]
    for index, line in enumerate(text, 1):
        try:
            record = json.loads(line)
            missing = NETLIST_KEYS[record["record"]] - set(record)
        except (ValueError, KeyError, TypeError):
            failures.append(f"unparsed line {index} of {path}")
            continue
        if missing:
            failures.append(f"unparsed line {index} of {path} (no {', '.join(sorted(missing))})")
            continue
        records.append(record)

    for setting in settings:
        heads = [r for r in records if r["record"] == "netlist" and r["setting"] == setting]
        lanes = [r for r in records if r["record"] == "netlist_lane" and r["setting"] == setting]
        if not heads:
            failures.append(f"missing setting {setting}")
            continue
        if len(heads) != 1 or sorted(r["lane"] for r in lanes) != [0, 1, 2]:
            failures.append(f"setting {setting}: expected one setting line and lanes 0 to 2 once each")
            continue
        failures += check_netlist_setting(setting, heads[0], lanes)
    for record in records:
        if record["setting"] not in settings:
            failures.append(f"unexpected setting {record['setting']}")
    return failures


def check_netlist_setting(setting, head, lanes):
    failures = []
    where = f"setting {setting}"
    if head["damage"]:
        failures.append(f"{where}: run on a copy of the top damaged at its {head['damage']} register")
    if head["bench"] != "pass" or head["exit"] != 0 or head["bench_errors"] != 0 or head["error_lines"] != 0:
        failures.append(f"{where}: the testbench ended {head['bench']} with {head['bench_errors']} errors, "
                        f"{head['error_lines']} ERROR lines and exit {head['exit']}")
    if [float(value) for value in head["ppm"]] != list(SETTINGS[setting]):
        failures.append(f"{where}: lanes set to {head['ppm']} ppm, the setting is {list(SETTINGS[setting])}")
    if head["frames"] != FRAMES:
        failures.append(f"{where}: {head['frames']} frames in the window, the RTL run takes {FRAMES}")
    for lane in sorted(lanes, key=lambda r: r["lane"]):
        at = f"{where}, lane {lane['lane']}"
        high = lane["fifo_high"]
        loss = lane["lock_loss"]
        if not isinstance(high, int):
            failures.append(f"{at}: LANE{lane['lane']}_STAT.FIFO_HIGH read as {high}")
        elif high >= lane["fifo_depth"]:
            failures.append(f"{at}: FIFO high mark reaches the FIFO depth ({high}, depth {lane['fifo_depth']} words)")
        elif high == 0:
            failures.append(f"{at}: FIFO high mark 0, no word reached the core side")
        if not isinstance(loss, int):
            failures.append(f"{at}: LANE{lane['lane']}_STAT.LOCK_LOSS read as {loss}")
        elif loss != 0:
            failures.append(f"{at}: lane {lane['lane']} lost lock {loss} times in the run")
    return failures


def write_netlist_reports(records, folder, sources):
    with open(os.path.join(folder, "results.jsonl"), "w") as handle:
        for record in records:
            handle.write(json.dumps(record) + "\n")
    heads = {r["setting"]: r for r in records if r["record"] == "netlist"}
    lines = [f"Routed netlists: top {sources['top']} ({sources['top_path']}),",
             f"partition {sources['partition']} ({sources['partition_path']}).",
             "Judged by the bench's verdict and LANEn_STAT; the occupancy figures are those of the RTL run.", "",
             f"{'setting':8} {'lane':4} {'ppm':>5} {'FIFO_HIGH':>9} {'LOCK_LOSS':>9}"]
    for record in records:
        if record["record"] == "netlist_lane":
            lines.append(f"{record['setting']:8} {record['lane']:<4} {record['ppm_set']:>+5.0f} "
                         f"{record['fifo_high']:>9} {record['lock_loss']:>9}")
    lines.append("")
    for name, head in heads.items():
        damaged = f", top damaged at {head['damage']}" if head["damage"] else ""
        lines.append(f"{name}: {head['frames']} frames, bench {head['bench']}, {head['bench_errors']} errors, "
                     f"exit {head['exit']}, {head['run_seconds']} s{damaged}, commit {head['commit']}")
    with open(os.path.join(folder, "results.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return "\n".join(lines)


def netlist_run(simulator, folder, top, partition, library, bench, damage, settings, build_lock):
    name = "elastic-netlist"
    os.makedirs(folder, exist_ok=True)
    for path in (top, partition):
        if not os.path.isfile(path):
            return verdict_of(name, [f"missing routed netlist {path} (make final-all builds it)"])
    missing = [path for path in library + bench if not os.path.isfile(path)]
    if missing:
        return verdict_of(name, [f"missing {path}" for path in missing])
    program = shutil.which(shlex.split(simulator)[0]) if simulator.strip() else None
    if program is None or "{files}" not in simulator:
        return verdict_of(name, [f"no simulator with a file list in '{simulator}'"])
    try:
        source = commit()
    except source_state.StateError as error:
        return verdict_of(name, [f"no commit for the results: {error}"])
    sources = {"top": digest(top), "partition": digest(partition), "top_path": os.path.relpath(top, ROOT),
               "partition_path": os.path.relpath(partition, ROOT)}
    if damage:
        pattern = DAMAGES[damage][0]
        damaged = os.path.join(folder, "meq_top_damaged.v")
        try:
            cell = damage_netlist(top, damaged, pattern)
        except ValueError as error:
            return verdict_of(name, [str(error)])
        print(f"damaged copy of the top: D of {cell} tied high ({damaged})")
        top = damaged
    files = os.path.join(folder, "files.f")
    with open(files, "w") as handle:
        for path in library + [partition, top] + bench:
            handle.write(os.path.abspath(path) + "\n")

    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=NETLIST_WORKERS) as pool:
        jobs = {setting: pool.submit(simulate, simulator, setting, {}, folder, files, build_lock or
                                     os.path.join(folder, "build.lock")) for setting in settings}
        results = {setting: job.result() for setting, job in jobs.items()}

    records = []
    failures = []
    for setting, (log_path, status, seconds, timed_out) in results.items():
        if timed_out:
            failures.append(f"setting {setting}: timed out after {SIM_SECONDS} s ({log_path})")
            continue
        try:
            records += netlist_records(setting, log_path, status, seconds, sources, damage, source)
        except ValueError as error:
            failures.append(f"setting {setting}: {error} ({log_path})")
        with open(log_path) as log:
            shown = [line.rstrip() for line in log if line.startswith("ERROR")][:5]
        for line in shown:
            print(f"  {setting}: {line}")
    print(write_netlist_reports(records, folder, sources))
    print(f"total run time {time.monotonic() - start:.1f} s")
    failures += check_netlist(os.path.join(folder, "results.jsonl"), settings)
    return verdict_of(name, failures)


def netlist_bad(simulator, good, folder, top, partition, library, bench):
    name = "elastic-netlist-bad"
    os.makedirs(folder, exist_ok=True)
    if not os.path.isfile(good):
        return verdict_of(name, [f"no results of the good netlist run ({good})"])
    script = os.path.abspath(__file__)

    def netlist_command(out, top_path, partition_path, extra):
        return ([sys.executable, script, "netlist", "--simulator", simulator, "--top", top_path,
                 "--partition", partition_path, "--out", os.path.join(folder, out),
                 "--build-lock", os.path.join(folder, "build.lock"), "--library"] + library
                + ["--bench"] + bench + extra)

    simulated = []
    for damage, (pattern, setting, message) in DAMAGES.items():
        command = netlist_command(damage, top, partition, ["--damage", damage, "--settings", setting])
        simulated.append((f"{setting} on the top with {damage} damaged", command, message))
    absent = os.path.join(folder, "absent", "6_final.v")
    simulated.append(("no partition netlist", netlist_command("absent", top, absent, []), "missing routed netlist"))

    with open(good) as handle:
        records = [json.loads(line) for line in handle]

    def changed(setting, lane, **values):
        copy = [dict(r) for r in records]
        for record in copy:
            if record["setting"] == setting and record.get("lane") == lane and record["record"] == "netlist_lane":
                record.update(values)
        return copy

    def head_changed(setting, **values):
        copy = [dict(r) for r in records]
        for record in copy:
            if record["setting"] == setting and record["record"] == "netlist":
                record.update(values)
        return copy

    lines = [json.dumps(r) for r in records]
    lines.insert(2, "ELASTIC stat lane=1 lock_loss=0 fifo_high=1")
    damaged = {
        "high": (changed("mixed", 1, fifo_high=FIFO_DEPTH), "FIFO high mark reaches the FIFO depth"),
        "lock": (changed("fast", 2, lock_loss=1), "lane 2 lost lock"),
        "unknown": (changed("slow", 0, fifo_high="x"), "FIFO_HIGH read as x"),
        "bench": (head_changed("mirror", bench="fail", bench_errors=3), "the testbench ended fail"),
        "short": (head_changed("fast", frames=100), "the RTL run takes"),
        "missing": ([r for r in records if r["setting"] != "mirror"], "missing setting mirror"),
        "unparsed": (lines, "unparsed line 3"),
    }
    checked = []
    for label, (content, message) in damaged.items():
        path = os.path.join(folder, f"{label}.jsonl")
        with open(path, "w") as handle:
            for item in content:
                handle.write((item if isinstance(item, str) else json.dumps(item)) + "\n")
        checked.append((f"results file, {label}", [sys.executable, script, "netlist-check", path], message))

    with concurrent.futures.ThreadPoolExecutor(max_workers=NETLIST_WORKERS) as pool:
        outputs = list(pool.map(lambda case: subprocess.run(case[1], cwd=ROOT, capture_output=True, text=True),
                                simulated))
    outputs += [subprocess.run(case[1], cwd=ROOT, capture_output=True, text=True) for case in checked]

    missed = []
    for (label, command, message), result in zip(simulated + checked, outputs):
        fails = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        if result.returncode != 0 and any(message in line for line in fails):
            print(f"failed as expected: {label}")
            print("  " + next(line for line in fails if message in line))
        else:
            print(f"NOT FAILED as expected (exit {result.returncode}): {label}")
            for line in fails[:3]:
                print("  " + line)
            missed.append(f"{label} did not fail with '{message}'")
    return verdict_of(name, missed)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("run")
    command.add_argument("--simulator", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--case", choices=sorted(CASES))
    command = commands.add_parser("check")
    command.add_argument("results")
    command = commands.add_parser("bad")
    command.add_argument("--simulator", required=True)
    command.add_argument("--good", required=True)
    command.add_argument("--out", required=True)
    for name in ("netlist", "netlist-bad"):
        command = commands.add_parser(name)
        command.add_argument("--simulator", required=True)
        command.add_argument("--top", required=True)
        command.add_argument("--partition", required=True)
        command.add_argument("--library", nargs="+", required=True)
        command.add_argument("--bench", nargs="+", required=True)
        command.add_argument("--out", required=True)
        if name == "netlist":
            command.add_argument("--damage", choices=sorted(DAMAGES))
            command.add_argument("--settings", nargs="+", choices=list(SETTINGS), default=list(SETTINGS))
            command.add_argument("--build-lock")
        else:
            command.add_argument("--good", required=True)
    command = commands.add_parser("netlist-check")
    command.add_argument("results")
    arguments = parser.parse_args()

    if arguments.command == "run":
        return run(arguments.simulator, os.path.abspath(arguments.out), arguments.case)
    if arguments.command == "check":
        return verdict_of("elastic", check(arguments.results))
    if arguments.command in ("netlist", "netlist-bad"):
        arguments.top = os.path.abspath(arguments.top)
        arguments.partition = os.path.abspath(arguments.partition)
        arguments.library = [os.path.abspath(path) for path in arguments.library]
        arguments.bench = [os.path.abspath(path) for path in arguments.bench]
    if arguments.command == "netlist":
        return netlist_run(arguments.simulator, os.path.abspath(arguments.out), arguments.top, arguments.partition,
                           arguments.library, arguments.bench, arguments.damage, arguments.settings,
                           arguments.build_lock)
    if arguments.command == "netlist-check":
        return verdict_of("elastic-netlist", check_netlist(arguments.results))
    if arguments.command == "netlist-bad":
        return netlist_bad(arguments.simulator, os.path.abspath(arguments.good), os.path.abspath(arguments.out),
                           arguments.top, arguments.partition, arguments.library, arguments.bench)
    return bad(arguments.simulator, os.path.abspath(arguments.good), os.path.abspath(arguments.out))


if __name__ == "__main__":
    sys.exit(main())
