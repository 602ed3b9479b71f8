#!/usr/bin/env python3
# SDF read-back check

import argparse
import re
import sys
from collections import Counter

ARC = re.compile(r"^ (delay|setup|hold|recovery|removal|width|period|skew|nochange)\s+(\S+)(?: -> (\S+))?(?: (.*))?$")
SUMMARY = re.compile(r"^(cell [a-z ]*arcs|internal net arcs|net arcs|\s*)\s+(\d+)\s+(\d+)\s+(\d+)\s*$")
HEADER = re.compile(r"^(\s*Not\s*|Delay type.*|Check type.*|-+|Annotated Arcs|Unannotated Arcs|\s*)$")
WARNING = re.compile(r"^Warning (\d+): .*? line \d+, (.*)$")


class ReadbackError(Exception):
    pass


def instance_of(pin):
    if "/" not in pin:
        raise ReadbackError(f"pin {pin} has no instance")
    return pin.rsplit("/", 1)[0]


def read_arcs(path):
    """Instances and arc kinds of a listing, with the arcs' conditions."""
    instances = Counter()
    kinds = Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ARC.match(line)
            if match:
                instances[instance_of(match.group(2))] += 1
                kinds[(match.group(1), bool(match.group(4)))] += 1
                continue
            if HEADER.match(line) or SUMMARY.match(line):
                continue
            raise ReadbackError(f"{path} line {number} can't be read: {line!r}")
    return instances, kinds


def read_summary(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            match = SUMMARY.match(line.rstrip("\n"))
            if match and match.group(1).strip():
                rows[match.group(1).strip()] = tuple(int(match.group(index)) for index in (2, 3, 4))
    if not rows:
        raise ReadbackError(f"{path} holds no summary")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Judge an SDF file as OpenSTA read it back")
    parser.add_argument("folder", help="folder of the read-back's arc lists")
    parser.add_argument("--log", required=True, help="log of the read-back session")
    parser.add_argument("--corner", required=True)
    arguments = parser.parse_args()
    name = f"sdf readback {arguments.corner}"

    try:
        with open(arguments.log) as handle:
            log = handle.read()
        if "read back " not in log or "wrote the arc lists" not in log:
            raise ReadbackError(f"the session in {arguments.log} did not finish")
        warnings = Counter()
        missing = []
        for line in log.splitlines():
            match = WARNING.match(line)
            if match:
                warnings[match.group(1)] += 1
                if "instance" in match.group(2) and "not found" in match.group(2):
                    missing.append(match.group(2))

        annotated = Counter()
        unannotated = Counter()
        kinds = Counter()
        for listing in ("delay", "check"):
            found, counted = read_arcs(f"{arguments.folder}/{listing}_annotated.rpt")
            annotated.update(found)
            lost, counted_lost = read_arcs(f"{arguments.folder}/{listing}_unannotated.rpt")
            unannotated.update(lost)
            kinds.update({(kind, cond, "unannotated"): count for (kind, cond), count in counted_lost.items()})
        delays = read_summary(f"{arguments.folder}/delay_summary.rpt")
        checks = read_summary(f"{arguments.folder}/check_summary.rpt")
    except (OSError, ReadbackError) as error:
        print(f"{name}: FAIL, {error}")
        return 1

    # Judge each cell: one with arcs and none of them annotated fails
    cells = set(annotated) | set(unannotated)
    bare = sorted(set(unannotated) - set(annotated))
    cell_arcs = delays.get("cell arcs", (0, 0, 0))
    net_arcs = delays.get("internal net arcs", (0, 0, 0))
    check_total = tuple(sum(row[index] for row in checks.values()) for index in range(3))
    print(f"{name}: {len(cells) - len(bare)} of {len(cells)} cells with arcs annotated")
    print(f"{name}: cell arcs {cell_arcs[1]} of {cell_arcs[0]}, net arcs {net_arcs[1]} of {net_arcs[0]}, "
          f"timing checks {check_total[1]} of {check_total[0]} annotated")
    for (kind, cond, _), count in sorted(kinds.items()):
        print(f"{name}: {count} {kind} arcs {'with' if cond else 'without'} a condition not annotated")
    for code, count in sorted(warnings.items()):
        print(f"{name}: {count} warnings {code} from the reader")
    for line in missing[:5]:
        print(f"{name}: {line}")
    for cell in bare[:5]:
        print(f"{name}: cell {cell} has no annotated arc")
    if bare or missing or not cells:
        print(f"{name}: FAIL, {len(bare)} cells unannotated, {len(missing)} instances not found")
        return 1
    print(f"{name}: PASS, every cell with arcs is annotated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
