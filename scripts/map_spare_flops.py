#!/usr/bin/env python3
"""Copy a netlist with the spare flops that an ECO used renamed to the registers they carry."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("record", help="the ECO's record, whose flop lines give each spare flop's role")
    parser.add_argument("--register", action="append", default=[], metavar="ROLE=NAME",
                        help="the register instance that carries a role")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers = dict(item.split("=", 1) for item in args.register)
    roles = {}
    with open(args.record) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "flop":
                roles[fields[3]] = fields[1]
    if not roles or set(roles) != set(registers):
        print(f"map spare flops: FAIL, the record gives roles {sorted(roles)}, the command {sorted(registers)}")
        return 1

    with open(args.netlist) as handle:
        text = handle.read()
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
