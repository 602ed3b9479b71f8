#!/usr/bin/env python3
"""Netlist copy without one output port"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_port.py MODULE PORT NETLIST OUTPUT")
    module, port, source, target = sys.argv[1:]
    text = open(source).read()

    # Find the module's header
    header = re.compile(r"\bmodule\s+\\?%s\s*\(([^;]*)\)\s*;" % re.escape(module), re.S)
    found = header.search(text)
    if not found:
        sys.exit("drop_port: module %s not found in %s" % (module, source))
    names = [name.strip() for name in found.group(1).split(",")]
    if port not in names:
        sys.exit("drop_port: %s is no port of %s" % (port, module))

    # Take the port out of the list
    kept = ", ".join(name for name in names if name != port)
    start, end = found.span(1)
    text = text[:start] + kept + text[end:]

    # Declare it as a wire, so that its drivers stay
    body_start = found.start() + len(found.group(0)) - len(found.group(1)) + len(kept)
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
    body, count = declaration.subn(r"\1wire\2%s;" % port, body)
    if count != 1:
        sys.exit("drop_port: no single output declaration of %s in %s" % (port, module))
    text = text[:body_start] + body + text[body_end:]

    open(target, "w").write(text)
    print("drop_port: %s removed from %s" % (port, module))


if __name__ == "__main__":
    main()
