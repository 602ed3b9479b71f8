#!/usr/bin/env python3
# Endpoint slack of two modes

import argparse
import sys
from collections import Counter


def read_slacks(path):
    """Worst slack and startpoint of each endpoint and check, from a sign-off timing facts file."""
    slacks = {}
    with open(path) as facts:
        for line in facts:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                raise ValueError(f"{path}: short slack line: {line.strip()}")
            side, check, slack, endpoint, startpoint = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            slacks[(side, check, endpoint)] = (slack, startpoint)
    if not slacks:
        raise ValueError(f"{path}: no endpoint slack found")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compare the endpoint slacks of a mode with those of its reference mode")
    parser.add_argument("reference", help="timing facts of the reference mode (sta.tsv)")
    parser.add_argument("mode", help="timing facts of the mode under comparison (sta.tsv)")
    parser.add_argument("--reset-start", action="append", default=[],
                        help="startpoint prefix of the reset network, which the mode holds constant")
    parser.add_argument("--examples", type=int, default=3)
    parser.add_argument("--path-list", help="write the endpoints that are better in the mode, but not by the reset's own paths, "
                        "with their reference startpoint, for a check of their paths in the mode")
    arguments = parser.parse_args()

    try:
        reference = read_slacks(arguments.reference)
        compared = read_slacks(arguments.mode)
    except (OSError, ValueError) as error:
        print(f"mode_slack_diff: FAIL {error}")
        return 1

    print(f"mode_slack_diff: {len(reference)} endpoint checks in {arguments.reference}, {len(compared)} in {arguments.mode}")

    def from_reset(startpoint):
        return any(startpoint.startswith(prefix) for prefix in arguments.reset_start)

    groups = {"reference only": [], "mode only": [], "worse": [], "start from reset": [], "same start": [],
              "other start": []}
    for key in sorted(set(reference) | set(compared)):
        if key not in compared:
            groups["reference only"].append(key)
        elif key not in reference:
            groups["mode only"].append(key)
        else:
            before, after = reference[key], compared[key]
            if abs(after[0] - before[0]) < 1e-6:
                continue
            if after[0] < before[0]:
                groups["worse"].append(key)
            elif before[1] != after[1] and from_reset(before[1]):
                groups["start from reset"].append(key)
            elif before[1] == after[1]:
                groups["same start"].append(key)
            else:
                groups["other start"].append(key)

    for name, keys in groups.items():
        checks = Counter(check for _, check, _ in keys)
        print(f"mode_slack_diff: {name:17s} {len(keys):5d}  {dict(checks)}")
        for key in keys[:arguments.examples]:
            before = reference.get(key, ("-", "-"))
            after = compared.get(key, ("-", "-"))
            print(f"    {key[1]:9s} {key[2]}: {before[0]} from {before[1]} -> {after[0]} from {after[1]}")

    if arguments.path_list:
        with open(arguments.path_list, "w") as out:
            for key in groups["same start"] + groups["other start"]:
                out.write(f"{key[0]}\t{key[1]}\t{key[2]}\t{reference[key][1]}\n")

    # Only constants may change a slack, and never for the worse
    # Endpoints whose reference path keeps another start still need their path checked in the mode.
    unexplained = len(groups["worse"]) + len(groups["mode only"])
    unexplained += sum(1 for key in groups["reference only"] if not from_reset(reference[key][1]))
    if unexplained:
        print(f"mode_slack_diff: FAIL {unexplained} endpoint checks are worse in the mode, or timed in one mode alone "
              f"without a reset startpoint")
        return 1
    print("mode_slack_diff: PASS no endpoint is worse in the mode, and those timed in the reference alone start at a reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
