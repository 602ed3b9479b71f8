#!/usr/bin/env python3
# Floorplan tables

import argparse
import os
import pathlib
import re
import sys
import textwrap
from collections import Counter, defaultdict

PROJECT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, os.environ.get("SCAN_TRACER", str(PROJECT / "tb")))
import scan_chains  # noqa: E402

OWN_BITS = hasattr(scan_chains, "own_bits")

KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeram_256x128.lef",
]
OWN_LEFS = ["views/thermal_sensor.lef"]
SENSOR_MASTER = "thermal_sensor"
TITLE = "Harzburgite-SFC floorplan tables"
SUPPLY_PIN_LAYERS = ("M8", "M9")
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_([a-z]+(?:_[a-z])?)(?:_\d+)?$")

# DEF orientation, its OpenROAD name and the matrix that it applies to a shape
ORIENTATIONS = {
    "N": ("R0", (1, 0, 0, 1)),
    "W": ("R90", (0, -1, 1, 0)),
    "S": ("R180", (-1, 0, 0, -1)),
    "E": ("R270", (0, 1, -1, 0)),
    "FN": ("MY", (-1, 0, 0, 1)),
    "FS": ("MX", (1, 0, 0, -1)),
    "FW": ("MXR90", (0, 1, 1, 0)),
    "FE": ("MYR90", (0, -1, -1, 0)),
}
SIDES = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
# Macros less than this far apart in x stand back to back (release 3.0 keeps its band macros
# 0.052 um apart): they belong to one column and one stack, and their gap is no street
BACK_TO_BACK = 1.0
# A gap lower than this between a block and its neighbour holds no row of cells
SLIVER = 1.0


class NoteError(Exception):
    pass


def say(text):
    print(f"floorplan_note: {text}", flush=True)


def um(value):
    return f"{value:.3f}"


def span(low, high):
    return f"{um(low)} - {um(high)}"


def unescape(name):
    return name.replace("\\", "")


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


# LEF

def read_lef(path, masters, sites):
    if not path.is_file():
        raise NoteError(f"{path} does not exist")
    macro = None
    site = None
    pin = None
    pin_name = None
    layer = None
    for line in path.open():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = {"class": "", "size": None, "pins": {}}
            masters[words[1]] = macro
            pin = None
        elif key == "SITE" and macro is None and len(words) == 2:
            site = words[1]
        elif key == "SIZE" and site is not None and macro is None:
            sites[site] = (float(words[1]), float(words[3]))
        elif macro is None:
            if key == "END" and len(words) > 1 and words[1] == site:
                site = None
            continue
        elif key == "CLASS" and pin is None:
            macro["class"] = " ".join(word for word in words[1:] if word != ";")
        elif key == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin_name = words[1]
            pin = {"direction": "", "use": "SIGNAL", "rects": []}
            macro["pins"][pin_name] = pin
        elif key == "OBS":
            pin = None
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and key == "USE":
            pin["use"] = words[1]
        elif pin is not None and key == "LAYER":
            layer = words[1]
        elif pin is not None and key == "RECT":
            numbers = [float(word) for word in words[1:5]]
            pin["rects"].append((layer, *numbers))
        elif key == "END" and len(words) > 1:
            if pin is not None and words[1] == pin_name:
                pin = None
            elif pin is None and words[1] in masters and masters[words[1]] is macro:
                macro = None


# DEF

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+" + POINT + r"\s+(\w+)")
RECT = re.compile(r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+)?" + POINT + r"\s*" + POINT)
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+" + POINT + r"\s*" + POINT)
WIRE_LAYER = re.compile(r"(?:ROUTED|FIXED|NEW)\s+(M\d+|Pad)\b")


def statements(lines):
    """Join the lines of a DEF section into statements, up to its END line."""
    parts = []
    for line in lines:
        text = line.strip()
        if text.startswith("END ") and not parts:
            return
        if not text:
            continue
        parts.append(text)
        if text.endswith(";"):
            yield " ".join(parts)
            parts = []
    raise NoteError("the DEF ends inside a section")


def read_def(path):
    if not path.is_file():
        raise NoteError(f"{path} does not exist")
    layout = {"rows": [], "components": [], "pins": [], "blockages": [], "stripes": [],
              "signal_layers": Counter(), "supply_layers": Counter(), "units": None, "die": None}
    handle = path.open()
    lines = iter(handle)
    for line in lines:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "DESIGN":
            layout["design"] = words[1]
        elif key == "UNITS":
            layout["units"] = int(words[3])
        elif key == "DIEAREA":
            points = [(int(x), int(y)) for x, y in re.findall(POINT, line)]
            if len(points) != 2:
                raise NoteError(f"the die is not a rectangle: {line.strip()}")
            layout["die"] = points
        elif key == "ROW":
            if len(words) < 13 or words[6] != "DO" or words[10] != "STEP":
                raise NoteError(f"unparsed row: {line.strip()}")
            layout["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]),
                                   int(words[9]), int(words[11]), int(words[12])))
        elif key == "COMPONENTS":
            for statement in statements(lines):
                layout["components"].append(parse_component(statement))
        elif key == "PINS":
            for statement in statements(lines):
                layout["pins"].append(parse_pin(statement))
        elif key == "BLOCKAGES":
            for statement in statements(lines):
                layout["blockages"].append(parse_blockage(statement))
        elif key == "SPECIALNETS":
            for statement in statements(lines):
                parse_special_net(statement, layout)
        elif key == "NETS":
            for statement in statements(lines):
                for layer in WIRE_LAYER.findall(statement):
                    layout["signal_layers"][layer] += 1
    handle.close()
    for field in ("design", "units", "die"):
        if layout.get(field) is None:
            raise NoteError(f"the DEF has no {field.upper()}")
    for field in ("rows", "components", "pins"):
        if not layout[field]:
            raise NoteError(f"the DEF has no {field.upper()}")
    return layout


def parse_component(statement):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        raise NoteError(f"unparsed component: {statement[:120]}")
    placed = PLACEMENT.search(statement)
    if not placed:
        raise NoteError(f"component {words[1]} is not placed")
    return {"name": unescape(words[1]), "master": words[2],
            "x": int(placed.group(2)), "y": int(placed.group(3)), "orient": placed.group(4)}


def parse_pin(statement):
    name = re.match(r"-\s+(\S+)", statement)
    net = re.search(r"\+\s+NET\s+(\S+)", statement)
    if not name or not net:
        raise NoteError(f"unparsed pin: {statement[:120]}")
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+\s+USE\s+(\w+)", statement)
    ports = re.split(r"\+\s+PORT\b", statement)
    shapes = []
    for port in ports[1:] if len(ports) > 1 else ports:
        placed = PLACEMENT.search(port)
        rects = RECT.findall(port)
        if not rects:
            continue
        if not placed:
            raise NoteError(f"pin {name.group(1)} is not placed")
        origin = (int(placed.group(2)), int(placed.group(3)))
        for layer, x1, y1, x2, y2 in rects:
            shapes.append((layer, transform_box(int(x1), int(y1), int(x2), int(y2), origin, placed.group(4))))
    if not shapes:
        raise NoteError(f"pin {name.group(1)} has no shape")
    return {"name": unescape(name.group(1)), "net": unescape(net.group(1)),
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def parse_blockage(statement):
    kind = re.match(r"-\s+(PLACEMENT|LAYER\s+\S+)", statement)
    rects = re.findall(r"RECT\s+" + POINT + r"\s*" + POINT, statement)
    if not kind or not rects:
        raise NoteError(f"unparsed blockage: {statement[:120]}")
    return {"kind": kind.group(1).replace("LAYER ", ""),
            "rects": [tuple(int(value) for value in rect) for rect in rects]}


def parse_special_net(statement, layout):
    net = re.match(r"-\s+(\S+)", statement)
    if not net:
        raise NoteError(f"unparsed supply net: {statement[:120]}")
    for layer in WIRE_LAYER.findall(statement):
        layout["supply_layers"][layer] += 1
    for layer, width, x1, y1, x2, y2 in STRIPE.findall(statement):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        layout["stripes"].append((net.group(1), layer, int(width), int(x1), int(y1), int(x2), int(y2)))


def transform_box(x1, y1, x2, y2, origin, orient):
    if orient not in ORIENTATIONS:
        raise NoteError(f"unknown orientation {orient}")
    a, b, c, d = ORIENTATIONS[orient][1]
    xs = [a * x + b * y for x, y in ((x1, y1), (x2, y2))]
    ys = [c * x + d * y for x, y in ((x1, y1), (x2, y2))]
    return (origin[0] + min(xs), origin[1] + min(ys), origin[0] + max(xs), origin[1] + max(ys))


# Macro placement

def pin_side(master):
    """Side of the master, unturned, that its signal pins lie on."""
    width, height = master["size"]
    sides = Counter()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        _, x1, y1, x2, y2 = pin["rects"][0]
        gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
        sides[min(gaps, key=gaps.get)] += 1
    if len(sides) != 1:
        raise NoteError(f"signal pins on {len(sides)} sides: {dict(sides)}")
    side, count = sides.most_common(1)[0]
    return side, count


def turned_side(side, orient):
    a, b, c, d = ORIENTATIONS[orient][1]
    x, y = SIDES[side]
    turned = (a * x + b * y, c * x + d * y)
    return next(name for name, vector in SIDES.items() if vector == turned)


def short_names(macros):
    """Instance names without the dotted tail that every instance of a master shares."""
    by_master = defaultdict(list)
    for macro in macros:
        by_master[macro["master"]].append(macro)
    for group in by_master.values():
        parts = [macro["name"].split(".") for macro in group]
        tail = 0
        while (len(group) > 1 and all(len(p) > tail + 1 for p in parts)
               and len({tuple(p[len(p) - tail - 1:]) for p in parts}) == 1):
            tail += 1
        for macro, part in zip(group, parts):
            macro["short"] = ".".join(part[:len(part) - tail]) if tail else macro["name"]


def merge(items, low, high, touching=False, gap=None):
    """Group items whose intervals overlap, or also touch, or lie less than gap apart, in order
    of the interval."""
    reach = gap if gap is not None else 1e-9 if touching else -1e-9
    groups = []
    for item in sorted(items, key=lambda item: (item[low], item[high])):
        if groups and item[low] < groups[-1]["high"] + reach:
            groups[-1]["items"].append(item)
            groups[-1]["high"] = max(groups[-1]["high"], item[high])
        else:
            groups.append({"low": item[low], "high": item[high], "items": [item]})
    return groups


def block_label(members, whole=True):
    """Name of a block: the instance that holds its macros, when whole, else its macros' names."""
    names = [macro["short"] for macro in members]
    if len(names) == 1:
        return names[0]
    split = [name.split(".") for name in names]
    common = []
    for parts in zip(*split):
        if len(set(parts)) > 1:
            break
        common.append(parts[0])
    prefix = ".".join(common)
    if whole and prefix.endswith("]"):
        return prefix
    tokens = [re.split(r"(\d+)", name) for name in names]
    if len({len(token) for token in tokens}) == 1:
        differing = [i for i in range(len(tokens[0])) if len({token[i] for token in tokens}) > 1]
        if len(differing) == 1:
            index = differing[0]
            values = ",".join(sorted({token[index] for token in tokens}, key=int))
            return "".join(tokens[0][:index]) + values + "".join(tokens[0][index + 1:])
    return ", ".join(names)


def floorplan(layout, masters):
    dbu = layout["units"]
    (die_x1, die_y1), (die_x2, die_y2) = layout["die"]
    die = [value / dbu for value in (die_x1, die_y1, die_x2, die_y2)]

    # Core from the rows
    core = [None] * 4
    for site, x, y, count, _, step_x, _ in layout["rows"]:
        if site not in layout["sites"]:
            raise NoteError(f"row site {site} is in no LEF")
        height = layout["sites"][site][1]
        box = (x / dbu, y / dbu, (x + count * step_x) / dbu, y / dbu + height)
        core = [box[i] if core[i] is None else (min if i < 2 else max)(core[i], box[i]) for i in range(4)]

    # Cells and macros
    macros = []
    cells = Counter()
    areas = Counter()
    for component in layout["components"]:
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise NoteError(f"master {component['master']} of {component['name']} is in no LEF")
        width, height = master["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        if master["class"].startswith("BLOCK"):
            side, pins = pin_side(master)
            x = component["x"] / dbu
            y = component["y"] / dbu
            macros.append({"name": component["name"], "master": component["master"],
                           "x": x, "y": y, "x2": x + width, "y2": y + height,
                           "width": width, "height": height, "orient": component["orient"],
                           "side": turned_side(side, component["orient"]), "pins": pins})
        else:
            kind = {"CORE SPACER": "fill", "CORE WELLTAP": "tap"}.get(master["class"], "logic")
            cells[kind] += 1
            areas[kind] += width * height
    if not macros:
        raise NoteError("the layout holds no macro")
    short_names(macros)
    for macro in macros:
        if macro["side"] in ("west", "east"):
            macro["edge"] = macro["x"] if macro["side"] == "west" else macro["x2"]
        else:
            macro["edge"] = macro["y"] if macro["side"] == "south" else macro["y2"]
    sensors = [macro for macro in macros if macro["master"] == SENSOR_MASTER]
    if len(sensors) != 1:
        raise NoteError(f"{len(sensors)} instances of {SENSOR_MASTER}, expected 1")

    # Columns west to east, blocks south to north, stacks west to east
    # Macros back to back, less than BACK_TO_BACK apart, stand in one column and one stack.
    columns = merge(macros, "x", "x2", gap=BACK_TO_BACK)
    number = 0
    for column in columns:
        if sensors[0] in column["items"]:
            column["name"] = "sensor"
            column["title"] = "sensor column"
        else:
            number += 1
            column["name"] = str(number)
            column["title"] = f"column {number}"
        column["blocks"] = merge(column["items"], "y", "y2", touching=True)
        for block in column["blocks"]:
            block["label"] = block_label(block["items"])
            block["stacks"] = merge(block["items"], "x", "x2", gap=BACK_TO_BACK)
    # A block split in parts, as bank 2 of release 3.0 around the sensor, is named by its macros
    labels = Counter(block["label"] for column in columns for block in column["blocks"])
    for column in columns:
        for block in column["blocks"]:
            if labels[block["label"]] > 1:
                block["label"] = block_label(block["items"], whole=False)

    # Gaps between macros back to back, side by side in a block
    back_to_back = []
    for column in columns:
        for block in column["blocks"]:
            for west in block["items"]:
                for east in block["items"]:
                    gap = east["x"] - west["x2"]
                    if (1e-6 < gap < BACK_TO_BACK
                            and min(west["y2"], east["y2"]) - max(west["y"], east["y"]) > 1e-6):
                        back_to_back.append((west, east, gap))

    return {"die": die, "core": core, "macros": macros, "sensor": sensors[0], "columns": columns,
            "cells": cells, "areas": areas, "back_to_back": back_to_back}


# Spare groups

def spare_groups(layout, masters):
    """Spare cells by group, with the box around each group's cells."""
    dbu = layout["units"]
    groups = {}
    for component in layout["components"]:
        name = component["name"]
        if not is_spare(name):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            raise NoteError(f"spare cell {name} is not named spare_ROW_COL_KIND")
        row, column, kind = int(match.group(1)), int(match.group(2)), match.group(3)
        if component["master"].startswith("TIE") and name != f"{SPARE_PREFIX}{row}_{column}_{kind}":
            kind = f"{kind} input tie"
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["x"] / dbu, component["y"] / dbu
        group = groups.setdefault((row, column), {"name": f"{row}_{column}", "cells": [], "area": 0.0,
                                                  "box": [x, y, x + width, y + height]})
        group["cells"].append({"name": name, "master": component["master"], "kind": kind})
        group["area"] += width * height
        box = group["box"]
        group["box"] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    for group in groups.values():
        x1, y1, x2, y2 = group["box"]
        group["centre"] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return [groups[key] for key in sorted(groups)]


def regions(plan):
    """Macro-free regions of the core: channels, rows between blocks and bank streets."""
    core_x1, core_y1, core_x2, core_y2 = plan["core"]
    columns = plan["columns"]
    found = []
    bounds = ([("core west edge", core_x1, core_x1)] + [(column["title"], column["low"], column["high"])
                                                        for column in columns]
              + [("core east edge", core_x2, core_x2)])
    for west, east in zip(bounds, bounds[1:]):
        found.append({"name": f"{west[0]} to {east[0]}", "box": (west[2], core_y1, east[1], core_y2)})
    for column in columns:
        title = column["title"]
        edges = ([("core south edge", core_y1, core_y1)]
                 + [(block["label"], block["low"], block["high"]) for block in column["blocks"]]
                 + [("core north edge", core_y2, core_y2)])
        for lower, upper in zip(edges, edges[1:]):
            found.append({"name": f"{title}, {lower[0]} to {upper[0]}",
                          "box": (column["low"], lower[2], column["high"], upper[1])})
        for block in column["blocks"]:
            for west, east in zip(block["stacks"], block["stacks"][1:]):
                found.append({"name": f"{title}, street of {block['label']}",
                              "box": (west["high"], block["low"], east["low"], block["high"])})
    # A block that stands back from its column's side leaves room beside it that belongs to
    # the channel on that side
    for index, column in enumerate(columns):
        for block in column["blocks"]:
            west, east = block["stacks"][0]["low"], block["stacks"][-1]["high"]
            if west - column["low"] > BACK_TO_BACK:
                found.append({"name": f"{bounds[index][0]} to {column['title']}, beside {block['label']}",
                              "box": (column["low"], block["low"], west, block["high"])})
            if column["high"] - east > BACK_TO_BACK:
                found.append({"name": f"{column['title']} to {bounds[index + 2][0]}, beside {block['label']}",
                              "box": (east, block["low"], column["high"], block["high"])})
    # Slivers of a column beside a block's stacks, where no street runs
    for column in columns:
        for block in column["blocks"]:
            found.append({"name": f"{column['title']}, beside {block['label']}",
                          "box": (column["low"], block["low"], column["high"], block["high"])})
    return found


def pin_source(name, port, pins, group, instances, drivers, loads):
    net = pins.get(port)
    driver = drivers.get(net) if net else None
    if driver is None or driver[0] == "assign":
        return "open"
    if port == "CLK":
        try:
            clock, _ = scan_chains.clock_of(drivers, instances, name)
        except scan_chains.ChainError:
            return "on no clock"
        return f"on the {clock} tree"
    driver_cell = instances[driver[0]][0]
    if not driver_cell.startswith("TIE"):
        return "driven by logic"
    if driver[0] == f"{SPARE_PREFIX}{group['name']}_tie":
        return "on the group's tie cell"
    if len(loads[net]) == 1:
        return "each on a tie cell of its own"
    return f"on {driver[0]}"


def connection(cell, group, masters, instances, drivers, loads):
    name = cell["name"]
    if name not in instances:
        raise NoteError(f"spare cell {name} is not in the netlist")
    pins = instances[name][1]
    if cell["master"].startswith("TIE"):
        count = sum(len(loads[net]) for port, net in pins.items() if port in scan_chains.OUTPUT_PINS)
        return f"drives {count} pin{'' if count == 1 else 's'}"
    sources = {}
    for port, pin in masters[cell["master"]]["pins"].items():
        if pin["direction"] == "INPUT" and pin["use"] in ("SIGNAL", "CLOCK"):
            source = pin_source(name, port, pins, group, instances, drivers, loads)
            sources.setdefault(source, []).append(port)
    return "; ".join(f"{', '.join(sorted(ports))} {source}" for source, ports in sources.items())


def in_use(cell, instances, drivers, loads):
    """Whether an input other than the clock has left the tie cells, or the output drives a pin."""
    if cell["master"].startswith("TIE"):
        return False
    for port, net in instances[cell["name"]][1].items():
        if port in scan_chains.OUTPUT_PINS:
            if loads[net]:
                return True
        elif port != "CLK":
            driver = drivers.get(net)
            if driver is not None and driver[0] != "assign" and not instances[driver[0]][0].startswith("TIE"):
                return True
    return False


def used_source(name, port, net, instances, drivers):
    driver = drivers.get(net)
    if driver is None or driver[0] == "assign":
        return "open"
    if port == "CLK":
        try:
            clock, _ = scan_chains.clock_of(drivers, instances, name)
        except scan_chains.ChainError:
            return "on no clock"
        return f"on the {clock} tree"
    driver_cell = instances[driver[0]][0]
    if driver_cell.startswith("TIEHI"):
        return "tied high"
    if driver_cell.startswith("TIE"):
        return "tied low"
    root, root_driver, _ = scan_chains.source(drivers, instances, net, f"input {port} of {name}")
    if root_driver is None and root != net:
        return f"on the {root} tree"
    return f"from {driver[0]}/{driver[1]}"


def used_rows(used, masters, instances, drivers, loads):
    """Each spare cell in use, with its region, the sources of its inputs and the pins that it drives."""
    rows = []
    for group, cell in used:
        name = cell["name"]
        pins = instances[name][1]
        inputs = []
        for port, pin in sorted(masters[cell["master"]]["pins"].items()):
            if pin["direction"] == "INPUT" and pin["use"] in ("SIGNAL", "CLOCK"):
                inputs.append(f"{port} {used_source(name, port, pins.get(port), instances, drivers)}")
        driven = [f"{load}/{load_port}" for port, net in sorted(pins.items()) if port in scan_chains.OUTPUT_PINS
                  for load, load_port in loads[net]]
        drives = ", ".join(driven) if len(driven) <= 2 else f"{len(driven)} pins"
        rows.append([name, cell["master"], group["region"], "; ".join(inputs), drives or "nothing"])
    return table(["cell in use", "master", "region", "inputs", "drives"], rows)


# Tables

def table(header, rows):
    rows = rows or [["none"] + ["-"] * (len(header) - 1)]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def section(title, paragraphs, *tables):
    lines = ["", title, "-" * len(title), ""]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 88) + [""]
    for rows in tables:
        lines += rows + [""]
    return lines[:-1]


def die_rows(plan, groups):
    die_x1, die_y1, die_x2, die_y2 = plan["die"]
    core_x1, core_y1, core_x2, core_y2 = plan["core"]
    die_width, die_height = die_x2 - die_x1, die_y2 - die_y1
    core_width, core_height = core_x2 - core_x1, core_y2 - core_y1
    macro_area = sum(macro["width"] * macro["height"] for macro in plan["macros"])
    core_area = core_width * core_height
    cells, areas = plan["cells"], plan["areas"]
    utilisation = 100 * (areas["logic"] + areas["tap"] + macro_area) / core_area
    rows = [
        ["die", f"{um(die_width)} x {um(die_height)} um ({die_width * die_height:,.0f} um2)"],
        ["die aspect", f"{die_width / die_height:.4f}"],
        ["core", f"x {span(core_x1, core_x2)}, y {span(core_y1, core_y2)} um"],
        ["core size", f"{um(core_width)} x {um(core_height)} um ({core_area:,.0f} um2)"],
        ["core aspect", f"{core_width / core_height:.4f}"],
        ["margin west, south", f"{um(core_x1 - die_x1)}, {um(core_y1 - die_y1)} um"],
        ["margin east, north", f"{um(die_x2 - core_x2)}, {um(die_y2 - core_y2)} um"],
        ["standard cells", f"{cells['logic']:,} with the tie cells, {areas['logic']:,.1f} um2"],
    ]
    if groups:
        spare_cells = sum(len(group["cells"]) for group in groups)
        spare_area = sum(group["area"] for group in groups)
        rows.append(["spare cells", f"{spare_cells:,} of the standard cells in {len(groups)} groups, "
                                    f"{spare_area:,.1f} um2"])
    rows += [
        ["tap cells", f"{cells['tap']:,}, {areas['tap']:,.1f} um2"],
        ["fill and decap cells", f"{cells['fill']:,}"],
        ["macros", f"{len(plan['macros'])}, {macro_area:,.1f} um2"],
        ["utilisation", f"{utilisation:.2f}% (cells, taps and macros over the core)"],
    ]
    return table(["figure", "value"], rows)


def macro_rows(plan):
    rows = []
    for macro in sorted(plan["macros"], key=lambda macro: (macro["master"], macro["name"])):
        axis = "x" if macro["side"] in ("west", "east") else "y"
        rows.append([macro["short"], macro["master"], um(macro["x"]), um(macro["y"]),
                     f"{um(macro['width'])} x {um(macro['height'])}", ORIENTATIONS[macro["orient"]][0],
                     f"{macro['side']}, {axis} = {um(macro['edge'])}"])
    return table(["instance", "master", "x", "y", "size", "orient", "pin edge"], rows)


def sensor_rows(plan, layout):
    sensor = plan["sensor"]
    dbu = layout["units"]
    die_x1, die_y1, die_x2, die_y2 = plan["die"]
    centre_x = (sensor["x"] + sensor["x2"]) / 2
    centre_y = (sensor["y"] + sensor["y2"]) / 2
    rows = [
        ["instance", f"{sensor['name']} ({sensor['master']}, {ORIENTATIONS[sensor['orient']][0]})"],
        ["lower left", f"{um(sensor['x'])}, {um(sensor['y'])} um"],
        ["size", f"{um(sensor['width'])} x {um(sensor['height'])} um"],
        ["centre", f"{um(centre_x)}, {um(centre_y)} um"],
        ["centre, share of the die", f"{(centre_x - die_x1) / (die_x2 - die_x1):.4f} of the width, "
                                     f"{(centre_y - die_y1) / (die_y2 - die_y1):.4f} of the height"],
        ["pins", f"{sensor['pins']} on its {sensor['side']} edge"],
    ]
    keepouts = []
    for blockage in layout["blockages"]:
        if blockage["kind"] != "PLACEMENT":
            continue
        for x1, y1, x2, y2 in blockage["rects"]:
            box = (x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu)
            if box[0] <= sensor["x"] and box[1] <= sensor["y"] and box[2] >= sensor["x2"] and box[3] >= sensor["y2"]:
                keepouts.append(box)
    if len(keepouts) != 1:
        raise NoteError(f"{len(keepouts)} placement blockages cover the sensor, expected 1")
    x1, y1, x2, y2 = keepouts[0]
    rows.append(["placement blockage", f"x {span(x1, x2)}, y {span(y1, y2)} um"])
    rows.append(["blockage margin", f"west {um(sensor['x'] - x1)}, east {um(x2 - sensor['x2'])}, "
                                    f"south {um(sensor['y'] - y1)}, north {um(y2 - sensor['y2'])} um"])
    return table(["figure", "value"], rows)


def column_rows(plan):
    rows = []
    for column in plan["columns"]:
        for block in column["blocks"]:
            streets = []
            stacks = block["stacks"]
            for west, east in zip(stacks, stacks[1:]):
                if east["low"] - west["high"] < 1e-6:
                    continue
                # The macros of a stack at the street, not those back to back behind them
                facing = (all(macro["side"] == "east" for macro in west["items"]
                              if macro["x2"] > west["high"] - BACK_TO_BACK)
                          and all(macro["side"] == "west" for macro in east["items"]
                                  if macro["x"] < east["low"] + BACK_TO_BACK))
                streets.append(f"{span(west['high'], east['low'])} ({um(east['low'] - west['high'])}"
                               f"{', pins both sides' if facing else ''})")
            rows.append([column["name"], block["label"], len(block["items"]),
                         span(stacks[0]["low"], stacks[-1]["high"]),
                         span(block["low"], block["high"]), "; ".join(streets) or "-"])
    return table(["column", "block", "macros", "x (um)", "y (um)", "street x (width), um"], rows)


def gap_rows(plan):
    """Rows of logic between the blocks of each column, and the slivers under SLIVER left out."""
    core_y1, core_y2 = plan["core"][1], plan["core"][3]
    # The note of release 2.1 (doc/floorplan_tables.rst, make floorplan-note-check) lists the
    # 0.024 um slivers above its blocks, so a layout without macros back to back keeps them.
    least = SLIVER if plan["back_to_back"] else 1e-6
    rows = []
    slivers = []
    for column in plan["columns"]:
        blocks = column["blocks"]
        edges = [("core south edge", core_y1, core_y1)] + [(block["label"], block["low"], block["high"]) for block in blocks]
        edges.append(("core north edge", core_y2, core_y2))
        for lower, upper in zip(edges, edges[1:]):
            gap = upper[1] - lower[2]
            if gap > least:
                rows.append([column["name"], lower[0], upper[0], span(lower[2], upper[1]), um(gap)])
            elif gap > 1e-6:
                slivers.append(gap)
    return table(["column", "below", "above", "y (um)", "height (um)"], rows), slivers


def facing(column, side):
    """Macros on one side of a column, and whether their pins face out that way from the
    stack's side, not from behind a macro back to back with them."""
    beside = []
    for block in column["blocks"]:
        stack = block["stacks"][-1 if side == "east" else 0]
        outer = stack["high"] if side == "east" else stack["low"]
        for macro in stack["items"]:
            beside.append((macro, macro["side"] == side and abs(macro["edge"] - outer) < BACK_TO_BACK))
    return beside


def room(plan, macro):
    """The narrowest room in front of a macro's west or east pin edge along its length, up to
    the nearest macro or the core edge: the far side's x and its name."""
    core_x1, core_x2 = plan["core"][0], plan["core"][2]
    edge = macro["edge"]
    beside = [other for other in plan["macros"]
              if other is not macro and min(other["y2"], macro["y2"]) - max(other["y"], macro["y"]) > 1e-6]
    if macro["side"] == "east":
        ahead = [(other["x"], other["short"]) for other in beside if other["x"] > edge - 1e-6]
        return min(ahead + [(core_x2, "core east edge")])
    ahead = [(other["x2"], other["short"]) for other in beside if other["x2"] < edge + 1e-6]
    return max(ahead + [(core_x1, "core west edge")])


def channel_rows(plan):
    core_x1, core_x2 = plan["core"][0], plan["core"][2]
    columns = plan["columns"]
    channels = [("core west edge", columns[0]["title"], core_x1, columns[0]["low"], [], facing(columns[0], "west"))]
    for west, east in zip(columns, columns[1:]):
        channels.append((west["title"], east["title"], west["high"], east["low"],
                         facing(west, "east"), facing(east, "west")))
    channels.append((columns[-1]["title"], "core east edge", columns[-1]["high"], core_x2,
                     facing(columns[-1], "east"), []))
    rows = []
    overlaps = []
    rooms = []
    back = 0.0
    for west_name, east_name, x1, x2, west_side, east_side in channels:
        name = f"{west_name} to {east_name}"
        pins = [(macro, "west") for macro, out in west_side if out] + [(macro, "east") for macro, out in east_side if out]
        for macro, side in sorted(pins, key=lambda item: item[0]["y"]):
            rows.append([name, span(x1, x2), um(x2 - x1), macro["short"], side, span(macro["y"], macro["y2"])])
            # How far the pin edge stands back from its column's side, and the room before it
            back = max(back, macro["edge"] - x2 if side == "east" else x1 - macro["edge"])
            far, far_name = room(plan, macro)
            low, high = sorted((macro["edge"], far))
            rooms.append([name, macro["short"], side, span(low, high), um(high - low), far_name])
        if not pins:
            rows.append([name, span(x1, x2), um(x2 - x1), "none", "-", "-"])
        if west_side and east_side:
            both = []
            for west_macro, west_out in west_side:
                for east_macro, east_out in east_side:
                    low = max(west_macro["y"], east_macro["y"])
                    high = min(west_macro["y2"], east_macro["y2"])
                    if west_out and east_out and high > low:
                        both.append((low, high))
            overlaps.append([name, "; ".join(span(low, high) for low, high in sorted(both)) or "none",
                             um(sum(high - low for low, high in both))])
    tables = (table(["channel", "x (um)", "width (um)", "pin edge facing it", "on its side", "y (um)"], rows),
              table(["channel", "faced from both sides, y (um)", "length (um)"], overlaps))
    # Where pin edges stand back from their columns' sides, as in release 3.0, whose neighbouring
    # columns hold their delay pairs at opposite ends, the channel is wider in front of them
    if back > BACK_TO_BACK:
        tables += (table(["channel", "pin edge", "on its side", "room x (um)", "width (um)", "up to"], rooms),)
    return tables


def edge_of(box, die):
    x1, y1, x2, y2 = box
    gaps = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > 1e-6:
        raise NoteError(f"a pin at {box} does not touch the die edge")
    return edge


def pin_rows(layout, plan):
    dbu = layout["units"]
    signals = []
    supplies = []
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            for layer, box in pin["shapes"]:
                if layer in SUPPLY_PIN_LAYERS:
                    supplies.append((pin["net"], layer, *[value / dbu for value in box]))
            continue
        if len(pin["shapes"]) != 1:
            raise NoteError(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        layer, box = pin["shapes"][0]
        box = tuple(value / dbu for value in box)
        edge = edge_of(box, plan["die"])
        signals.append((pin["name"], pin["direction"].lower(), layer, edge,
                        (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    signals.sort(key=lambda pin: (order[pin[3]], pin[4] if pin[3] in ("south", "north") else pin[5]))

    spans = []
    for edge in order:
        on_edge = [pin for pin in signals if pin[3] == edge]
        if not on_edge:
            continue
        along = [pin[4] if edge in ("south", "north") else pin[5] for pin in on_edge]
        layers = ", ".join(sorted({pin[2] for pin in on_edge}))
        spans.append([edge, layers, len(on_edge), "x" if edge in ("south", "north") else "y",
                      um(min(along)), um(max(along)), on_edge[0][0], on_edge[-1][0]])
    span_table = table(["edge", "layer", "pins", "along", "first (um)", "last (um)", "first pin", "last pin"], spans)
    every = table(["pin", "dir", "layer", "edge", "x (um)", "y (um)"],
                  [[name, direction, layer, edge, um(x), um(y)] for name, direction, layer, edge, x, y in signals])
    supplies.sort(key=lambda shape: (shape[0], shape[1], shape[2], shape[3]))
    supply_table = table(["net", "layer", "x1", "y1", "x2", "y2"],
                         [[net, layer, um(x1), um(y1), um(x2), um(y2)] for net, layer, x1, y1, x2, y2 in supplies])
    if not supplies:
        raise NoteError(f"no supply pin on {' or '.join(SUPPLY_PIN_LAYERS)}")
    return span_table, every, supply_table, len(signals), len(supplies)


def wiring_rows(layout, plan):
    dbu = layout["units"]
    core_x1 = plan["core"][0]

    def layers(counter):
        names = sorted(counter, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 99))
        return ", ".join(names) or "none"

    rows = [["signal wires", layers(layout["signal_layers"])],
            ["supply wires", layers(layout["supply_layers"])]]
    straps = defaultdict(set)
    for net, layer, width, x1, y1, x2, y2 in layout["stripes"]:
        if layer == "M5" and width > 0 and x1 == x2:
            straps[net].add(x1 / dbu)
    if straps:
        first_net = min(straps, key=lambda net: min(straps[net]))
        centres = sorted(straps[first_net])
        pitch = centres[1] - centres[0] if len(centres) > 1 else 0.0
        rows.append(["first M5 strap", f"{first_net}, centre {um(centres[0] - core_x1)} um east of the core's west edge"])
        rows.append(["M5 strap pitch", f"{um(pitch)} um"])
    return table(["item", "layers"], rows)


def spare_rows(groups, plan, masters, instances, drivers):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for port, net in pins.items():
            if port not in scan_chains.OUTPUT_PINS:
                loads[net].append((name, port))

    # Kinds and their connections in the netlist, for the cells that no ECO uses yet
    kinds = {}
    used = []
    for group in groups:
        for cell in group["cells"]:
            line = connection(cell, group, masters, instances, drivers, loads)
            if in_use(cell, instances, drivers, loads):
                used.append((group, cell))
                continue
            entry = kinds.setdefault(cell["kind"], {"masters": Counter(), "connections": Counter()})
            entry["masters"][cell["master"]] += 1
            entry["connections"][line] += 1
    rows = []
    for kind in sorted(kinds):
        entry = kinds[kind]
        connections = entry["connections"]
        summary = (next(iter(connections)) if len(connections) == 1
                   else "; ".join(f"{line} ({count})" for line, count in sorted(connections.items())))
        rows.append([kind, ", ".join(sorted(entry["masters"])), sum(entry["masters"].values()), summary])
    kind_table = table(["kind", "master", "cells", "inputs, or loads of a tie cell"], rows)

    # Groups by region, west to east
    free_regions = regions(plan)
    held = defaultdict(list)
    for group in groups:
        x, y = group["centre"]
        for macro in plan["macros"]:
            if macro["x"] < x < macro["x2"] and macro["y"] < y < macro["y2"]:
                raise NoteError(f"spare group {group['name']} at {um(x)}, {um(y)} um lies over {macro['name']}")
        for area in free_regions:
            x1, y1, x2, y2 = area["box"]
            if x1 - 1e-6 <= x <= x2 + 1e-6 and y1 - 1e-6 <= y <= y2 + 1e-6:
                held[area["name"]].append(group)
                group["region"] = area["name"]
                break
        else:
            raise NoteError(f"spare group {group['name']} at {um(x)}, {um(y)} um lies in no region")
    rows = []
    for area in sorted(free_regions, key=lambda area: (area["box"][0], area["box"][1])):
        members = held.get(area["name"])
        if not members:
            continue
        x1, y1, x2, y2 = area["box"]
        rows.append([area["name"], span(x1, x2), span(y1, y2), *region_counts(members, used)])
    totals = region_counts(groups, used)
    rows.append(["total", "-", "-", totals[0], totals[1], *["-"] * (len(totals) - 2)])
    header = ["region", "x (um)", "y (um)", "groups", "cells", "groups (ROW_COL)"]
    if used:
        header[3:6] = ["unused groups", "unused cells", "unused groups (ROW_COL)", "groups in use (ROW_COL)"]
    region_table = table(header, rows)

    # Groups that differ from the usual content
    contents = Counter(tuple(sorted(cell["kind"] for cell in group["cells"])) for group in groups)
    usual = contents.most_common(1)[0][0]
    odd = [group["name"] for group in groups if tuple(sorted(cell["kind"] for cell in group["cells"])) != usual]
    extent = (max(group["box"][2] - group["box"][0] for group in groups),
              max(group["box"][3] - group["box"][1] for group in groups))
    used_table = used_rows(used, masters, instances, drivers, loads) if used else None
    busy = len({group["name"] for group, _ in used})
    return kind_table, region_table, used_table, {"size": len(usual), "odd": odd, "extent": extent,
                                                  "used": len(used), "busy": busy}


def region_counts(members, used):
    """Groups and cells of a region, and once an ECO uses spare cells, only the unused ones."""
    if not used:
        return [len(members), sum(len(group["cells"]) for group in members),
                ", ".join(group["name"] for group in members)]
    taken = {cell["name"] for _, cell in used}
    busy = [group["name"] for group in members if any(cell["name"] in taken for cell in group["cells"])]
    free = [group["name"] for group in members if group["name"] not in busy]
    cells = sum(1 for group in members for cell in group["cells"] if cell["name"] not in taken)
    return [len(free), cells, ", ".join(free) or "-", ", ".join(busy) or "-"]


def scan_rows(instances, drivers):
    scan_flops = sum(1 for name, (cell, _) in instances.items()
                     if scan_chains.is_scan_flop(cell) and not is_spare(name))
    other_flops = sum(1 for cell, _ in instances.values() if cell.startswith("DFF"))
    spare_flops = sum(1 for name, (cell, _) in instances.items()
                      if scan_chains.is_scan_flop(cell) and is_spare(name))
    rows = []
    stitched = 0
    stitched_spares = 0
    for chain in range(scan_chains.CHAINS):
        clocks = set()
        edges = []
        try:
            flops, parity = scan_chains.trace_chain(instances, drivers, chain)
            for flop in flops:
                port, inversions = scan_chains.clock_of(drivers, instances, flop)
                clocks.add(port)
                edges.append(instances[flop][0].startswith("SDFH") != bool(inversions & 1))
        except scan_chains.ChainError as error:
            raise NoteError(str(error))
        inverters = 0
        net = f"scan_out[{chain}]"
        while True:
            net, driver, flips = scan_chains.source(drivers, instances, net, f"chain {chain}")
            inverters += flips
            if driver is None:
                break
            net = instances[driver][1]["SI"]
        stitched += len(flops)
        stitched_spares += sum(1 for flop in flops if is_spare(flop))
        cycles = [f"{scan_chains.own_bits(edges):,}"] if OWN_BITS else []
        rows.append([chain, ", ".join(sorted(clocks)), f"{len(flops):,}", edges.count(False), *cycles,
                     f"{scan_chains.shift_delay(edges):,}", inverters, "inverted" if parity else "as shifted in"])
    # Count a spare flop on a chain as a scan flop
    if stitched - stitched_spares != scan_flops:
        raise NoteError(f"{scan_flops - stitched + stitched_spares} scan flops are on no chain")
    header = ["chain", "clock", "flops", "on falling edge", "shift cycles", "inverters on hops", "data at scan_out"]
    if OWN_BITS:
        header[4:5] = ["shift cycles", "scan_in to scan_out"]
    return (table(header, rows), enable_rows(instances), scan_flops + stitched_spares,
            spare_flops - stitched_spares, stitched_spares, other_flops)


def enable_rows(instances):
    """The buffer tree from the scan_en port to the pins that it enables."""
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for port, net in pins.items():
            if port not in scan_chains.OUTPUT_PINS:
                loads[net].append((name, port))
    if not loads["scan_en"]:
        raise NoteError("scan_en drives nothing")
    pins = Counter()
    levels = Counter()
    largest = 0
    waiting = [("scan_en", 0)]
    while waiting:
        net, level = waiting.pop()
        driven = 0
        for name, port in loads[net]:
            cell, cell_pins = instances[name]
            if (scan_chains.is_buffer(cell) or scan_chains.is_inverter(cell)) and port == "A":
                levels[level + 1] += 1
                waiting.append((cell_pins["Y"], level + 1))
            else:
                pins["scan flops" if scan_chains.is_scan_flop(cell) else f"{cell} {port}"] += 1
                driven += 1
        largest = max(largest, driven)
    rows = [[f"enable pins of {kind}", f"{count:,}"] for kind, count in sorted(pins.items())]
    rows.append(["buffers and inverters", f"{sum(levels.values()):,} in {len(levels)} levels"])
    rows.append(["most pins on one net", f"{largest}"])
    return table(["scan_en tree", "count"], rows)


def write_note(layout, plan, groups, masters, netlist, out, title=TITLE):
    die_table = die_rows(plan, groups)
    sensor_table = sensor_rows(plan, layout)
    span_table, pin_table, supply_table, signal_count, supply_count = pin_rows(layout, plan)
    instances, drivers = scan_chains.read_netlist(str(netlist))
    chain_table, enable_table, scan_flops, spare_flops, stitched_spares, other_flops = scan_rows(instances, drivers)
    lines = [
        ".. Generated by scripts/floorplan_note.py (make floorplan-note) from the final",
        ".. layout and its netlist. Do not edit: make floorplan-note-check fails when this",
        ".. file differs from the tables of the layout in the build.",
        "",
        title,
        "=" * len(title),
        "",
        "These tables are measured on the final DEF of the layout, with the kit's and the",
        "sensor's LEF views, and on the final netlist. Lengths are in um, and x runs",
        "east from the die's south-west corner.",
    ]
    lines += section("Die and core", [], die_table)
    lines += section("Macros", ["The pin edge is the side of the placed macro that its signal pins lie on."],
                     macro_rows(plan))
    lines += section("Thermal sensor", [], sensor_table)
    column_text = ("A column holds the macros whose x ranges overlap, and a block the macros of a column "
                   "whose y ranges overlap. A street is the gap between the stacks of a block.")
    if plan["back_to_back"]:
        gaps = sorted({um(gap) for _, _, gap in plan["back_to_back"]}, key=float)
        column_text += (f" Macros less than {BACK_TO_BACK:g} um apart in x stand back to back and count as "
                        f"overlapping, in one column and one stack, so that their gap ({len(plan['back_to_back'])} "
                        f"gaps of {' or '.join(gaps)} um) is no street: a street runs between pin edges "
                        "that face each other.")
    lines += section("Memory columns", [column_text], column_rows(plan))
    gap_table, slivers = gap_rows(plan)
    gap_text = "Rows of logic between the blocks of a column, south to north."
    if slivers:
        heights = sorted({um(gap) for gap in slivers}, key=float)
        gap_text += (f" {len(slivers)} gaps lower than {SLIVER:g} um ({' or '.join(heights)} um), "
                     "which hold no row of cells, are left out.")
    lines += section("Logic between blocks", [gap_text], gap_table)
    channel_tables = channel_rows(plan)
    channel_text = ("A channel is the gap between neighbouring columns, or between a column and the core "
                    "edge. Its pin edges are those of the macros beside it whose signal pins turn towards "
                    "it. The second table gives the heights at which pin edges face a channel from both "
                    "sides.")
    if len(channel_tables) > 2:
        channel_text += (f" Where pin edges stand back more than {BACK_TO_BACK:g} um from their column's "
                         "side, the channel is wider in front of them than between the columns: the third "
                         "table gives the narrowest room in front of each pin edge along its length, up to "
                         "the nearest macro or the core edge.")
    lines += section("Channels", [channel_text], *channel_tables)
    if groups:
        kind_table, region_table, used_table, content = spare_rows(groups, plan, masters, instances, drivers)
        cells = sum(len(group["cells"]) for group in groups)
        if content["odd"]:
            content_text = (f"Most groups hold {content['size']} cells, and {len(content['odd'])} hold "
                            f"other cells: {', '.join(content['odd'])}.")
        else:
            content_text = f"Every group holds the same {content['size']} cells."
        lines += section("Spare cells", [
            f"{len(groups)} spare groups of {cells:,} cells in all. Each cell is named spare_ROW_COL_KIND "
            "after its group's point on the grid, rows counted from the south and columns from the west. "
            "A tie cell that repair added for one input keeps the name of that input's cell with a "
            f"number after it. {content_text} The cells of a group lie within {um(content['extent'][0])} x "
            f"{um(content['extent'][1])} um.",
            "The second table places each group by the centre of its cells in a region of the core "
            "without macros: a channel of section Channels, the rows between the blocks of a column "
            "(section Logic between blocks) or the street of a bank. Regions without a group are "
            "left out.",
            *([f"{content['used']} spare cells of {content['busy']} groups are in use (third table). A cell is "
               "in use once an input other than its clock leaves the tie cells or its output drives a pin. "
               "The first table then counts the cells still unused, tie cells included, and the second "
               "gives the groups of a region with no cell in use and the cells still unused in all of "
               "its groups."] if used_table else [])],
            kind_table, region_table, *([used_table] if used_table else []))
    lines += section("Signal pins", [f"{signal_count} signal pins. The span runs from the centre of the first pin "
                                     "to that of the last."], span_table, pin_table)
    lines += section("Supply pins", [f"{supply_count} pin shapes on {' and '.join(SUPPLY_PIN_LAYERS)}."],
                     supply_table)
    lines += section("Wiring", [], wiring_rows(layout, plan))
    if OWN_BITS:
        cycles_text = ("Shift cycles count the cycles that load and unload every flop with a bit of its "
                       "own. The next column counts the rising edges from a bit at scan_in to the same bit "
                       "at scan_out. A falling-edge flop at the head of a chain takes scan_in on the "
                       "falling edge of the cycle that drives it, so there the bit reaches scan_out one "
                       "cycle sooner than the chain's length.")
    else:
        cycles_text = ("A flop holds one bit of its chain. Shift cycles count the rising edges from a bit "
                       "at scan_in to the same bit at scan_out, where a falling-edge flop after a "
                       "rising-edge one passes its bit on within the cycle.")
    if stitched_spares:
        flop_text = (f"{scan_flops:,} scan flops on the chains, {stitched_spares} of them spare flops, "
                     f"{spare_flops} unused spare scan flops on none (section Spare cells), and "
                     f"{other_flops} flops kept off the chains.")
    elif spare_flops:
        flop_text = (f"{scan_flops:,} scan flops on the chains, {spare_flops} spare scan flops on none "
                     f"(section Spare cells), and {other_flops} flops kept off the chains.")
    else:
        flop_text = f"{scan_flops:,} scan flops, and {other_flops} flops kept off the chains."
    lines += section("Scan chains", [
        f"{flop_text} {cycles_text} "
        "Inverters on the hops between flops hold no bit. The scan_en tree counts the buffers and "
        "inverters between the port and the enable pins."],
        chain_table, enable_table)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")


def read_views(lef_dir):
    """Masters and sites of the kit's LEF views in lef_dir and the project's own."""
    masters = {}
    sites = {}
    for lef in [lef_dir / name for name in KIT_LEFS] + [PROJECT / name for name in OWN_LEFS]:
        read_lef(lef, masters, sites)
    return masters, sites


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan tables of a final layout")
    parser.add_argument("--def", dest="layout", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--title", default=TITLE)
    parser.add_argument("--lef-dir", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef")
    arguments = parser.parse_args()

    try:
        masters, sites = read_views(arguments.lef_dir)
        say(f"{len(masters)} masters from {len(KIT_LEFS) + len(OWN_LEFS)} LEF files")

        say(f"reading {arguments.layout}")
        layout = read_def(arguments.layout)
        layout["sites"] = sites
        say(f"{len(layout['components']):,} components, {len(layout['pins'])} pins, "
            f"{len(layout['rows']):,} rows")
        plan = floorplan(layout, masters)
        say(f"{len(plan['macros'])} macros in {len(plan['columns'])} columns")
        groups = spare_groups(layout, masters)
        if groups:
            say(f"{len(groups)} spare groups")

        if not arguments.netlist.is_file():
            raise NoteError(f"{arguments.netlist} does not exist")
        say(f"tracing the scan chains of {arguments.netlist}")
        write_note(layout, plan, groups, masters, arguments.netlist, arguments.out, arguments.title)
    except NoteError as error:
        say(f"FAIL {error}")
        return 1
    say(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
