#!/usr/bin/env python3
# Altered delay file

import argparse
import re
import sys


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def target_pin(text):
    parts = re.split(r"(?<!\\)\.", text)
    return unescape("/".join([".".join(parts[:-1]), parts[-1]]) if len(parts) > 1 else text)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a delay file with known faults")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop-cell", metavar="INSTANCE", help="remove the CELL entry of INSTANCE")
    parser.add_argument("--drop-interconnect", metavar="PIN", help="remove the wires that end at PIN (instance/pin or port)")
    args = parser.parse_args()

    dropped_cells = 0
    dropped_wires = 0
    with open(args.source) as source, open(args.target, "w") as target:
        pending = []
        for line in source:
            stripped = line.strip()

            # Hold the head of each cell entry until its instance is known
            if stripped == "(CELL" or (pending and stripped.startswith("(CELLTYPE")):
                pending.append(line)
                continue
            if pending and stripped.startswith("(INSTANCE") and \
                    unescape(stripped[len("(INSTANCE"):-1].strip()) == args.drop_cell:
                depth = 1
                for skipped in source:
                    depth += skipped.count("(") - skipped.count(")")
                    if depth == 0:
                        break
                dropped_cells += 1
                pending = []
                continue
            target.writelines(pending)
            pending = []

            # Remove the wires to one pin
            if args.drop_interconnect and stripped.startswith("(INTERCONNECT"):
                if target_pin(stripped.split()[2]) == args.drop_interconnect:
                    dropped_wires += 1
                    continue
            target.write(line)

    if args.drop_cell:
        print(f"alter: removed {dropped_cells} CELL entries of {args.drop_cell}")
    if args.drop_interconnect:
        print(f"alter: removed {dropped_wires} wires to {args.drop_interconnect}")
    if (args.drop_cell and dropped_cells != 1) or (args.drop_interconnect and dropped_wires == 0):
        print("alter: the fault was not planted")
        return 1
    print(f"alter: wrote {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
