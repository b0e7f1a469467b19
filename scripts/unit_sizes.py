#!/usr/bin/env python3
# ============================================================================
# unit_sizes.py    cells, registers and area of each unit
# ============================================================================

import argparse
import re
import sys

# First size plan, in cells, by row
ESTIMATES = {
    "u_in": 1000,
    "u_seq": 4000,
    "u_pyr1": 3000,
    "u_pyr2": 3000,
    "u_regr": 6500,
    "u_expn": 4500,
    "u_gain": 6500,
    "u_inj": 2500,
    "u_regs": 1000,
    "SRAM wrappers": 1000,
}

ROW_ORDER = ["u_in", "u_seq", "u_pyr1", "u_pyr2", "u_regr", "u_expn", "u_gain",
             "u_inj", "u_regs", "SRAM wrappers", "reset synchronizers", "top level"]

RESET_SYNCHRONIZERS = {"u_core_reset", "u_apb_reset"}

# Flops are placed as their scan twins, which the outline is sized for.
SCAN_TWIN = re.compile(r"^sg13g2_(dfrbpq?_\d+)$")


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        if not starts:
            sys.exit(f"unit_sizes: no cell in {path}")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)\s*;", body)
            if area is None:
                sys.exit(f"unit_sizes: cell {name} in {path} has no area")
            if re.search(r"\bmemory\s*\(", body):
                kind = "memory"
            elif re.search(r"\bclock_gating_integrated_cell\s*:", body):
                kind = "clock gate"
            elif re.search(r"\b(ff|latch)\s*\(", body):
                kind = "register"
            elif re.match(r"sg13g2_(buf|inv)_\d+$", name):
                kind = "buffer"
            else:
                kind = "logic"
            cells[name] = (float(area.group(1)), kind)
    return cells


def read_instances(path, cells):
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match is None or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, name = match.groups()
            if master not in cells:
                sys.exit(f"unit_sizes: {name} is a {master}, which no Liberty file holds")
            instances.append((master, name.lstrip("\\")))
    if not instances:
        sys.exit(f"unit_sizes: no cell instance in {path}")
    return instances


def row_of(name, wrappers):
    if "." not in name:
        return "top level"
    unit = name.split(".")[0]
    if unit in wrappers:
        return "SRAM wrappers"
    if unit in RESET_SYNCHRONIZERS:
        return "reset synchronizers"
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    instances = read_instances(arguments.netlist, cells)

    # Units that hold an SRAM are its wrappers.
    wrappers = {name.split(".")[0] for master, name in instances
                if cells[master][1] == "memory" and "." in name}

    # Tally by row
    rows = {}
    memories = [0, 0.0]
    for master, name in instances:
        area, kind = cells[master]
        if kind == "memory":
            memories[0] += 1
            memories[1] += area
            continue
        twin = SCAN_TWIN.match(master)
        scan_area = cells["sg13g2_s" + twin.group(1)][0] if twin else area
        row = rows.setdefault(row_of(name, wrappers),
                              {"cells": 0, "register": 0, "clock gate": 0, "buffer": 0,
                               "area": 0.0, "scan area": 0.0})
        row["cells"] += 1
        row["area"] += area
        row["scan area"] += scan_area
        if kind in row:
            row[kind] += 1

    order = [row for row in ROW_ORDER if row in rows] + sorted(set(rows) - set(ROW_ORDER))
    total = {key: sum(rows[row][key] for row in rows) for key in rows[order[0]]}

    # Table
    def number(value):
        return f"{value:,.0f}"

    def estimate(row):
        return number(ESTIMATES[row]) if row in ESTIMATES else "-"

    lines = [(row, estimate(row), number(rows[row]["cells"]), number(rows[row]["register"]),
              number(rows[row]["clock gate"]), number(rows[row]["buffer"]),
              number(rows[row]["area"]), number(rows[row]["scan area"])) for row in order]
    lines.append(("Standard cells", number(sum(ESTIMATES.values())), number(total["cells"]),
                  number(total["register"]), number(total["clock gate"]),
                  number(total["buffer"]), number(total["area"]), number(total["scan area"])))
    lines.append((f"SRAMs ({memories[0]})", "-", "-", "-", "-", "-",
                  number(memories[1]), number(memories[1])))

    header = ("Unit", "Estimate", "Cells", "Registers", "Clock gates", "Buffers and inverters",
              "Area (um2)", "Scan area (um2)")
    widths = [max(len(line[column]) for line in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        cells_text = [line[0].ljust(widths[0])]
        cells_text += [text.rjust(width) for text, width in zip(line[1:], widths[1:])]
        return "  ".join(cells_text).rstrip()

    print(rule)
    print(format_line(header))
    print(rule)
    for line in lines:
        print(format_line(line))
    print(rule)


if __name__ == "__main__":
    main()
