#!/usr/bin/env python3
# Band macro moved off its pin access place

import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF with one band macro moved east.")
    parser.add_argument("source", help="DEF of the floorplan")
    parser.add_argument("target", help="DEF to write")
    parser.add_argument("--master", default="fakeregfile_128x64")
    parser.add_argument("--instance", help="instance to move, the first of the master by default")
    parser.add_argument("--shift", type=float, default=0.048, help="move east in um, one M5 track by default")
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.read().split("\n")

    units = next((re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line) for line in lines
                  if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        sys.exit(f"{args.source}: no UNITS DISTANCE MICRONS line")
    shift = round(args.shift * int(units.group(1)))

    # Move the first matching component
    moved = None
    for index, line in enumerate(lines):
        match = COMPONENT.match(line)
        if not match or match.group(3) != args.master:
            continue
        if args.instance and match.group(2) != args.instance:
            continue
        x = int(match.group(4)) + shift
        lines[index] = f"{match.group(1)}{x} {match.group(5)}{match.group(6)}"
        moved = match.group(2)
        break
    if moved is None:
        sys.exit(f"{args.source}: no {args.master} {args.instance or ''} to move")

    with open(args.target, "w") as target:
        target.write("\n".join(lines))
    print(f"moved {moved} east by {args.shift:.3f} um ({shift} DEF units), wrote {args.target}")


if __name__ == "__main__":
    main()
