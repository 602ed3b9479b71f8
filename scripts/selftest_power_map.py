#!/usr/bin/env python3
# Power map of the self-test's steps

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Write each step's macro power as lines for the IR check")
    parser.add_argument("schedule")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.schedule) as handle:
        schedule = json.load(handle)
    steps = [("workload", schedule["workload_mw"])]
    steps += [(f"step_{entry['step']}", entry["macro_mw"]) for entry in schedule["steps"]]
    lines = 0
    with open(arguments.out, "w") as out:
        for name, power in steps:
            if not power:
                print(f"selftest power map: FAIL, {name} names no macro")
                return 1
            for instance, milliwatts in sorted(power.items()):
                out.write(f"{name}\t{instance}\t{milliwatts}\n")
                lines += 1
    print(f"selftest power map: {len(steps)} power maps, {lines} macro entries, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
