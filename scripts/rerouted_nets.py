#!/usr/bin/env python3
"""Nets whose wiring differs between two DEF files of one design."""

import argparse
import re
import sys


def read_nets(path):
    """Map each regular net to the text of its connections and wiring."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not match:
        raise SystemExit(f"rerouted nets: FAIL, {path} has no NETS section")
    nets = {}
    for block in match.group(1).split(";\n"):
        block = block.strip()
        if not block:
            continue
        head = re.match(r"- (\S+)", block)
        if not head:
            raise SystemExit(f"rerouted nets: FAIL, can't read a net of {path}: {block[:60]}")
        nets[head.group(1)] = block
    return nets


def split(block):
    """Return the pins and the wiring of a net's block."""
    wiring_at = block.find("+ ROUTED")
    pins = block if wiring_at < 0 else block[:wiring_at]
    wiring = "" if wiring_at < 0 else block[wiring_at:]
    return set(re.findall(r"\( (\S+ \S+) \)", pins)), " ".join(wiring.split())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("--list", help="write the changed nets here, one a line")
    args = parser.parse_args()

    print(f"rerouted nets: {args.start} against {args.final}")
    start = read_nets(args.start)
    final = read_nets(args.final)
    if not start or not final:
        print("rerouted nets: FAIL, a DEF has no nets")
        return 1

    rows = []
    for name in sorted(set(start) | set(final)):
        if name not in start:
            rows.append((name, "new"))
            continue
        if name not in final:
            rows.append((name, "removed"))
            continue
        old_pins, old_wiring = split(start[name])
        new_pins, new_wiring = split(final[name])
        if old_pins != new_pins:
            rows.append((name, "pins"))
        elif old_wiring != new_wiring:
            rows.append((name, "wiring only"))

    kinds = {}
    for _, kind in rows:
        kinds[kind] = kinds.get(kind, 0) + 1
    if args.list:
        with open(args.list, "w") as handle:
            for name, kind in rows:
                handle.write(f"{name}\t{kind}\n")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"rerouted nets: {len(rows)} of {len(final)} nets differ ({summary or 'none'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
