#!/usr/bin/env python3
# Global-route overflow per channel

import argparse
import os
import pathlib
import re
import sys
from collections import Counter

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import floorplan_note as note  # noqa: E402

ENTRY = re.compile(r"^violation type: (.+)$")
BOX = re.compile(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def say(text):
    print(f"overflow: {text}", flush=True)


# Read the congestion report's entries, each a kind and a box
def read_report(path):
    entries = []
    kind = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = ENTRY.match(line)
        if match:
            if kind is not None:
                raise note.NoteError(f"{path}:{number}: entry without a bbox")
            kind = match.group(1)
            continue
        match = BOX.match(line)
        if match:
            if kind is None:
                raise note.NoteError(f"{path}:{number}: bbox without an entry")
            entries.append((kind, tuple(float(value) for value in match.groups()[:4])))
            kind = None
            continue
        if re.match(r"^\s*(srcs|comment):", line):
            continue
        raise note.NoteError(f"{path}:{number}: can't read '{line.strip()}'")
    if kind is not None:
        raise note.NoteError(f"{path}: last entry without a bbox")
    return entries


# Name the region of the floorplan that a box's centre lies in
# A gcell within 1 um of a macro's pin edge is counted at that edge, inside the macro or not.
def region_of(box, plan, regions):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    for macro in plan["macros"]:
        if macro["x"] - 1 <= x <= macro["x2"] + 1 and macro["y"] <= y <= macro["y2"] \
                and macro["side"] in ("west", "east") and abs(x - macro["edge"]) <= 1:
            return f"at the pin edge of {macro['short']}"
    for macro in plan["macros"]:
        if macro["x"] <= x <= macro["x2"] and macro["y"] <= y <= macro["y2"]:
            return f"over {macro['short']}"
    for region in regions:
        x1, y1, x2, y2 = region["box"]
        if x1 <= x <= x2 and y1 <= y <= y2:
            return region["name"]
    return "outside the core's regions"


# Draw the die, the macros and the gcells over capacity of each report as an SVG
def write_picture(path, plan, layout, reports):
    x1, y1, x2, y2 = plan["die"]
    scale = 4.0
    height = (y2 - y1) * scale
    colours = ["#d62728", "#ff7f0e", "#1f77b4"]

    def box(left, bottom, right, top, fill, stroke="none"):
        return (f'<rect x="{(left - x1) * scale:.1f}" y="{height - (top - y1) * scale:.1f}" '
                f'width="{(right - left) * scale:.1f}" height="{(top - bottom) * scale:.1f}" '
                f'fill="{fill}" stroke="{stroke}"/>')

    shapes = [box(x1, y1, x2, y2, "white", "black")]
    shapes += [box(macro["x"], macro["y"], macro["x2"], macro["y2"], "#cccccc", "#555555") for macro in plan["macros"]]
    legend = []
    for index, (report, entries) in enumerate(reports):
        colour = colours[index % len(colours)]
        shapes += [box(*entry_box, colour) for _, entry_box in entries]
        legend.append(f'<text x="4" y="{14 * (index + 1)}" font-size="11" fill="{colour}">'
                      f'{report.name}: {len(entries)} gcells</text>')
    width = (x2 - x1) * scale
    path.write_text(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n'
                    + "\n".join(shapes + legend) + "\n</svg>\n")


def main():
    parser = argparse.ArgumentParser(description="Count global-route overflow by channel")
    parser.add_argument("--def", dest="layout", required=True, type=pathlib.Path)
    parser.add_argument("reports", nargs="+", type=pathlib.Path)
    parser.add_argument("--svg", type=pathlib.Path, help="picture of the gcells over capacity")
    parser.add_argument("--lef-dir", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef")
    arguments = parser.parse_args()

    try:
        masters, sites = note.read_views(arguments.lef_dir)
        say(f"reading {arguments.layout}")
        layout = note.read_def(arguments.layout)
        layout["sites"] = sites
        plan = note.floorplan(layout, masters)
        regions = note.regions(plan)
        drawn = []
        for report in arguments.reports:
            entries = read_report(report)
            drawn.append((report, entries))
            counts = Counter((region_of(box, plan, regions), kind) for kind, box in entries)
            say(f"{report}: {len(entries)} gcells over capacity")
            for (region, kind), count in sorted(counts.items()):
                print(f"  {count:4d}  {kind:22s}  {region}")
            if sum(counts.values()) != len(entries):
                raise note.NoteError(f"{report}: {sum(counts.values())} counted of {len(entries)}")
        if arguments.svg:
            write_picture(arguments.svg, plan, layout, drawn)
            say(f"wrote {arguments.svg}")
    except (note.NoteError, OSError) as error:
        say(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
