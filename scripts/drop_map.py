#!/usr/bin/env python3
# Drop map of a rail

import argparse
import csv
import sys

SUPPLY_VOLTS = 0.7
BIN_UM = 5.0


def main():
    parser = argparse.ArgumentParser(description="Draw the worst drop in each bin of an IR solution")
    parser.add_argument("solution", help="CSV of the IR check: Instance, Terminal, Layer, X and Y location, Voltage")
    parser.add_argument("--rail", choices=("VDD", "VSS"), required=True)
    parser.add_argument("--svg", required=True)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    # Read the node voltages
    bins = {}
    worst = None
    with open(arguments.solution, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle), 2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                print(f"drop map: FAIL, can't read line {number} of {arguments.solution}")
                return 1
            drop = volts if arguments.rail == "VSS" else SUPPLY_VOLTS - volts
            percent = 100 * drop / SUPPLY_VOLTS
            key = (int(x // BIN_UM), int(y // BIN_UM))
            bins[key] = max(bins.get(key, 0.0), percent)
            if worst is None or percent > worst[0]:
                worst = (percent, row["Instance"], x, y)
    if not bins:
        print(f"drop map: FAIL, {arguments.solution} holds no node")
        return 1

    # Draw each bin, the scale running from no drop to the worst
    columns = max(key[0] for key in bins) + 1
    rows = max(key[1] for key in bins) + 1
    scale = 4
    width, height = columns * BIN_UM * scale, rows * BIN_UM * scale
    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 40:.0f}">',
             f'<text x="4" y="16" font-size="13" font-family="sans-serif">{arguments.title}</text>',
             f'<text x="4" y="32" font-size="11" font-family="sans-serif">worst {worst[0]:.2f}% at '
             f'({worst[2]:.1f}, {worst[3]:.1f}) um; white 0%, red {worst[0]:.2f}%, {BIN_UM:.0f} um bins</text>']
    for (column, row), percent in sorted(bins.items()):
        level = percent / worst[0] if worst[0] > 0 else 0.0
        shade = int(255 * (1 - level))
        x = column * BIN_UM * scale
        y = 40 + height - (row + 1) * BIN_UM * scale
        size = BIN_UM * scale
        lines.append(f'<rect x="{x:.0f}" y="{y:.0f}" width="{size:.0f}" height="{size:.0f}" '
                     f'fill="rgb(255,{shade},{shade})"><title>{percent:.2f}%</title></rect>')
    lines.append("</svg>")
    with open(arguments.svg, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"drop map: {arguments.rail} worst {worst[0]:.3f}% at {worst[1]} ({worst[2]:.2f}, {worst[3]:.2f}) um, "
          f"{len(bins)} bins, written to {arguments.svg}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
