#!/usr/bin/env python3
"""Worst slack at the endpoints that a metal-only ECO changed, from a sign-off run."""

import argparse
import pathlib
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")


def endpoints(record):
    """The register pins whose fan-in the ECO changed, as its record lists them."""
    pins = set()
    for line in record.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "endpoint":
            pins.add(fields[1].replace("\\", ""))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="sign-off output folder")
    parser.add_argument("--record", type=pathlib.Path, required=True, help="the ECO's record")
    args = parser.parse_args()

    wanted = endpoints(args.record)
    print(f"eco paths: {len(wanted)} endpoints from {args.record}")
    if not wanted:
        print("eco paths: FAIL, the record names no endpoint")
        return 1
    failed = 0
    for mode in MODES:
        for corner in CORNERS:
            table = args.run / "timing" / mode / corner / "sta.tsv"
            if not table.is_file():
                print(f"eco paths: FAIL, {table} is missing")
                failed = 1
                continue
            worst = {}
            seen = set()
            for line in table.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] != "slack" or fields[5] not in wanted:
                    continue
                seen.add(fields[5])
                kind = fields[2]
                slack = float(fields[4]) * 1000
                if kind not in worst or slack < worst[kind][0]:
                    worst[kind] = (slack, fields[5], fields[6])
            for kind in ("setup", "hold"):
                if kind not in worst:
                    print(f"eco paths: FAIL, {mode} {corner} has no {kind} slack at the ECO's endpoints")
                    failed = 1
                    continue
                slack, end, start = worst[kind]
                print(f"eco paths: {mode} {corner} {kind} {slack:+.1f} ps at {end} from {start}")
                if slack < 0:
                    failed = 1
            missing = wanted - seen
            if missing:
                print(f"eco paths: FAIL, {mode} {corner} times none of {', '.join(sorted(missing))}")
                failed = 1
    print("eco paths: FAIL" if failed else "eco paths: PASS, every endpoint of the ECO is timed and meets setup and hold")
    return failed


if __name__ == "__main__":
    sys.exit(main())
