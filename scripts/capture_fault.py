#!/usr/bin/env python3
# Clock gates enabled by test_mode

import argparse
import os
import re
import sys
import tempfile

GATE = re.compile(r"(^\s*(ICG\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\()(.*?)(\)\s*;)", re.M | re.S)
TEST_ENABLE = re.compile(r"\.SE\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with test_mode on the test enable of every clock gate, in place of scan_en")
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    arguments = parser.parse_args()

    with open(arguments.netlist_in) as handle:
        text = handle.read()
    if not re.search(r"^\s*input\s+test_mode\s*;", text, re.M):
        print(f"capture_fault: FAIL, {arguments.netlist_in} has no input test_mode")
        return 1

    # Reconnect SE of every clock gate
    changed = []
    old_nets = set()

    def rewire(match):
        body = match.group(4)
        enable = TEST_ENABLE.search(body)
        if not enable or enable.group(1) == "test_mode":
            return match.group(0)
        changed.append(match.group(3))
        old_nets.add(enable.group(1))
        body = body[:enable.start()] + ".SE(test_mode)" + body[enable.end():]
        return match.group(1) + body + match.group(5)

    text = GATE.sub(rewire, text)
    if not changed:
        print(f"capture_fault: FAIL, no clock gate in {arguments.netlist_in} has a test enable to change")
        return 1

    # Write through a temporary file, so that the output may be the input
    folder = os.path.dirname(os.path.abspath(arguments.netlist_out))
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False, suffix=".v") as handle:
        handle.write(text)
        temporary = handle.name
    os.chmod(temporary, os.stat(arguments.netlist_in).st_mode & 0o777)
    os.replace(temporary, arguments.netlist_out)
    print(f"capture_fault: {len(changed)} clock gates take test_mode on SE, in place of "
          f"{len(old_nets)} scan enable nets, written to {arguments.netlist_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
