#!/usr/bin/env python3
# Sensor windows of the testbench cases

import argparse
import glob
import json
import os
import sys

OP_IDLE = 2
OP_SENSOR_RESET = 4
OP_WAIT_CODE = 7
OP_MARK = 8
OP_NO_CODE = 9
OP_TEXT = 10
OP_WAIT_AFTER_CODE = 11
FLAG_OUTPUTS = 1

# Sensor timing from the specification, in sensor cycles, and the code transfer in clk cycles
SLOT = 256
SLACK = 70
CONVERSION = 40
SETTLE = 64
RELEASE_EDGES = 4
CONTROL_EDGES = 5
CODE_TRANSFER = 8
RESET_CLOCKS = 3
RESET_CROSSING = 8
RESET_LENGTHS = range(4, 9)


class Unreadable(Exception):
    pass


class Figures:
    """Windows in clk cycles at one clk period.

    A time on the sensor clock is rounded up to whole clk cycles, and the
    earliest arrival of a code is rounded down. The sweeps step by a quarter of
    the nearest whole number of clk cycles in a sensor cycle.
    """

    def __init__(self, period_ns, sensor_ns):
        self.period_ps = round(period_ns * 1000)
        self.sensor_ps = round(sensor_ns * 1000)
        self.per_sensor = round(self.sensor_ps / self.period_ps)
        self.quarter = self.per_sensor // 4
        self.slot = self.up(SLOT)
        self.slack = self.up(SLACK)
        self.reset_bound = self.up(RESET_CLOCKS) + RESET_CROSSING

    def up(self, count):
        return -(-count * self.sensor_ps // self.period_ps)

    def down(self, count):
        return count * self.sensor_ps // self.period_ps

    def enable(self):
        return (self.down(CONVERSION + 1), self.up(CONTROL_EDGES + 1 + CONVERSION + 2) + CODE_TRANSFER)

    def sensor_reset(self, length, test_mode=False):
        release = (0, 1) if test_mode else (RELEASE_EDGES - 1, RELEASE_EDGES)
        return (self.down(length + release[0] + SETTLE + CONVERSION + 1),
                self.up(length + release[1] + SETTLE + CONTROL_EDGES + 1 + CONVERSION + 2) + CODE_TRANSFER)

    def windows(self):
        named = {"enable": self.enable(), "enable, latest": (0, self.enable()[1]),
                 "sensor reset in test mode": self.sensor_reset(4, test_mode=True),
                 "interval 0 to 1": (self.slot - self.slack, 2 * self.slot + self.slack)}
        for length in RESET_LENGTHS:
            named[f"sensor reset of {length}"] = self.sensor_reset(length)
        for slots in (1, 2, 5):
            named[f"{slots}-slot interval"] = (slots * self.slot - self.slack, slots * self.slot + self.slack)
            named[f"first code within {slots}-slot interval"] = (0, slots * self.slot + self.slack)
        return named

    def no_code_spans(self):
        return {"slot and 50 sensor cycles": self.slot + self.up(50), "3 slots": 3 * self.slot}

    def summary(self):
        enable = self.enable()
        reset = self.sensor_reset(4)
        return (f"{self.per_sensor} clk cycles a sensor cycle, slot {self.slot}, slack {self.slack}, "
                f"enable window {enable[0]} to {enable[1]}, sensor reset window {reset[0]} to {reset[1]}, "
                f"sensor reset at the outputs within {self.reset_bound}")


def read_stimulus(path):
    """Operations of a stimulus file as (code, flags, data)."""
    ops = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("//"):
                    continue
                word = int(line, 16)
                ops.append((word >> 72 & 0xF, word >> 76 & 0xF, word & (1 << 64) - 1))
    except (OSError, ValueError) as error:
        raise Unreadable(f"can't read {path}: {error}")
    if not ops:
        raise Unreadable(f"{path} holds no operations")
    return ops


def signed(value):
    return value - (1 << 32) if value & 1 << 31 else value


def sweeps(offsets):
    """Split offsets into runs of equal steps, each as (step, offsets)."""
    groups = []
    for offset in offsets:
        if groups and (len(groups[-1]) == 1 or offset - groups[-1][-1] == groups[-1][-1] - groups[-1][-2]):
            groups[-1].append(offset)
        else:
            groups.append([offset])
    return [(group[1] - group[0] if len(group) > 1 else 0, group) for group in groups]


def lookup(table_reference, table_grade, value):
    """Grade figure of the named figure that value is at the reference period."""
    names = [name for name, figure in table_reference.items() if figure == value]
    if not names:
        return None, None
    expected = {table_grade[name] for name in names}
    if len(expected) > 1:
        raise Unreadable(f"{value} stands for {', '.join(names)}, which differ at the grade's period")
    return names[0], expected.pop()


def check_run(name, reference_ops, grade_ops, reference, grade, mismatches):
    if [op[0] for op in reference_ops] != [op[0] for op in grade_ops]:
        raise Unreadable(f"{name}: the operations differ in kind or number "
                         f"({len(reference_ops)} at the reference period, {len(grade_ops)} at the grade's)")
    counts = {"windows": 0, "no-code spans": 0, "sweep offsets": 0, "reset spans": 0}

    # Code windows and spans without a code
    windows_reference, windows_grade = reference.windows(), grade.windows()
    spans_reference, spans_grade = reference.no_code_spans(), grade.no_code_spans()
    for index, (code, flags, data) in enumerate(reference_ops):
        found = grade_ops[index][2]
        if code == OP_WAIT_CODE:
            window, seen = (data >> 12 & 0xFFFFFF, data >> 36 & 0xFFFFFF), (found >> 12 & 0xFFFFFF, found >> 36 & 0xFFFFFF)
            label, expected = lookup(windows_reference, windows_grade, window)
            counts["windows"] += 1
        elif code == OP_NO_CODE:
            window, seen = data, found
            label, expected = lookup(spans_reference, spans_grade, window)
            counts["no-code spans"] += 1
        else:
            continue
        if label is None:
            raise Unreadable(f"{name}: operation {index} waits {window} cycles at the reference period, "
                             "which no sensor figure gives")
        if seen != expected:
            mismatches.append(f"{name}: operation {index}, {label}: {seen}, derived {expected}")

    # Sweeps across a transfer, in quarter sensor cycles or in clk cycles
    positions = [index for index, op in enumerate(reference_ops) if op[0] == OP_WAIT_AFTER_CODE]
    offsets = [signed(reference_ops[index][2]) for index in positions]
    start = 0
    for step, group in sweeps(offsets):
        if step == reference.quarter and group[0] % reference.quarter == 0:
            expected = [offset // reference.quarter * grade.quarter for offset in group]
            label = "quarter sensor cycle sweep"
        elif step in (0, 1):
            expected = group
            label = "clk cycle sweep"
        else:
            raise Unreadable(f"{name}: a sweep steps by {step} cycles at the reference period")
        for number, offset in enumerate(expected):
            index = positions[start + number]
            seen = signed(grade_ops[index][2])
            counts["sweep offsets"] += 1
            if seen != offset:
                mismatches.append(f"{name}: operation {index}, {label}: offset {seen}, derived {offset}")
        start += len(group)

    # Outputs read after a sensor reset, no earlier than the reset's bound at the safety outputs
    for index, (code, flags, data) in enumerate(grade_ops):
        if code != OP_SENSOR_RESET:
            continue
        span = 0
        for later, (code_later, flags_later, data_later) in enumerate(grade_ops[index + 1:], index + 1):
            if code_later == OP_IDLE:
                span += data_later
            elif code_later == OP_MARK and flags_later == FLAG_OUTPUTS:
                counts["reset spans"] += 1
                if span < grade.reset_bound:
                    mismatches.append(f"{name}: operation {later}, outputs {span} cycles after sensor_rst_n, "
                                      f"before the bound of {grade.reset_bound}")
                break
            elif code_later not in (OP_MARK, OP_TEXT):
                break
    return counts


def check_summary(path, grade):
    """The generator's first line against the derived figures."""
    try:
        with open(path) as handle:
            line = handle.readline().strip()
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error}")
    enable, reset = grade.enable(), grade.sensor_reset(4)
    expected = [f"{grade.per_sensor} cycles a sensor cycle", f"slot {grade.slot}", f"interval slack {grade.slack}",
                f"enable window {enable[0]} to {enable[1]}", f"sensor reset window {reset[0]} to {reset[1]} cycles"]
    missing = [part for part in expected if part not in line]
    print(f"windows: generator says '{line}'")
    return [f"{os.path.basename(path)}: '{part}' not found" for part in missing]


def main():
    parser = argparse.ArgumentParser(description="Compare the sensor windows of cases with those derived from the clk period")
    parser.add_argument("--design", required=True, help="design description that gives sensor_clk's period")
    parser.add_argument("--reference", required=True, help="cases at the reference period")
    parser.add_argument("--reference-period-ns", type=float, default=1.0)
    parser.add_argument("--cases", required=True, help="cases at the grade's period")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--summary", help="the generator's log, whose first line gives its figures")
    arguments = parser.parse_args()

    try:
        clocks = json.load(open(arguments.design))["clocks"]
        sensor_ns = next(clock["period_ns"] for clock in clocks if clock["port"] == "sensor_clk")
        reference = Figures(arguments.reference_period_ns, sensor_ns)
        grade = Figures(arguments.period_ns, sensor_ns)
        print(f"windows: at {arguments.reference_period_ns} ns, {reference.summary()}")
        print(f"windows: at {arguments.period_ns} ns, {grade.summary()}")

        # Pair each run with its namesake at the reference period
        paths = sorted(glob.glob(os.path.join(arguments.reference, "*.stimulus.hex")))
        if not paths:
            raise Unreadable(f"{arguments.reference} holds no stimulus files")
        mismatches = []
        totals = {}
        for path in paths:
            name = os.path.basename(path).split(".")[0]
            counts = check_run(name, read_stimulus(path),
                               read_stimulus(os.path.join(arguments.cases, os.path.basename(path))),
                               reference, grade, mismatches)
            print(f"windows: {name}: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
            for kind, count in counts.items():
                totals[kind] = totals.get(kind, 0) + count
        if arguments.summary:
            mismatches += check_summary(arguments.summary, grade)
    except (Unreadable, OSError, KeyError, StopIteration, ValueError) as error:
        print(f"windows: FAIL, {error}")
        return 2

    if not totals["windows"] or not totals["sweep offsets"] or not totals["reset spans"]:
        print("windows: FAIL, the cases hold no code window, sweep or outputs after a sensor reset to check")
        return 2
    checked = ", ".join(f"{count} {kind}" for kind, count in totals.items())
    for line in mismatches[:20]:
        print(f"windows: {line}")
    if mismatches:
        counted = "1 figure differs" if len(mismatches) == 1 else f"{len(mismatches)} figures differ"
        print(f"windows: FAIL, {counted} from those derived at {arguments.period_ns} ns ({checked} in {len(paths)} runs)")
        return 1
    print(f"windows: PASS, {checked} in {len(paths)} runs as derived at {arguments.period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
