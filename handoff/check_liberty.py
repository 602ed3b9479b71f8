#!/usr/bin/env python3
# Block Liberty check

import argparse
import os
import re
import sys

# Tolerance on each figure, in ps: the larger of the two
ABSOLUTE_TOLERANCE = 1.0
RELATIVE_TOLERANCE = 0.005

INTERFACES = [
    ("input stream", re.compile(r"s_axis_"), {"setup", "hold", "late", "early"}),
    ("output stream", re.compile(r"m_axis_"), {"late", "early"}),
    ("safety", re.compile(r"safety_"), {"late", "early"}),
    ("scan", re.compile(r"scan_(in|out)\["), {"setup", "hold", "late", "early"}),
]
TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "late": "rising_edge", "early": "rising_edge"}


class CheckError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Read Liberty into groups
# Anything outside groups, attributes, strings and comments stops the check.
TOKEN = re.compile(r'\\[ \t]*\n|\s+|/\*.*?\*/|/\*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)
PUNCTUATION = set("(){}:;,")


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: cannot parse '{text[position:position + 40].splitlines()[0]}'")
        token = match.group(0)
        if token == "/*":
            raise CheckError(f"{path}:{line}: comment is not closed")
        if not (token.startswith("/*") or token.isspace() or token.startswith("\\")):
            yield token, line
        line += token.count("\n")
        position = match.end()


def parse_liberty(path):
    with open(path) as handle:
        stream = list(tokens(handle.read(), path))
    stream.append((None, stream[-1][1] if stream else 1))
    index = 0

    def take(expected=None):
        nonlocal index
        token, line = stream[index]
        if token is None:
            raise CheckError(f"{path}:{line}: file ends early")
        if expected is not None and token != expected:
            raise CheckError(f"{path}:{line}: expected '{expected}', found '{token}'")
        index += 1
        return token, line

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statement(parent):
        name, line = take()
        if name in PUNCTUATION:
            raise CheckError(f"{path}:{line}: expected a name, found '{name}'")
        separator, _ = take()
        if separator == ":":
            token, _ = take()
            parent.attributes[name] = value(token)
            take(";")
            return None
        if separator != "(":
            raise CheckError(f"{path}:{line}: expected ':' or '(' after '{name}', found '{separator}'")
        args = []
        while stream[index][0] != ")":
            token, token_line = take()
            if token in PUNCTUATION - {","}:
                raise CheckError(f"{path}:{token_line}: unexpected '{token}' in the arguments of '{name}'")
            if token != ",":
                args.append(value(token))
        take(")")
        closing, closing_line = take()
        if closing == ";":
            parent.complex.setdefault(name, []).append(args)
            return None
        if closing != "{":
            raise CheckError(f"{path}:{closing_line}: expected ';' or '{{' after '{name}(...)', found '{closing}'")
        group = Group(name, args, line)
        while stream[index][0] != "}":
            statement(group)
        take("}")
        parent.groups.append(group)
        return group

    top = Group("file", [], 1)
    while stream[index][0] is not None:
        statement(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: holds {len(libraries)} libraries, not one")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(item) for item in text.replace("\\", "").split(",") if item.strip()]
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a list of numbers")


class Table:
    def __init__(self, group, templates, path):
        where = f"{path}:{group.line}"
        template = group.args[0] if group.args else ""
        self.variables = []
        indexes = []
        if template != "scalar":
            if template not in templates:
                raise CheckError(f"{where}: table template '{template}' is not defined")
            found = templates[template]
            for number in (1, 2, 3):
                variable = found.attributes.get(f"variable_{number}")
                if variable is None:
                    break
                own = group.complex.get(f"index_{number}") or found.complex.get(f"index_{number}")
                if not own:
                    raise CheckError(f"{where}: no index_{number} for {variable}")
                self.variables.append(variable)
                indexes.append(numbers(own[0][0], where))
        rows = [numbers(row, where) for row in (group.complex.get("values") or [[]])[0]]
        if not rows:
            raise CheckError(f"{where}: table has no values")
        if len(indexes) == 0:
            shape_ok = len(rows) == 1 and len(rows[0]) == 1
        elif len(indexes) == 1:
            shape_ok = len(rows) == 1 and len(rows[0]) == len(indexes[0])
        elif len(indexes) == 2:
            shape_ok = len(rows) == len(indexes[0]) and all(len(row) == len(indexes[1]) for row in rows)
        else:
            raise CheckError(f"{where}: tables of {len(indexes)} variables are not read")
        if not shape_ok:
            raise CheckError(f"{where}: values do not fit the index sizes {[len(index) for index in indexes]}")
        self.indexes = indexes
        self.rows = rows
        self.where = where

    def lookup(self, point):
        for variable in self.variables:
            if variable not in point:
                raise CheckError(f"{self.where}: table variable '{variable}' is not known to the check")
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], self.rows[0], point[self.variables[0]])
        column = [interpolate(self.indexes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indexes[0], column, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and x > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# Gather the arcs of every pin
def liberty_arcs(library, path):
    templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: holds {len(cells)} cells, not one")
    pins = {}
    pending = list(cells[0].groups)
    while pending:
        group = pending.pop()
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            pending.extend(group.groups)
    arcs = {}
    for name, pin in pins.items():
        capacitance = float(pin.attributes.get("capacitance", 0.0))
        for timing in pin.children("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if timing_type in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
                kind = timing_type.split("_")[0]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif timing_type in ("rising_edge", "falling_edge"):
                kind = "early" if "sdf_cond" in timing.attributes else "late"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                arcs[(name, timing_type, clock, "")] = ("other", timing.line, capacitance, timing_type)
                continue
            for edge, table_name in tables.items():
                found = timing.children(table_name)
                if len(found) == 1:
                    arcs[(name, kind, clock, edge)] = (Table(found[0], templates, path), timing.line, capacitance,
                                                       timing_type)
    return pins, arcs


def read_figures(path):
    figures = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "port\tkind\tclock\tedge\tvalue":
            raise CheckError(f"{path}:1: unexpected header '{header}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[1] not in TIMING_TYPES or fields[3] not in ("rise", "fall"):
                raise CheckError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            try:
                figures[tuple(fields[:4])] = float(fields[4])
            except ValueError:
                raise CheckError(f"{path}:{number}: '{fields[4]}' is not a number")
    if not figures:
        raise CheckError(f"{path}: holds no figures")
    return figures


# Read the waivers of one model
# Each line gives the model's file name, the port, kind, clock and edge of the figure, the
# model's and the run's figure in ps, and the reason. A waiver holds only for those figures.
def read_waivers(path, model_name):
    waivers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise CheckError(f"{path}:{number}: a waiver needs 8 fields, this line has {len(fields)}")
            name, port, kind, clock, edge, model, run_value, reason = fields
            try:
                figures = (float(model), float(run_value))
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read the figures '{model}' and '{run_value}'")
            if not reason.strip():
                raise CheckError(f"{path}:{number}: a waiver needs its reason")
            if name == model_name:
                waivers[(port, kind, clock, edge)] = (*figures, reason)
    print(f"waivers: {len(waivers)} for {model_name} in {path}")
    return waivers


# Read the loads, budgets and global derates of the view constraints
def read_constraints(path):
    loads = {}
    budgeted = set()
    derates = {}
    falls = {}
    periods = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "create_clock":
            match = re.match(r"create_clock\s+-name\s+(\S+)\s+-period\s+([-+\d.eE]+)"
                             r"(?:\s+-waveform\s+\{([-+\d.eE]+)\s+([-+\d.eE]+)\})?\s+\[get_ports", line)
            if not match:
                raise CheckError(f"{path}:{number}: cannot parse '{line}'")
            period = float(match.group(2))
            falls[match.group(1)] = float(match.group(4)) if match.group(4) else period / 2
            periods[match.group(1)] = period
        elif words[0] == "set_load":
            match = re.match(r"set_load\s+(?:-pin_load\s+)?([-+\d.eE]+)\s+\[get_ports \{([^}]+)\}\]\s*$", line)
            if not match:
                raise CheckError(f"{path}:{number}: cannot parse '{line}'")
            for port in match.group(2).split():
                loads[port] = float(match.group(1))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            match = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line)
            if not match:
                raise CheckError(f"{path}:{number}: cannot parse '{line}'")
            budgeted.update(match.group(1).split())
        elif words[0] == "set_timing_derate" and "[" not in line:
            sides = [word[1:] for word in words if word in ("-early", "-late")]
            types = [word[1:] for word in words if word in ("-cell_delay", "-net_delay", "-cell_check")]
            factor = words[-1]
            if len(sides) != 1:
                raise CheckError(f"{path}:{number}: cannot parse '{line}'")
            for delay_type in types or ["cell_delay", "net_delay"]:
                derates[(sides[0], delay_type)] = float(factor)
    return loads, budgeted, derates, falls, periods


def delay_derates(derates, path):
    factors = {}
    for side in ("late", "early"):
        cell = derates.get((side, "cell_delay"), 1.0)
        net = derates.get((side, "net_delay"), 1.0)
        if abs(cell - net) > 1e-9:
            raise CheckError(f"{path}: {side} cell and net derates differ ({cell}, {net}), so delays can't be scaled")
        factors[side] = cell
    return factors


def interface_of(port):
    for name, pattern, _ in INTERFACES:
        if pattern.match(port):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare a block Liberty with port timing of its netlist")
    parser.add_argument("liberty")
    parser.add_argument("figures", help="port timing figures written by handoff/port_timing.tcl")
    parser.add_argument("sdc", help="the view constraints of the same mode")
    parser.add_argument("--waivers", help="mismatches of the model writer that are known, each with its reason")
    args = parser.parse_args()

    try:
        library = parse_liberty(args.liberty)
        pins, arcs = liberty_arcs(library, args.liberty)
        print(f"liberty: {args.liberty}, {len(pins)} pins, {len(arcs)} arcs")
        figures = read_figures(args.figures)
        print(f"timing run: {args.figures}, {len(figures)} figures")
        loads, budgeted, derates, falls, periods = read_constraints(args.sdc)
        factors = delay_derates(derates, args.sdc)
        waivers = read_waivers(args.waivers, os.path.basename(args.liberty)) if args.waivers else {}
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        print("liberty check: FAIL")
        return 1

    # The model tool leaves the on-chip derate off its delay arcs and keeps it in its checks.
    # The top derates the model's delays as it does any cell's, so the check does the same.
    print(f"delay derates: late {factors['late']}, early {factors['early']}")
    print(f"tolerance: {ABSOLUTE_TOLERANCE} ps or {100 * RELATIVE_TOLERANCE}%, whichever is larger")

    failures = []
    compared = []
    for port in sorted(budgeted):
        if interface_of(port) and port not in pins:
            failures.append(f"MISSING port {port}: budgeted in the constraints, not in the Liberty")

    for key, run_value in sorted(figures.items()):
        port, kind, clock, edge = key
        if interface_of(port) is None:
            continue
        if port not in pins:
            failures.append(f"MISSING port {port}: timed in the run, not in the Liberty")
            continue
        if key not in arcs:
            failures.append(f"MISSING arc {port} {kind} {edge} to {clock}: {run_value:.2f} ps in the run, "
                            f"no {TIMING_TYPES[kind]} table in the Liberty")
            continue
        table, line, capacitance, timing_type = arcs[key]
        offset = 0.0
        try:
            if kind in ("setup", "hold"):
                model = table.lookup({"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
                # A check on the clock's fall counts from that fall, and the run from the
                # rise one period after the launch, so the two differ by the clock's low time.
                if timing_type in ("setup_falling", "hold_falling"):
                    if clock not in falls:
                        raise CheckError(f"{args.sdc}: no create_clock for {clock}, whose fall starts line {line}")
                    offset = periods[clock] - falls[clock]
                    model += offset if kind == "setup" else -offset
            else:
                load = loads.get(port, 0.0) + capacitance
                model = factors[kind] * table.lookup({"input_net_transition": 0.0,
                                                      "total_output_net_capacitance": load})
                # A falling_edge arc counts from the clock's fall, and the run from its rise.
                if timing_type == "falling_edge":
                    if clock not in falls:
                        raise CheckError(f"{args.sdc}: no create_clock for {clock}, whose fall starts line {line}")
                    model += falls[clock]
        except CheckError as error:
            failures.append(f"FAIL {error}")
            continue
        difference = model - run_value
        allowed = max(ABSOLUTE_TOLERANCE, RELATIVE_TOLERANCE * abs(abs(run_value) - offset))
        compared.append((port, kind, clock, edge, model, run_value, difference))
        if abs(difference) > allowed:
            mismatch = (f"{port} {kind} {edge} to {clock}: Liberty {model:.2f} ps (line {line}), "
                        f"run {run_value:.2f} ps, off by {difference:+.2f} ps, {allowed:.2f} allowed")
            waiver = waivers.pop(key, None)
            if waiver and abs(waiver[0] - model) < 0.005 and abs(waiver[1] - run_value) < 0.005:
                print(f"WAIVED {mismatch}: {waiver[2]}")
            else:
                failures.append(f"MISMATCH {mismatch}")
                if waiver:
                    failures.append(f"STALE waiver {port} {kind} {edge} to {clock}: it gives Liberty "
                                    f"{waiver[0]:.2f} ps and run {waiver[1]:.2f} ps")

    for key, (table, line, _, _) in sorted(arcs.items(), key=lambda item: item[0]):
        port, kind, clock, edge = key
        if interface_of(port) is None or key in figures:
            continue
        if table == "other":
            failures.append(f"UNEXPECTED arc {port} {kind} to {clock} (line {line}): not checked")
        else:
            failures.append(f"EXTRA arc {port} {kind} {edge} to {clock} (line {line}): the run finds no such path")

    print(f"{'interface':<14} {'kind':<6} {'figures':>7}  {'worst port':<22} {'edge':<5} {'Liberty':>9} {'run':>9} {'diff':>6}")
    for name, _, kinds in INTERFACES:
        for kind in ("setup", "hold", "late", "early"):
            if kind not in kinds:
                continue
            rows = [row for row in compared if row[1] == kind and interface_of(row[0]) == name]
            if not rows:
                failures.append(f"MISSING {name} has no {kind} figure to compare")
                continue
            port, _, _, edge, model, run_value, difference = max(rows, key=lambda row: abs(row[6]))
            print(f"{name:<14} {kind:<6} {len(rows):>7}  {port:<22} {edge:<5} {model:>9.2f} {run_value:>9.2f} "
                  f"{difference:>+6.2f}")

    for (port, kind, clock, edge), waiver in sorted(waivers.items()):
        failures.append(f"STALE waiver {port} {kind} {edge} to {clock}: no such mismatch in this model")

    for failure in failures:
        print(failure)
    if failures:
        print(f"liberty check: FAIL, {len(failures)} faults in {len(compared)} compared figures")
        return 1
    print(f"liberty check: PASS, {len(compared)} figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
