#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from bisect import bisect_right

CORNERS = ("tt", "ss", "ff")
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
EDGE_TYPES = ("rising_edge", "falling_edge")
CHECK_TYPES = ("setup_rising", "hold_rising", "setup_falling", "hold_falling")

# constraint values this close to zero give ratios with no meaning, so such points are left out
CONSTRAINT_FLOOR = 0.05


# liberty reader: groups, simple and complex attributes
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!&|*^\']+|[(){};:,]')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        yield match.group(0)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    position = 0

    def take():
        nonlocal position
        token = stream[position]
        position += 1
        return token

    def arguments():
        args = []
        while True:
            token = take()
            if token == ")":
                return args
            if token != ",":
                args.append(token.strip('"'))

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            token = take()
            if token == ":":
                value = []
                while stream[position] != ";":
                    value.append(take())
                take()
                group.attrs[name] = " ".join(value).strip('"')
            elif token == "(":
                args = arguments()
                if stream[position] == "{":
                    take()
                    group.groups.append(body(Group(name, args)))
                else:
                    if stream[position] == ";":
                        take()
                    group.complex.setdefault(name, []).append(args)
            else:
                raise SystemExit(f"FAIL {path}: unparsed near token {position}: {name} {token}")

    if take() != "library" or take() != "(":
        raise SystemExit(f"FAIL {path}: no library group")
    args = arguments()
    if take() != "{":
        raise SystemExit(f"FAIL {path}: no library body")
    return body(Group("library", args))


def numbers(args):
    return [float(item) for arg in args for item in arg.split(",") if item.strip()]


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.args[0] if group.args else "scalar", {})
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.index = []
        for number in (1, 2):
            key = f"index_{number}"
            if key in group.complex:
                self.index.append(numbers(group.complex[key][0]))
            elif key in template:
                self.index.append(template[key])
        rows = [numbers([row]) for row in group.complex["values"][0]]
        self.values = rows
        if len(self.index) == 1:
            self.values = [rows[0]] if len(rows) == 1 else [[row[0]] for row in rows]
            if len(self.values) == 1:
                self.values = [[value] for value in rows[0]]
        width = len(self.index[1]) if len(self.index) > 1 else 1
        if len(self.values) != len(self.index[0]) or any(len(row) != width for row in self.values):
            raise SystemExit(f"FAIL {where}: table size does not match its index")

    def at(self, point):
        # bilinear inside the table; a point past its edge is taken at the edge, since the cells' tables
        # start at 0.01 ns of slew and a line drawn below that gave delays near zero and ratios of no meaning
        def locate(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            value = min(max(value, axis[0]), axis[-1])
            low = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
            return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])

        first = point[self.variables[0]]
        i0, i1, u = locate(self.index[0], first)
        if len(self.index) == 1:
            row = [self.values[i][0] for i in (i0, i1)]
            return row[0] + u * (row[1] - row[0])
        second = point[self.variables[1]]
        j0, j1, v = locate(self.index[1], second)
        low = self.values[i0][j0] + v * (self.values[i0][j1] - self.values[i0][j0])
        high = self.values[i1][j0] + v * (self.values[i1][j1] - self.values[i1][j0])
        return low + u * (high - low)


def templates_of(library):
    templates = {}
    for group in library.find("lu_table_template"):
        entry = {key: value for key, value in group.attrs.items()}
        for number in (1, 2):
            key = f"index_{number}"
            if key in group.complex:
                entry[key] = numbers(group.complex[key][0])
        templates[group.args[0]] = entry
    return templates


def arcs(library, path):
    # every timing table of every cell, keyed by cell, pin, related pin, timing type and table
    templates = templates_of(library)
    found = {}
    for cell in library.find("cell"):
        for pin in cell.find("pin") + [p for bus in cell.find("bus") for p in bus.find("pin")]:
            for timing in pin.find("timing"):
                kind = timing.attrs.get("timing_type", "combinational").strip('"')
                related = timing.attrs.get("related_pin", "").strip('"')
                sense = timing.attrs.get("timing_sense", "")
                when = timing.attrs.get("when", "")
                for table in timing.groups:
                    if table.kind in DELAY_TABLES + CONSTRAINT_TABLES and "values" in table.complex:
                        key = (cell.args[0], pin.args[0], related, kind, sense, when, table.kind)
                        found[key] = Table(table, templates, f"{path} {' '.join(key)}")
    return found


def sram_points(path):
    # the SRAM view's own table points, by the variable each index stands for
    library = parse(path)
    points = {"delay": set(), "constraint": set()}
    for name, template in templates_of(library).items():
        if "variable_2" not in template:
            continue
        kind = "constraint" if "constrained_pin_transition" in template.values() else "delay"
        for first in template["index_1"]:
            for second in template["index_2"]:
                points[kind].add(((template["variable_1"], first), (template["variable_2"], second)))
    checks = {}
    holds = []
    for cell in library.find("cell"):
        for pin in cell.find("pin") + cell.find("bus"):
            for timing in pin.find("timing"):
                kind = timing.attrs.get("timing_type", "").strip('"')
                if kind.startswith("hold_"):
                    for table in timing.groups:
                        holds += numbers(table.complex["values"][0])
                if kind in ("min_pulse_width", "minimum_period"):
                    for table in timing.groups:
                        value = numbers(table.complex["values"][0])[0]
                        name = f"{timing.attrs.get('related_pin', pin.args[0]).strip()} {kind}"
                        checks[name] = max(checks.get(name, 0.0), value)
    if not points["delay"] or not points["constraint"]:
        raise SystemExit(f"FAIL {path}: no delay or constraint table template")
    if not holds:
        raise SystemExit(f"FAIL {path}: no hold table")
    return points, checks, holds


def point_dict(point, table):
    values = dict(point)
    # a constraint template names the related and the constrained pin's transition
    return {variable: values.get(variable, values.get("input_net_transition")) for variable in table.variables}



# The clock uncertainties of an SDC, evaluated by Tcl with every other command of the timer stubbed out: one
# line for each object that a set_clock_uncertainty names, with its check (setup, hold or both), value and
# object, a clock by name or the clock pins of the cells that a reference-name filter selects.
UNCERTAINTY_HARNESS = r"""
rename source tcl_source
proc source {args} {}
proc unknown {args} { return {} }
proc get_clocks {args} { set out {}; foreach name [lindex $args end] { lappend out [list clock $name] }; return $out }
proc get_cells {args} {
  set filter [lindex $args end]
  if {![regexp {ref_name == (\S+)} $filter -> cell]} { error "get_cells without a reference name: $args" }
  return [list [list cells $cell]]
}
proc get_pins {args} {
  set index [lsearch -exact $args -of_objects]
  if {$index < 0} { return [list [list pins [lindex $args end]]] }
  set out {}
  foreach cell [lindex $args [expr {$index + 1}]] { lappend out [list cell_pins [lindex $cell 1]] }
  return $out
}
proc set_clock_uncertainty {args} {
  set checks {}
  set rest {}
  foreach arg $args {
    switch -- $arg {
      -setup { lappend checks setup }
      -hold { lappend checks hold }
      -from - -to - -rise_from - -fall_from - -rise_to - -fall_to { error "inter-clock uncertainty is not read: $args" }
      default { lappend rest $arg }
    }
  }
  if {[llength $rest] != 2} { error "set_clock_uncertainty not read: $args" }
  if {$checks eq {}} { set checks {setup hold} }
  lassign $rest value objects
  foreach object $objects {
    foreach check $checks { puts "UNCERTAINTY $check $value [lindex $object 0] [lindex $object 1]" }
  }
}
tcl_source [lindex $argv 0]
"""


def sdc_uncertainties(path):
    """(check, value, kind, name) for every object that the SDC gives a clock uncertainty, or an error."""
    import subprocess
    import tempfile
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(UNCERTAINTY_HARNESS)
        script.flush()
        try:
            run = subprocess.run(["tclsh", script.name, path], capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            return None, f"the SDC's uncertainties could not be evaluated: {error}"
    if run.returncode != 0:
        return None, f"the SDC's uncertainties could not be evaluated: {(run.stderr or run.stdout).strip()[:300]}"
    items = []
    for line in run.stdout.splitlines():
        match = re.fullmatch(r"UNCERTAINTY (setup|hold) (\S+) (clock|cell_pins|pins) (\S+)", line)
        try:
            items.append((match.group(1), float(match.group(2)), match.group(3), match.group(4)))
        except (AttributeError, ValueError):
            return None, f"unparsed line in the SDC's evaluated uncertainties: {line!r}"
    return items, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tt", required=True)
    parser.add_argument("--ss", required=True)
    parser.add_argument("--ff", required=True)
    parser.add_argument("--sram", nargs="+", required=True)
    parser.add_argument("--json")
    parser.add_argument("--sdc", nargs="*", default=[])
    args = parser.parse_args()

    delay_points, constraint_points = set(), set()
    sram_checks = {}
    sram_holds = {}
    for path in args.sram:
        points, checks, holds = sram_points(path)
        delay_points |= points["delay"]
        constraint_points |= points["constraint"]
        name = re.search(r"(sky130_sram_\w+?)(_TT_.*)?\.lib$", path.split("/")[-1]).group(1)
        sram_checks[name] = checks
        sram_holds[name] = holds

    tables = {corner: arcs(parse(getattr(args, corner)), getattr(args, corner)) for corner in CORNERS}
    common = set(tables["tt"]) & set(tables["ss"]) & set(tables["ff"])
    if not common:
        raise SystemExit("FAIL no timing table common to the three corners")

    failures = []
    ratios = {"delay": [], "edge": [], "constraint": []}
    skipped_near_zero = 0
    for key in sorted(common):
        cell, pin, related, kind, sense, when, table_kind = key
        is_delay = table_kind in DELAY_TABLES
        if not is_delay and kind not in CHECK_TYPES:
            continue
        for point in (delay_points if is_delay else constraint_points):
            at = {corner: tables[corner][key].at(point_dict(point, tables[corner][key])) for corner in CORNERS}
            if is_delay and at["tt"] <= 0.0:
                raise SystemExit(f"FAIL {' '.join(key)}: typical delay {at['tt']} at {point}")
            if not is_delay and abs(at["tt"]) < CONSTRAINT_FLOOR:
                skipped_near_zero += 1
                continue
            entry = (at["ss"] / at["tt"], at["ff"] / at["tt"], cell, f"{related}->{pin}", kind, table_kind,
                     dict(point), at["tt"])
            groups = ["delay", "edge"] if is_delay and kind in EDGE_TYPES else ["delay"] if is_delay else ["constraint"]
            for group in groups:
                ratios[group].append(entry)
    for group, entries in ratios.items():
        if not entries:
            raise SystemExit(f"FAIL no {group} table evaluated")

    def describe(entry):
        ss, ff, cell, arc, kind, table_kind, point, typical = entry
        where = ", ".join(f"{variable} {value:g}" for variable, value in point.items())
        return (f"{cell} {arc} ({kind}, {table_kind}) at {where}: tt {typical:.4f} ns, "
                f"ss/tt {ss:.3f}, ff/tt {ff:.3f}")

    report = {}
    for group, title in (("delay", "every delay table"), ("edge", "clock-to-output tables"),
                         ("constraint", "setup and hold tables")):
        entries = ratios[group]
        late = max(entries, key=lambda entry: entry[0])
        early = min(entries, key=lambda entry: entry[1])
        report[group] = {"points": len(entries), "late": round(late[0], 3), "early": round(early[1], 3),
                         "late_at": describe(late), "early_at": describe(early),
                         "ss_range": [round(min(e[0] for e in entries), 3), round(late[0], 3)],
                         "ff_range": [round(early[1], 3), round(max(e[1] for e in entries), 3)]}
        print(f"{title}: {len(entries)} table points, ss/tt {report[group]['ss_range'][0]} to "
              f"{report[group]['ss_range'][1]}, ff/tt {report[group]['ff_range'][0]} to {report[group]['ff_range'][1]}")
        print(f"  largest ss/tt: {describe(late)}")
        print(f"  smallest ff/tt: {describe(early)}")
    print(f"setup and hold points within {CONSTRAINT_FLOOR} ns of zero at tt, left out: {skipped_near_zero}")

    # The SRAM views' only delays are clock-to-output arcs, so the derates come from the cells' own
    # clock-to-output tables, rounded outward to 0.01. Every delay table is printed beside them: some of the
    # kit's combinational tables differ between corners by more than any physical ratio (a41oi_4 B1 rising
    # is 0.124 ns at tt and 0.024 ns at ff). Setup and hold lie near zero or change sign between corners,
    # so their ratios carry no scale and are printed only.
    late = math.ceil(report["edge"]["late"] * 100.0 - 1e-9) / 100.0
    early = math.floor(report["edge"]["early"] * 100.0 + 1e-9) / 100.0
    print(f"late derate {late:.2f}, early derate {early:.2f} (clock-to-output tables at the SRAM views' points)")
    scaled = {}
    for sram, checks in sram_checks.items():
        # scaled figures are rounded up to the picosecond
        scaled[sram] = {name: {"view": value, "scaled": math.ceil(value * late * 1000.0 - 1e-6) / 1000.0}
                        for name, value in sorted(checks.items())}
        for name, entry in scaled[sram].items():
            print(f"{sram} {name}: view {entry['view']:g} ns, scaled {entry['scaled']:.3f} ns")
    # The views' hold is negative, which the early factor would make stricter; the sign-off takes an early
    # check derate under 1 as easing the check, so the SDCs give the difference as hold uncertainty instead
    holds = [value for checks in sram_holds.values() for value in checks]
    if not holds or max(holds) >= 0.0:
        failures.append(f"the SRAM views' hold values are not all negative: {sorted(set(holds))}")
        hold_extra = 0.0
    else:
        hold_extra = math.ceil(max(-value * (1.0 - early) for value in holds) * 1000.0 - 1e-6) / 1000.0
    print(f"SRAM hold {min(holds):g} to {max(holds):g} ns in the views, {min(holds) * early:.4f} ns scaled: "
          f"{hold_extra:.3f} ns more hold at the SRAM clock pins")
    expected_kinds = {"early": ["delay"], "late": ["check", "delay"]}
    for path in args.sdc:
        with open(path) as handle:
            text = handle.read()
        found = {side: re.findall(rf"set_timing_derate -{side} ([0-9.]+) -cell_(delay|check) \[get_lib_cells [^\n]*sky130_sram", text)
                 for side in ("early", "late")}
        expected = {"early": early, "late": late}
        for side, items in found.items():
            kinds = sorted(kind for _, kind in items)
            if kinds != expected_kinds[side] or any(abs(float(value) - expected[side]) > 1e-9 for value, _ in items):
                failures.append(f"{path}: the SRAMs' {side} derates are {items or 'missing'}, not {expected[side]:.2f} "
                                f"on cell {' and '.join(expected_kinds[side])}")
        clock_hold = set(re.findall(r"set_clock_uncertainty -hold ([0-9.]+) \[get_clocks", text))
        sram_hold = re.findall(r"set_clock_uncertainty -hold ([0-9.]+) \$sram_clock_pins", text)
        if len(clock_hold) != 1 or len(sram_hold) != 1 \
           or abs(float(sram_hold[0]) - float(clock_hold.pop()) - hold_extra) > 1e-9:
            failures.append(f"{path}: SRAM clock pin hold uncertainty {sram_hold or 'missing'} is not the clocks' "
                            f"plus {hold_extra:.3f} ns")
        # A pin given one check's uncertainty alone leaves the other check to each timer's own rule for pins
        # and clocks, so every object other than a clock that is given one must be given both. The sign-off's
        # constraint check takes a pin's uncertainty as each clock's of the mode, so the SRAM clock pins carry
        # the largest setup uncertainty of the file's clocks (core_clk's own where it is the only clock).
        items, error = sdc_uncertainties(path)
        if error:
            failures.append(f"{path}: {error}")
            items = []
        elif not items:
            failures.append(f"{path}: no clock uncertainty given")
        given = {}
        for check, value, kind, name in items:
            given.setdefault((kind, name), {}).setdefault(check, set()).add(value)
        clock_setup = [max(checks["setup"]) for (kind, _), checks in given.items() if kind == "clock" and "setup" in checks]
        for (kind, name), checks in sorted(given.items()):
            if kind != "clock" and set(checks) != {"setup", "hold"}:
                failures.append(f"{path}: set_clock_uncertainty on the {kind} of {name} gives "
                                f"-{' -'.join(sorted(checks))} alone, not both -setup and -hold")
        for sram in scaled:
            if not re.search(rf"\b{sram}\b", text):
                continue
            setup = given.get(("cell_pins", sram), {}).get("setup")
            if not clock_setup or not setup or len(setup) != 1 or abs(min(setup) - max(clock_setup)) > 1e-9:
                failures.append(f"{path}: {sram} clock pin setup uncertainty {sorted(setup or []) or 'missing'} is not "
                                f"the largest of the clocks' {sorted(set(clock_setup))}")
        for sram, checks in scaled.items():
            if not re.search(rf"\b{sram}\b", text):
                continue
            if not re.search(rf"foreach cell {{[^}}]*\b{sram}\b", text):
                failures.append(f"{path}: {sram} clock pins do not carry the hold uncertainty")
            widths = {entry["scaled"] for name, entry in checks.items() if name.endswith("min_pulse_width")}
            given = re.findall(rf"set_min_pulse_width ([0-9.]+) [^\n]*ref_name == {sram}\b", text)
            if len(widths) != 1 or [float(value) for value in given] != sorted(widths):
                failures.append(f"{path}: {sram} clock pulse width {given or 'missing'}, not {sorted(widths)} ns")
        if "set_min_pulse_width" not in text:
            failures.append(f"{path}: no SRAM clock pulse width")
    for failure in failures:
        print(f"FAIL sram-derates: {failure}")
    if failures:
        return 1
    if args.sdc:
        print(f"PASS sram-derates: {len(args.sdc)} constraint files carry {early:.2f} and {late:.2f}, "
              f"and both setup and hold uncertainty at the SRAM clock pins")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"late": late, "early": early, "tables": report, "sram_checks": scaled,
                       "delay_points": sorted(sorted(dict(p).items()) for p in delay_points),
                       "constraint_floor": CONSTRAINT_FLOOR}, handle, indent=1)
            handle.write("\n")


if __name__ == "__main__":
    sys.exit(main())
