#!/usr/bin/env python3
"""Write a partition's timing view that carries its port budgets.

The partition's own timing view gives the top the partition's real timing at each port, so a top
that closes against it may use up a partition's slack. This view moves each port's arcs by the slack
that the partition has against its budget at that port (from port_slacks.tcl, same corner), so that
the top meets the budgets themselves:

  input,  setup: the setup check rises by the setup slack;
  input,  hold:  the hold check rises by the hold slack;
  output, late:  clock-to-output (the groups without sdf_cond) grows by the setup slack;
  output, early: clock-to-output (the groups with an sdf_cond, which hold the early times) shrinks by
                 the hold slack.

A port that nothing times keeps its arcs. Any group, port or number that cannot be read stops the
script.

usage: budget_view.py VIEW.lib SLACKS.txt OUT.lib
"""
import math
import re
import sys

SHIFTED_TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or fields[1] not in ("input", "output", "inout"):
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            port, direction, setup, hold = fields
            values = []
            for text in (setup, hold):
                if text == "-":
                    values.append(None)
                else:
                    try:
                        value = float(text)
                    except ValueError:
                        value = math.nan
                    if not math.isfinite(value):
                        sys.exit(f"{path}:{number}: '{text}' is not a number")
                    values.append(value)
            slacks[port] = (direction, values[0], values[1])
    if not slacks:
        sys.exit(f"{path}: no ports")
    return slacks


def shift_values(lines, delta):
    """Add delta to every number in the values(...) of the lines of one table."""
    out = []
    inside = False
    for line in lines:
        if re.match(r"\s*values\(", line):
            inside = True
        if inside:
            def move(match):
                numbers = match.group(1).split(",")
                try:
                    moved = [float(n) + delta for n in numbers]
                except ValueError:
                    moved = [math.nan]
                if not all(math.isfinite(n) for n in moved):
                    sys.exit(f"cannot read the values in '{line.strip()}'")
                return '"' + ",".join(f"{n:.2f}" for n in moved) + '"'
            line = re.sub(r'"([^"]*)"', move, line)
            if ");" in line:
                inside = False
        out.append(line)
    return out


def rewrite_timing(group, pin, direction, slack, counts):
    """Shift the tables of one timing() group, given as its lines."""
    text = "".join(group)
    kind = re.search(r"timing_type\s*:\s*(\w+)", text)
    if not kind:
        sys.exit(f"pin {pin}: a timing group without timing_type")
    kind = kind.group(1)
    early = "sdf_cond" in text
    _, setup, hold = slack
    if direction == "input" and kind == "setup_rising":
        delta = setup
    elif direction == "input" and kind == "hold_rising":
        delta = hold
    elif direction == "output" and kind == "rising_edge":
        delta = None if (hold if early else setup) is None else (-hold if early else setup)
    else:
        sys.exit(f"pin {pin}: a {direction} with a {kind} group, which this script does not move")
    if delta is None:
        counts["kept"] += 1
        return group
    out = []
    table = []
    in_table = False
    depth = 0
    for line in group:
        head = re.match(r"\s*(\w+)\s*\(", line)
        if not in_table and head and head.group(1) in SHIFTED_TABLES and line.rstrip().endswith("{"):
            in_table = True
            depth = 0
        if in_table:
            table.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                out.extend(shift_values(table, delta))
                table = []
                in_table = False
            continue
        out.append(line)
    counts["moved"] += 1
    return out


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    view, slacks_path, out_path = sys.argv[1:]
    slacks = read_slacks(slacks_path)
    with open(view) as handle:
        lines = handle.readlines()

    counts = {"moved": 0, "kept": 0}
    seen = set()
    out = []
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("([^"]+)"\)\s*{', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*library\s*\(", line):
            line = re.sub(r"library\s*\(\s*(\w+)\s*\)", r"library (\1_budget)", line)
        if re.match(r"\s*timing\s*\(\s*\)\s*{", line):
            if pin is None:
                sys.exit(f"{view}:{index + 1}: a timing group outside a pin")
            depth = 0
            group = []
            while True:
                group.append(lines[index])
                depth += lines[index].count("{") - lines[index].count("}")
                if depth == 0:
                    break
                index += 1
                if index >= len(lines):
                    sys.exit(f"{view}: a timing group of {pin} does not end")
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', "".join(group))
            if pin in slacks and related:
                seen.add(pin)
                out.extend(rewrite_timing(group, pin, slacks[pin][0], slacks[pin], counts))
            else:
                out.extend(group)
            index += 1
            continue
        out.append(line)
        index += 1

    timed = {port for port, (_, setup, hold) in slacks.items() if setup is not None or hold is not None}
    missing = sorted(timed - seen)
    if missing:
        sys.exit(f"{view}: no arcs for the timed ports {' '.join(missing[:10])}")
    with open(out_path, "w") as handle:
        handle.write("/* Written by scripts/budget_view.py: the arcs of each port moved to its budget. */\n")
        handle.writelines(out)
    print(f"{out_path}: {counts['moved']} arc groups moved to the budgets, {counts['kept']} kept, "
          f"{len(seen)} ports")


if __name__ == "__main__":
    main()
