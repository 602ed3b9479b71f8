#!/usr/bin/env python3
# Router markers per macro pin edge

import argparse
import os
import re
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Pin edge of each master by orientation
# The memories have their pins on the west edge and the sensor on its north edge when
# placed R0.
ORIENTS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
PIN_EDGES = {
    "fakeregfile_128x64": {"R0": "west", "MX": "west", "MY": "east", "R180": "east"},
    "fakeram_256x128": {"R0": "west", "MX": "west", "MY": "east", "R180": "east"},
    "thermal_sensor": {"R0": "north", "MY": "north", "MX": "south", "R180": "south"},
}

NUMBER = r"(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)"
TYPE_LINE = re.compile(r"^violation type:\s*(.*)$")
SOURCES_LINE = re.compile(r"^srcs:")
COMMENT_LINE = re.compile(r"^comment:")
BBOX_LINE = re.compile(rf"^bbox = \( {NUMBER}, {NUMBER} \) - \( {NUMBER}, {NUMBER} \) on Layer (\S+)$")


def fail(message):
    print(f"markers per edge: FAIL, {message}")
    sys.exit(1)


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    return [os.path.join(platform, "lef", "fakeregfile_128x64.lef"),
            os.path.join(platform, "lef", "fakeram_256x128.lef"),
            os.path.join(PROJECT, "views", "thermal_sensor.lef")]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(rf"\bSIZE {NUMBER} BY {NUMBER} ;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_macros(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path} has no UNITS or COMPONENTS section")
    scale = float(units.group(1))

    macros = []
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match or match.group(2) not in PIN_EDGES:
            continue
        name, master, x, y, def_orient = match.groups()
        orient = ORIENTS.get(def_orient, def_orient)
        if master not in sizes:
            fail(f"no LEF size for {master}")
        if orient not in PIN_EDGES[master]:
            fail(f"{name} is placed {orient}, which has no pin edge for {master}")
        width, height = sizes[master]
        left, bottom = int(x) / scale, int(y) / scale
        macros.append({
            "name": name.replace("\\", ""),
            "master": master,
            "orient": orient,
            "side": PIN_EDGES[master][orient],
            "box": (left, bottom, left + width, bottom + height),
        })
    kinds = list(PIN_EDGES)
    macros.sort(key=lambda macro: (kinds.index(macro["master"]), natural(macro["name"])))
    return macros


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def pin_edge(macro):
    """Return the edge's position across it, its span along it and whether it is vertical."""
    left, bottom, right, top = macro["box"]
    return {
        "west": (left, (bottom, top), True),
        "east": (right, (bottom, top), True),
        "south": (bottom, (left, right), False),
        "north": (top, (left, right), False),
    }[macro["side"]]


def read_markers(path):
    markers = []
    blocks = 0
    marker = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            where = f"{path}:{number}"
            type_match = TYPE_LINE.match(line)
            if type_match:
                if marker is not None:
                    fail(f"{where}: a new marker starts before the bbox of the last one")
                blocks += 1
                marker = {"type": type_match.group(1).strip()}
            elif SOURCES_LINE.match(line) or COMMENT_LINE.match(line):
                if marker is None:
                    fail(f"{where}: '{line}' outside a marker")
            else:
                bbox = BBOX_LINE.match(line)
                if not bbox or marker is None:
                    fail(f"{where}: can't read '{line}'")
                x1, y1, x2, y2 = (float(value) for value in bbox.groups()[:4])
                marker.update(box=(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), layer=bbox.group(5))
                markers.append(marker)
                marker = None
    if marker is not None:
        fail(f"{path}: the last marker has no bbox")
    return markers, blocks


def distance_to_edge(box, macro, margin):
    """Return how far a marker lies across a pin edge, or None when it is not near it."""
    position, (start, end), vertical = pin_edge(macro)
    low_across, low_along, high_across, high_along = box if vertical else (box[1], box[0], box[3], box[2])
    if high_along < start or low_along > end:
        return None
    gap = max(low_across - position, position - high_across, 0.0)
    return gap if gap <= margin else None


def format_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    return lines, widths


def write_rst(path, header, rows):
    rows = [[f"``{row[0]}``" if row[1] else row[0]] + row[1:] for row in rows]
    lines, widths = format_table(header, rows)
    rule = "  ".join("=" * width for width in widths)
    with open(path, "w") as handle:
        handle.write("\n".join([rule, lines[0], rule] + lines[1:] + [rule]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Count the router's markers at each macro pin edge.")
    parser.add_argument("report", help="the router's DRC report")
    parser.add_argument("def_file", metavar="def", help="DEF of the routed layout")
    parser.add_argument("--lef", action="append", help="LEF with the macro sizes, the platform's and the sensor's by default")
    parser.add_argument("--margin", type=float, default=1.0, help="distance from a pin edge in um")
    parser.add_argument("--rst", help="also write the table as an RST table to this file")
    args = parser.parse_args()

    for path in [args.report, args.def_file]:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    sizes = read_sizes(args.lef or default_lefs())
    macros = read_macros(args.def_file, sizes)
    if not macros:
        fail(f"{args.def_file} places none of {', '.join(PIN_EDGES)}")
    print(f"read {len(macros)} macro pin edges from {args.def_file}")

    markers, blocks = read_markers(args.report)
    print(f"read {len(markers)} markers from {args.report}")

    # Give each marker to the nearest pin edge within the margin
    counts = [{} for _ in macros]
    unplaced = {}
    shared = 0
    for marker in markers:
        near = [(distance, index) for index, macro in enumerate(macros)
                if (distance := distance_to_edge(marker["box"], macro, args.margin)) is not None]
        if len(near) > 1:
            shared += 1
        tally = counts[min(near)[1]] if near else unplaced
        tally[marker["layer"]] = tally.get(marker["layer"], 0) + 1
    if shared:
        print(f"{shared} markers lie near more than one pin edge and are counted at the nearest")

    # Build the table
    layers = sorted({marker["layer"] for marker in markers}, key=natural)
    header = ["macro", "master", "orient", "pin edge", "at (um)", "along (um)", "markers"] + layers
    rows = []
    for macro, tally in zip(macros, counts):
        position, (start, end), _ = pin_edge(macro)
        rows.append([macro["name"], macro["master"], macro["orient"], macro["side"], f"{position:.3f}",
                     f"{start:.3f} to {end:.3f}", sum(tally.values())] + [tally.get(layer, 0) for layer in layers])
    rows.append(["near no pin edge", "", "", "", "", "", sum(unplaced.values())] + [unplaced.get(layer, 0) for layer in layers])
    total = sum(row[6] for row in rows)
    rows.append(["total", "", "", "", "", "", total] + [sum(row[7 + column] for row in rows) for column in range(len(layers))])

    lines, _ = format_table(header, rows)
    print("\n".join(lines))
    if args.rst:
        write_rst(args.rst, header, rows)
        print(f"wrote {args.rst}")

    # Compare the total with the report
    if total != blocks or total != len(markers):
        fail(f"the table counts {total} markers, the report holds {blocks}")
    near_edges = total - sum(unplaced.values())
    print(f"markers per edge: PASS, {total} markers in the report, {near_edges} near a pin edge, "
          f"{sum(unplaced.values())} near none")


if __name__ == "__main__":
    main()
