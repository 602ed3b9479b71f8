#!/usr/bin/env python3
# Delay file check

import argparse
import gzip
import re
import sys
from collections import Counter

DELAY_TYPES = {"combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge",
               "preset", "clear", "three_state_enable", "three_state_disable"}
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
               "recovery_falling", "removal_rising", "removal_falling"}
CHECK_KEYWORDS = {"SETUP", "HOLD", "SETUPHOLD", "RECOVERY", "REMOVAL", "RECREM"}


class CheckError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.buses = {}
        self.delay_arcs = set()
        self.checked_pins = set()
        self.interface_timing = False

    def bits(self, pin):
        return self.buses.get(pin, [pin])

    def is_tie(self):
        directions = set(self.directions.values())
        return "input" not in directions and "output" in directions


class Library:
    def __init__(self, path):
        self.path = path
        self.attributes = {}
        self.types = {}
        self.cells = {}


# Read cells, pins and arcs from Liberty
# Only the groups and attributes that the check needs are followed, which keeps a
# whole corner to a few seconds.
GROUP = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_library(path):
    library = Library(path)
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    in_comment = False
    with opener(path, "rt") as handle:
        for line in handle:
            if in_comment:
                end = line.find("*/")
                if end < 0:
                    continue
                line = line[end + 2:]
                in_comment = False
            if "/*" in line:
                line = re.sub(r"/\*.*?\*/", "", line)
                start = line.find("/*")
                if start >= 0:
                    line = line[:start]
                    in_comment = True
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            opens = line.count("{")
            if opens:
                match = GROUP.match(line)
                stack.append([match.group(1), match.group(2).strip(), {}] if match else ["?", "", {}])
                stack.extend(["?", "", {}] for _ in range(opens - 1))
            body = line.split("{", 1)[1] if opens else line
            for match in ATTRIBUTE.finditer(body):
                if stack:
                    stack[-1][2][match.group(1)] = match.group(2).strip()
            for _ in range(line.count("}")):
                if not stack:
                    raise CheckError(f"{path}: unbalanced '}}'")
                close_group(library, stack, stack.pop())
    if stack:
        raise CheckError(f"{path}: file ends inside group '{stack[-1][0]}'")
    return library


def close_group(library, stack, group):
    kind, name, attributes = group
    if kind == "library":
        library.attributes = attributes
    elif kind == "type":
        low, high = int(attributes.get("bit_to", 0)), int(attributes.get("bit_from", 0))
        library.types[name] = (high, low)
    elif kind == "cell":
        cell = Cell(name)
        cell.interface_timing = attributes.get("interface_timing") == "true"
        for pin_kind, pin_name, pin_attributes, timings in attributes.get("__pins", []):
            cell.directions[pin_name] = pin_attributes.get("direction", "")
            if pin_kind == "bus":
                bus_type = pin_attributes.get("bus_type", "")
                if bus_type not in library.types:
                    raise CheckError(f"{library.path}: bus {name}/{pin_name} has unknown type '{bus_type}'")
                high, low = library.types[bus_type]
                step = -1 if high >= low else 1
                cell.buses[pin_name] = [f"{pin_name}[{bit}]" for bit in range(high, low + step, step)]
            for timing in timings:
                timing_type = timing.get("timing_type", "combinational")
                for related in timing.get("related_pin", "").split():
                    if timing_type in DELAY_TYPES:
                        cell.delay_arcs.add((related, pin_name))
                    elif timing_type in CHECK_TYPES:
                        cell.checked_pins.add(pin_name)
        library.cells[name] = cell
    elif kind in ("pin", "bus"):
        parent = next((entry for entry in reversed(stack) if entry[0] in ("cell", "bus")), None)
        if parent is not None and not (kind == "pin" and parent[0] == "bus"):
            parent[2].setdefault("__pins", []).append((kind, name, attributes, attributes.get("__timings", [])))
    elif kind == "timing":
        parent = next((entry for entry in reversed(stack) if entry[0] in ("pin", "bus")), None)
        if parent is not None:
            parent[2].setdefault("__timings", []).append(attributes)


def read_libraries(list_path):
    with open(list_path) as handle:
        paths = handle.read().split()
    if not paths:
        raise CheckError(f"{list_path} names no library")
    cells = {}
    conditions = Counter()
    for path in paths:
        library = read_library(path)
        for name, cell in library.cells.items():
            cells.setdefault(name, cell)
        voltage = library.attributes.get("nom_voltage")
        temperature = library.attributes.get("nom_temperature")
        if voltage is not None and temperature is not None:
            conditions[(float(voltage), float(temperature))] += len(library.cells)
    if not conditions:
        raise CheckError(f"no library in {list_path} gives its nominal voltage and temperature")
    return cells, conditions.most_common(1)[0][0], len(paths)


# Read the netlist view
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][\w]+|\[\d+:\d+\]|[().,{}]")


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def read_netlist(path, cells):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    module = re.search(r"\bmodule\s+(\S+?)\s*\(", text)
    if not module:
        raise CheckError(f"{path}: no module")
    instances = {}
    ports = {}
    drivers = {}
    loads = {}
    body = text[text.index(";", module.end()) + 1:]
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in ("endmodule", "wire", "assign"):
            if tokens and tokens[0] == "assign":
                raise CheckError(f"{path}: assign statements are not read")
            continue
        if tokens[0] in ("input", "output", "inout"):
            width = [token for token in tokens[1:] if token.startswith("[")]
            names = [net_name(token) for token in tokens[1:] if not token.startswith("[") and token != ","]
            for name in names:
                if width:
                    high, low = (int(value) for value in width[0][1:-1].split(":"))
                    step = -1 if high >= low else 1
                    for bit in range(high, low + step, step):
                        ports[f"{name}[{bit}]"] = tokens[0]
                else:
                    ports[name] = tokens[0]
            continue
        master, instance = tokens[0], net_name(tokens[1])
        if len(tokens) < 3 or tokens[2] != "(":
            raise CheckError(f"{path}: cannot read the statement of {instance}")
        if master not in cells:
            raise CheckError(f"{path}: instance {instance} of {master}, which no library holds")
        cell = cells[master]
        instances[instance] = master
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            depth = 0
            expression = []
            position += 2
            while True:
                token = tokens[position]
                position += 1
                if token == "(":
                    depth += 1
                    if depth == 1:
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(token)
            if position < len(tokens) and tokens[position] == ",":
                position += 1
            nets = [token for token in expression if token not in ("{", "}", ",")]
            bits = cell.bits(pin)
            if len(nets) != len(bits):
                raise CheckError(f"{path}: {instance}/{pin} connects {len(nets)} nets to {len(bits)} bits")
            direction = cell.directions.get(pin)
            if direction not in ("input", "output"):
                raise CheckError(f"{path}: {master} has no input or output pin {pin}")
            for bit, net in zip(bits, nets):
                if "'" in net:
                    continue
                net = net_name(net)
                if direction == "output":
                    if net in drivers:
                        raise CheckError(f"{path}: net {net} has two drivers")
                    drivers[net] = (instance, bit)
                else:
                    loads.setdefault(net, []).append((instance, bit))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = (None, port)
        elif direction == "output":
            loads.setdefault(port, []).append((None, port))
    return module.group(1), instances, ports, drivers, loads


# Read one delay file
def sdf_name(text, divider):
    """Split an SDF path into instance and pin, with the escapes taken out."""
    parts = re.split(r"(?<!\\)" + re.escape(divider), text)
    pin = parts[-1]
    instance = divider.join(parts[:-1])
    return (re.sub(r"\\(.)", r"\1", instance) or None), re.sub(r"\\(.)", r"\1", pin)


def edge_pin(text):
    match = re.fullmatch(r"\((?:posedge|negedge)\s+(\S+)\)", text)
    return match.group(1) if match else text


def expressions(text):
    """Split the text after a keyword into its top-level parts."""
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "(":
            depth += 1
        if depth == 0 and character.isspace():
            if current:
                parts.append(current)
            current = ""
            continue
        current += character
        if character == ")":
            depth -= 1
            if depth == 0:
                parts.append(current)
                current = ""
    if current:
        parts.append(current)
    return parts


def checked_pin(port_check):
    """The data pin of a timing check's first port, without edge or condition."""
    inner = port_check
    while inner.startswith("(COND"):
        inner = expressions(inner[len("(COND"):-1].strip())[-1]
    return edge_pin(inner)


NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
IOPATH = re.compile(r"\s*\(IOPATH\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+(\S+)\s+(.*)\)\s*$")
INTERCONNECT = re.compile(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")
HEADER = re.compile(r'\s*\((DESIGN|DIVIDER|VOLTAGE|TEMPERATURE|TIMESCALE)\s+"?([^")]*)"?\)\s*$')


class DelayFile:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.cells = {}
        self.interconnects = set()
        self.zero_rows = []
        self.first_rows = {}


def read_sdf(path):
    sdf = DelayFile(path)
    cell_type = None
    instance = None
    paths = None
    checks = None
    conditional = False
    duplicates = []
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, start=1):
            stripped = line.strip()
            if stripped.startswith("(IOPATH"):
                match = IOPATH.match(line)
                if not match or paths is None:
                    raise CheckError(f"{path}:{number}: cannot read '{stripped}'")
                source, target = edge_pin(match.group(1)), match.group(2)
                values = [float(value) for value in NUMBER.findall(match.group(3))]
                paths.add((source, target))
                if values and not any(values):
                    sdf.zero_rows.append((instance, source, target, number))
                if values and not conditional and (instance, source, target) not in sdf.first_rows:
                    sdf.first_rows[(instance, source, target)] = values
                conditional = False
            elif stripped.startswith("(COND"):
                conditional = True
            elif stripped.startswith("(INTERCONNECT"):
                match = INTERCONNECT.match(line)
                if not match:
                    raise CheckError(f"{path}:{number}: cannot read '{stripped}'")
                divider = sdf.header.get("DIVIDER")
                if divider not in (".", "/"):
                    raise CheckError(f"{path}:{number}: no DIVIDER of . or / before the first INTERCONNECT")
                sdf.interconnects.add((sdf_name(match.group(1), divider), sdf_name(match.group(2), divider)))
            elif stripped.startswith("(CELLTYPE"):
                cell_type = stripped[len("(CELLTYPE"):-1].strip().strip('"')
            elif stripped.startswith("(INSTANCE"):
                name = stripped[len("(INSTANCE"):-1].strip()
                instance = re.sub(r"\\(.)", r"\1", name) if name else None
                if instance in sdf.cells:
                    duplicates.append(instance)
                paths, checks = set(), set()
                sdf.cells[instance] = (cell_type, paths, checks)
            elif stripped.startswith("(") and stripped[1:].split(" ", 1)[0] in CHECK_KEYWORDS:
                parts = expressions(stripped[1:-1].split(" ", 1)[1])
                if len(parts) < 3 or checks is None:
                    raise CheckError(f"{path}:{number}: cannot read '{stripped}'")
                checks.add(checked_pin(parts[0]))
            elif number < 40:
                match = HEADER.match(line)
                if match:
                    sdf.header[match.group(1)] = match.group(2).strip()
    if duplicates:
        raise CheckError(f"{path}: {len(duplicates)} instances have two CELL entries, first {duplicates[0]}")
    return sdf


def check_file(sdf, corner, cells, conditions, netlist):
    design, instances, ports, drivers, loads = netlist
    faults = []

    # Compare the header with the corner's libraries
    if sdf.header.get("DESIGN") != design:
        faults.append(f"HEADER design is '{sdf.header.get('DESIGN')}', not {design}")
    for key in ("DIVIDER", "TIMESCALE"):
        if key not in sdf.header:
            faults.append(f"HEADER has no {key}")
    voltage, temperature = conditions
    for key, expected in (("VOLTAGE", voltage), ("TEMPERATURE", temperature)):
        values = [float(value) for value in NUMBER.findall(sdf.header.get(key, ""))]
        if not values or any(abs(value - expected) > 1e-6 for value in values):
            faults.append(f"HEADER {key.lower()} is '{sdf.header.get(key)}', the {corner} libraries give {expected:g}")

    # Match the cells with the netlist's instances
    timed = 0
    for instance, master in sorted(instances.items()):
        cell = cells[master]
        if not cell.delay_arcs and not cell.checked_pins:
            continue
        timed += 1
        entry = sdf.cells.get(instance)
        if entry is None:
            faults.append(f"MISSING cell {instance} ({master})")
            continue
        cell_type, paths, checks = entry
        if cell_type != master:
            faults.append(f"CELLTYPE of {instance} is {cell_type}, the netlist has {master}")
            continue
        sources = {pin for pin, direction in cell.directions.items() if direction == "input"}
        wanted = {(source_bit, target_bit) for source, target in cell.delay_arcs if source in sources
                  for source_bit in cell.bits(source) for target_bit in cell.bits(target)}
        for source, target in sorted(wanted - paths):
            faults.append(f"MISSING arc {instance} {source} to {target} ({master})")
        wanted_checks = {bit for pin in cell.checked_pins for bit in cell.bits(pin)}
        for pin in sorted(wanted_checks - checks):
            faults.append(f"MISSING timing check on {instance}/{pin} ({master})")
    for instance in sorted(set(sdf.cells) - set(instances) - {None}):
        faults.append(f"EXTRA cell {instance}: not in the netlist")

    # Allow a zero delay only from a tied input
    tied = {net for net, (instance, _) in drivers.items() if instance and cells[instances[instance]].is_tie()}
    pin_nets = {}
    for net, pins in loads.items():
        for pin in pins:
            pin_nets[pin] = net
    for instance, source, target, number in sdf.zero_rows:
        if pin_nets.get((instance, source)) not in tied:
            faults.append(f"ZERO arc {instance} {source} to {target} (line {number}): its input is not tied")

    # Match the wires with the netlist's nets
    wanted = set()
    for net, (driver_instance, driver_pin) in drivers.items():
        for load in loads.get(net, []):
            wanted.add(((driver_instance, driver_pin), load))
    missing = sorted(wanted - sdf.interconnects, key=str)
    extra = sorted(sdf.interconnects - wanted, key=str)
    for (source, target) in missing[:20]:
        faults.append(f"MISSING interconnect {pin_text(source)} to {pin_text(target)}")
    for (source, target) in extra[:20]:
        faults.append(f"EXTRA interconnect {pin_text(source)} to {pin_text(target)}: no such connection")
    if len(missing) > 20 or len(extra) > 20:
        faults.append(f"INTERCONNECT {len(missing)} missing and {len(extra)} extra in all")

    print(f"{corner}: {sdf.path}, {len(sdf.cells) - (None in sdf.cells)} cells for {timed} timed instances, "
          f"{len(sdf.interconnects)} interconnects for {len(wanted)} connections, "
          f"{len(sdf.zero_rows)} zero arcs from tied inputs, "
          f"voltage {sdf.header.get('VOLTAGE')}, temperature {sdf.header.get('TEMPERATURE')}")
    return faults


def pin_text(pin):
    instance, name = pin
    return f"{instance}/{name}" if instance else name


# Order the corners on the kit's cells
# The SRAM and sensor views hold the same delays at every corner, so they are left out.
def check_order(files, cells, instances):
    faults = []
    compared = 0
    wrong = []
    slow = files[0][1]
    for key, values in slow.first_rows.items():
        master = instances.get(key[0])
        if master is None or cells[master].interface_timing:
            continue
        if not any(values):
            continue
        rows = [values] + [sdf.first_rows.get(key) for _, sdf in files[1:]]
        if any(row is None or len(row) != len(values) for row in rows):
            faults.append(f"ORDER arc {key[0]} {key[1]} to {key[2]} is not in every corner")
            continue
        compared += 1
        for index in range(len(values)):
            column = [row[index] for row in rows]
            if not all(first > second for first, second in zip(column, column[1:])):
                wrong.append((key, column))
                break
    names = " > ".join(corner for corner, _ in files)
    print(f"order {names}: {compared - len(wrong)} of {compared} arcs")
    for key, column in wrong[:20]:
        faults.append(f"ORDER arc {key[0]} {key[1]} to {key[2]}: {', '.join(f'{value:g}' for value in column)}")
    if len(wrong) > 20:
        faults.append(f"ORDER {len(wrong)} arcs out of order in all")
    if compared == 0:
        faults.append("ORDER no arc of the kit's cells to compare")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check the delay files of the netlist view")
    parser.add_argument("netlist", help="the netlist view")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "SDF", "LIBRARIES"),
                        help="a corner, its delay file and the list of libraries that wrote it, slowest first")
    args = parser.parse_args()

    faults = []
    files = []
    try:
        netlist = None
        for corner, sdf_path, list_path in args.corner:
            cells, conditions, count = read_libraries(list_path)
            print(f"{corner}: {count} libraries, {len(cells)} cells, "
                  f"{conditions[0]:g} V, {conditions[1]:g} C")
            if netlist is None:
                netlist = read_netlist(args.netlist, cells)
                print(f"netlist: {args.netlist}, {len(netlist[1])} instances, {len(netlist[2])} port bits")
            sdf = read_sdf(sdf_path)
            faults += [f"{corner}: {fault}" for fault in check_file(sdf, corner, cells, conditions, netlist)]
            files.append((corner, sdf))
        if len(files) > 1:
            faults += check_order(files, cells, netlist[1])
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("sdf check: FAIL")
        return 1

    for fault in faults:
        print(fault)
    if faults:
        print(f"sdf check: FAIL, {len(faults)} faults")
        return 1
    print(f"sdf check: PASS, {len(files)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
