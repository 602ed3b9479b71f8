#!/usr/bin/env python3
# Block Liberty against a released one

import argparse
import itertools
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_liberty import CheckError, Table, parse_liberty  # noqa: E402

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
EDGE_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
UNITS = ("time_unit", "capacitive_load_unit")


def pin_groups(cell):
    pins = {}
    pending = list(cell.groups)
    while pending:
        group = pending.pop()
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            pending.extend(group.groups)
    return pins


# Read the tables of every timing group, keyed by pin, related pin, type, side and table
# The model writes its early arcs in the groups that carry an sdf_cond.
def read_arcs(path):
    library = parse_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: holds {len(cells)} cells, not one")
    templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
    units = {name: str(library.attributes.get(name, library.complex.get(name))) for name in UNITS}
    arcs = {}
    groups = 0
    for name, pin in pin_groups(cells[0]).items():
        for timing in pin.children("timing"):
            groups += 1
            timing_type = timing.attributes.get("timing_type", "combinational")
            if "sdf_cond" in timing.attributes:
                side = "early"
            elif timing_type in EDGE_TYPES:
                side = "late"
            else:
                side = ""
            related = timing.attributes.get("related_pin", "-")
            for table_name in TABLES:
                for table in timing.children(table_name):
                    key = (name, related, timing_type, side, table_name)
                    if key in arcs:
                        raise CheckError(f"{path}:{table.line}: a second {' '.join(filter(None, key))}")
                    arcs[key] = Table(table, templates, path)
    if not arcs:
        raise CheckError(f"{path}: holds no timing tables")
    return cells[0].args[0], units, groups, arcs


def grid(table):
    return [dict(zip(table.variables, point)) for point in itertools.product(*table.indexes)] or [{}]


def middle(table):
    return {variable: index[len(index) // 2] for variable, index in zip(table.variables, table.indexes)}


# Both tables at the points of the released one, so that a change of index is no change
def compare(released, new):
    if released.variables != new.variables:
        raise CheckError(f"the table variables changed from {released.variables} to {new.variables}")
    points = grid(released)
    old_values = [released.lookup(point) for point in points]
    new_values = [new.lookup(point) for point in points]
    changes = [after - before for before, after in zip(old_values, new_values)]
    worst = max(range(len(changes)), key=lambda number: abs(changes[number]))
    at = middle(released)
    return {
        "old_mid": released.lookup(at), "new_mid": new.lookup(at),
        "old_max": max(old_values), "new_max": max(new_values),
        "change": changes[worst], "point": points[worst],
    }


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def arc_name(key):
    return " ".join(part for part in key if part)


def point_text(point):
    return ", ".join(f"{variable} {value:g}" for variable, value in point.items()) or "scalar"


def compare_pair(label, released_path, new_path, tolerance, names, new_ports, say):
    released_name, new_name = names
    try:
        old_cell, old_units, old_groups, old_arcs = read_arcs(released_path)
        new_cell, new_units, new_groups, new_arcs = read_arcs(new_path)
    except (CheckError, OSError) as error:
        say(f"FAIL {label}: {error}")
        return None
    if old_cell != new_cell or old_units != new_units:
        say(f"FAIL {label}: cell {new_cell} in {new_units} against {old_cell} in {old_units}")
        return None

    failures = 0
    moved = 0
    compared = 0
    added = 0
    extremes = {"increase": (0.0, None), "decrease": (0.0, None)}
    for key in sorted(old_arcs.keys() | new_arcs.keys()):
        if key not in new_arcs:
            say(f"MISSING {label} {arc_name(key)}: in {released_name}, not in {new_name}")
            failures += 1
            continue
        if key not in old_arcs:
            if key[0] in new_ports:
                say(f"NEW {label} {arc_name(key)}: in {new_name}, not in {released_name}")
                added += 1
            else:
                say(f"MISSING {label} {arc_name(key)}: in {new_name}, not in {released_name}")
                failures += 1
            continue
        try:
            figures = compare(old_arcs[key], new_arcs[key])
        except CheckError as error:
            say(f"FAIL {label} {arc_name(key)}: {error}")
            failures += 1
            continue
        compared += 1
        if figures["change"] > extremes["increase"][0]:
            extremes["increase"] = (figures["change"], key)
        if figures["change"] < extremes["decrease"][0]:
            extremes["decrease"] = (figures["change"], key)
        if abs(figures["change"]) > tolerance:
            moved += 1
            say(f"MOVED {label} {arc_name(key)}: "
                f"{released_name} {figures['old_mid']:.2f} mid, {figures['old_max']:.2f} max; "
                f"{new_name} {figures['new_mid']:.2f} mid, {figures['new_max']:.2f} max; "
                f"{figures['change']:+.2f} ps at {point_text(figures['point'])}")
    say(f"{label}: {old_groups} timing groups in {released_name}, {new_groups} in {new_name}, "
        f"{compared} tables compared, {moved} moved by more than {tolerance:g} ps, {added} new, {failures} faults")
    for direction, (change, key) in extremes.items():
        if key is not None:
            say(f"{label}: largest {direction} {change:+.2f} ps, {arc_name(key)}")
    return compared, moved, failures, added


def main():
    parser = argparse.ArgumentParser(description="Compare the port timing of block Liberty files with a release's")
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "RELEASED", "NEW"))
    parser.add_argument("--tolerance", type=float, required=True, help="largest change in ps that is not listed")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--released-name", default="released")
    parser.add_argument("--name", default="new")
    parser.add_argument("--new-port", action="append", default=[], metavar="PORT",
                        help="a port whose arcs may be new in the new release; they are listed, not failed")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    names = (args.released_name, args.name)
    say(f"liberty compare: {args.name} against {args.released_name}, {count(len(args.pair), 'Liberty file')}, "
        f"tolerance {args.tolerance:g} ps on every table point")
    say(f"figures in ps, both tables read at the index points of {args.released_name}: the middle point, "
        f"the largest value and the largest change")
    totals = [0, 0, 0, 0]
    unread = 0
    for label, released_path, new_path in args.pair:
        result = compare_pair(label, released_path, new_path, args.tolerance, names, set(args.new_port), say)
        if result is None:
            unread += 1
            continue
        totals = [total + part for total, part in zip(totals, result)]

    compared, moved, failures, added = totals
    if unread or failures:
        say(f"liberty compare: FAIL, {count(unread, 'file')} unread, {count(failures, 'arc')} missing or not "
            f"comparable, {moved} of {compared} tables moved by more than {args.tolerance:g} ps")
        status = 1
    else:
        new_text = f" but {count(added, 'new table')} at {', '.join(args.new_port)}" if added else ""
        say(f"liberty compare: PASS, every arc in both releases{new_text}, {moved} of {compared} tables moved "
            f"by more than {args.tolerance:g} ps and listed")
        status = 0
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
