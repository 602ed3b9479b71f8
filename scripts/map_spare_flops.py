#!/usr/bin/env python3
"""Copy a netlist with the spare flops that an ECO used renamed to the registers they carry.

With --undo INSTANCE/PIN the copy also puts that pin back on the net that it had before the
ECO, as the record's pin line gives it: a netlist with one ECO connection undone, which an
equivalence check against the new RTL must fail.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("record", help="the ECO's record, whose flop lines give each spare flop's role")
    parser.add_argument("--register", action="append", default=[], metavar="ROLE=NAME",
                        help="the register instance that carries a role")
    parser.add_argument("--undo", action="append", default=[], metavar="INSTANCE/PIN",
                        help="put this pin back on its net from before the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers = dict(item.split("=", 1) for item in args.register)
    roles = {}
    pins = {}
    with open(args.record) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "flop":
                roles[fields[3]] = fields[1]
            elif fields[0] == "pin":
                pins[fields[1]] = (fields[2], fields[3])
    if not roles or set(roles) != set(registers):
        print(f"map spare flops: FAIL, the record gives roles {sorted(roles)}, the command {sorted(registers)}")
        return 1

    with open(args.netlist) as handle:
        text = handle.read()
    for item in args.undo:
        if item not in pins or pins[item][0] == "none":
            print(f"map spare flops: FAIL, the record gives no earlier net for {item}")
            return 1
        instance, pin = item.rsplit("/", 1)
        old, new = pins[item]
        pattern = re.compile(rf"(^\s*\S+\s+\\?{re.escape(instance)}\s*\((?:[^;]*?))"
                             rf"\.{re.escape(pin)}\(\\?{re.escape(new)}\s*\)", re.M | re.S)
        if len(pattern.findall(text)) != 1:
            print(f"map spare flops: FAIL, {instance} with {pin} on {new} is not one instance of {args.netlist}")
            return 1
        text = pattern.sub(lambda match: f"{match.group(1)}.{pin}({old})", text)
        print(f"map spare flops: {item} put back from {new} on {old}")
    for role, spare in sorted(roles.items()):
        pattern = re.compile(rf"^(\s*\S+\s+){re.escape(spare)}(\s*\()", re.M)
        if len(pattern.findall(text)) != 1:
            print(f"map spare flops: FAIL, {spare} is not one instance of {args.netlist}")
            return 1
        name = registers[role]
        text = pattern.sub(lambda match: f"{match.group(1)}\\{name} {match.group(2)}", text)
        print(f"map spare flops: {spare} carries {role}, renamed {name}")
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
