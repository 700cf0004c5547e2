#!/usr/bin/env python3
"""Search the RTL for a history burst that queues behind an active one in the regressor's engine 0."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "burst")

# modules that the top check replaces with its own stand-ins
REPLACED = {"meq_rx_lane.sv", "meq_rx_fifo.sv", "meq_deframer.sv", "meq_align.sv", "meq_axi_regs.sv",
            "meq_axi_bridge.sv"}
TOP_STANDINS = ["lane_errors.sv", "align_free.sv", "regs_quiet.sv", "cells.sv", "samples.sv", "top_check.sv"]
ENGINE_RTL = ["meq_pkg.sv", "meq_clock_gate.sv", "meq_sram_512x32.sv", "meq_regressor.sv"]
ENGINE_STANDINS = ["cells_open.sv", "engine_check.sv"]

GATE_LINE = "    assign gate_enable = !rst_n | ((active[u] & !done[u]) ? hist_req[u] : waiting[u]);\n"
MUTANT_LINE = "    assign gate_enable = (u == 0) ? 1'b0 : (!rst_n | ((active[u] & !done[u]) ? hist_req[u] : waiting[u]));\n"


class CaseError(Exception):
    pass


def rtl_files():
    listing = os.path.join(ROOT, "rtl", "files.f")
    with open(listing) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.strip().startswith("#")]
    return [os.path.basename(name) for name in names]


def copy_rtl(work, taps, mutant):
    """Copy the RTL with the package's TAPS set, and with mutant 23 of the top if asked."""
    target = os.path.join(work, "rtl")
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    for name in rtl_files():
        shutil.copy(os.path.join(ROOT, "rtl", name), target)
    package = os.path.join(target, "meq_pkg.sv")
    text = open(package).read()
    text, count = re.subn(r"localparam int TAPS = \d+;", f"localparam int TAPS = {taps};", text)
    if count != 1:
        raise CaseError("TAPS not found once in meq_pkg.sv")
    open(package, "w").write(text)
    if mutant:
        regressor = os.path.join(target, "meq_regressor.sv")
        text = open(regressor).read()
        if text.count(GATE_LINE) != 1:
            raise CaseError("the waiting-burst gate enable was not found once in meq_regressor.sv")
        open(regressor, "w").write(text.replace(GATE_LINE, MUTANT_LINE))
    return target


def write_job(case, work, rtl):
    if case["model"] == "top":
        sources = [os.path.join(rtl, name) for name in rtl_files() if name not in REPLACED]
        sources += [os.path.join(HERE, name) for name in TOP_STANDINS]
        defines = [f"-DERROR_GAP={case['gap']}"]
        top = "burst_top_check"
        clocks = "on"
        first = f"read_verilog -formal {os.path.join(HERE, 'clock.v')}\n"
    else:
        sources = [os.path.join(rtl, name) for name in ENGINE_RTL]
        sources += [os.path.join(HERE, name) for name in ENGINE_STANDINS]
        defines = [f"-DREQUEST_SPACING={case['spacing']}", f"-DLOCAL_SPACING={case['local']}"]
        top = "burst_engine_check"
        clocks = "off"
        first = ""
    for source in sources:
        if not os.path.isfile(source):
            raise CaseError(f"missing {source}")
    job = os.path.join(work, "queue.sby")
    with open(job, "w") as handle:
        handle.write(f"""[options]
mode cover
depth {case['depth']}
multiclock {clocks}

[engines]
smtbmc yices

[script]
{first}read_slang {' '.join(defines)} {' '.join(sources)} --top {top}
hierarchy -top {top}
proc
flatten
setundef -undriven -anyseq
prep -top {top}
""")
    return job


def read_vcd(path, clock, patterns):
    """Values of the matching signals at each rising edge of the clock, keyed by their short names."""
    scope = []
    ids = {}
    clock_id = None
    samples = []
    current = {}
    last_clock = None
    started = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                match = re.match(r"\$var \S+ \d+ (\S+) (\S+)( \S+)? \$end", line)
                if not match:
                    continue
                name = ".".join(scope + [match.group(2)])
                if name == clock:
                    clock_id = match.group(1)
                for key, pattern in patterns.items():
                    if re.search(pattern, name):
                        ids.setdefault(match.group(1), []).append(key)
            elif line.startswith("#"):
                if started and last_clock is None and current.get(None) == "1":
                    samples.append(dict(current))
                if started:
                    if last_clock == "0" and current.get(None) == "1":
                        samples.append(dict(current))
                    last_clock = current.get(None)
                started = True
            elif line and line[0] in "01xzb":
                if line[0] == "b":
                    value, code = line[1:].split()
                else:
                    value, code = line[0], line[1:]
                if code == clock_id:
                    current[None] = value
                for key in ids.get(code, []):
                    current[key] = value
    if clock_id is None:
        raise CaseError(f"no clock {clock} in {path}")
    if last_clock == "0" and current.get(None) == "1":
        samples.append(dict(current))
    return samples


def describe(case, trace, step):
    """The regressor's requests, engine 0's grants between its last two requests and the history writes."""
    clock = "burst_top_check.core_clk" if case["model"] == "top" else "burst_engine_check.core_clk"
    prefix = r"u_regressor\."
    patterns = {"request": prefix + r"hist_req$", "grant": prefix + r"grant_q$",
                "write": prefix + r"writing$", "errors": prefix + r"err_in_valid$"}
    # the trace ends with one clock edge past its last step, whose values were never computed
    samples = read_vcd(trace, clock, patterns)[:cycles(case, step) + 1]
    if not samples:
        raise CaseError(f"no clock edges in {trace}")
    lines = []
    requests = []
    for cycle, values in enumerate(samples):
        word = values.get("request", "")
        if len(word) != 4 or not set(word) <= {"0", "1"}:
            raise CaseError(f"request vector unreadable at cycle {cycle} in {trace}")
        units = [unit for unit in range(4) if word[3 - unit] == "1"]
        requests += [(cycle, unit) for unit in units]
    lines.append("requests (cycle, unit): " + ", ".join(f"{cycle} u{unit}" for cycle, unit in requests))
    if case["model"] == "top":
        errors = []
        for cycle, values in enumerate(samples):
            word = values.get("errors", "0000")
            errors += [(cycle, unit) for unit in range(4) if len(word) == 4 and word[3 - unit] == "1"]
        lines.append("errors at the regressor (cycle, source): " + ", ".join(f"{cycle} e{unit}" for cycle, unit in errors))
    own = [cycle for cycle, unit in requests if unit == 0]
    if len(own) < 2:
        raise CaseError(f"engine 0 asked fewer than two bursts in {trace}")
    first, second = own[-2], own[-1]
    granted = []
    lost = []
    writes = []
    for cycle in range(first + 2, second + 1):
        grant = samples[cycle].get("grant", "0000")
        (granted if grant[3] == "1" else lost).append(cycle)
    for cycle in range(first, second + 1):
        write = samples[cycle].get("write", "00")
        if write in ("01", "10"):
            writes.append(f"{cycle} b{'1' if write == '10' else '0'}")
    lines.append(f"engine 0: requests at {first} and {second} ({second - first} apart), "
                 f"{len(granted)} grants and {len(lost)} cycles without one ({', '.join(map(str, lost))}) between")
    lines.append("history writes (cycle, buffer): " + ", ".join(writes))
    return lines


def run_case(case, out, program, mutant):
    work = os.path.join(out, case["name"])
    os.makedirs(work, exist_ok=True)
    start = time.monotonic()
    try:
        if shutil.which(program) is None:
            raise CaseError(f"no {program} on the path")
        rtl = copy_rtl(work, case["taps"], mutant)
        job = write_job(case, work, rtl)
        shutil.rmtree(os.path.join(work, "queue"), ignore_errors=True)
        log = os.path.join(work, "queue.log")
        with open(log, "w") as handle:
            try:
                code = subprocess.run([program, "-f", job], cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=case["limit"]).returncode
            except subprocess.TimeoutExpired:
                raise CaseError(f"no result within {case['limit']} s")
        text = open(log).read()
        done = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
        if not done:
            raise CaseError(f"no DONE line in {log}")
        reached = re.search(r"reached cover statement \S+ at \S+ step (\d+)", text)
        if done.group(1) == "FAIL" and not reached:
            raise CaseError(f"not reached within {case['depth']} steps, which decides nothing")
        if done.group(1) != "PASS" or code != 0 or not reached:
            raise CaseError(f"solver ended {done.group(1)} (rc={code}), see {log}")
        trace = os.path.join(work, "queue", "engine_0", "trace0.vcd")
        if not os.path.isfile(trace):
            raise CaseError(f"no trace at {trace}")
        step = int(reached.group(1))
        lines = describe(case, trace, step)
        return {"name": case["name"], "reached": True, "step": step, "lines": lines,
                "seconds": time.monotonic() - start, "trace": trace}
    except CaseError as error:
        return {"name": case["name"], "reached": False, "reason": str(error), "seconds": time.monotonic() - start}


def cycles(case, step):
    """The last core cycle of a trace that ends at this step; the top check steps on both clock edges."""
    return (step + 1) // 2 - 1 if case["model"] == "top" else step


def report(cases, results, summary):
    with open(summary, "w") as handle:
        for case, result in zip(cases, results):
            if result["reached"]:
                head = (f"{case['name']}: queue reached at cycle {cycles(case, result['step'])} "
                        f"(step {result['step']}), {result['seconds']:.1f} s")
                body = ["  " + line for line in result["lines"]] + [f"  trace {result['trace']}"]
            else:
                head = f"{case['name']}: NOT REACHED, {result['reason']}, {result['seconds']:.1f} s"
                body = []
            for line in [head] + body:
                print(line)
                handle.write(line + "\n")


def good_cases():
    return [
        {"name": "engine-taps18-spacing12", "model": "engine", "taps": 18, "spacing": 12, "local": 16,
         "depth": 44, "limit": 900},
        {"name": "top-taps18-gap13", "model": "top", "taps": 18, "gap": 13, "depth": 160, "limit": 7200},
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["run", "bad", "sweep"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--program", default="sby")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--limit", type=int, default=240)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    if args.mode == "run":
        cases = good_cases()
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            results = list(pool.map(lambda case: run_case(case, out, args.program, False), cases))
        report(cases, results, os.path.join(out, "summary.txt"))
        if all(result["reached"] for result in results):
            print("burst-queue: engine 0 queues a burst in every case")
            return 0
        print("burst-queue: FAILED")
        return 1

    if args.mode == "bad":
        # each must fail the check: mutant 23 of the top in both models, and a solver that is not there
        cases = [dict(case, name=case["name"] + "-mutant23") for case in good_cases()]
        runs = [(cases[0], args.program, True), (cases[1], args.program, True),
                (dict(good_cases()[0], name="engine-no-solver"), "sby-not-installed", False)]
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            results = list(pool.map(lambda item: run_case(item[0], out, item[1], item[2]), runs))
        report([item[0] for item in runs], results, os.path.join(out, "summary.txt"))
        if any(result["reached"] for result in results):
            print("burst-queue-bad: FAILED, a bad input reached the queue")
            return 1
        print("burst-queue-bad: every bad input failed the check")
        return 0

    # engine check at each burst length of TAPS 8 to 20 and each request spacing; a case not reached
    # within the limit is undecided
    cases = []
    for taps in (8, 10, 12, 14, 16, 18, 20):
        for spacing in (11, 12, 13, 14, 15):
            cases.append({"name": f"engine-taps{taps}-spacing{spacing}", "model": "engine", "taps": taps,
                          "spacing": spacing, "local": 16, "depth": 44, "limit": args.limit})
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda case: run_case(case, out, args.program, False), cases))
    report(cases, results, os.path.join(out, "summary.txt"))
    broken = [result for result in results if not result["reached"]
              and not result["reason"].startswith(("no result within", "not reached within"))]
    if broken:
        print("burst-sweep: FAILED, a case could not run")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
