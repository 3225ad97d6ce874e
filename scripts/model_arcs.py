#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

TABLES = {
    "setup": ("rise_constraint", "fall_constraint"),
    "hold": ("rise_constraint", "fall_constraint"),
    "clock_to_output": ("cell_rise", "cell_fall"),
    "clock_tree_path": ("cell_rise", "cell_fall"),
}
TIMING_TYPES = {
    "setup_rising": "setup", "setup_falling": "setup",
    "recovery_rising": "setup", "recovery_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "removal_rising": "hold", "removal_falling": "hold",
    "rising_edge": "clock_to_output", "falling_edge": "clock_to_output",
    "min_clock_tree_path": "clock_tree_path", "max_clock_tree_path": "clock_tree_path",
}
TIME_UNITS = {"1ps": 1e-3, "10ps": 1e-2, "100ps": 0.1, "1ns": 1.0}
DELAYS = ("clock_to_output", "clock_tree_path")


class Group:
    def __init__(self, name, argument, start):
        self.name = name
        self.argument = argument.strip().strip('"')
        self.start = start
        self.end = None
        self.attributes = {}
        self.children = []
        self.values = None


def parse(lines):
    root = Group("root", "", -1)
    stack = [root]
    opener = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$')
    simple = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')
    values = re.compile(r'^\s*values\s*\(')
    for number, line in enumerate(lines):
        stripped = line.strip()
        match = opener.match(line)
        if match:
            group = Group(match.group(1), match.group(2), number)
            stack[-1].children.append(group)
            stack.append(group)
        elif stripped == "}":
            stack.pop().end = number
            if not stack:
                raise ValueError(f"line {number + 1}: unbalanced braces")
        elif values.match(line):
            if not stripped.endswith(");"):
                raise ValueError(f"line {number + 1}: values over several lines are not handled")
            stack[-1].values = number
        elif "{" in stripped or "}" in stripped:
            raise ValueError(f"line {number + 1}: unexpected brace in '{stripped}'")
        else:
            match = simple.match(line)
            if match:
                stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
    if len(stack) != 1:
        raise ValueError("unbalanced braces at the end of the file")
    return root


def pins(group):
    for child in group.children:
        if child.name == "pin":
            yield child
        yield from pins(child)


def rewritten(line, operation, value):
    head, body, tail = re.match(r'^(\s*values\s*\(\s*")(.*)("\s*\)\s*;\s*)$', line.rstrip("\n")).groups()
    numbers = [float(text) + value if operation == "shift" else value for text in body.split(",")]
    return head + ",".join(f"{number:.5f}" for number in numbers) + tail + "\n", numbers


def main():
    parser = argparse.ArgumentParser(description="Applies arc corrections to a model from write_timing_model.")
    parser.add_argument("corrections", help="CSV: port, clock, arc, transition, operation, value_ns")
    parser.add_argument("model", help="Liberty file from write_timing_model")
    parser.add_argument("output", help="corrected Liberty file")
    arguments = parser.parse_args()

    with open(arguments.model) as file:
        lines = file.readlines()
    root = parse(lines)
    library = next(child for child in root.children if child.name == "library")
    unit = TIME_UNITS.get(library.attributes.get("time_unit", ""))
    if unit is None:
        raise SystemExit(f"model_arcs: time_unit {library.attributes.get('time_unit')} is not handled")

    with open(arguments.corrections, newline="") as file:
        rows = list(csv.DictReader(file))
    corrections = {}
    for row in rows:
        key = (row["port"], row["clock"], row["arc"], row["transition"])
        if key in corrections:
            raise SystemExit(f"model_arcs: {key} is corrected twice")
        if row["operation"] not in ("shift", "set"):
            raise SystemExit(f"model_arcs: unknown operation {row['operation']}")
        try:
            value = float(row["value_ns"])
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            raise SystemExit(f"model_arcs: {key} has no finite value ({row['value_ns']})")
        corrections[key] = (row["operation"], value / unit)

    used = set()
    problems = []
    edits = {}
    tree_paths = {}
    for pin in pins(library):
        port = pin.argument
        for timing in (child for child in pin.children if child.name == "timing"):
            arc = TIMING_TYPES.get(timing.attributes.get("timing_type"))
            if arc is None:
                problems.append(f"{port}: timing_type {timing.attributes.get('timing_type')} is not handled")
                continue
            clock = timing.attributes.get("related_pin", "") if arc != "clock_tree_path" else ""
            for table in (child for child in timing.children if child.name in TABLES[arc]):
                transition = "rise" if "rise" in table.name else "fall"
                key = (port, clock, arc, transition)
                if key not in corrections:
                    problems.append(f"{port}: no correction for {arc} {transition} against '{clock}'")
                    continue
                operation, value = corrections[key]
                if table.values is None:
                    problems.append(f"{port}: {arc} {transition} has no values")
                    continue
                if operation == "set" and table.argument != "scalar":
                    problems.append(f"{port}: {arc} {transition} is a table and can only be shifted")
                    continue
                edits[table.values], numbers = rewritten(lines[table.values], operation, value)
                used.add(key)

                # A delay must not come out negative. A fall arrival measured from the rising edge, for
                # one, takes half a period off the clock tree path.
                if arc in DELAYS and min(numbers) < 0:
                    problems.append(f"{port}: {arc} {transition} against '{clock}' is negative after the correction"
                                    f" ({min(numbers) * unit:.5f} ns)")
                if arc == "clock_tree_path":
                    side = timing.attributes["timing_type"].split("_")[0]
                    tree_paths[(port, transition, side)] = numbers
    for (port, transition, side), numbers in tree_paths.items():
        if side == "min" and (port, transition, "max") in tree_paths:
            if max(numbers) > min(tree_paths[(port, transition, "max")]):
                problems.append(f"{port}: min_clock_tree_path {transition} lies above max_clock_tree_path")
    for key in corrections:
        if key not in used:
            problems.append(f"{key[0]}: correction for {key[2]} {key[3]} against '{key[1]}' matches no arc")
    if problems:
        print("\n".join(f"model_arcs: {problem}" for problem in problems), file=sys.stderr)
        raise SystemExit(f"model_arcs: {len(problems)} problems, {arguments.output} not written")

    with open(arguments.output, "w") as file:
        file.write("/* Written by scripts/model_arcs.py from the write_timing_model output and\n"
                   f"   {arguments.corrections.rsplit('/', 1)[-1]}, which flow/views.tcl derives from the flat timing. */\n")
        for number, line in enumerate(lines):
            file.write(edits.get(number, line))
    print(f"model_arcs: {len(used)} corrections applied, {arguments.output}")


if __name__ == "__main__":
    main()
