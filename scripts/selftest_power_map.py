#!/usr/bin/env python3
# Power map of the self-test's steps

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Write each step's macro power as lines for the IR check")
    parser.add_argument("schedule")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-ghz", type=float, help="core clock of the layout, if not the schedule's")
    arguments = parser.parse_args()

    with open(arguments.schedule) as handle:
        schedule = json.load(handle)
    steps = [("workload", schedule["workload_mw"])]
    steps += [(f"step_{entry['step']}", entry["macro_mw"]) for entry in schedule["steps"]]

    # Scale every macro's power with the clock
    # An access takes the same energy at any clock, so each figure follows the accesses per
    # second. The schedule's cycles are the same at every clock.
    scale = 1.0
    if arguments.clock_ghz is not None:
        if arguments.clock_ghz <= 0 or not schedule.get("clock_ns"):
            print(f"selftest power map: FAIL, can't scale from a clock of {schedule.get('clock_ns')} ns to {arguments.clock_ghz} GHz")
            return 1
        scale = arguments.clock_ghz * schedule["clock_ns"]
        print(f"selftest power map: power scaled by {scale:.3f}, from {1 / schedule['clock_ns']:.3f} GHz to {arguments.clock_ghz:.3f} GHz")
        steps = [(name, {instance: milliwatts * scale for instance, milliwatts in power.items()}) for name, power in steps]
    lines = 0
    with open(arguments.out, "w") as out:
        for name, power in steps:
            if not power:
                print(f"selftest power map: FAIL, {name} names no macro")
                return 1
            for instance, milliwatts in sorted(power.items()):
                out.write(f"{name}\t{instance}\t{round(milliwatts, 4)}\n")
                lines += 1
    print(f"selftest power map: {len(steps)} power maps, {lines} macro entries, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
