#!/usr/bin/env python3
# Floorplan note of the speed grade

import argparse
import hashlib
import os
import sys

# Views that the SoC floorplan reads, and that a drop-in must keep
FLOORPLAN_VIEWS = ("sfc.lef", "thermal_sensor.lef")


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare the grade's views with the released block's")
    parser.add_argument("grade", help="the grade's views folder")
    parser.add_argument("released", help="the released block's views folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--grade-name", default="the 1.2 GHz grade")
    parser.add_argument("--released-name", default="release 1.1")
    args = parser.parse_args()

    names = sorted(name for name in os.listdir(args.grade)
                   if os.path.isfile(os.path.join(args.grade, name)) and name not in ("MANIFEST", "views.stamp")
                   and name != os.path.basename(args.out))
    if not names:
        print(f"view note: FAIL, {args.grade} holds no views")
        return 1
    rows = []
    kept_out = []
    for name in names:
        other = os.path.join(args.released, name)
        if not os.path.exists(other):
            rows.append((name, "only in the grade"))
            continue
        same = digest(os.path.join(args.grade, name)) == digest(other)
        rows.append((name, "same" if same else "differs"))
        if name in FLOORPLAN_VIEWS and not same:
            kept_out.append(name)
    print(f"view note: {len(rows)} views, {sum(1 for row in rows if row[1] == 'same')} the same as {args.released_name}")

    width = max(len(name) for name, _ in rows) + 4
    rule = "=" * width + "  " + "=" * 20
    with open(args.out, "w") as out:
        out.write(f"Views of {args.grade_name} against {args.released_name}\n")
        out.write("=" * len(f"Views of {args.grade_name} against {args.released_name}") + "\n\n")
        out.write(f"Written by handoff/view_note.py from the sha256 of each file in both views\n"
                  f"folders. The LEF, and with it the outline, pins and supply pins, must be the same\n"
                  f"for the SoC floorplan to take either block. Timing views, netlists, parasitics and\n"
                  f"the GDS differ, since the grade is laid out anew.\n\n")
        out.write(rule + "\n")
        out.write(f"{'view':<{width}}  against {args.released_name}\n")
        out.write(rule + "\n")
        for name, state in rows:
            out.write(f"{'``' + name + '``':<{width}}  {state}\n")
        out.write(rule + "\n")
    if kept_out:
        print(f"view note: FAIL, {', '.join(kept_out)} differ from {args.released_name}")
        return 1
    print(f"view note: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
