# ============================================================================
# tree_compare.py    two clk trees side by side, by level
# ============================================================================

import argparse
import csv
import statistics
import sys
from collections import Counter
from pathlib import Path

from estimate_compare import read_spef

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def read_tree(folder, spef):
    def table(name):
        with open(folder / name) as source:
            return list(csv.DictReader(source, delimiter="\t"))

    nets = table("tree_nets.txt")
    sinks = table("tree_sinks.txt")
    if not nets or not sinks:
        sys.exit(f"{folder}: no tree nets or sinks")
    lengths = {}
    with open(folder / "tree_lengths.txt") as source:
        header = None
        for line in source:
            parts = line.split()
            if parts and parts[0] == "tool":
                header = [name.removesuffix("_wl") for name in parts[5:]]
            elif parts and parts[0] == "drt:":
                values = [float(value) for value in parts[2:]]
                lengths[parts[1].replace("\\", "")] = {
                    "length": values[0], "vias": values[2], "layers": dict(zip(header, values[3:]))}
    caps, _ = read_spef(spef)
    for net in nets:
        name = net["net"].replace("\\", "")
        net["route"] = lengths.get(name, {"length": 0.0, "vias": 0, "layers": {}})
        net["wire_cap"] = caps.get(name, {"cap": 0.0})["cap"]
        net["level"] = int(net["level"])
        net["arrival"] = float(net["arrival"])
    gate_level = {net["driver"].split("/")[0]: net["level"] for net in nets
                  if net["cell"].startswith("sg13g2_slgcp")}
    for sink in sinks:
        sink["level"] = int(sink["level"])
        sink["arrival"] = float(sink["arrival"])
        sink["gate_level"] = gate_level.get(sink["gate"])
        sink["gate_arrival"] = float(sink["gate_arrival"]) if sink["gate"] else None
    return nets, sinks


def mean(values):
    values = list(values)
    return statistics.fmean(values) if values else float("nan")


def figures(nets, sinks):
    flops = [sink for sink in sinks if sink["kind"] == "flop"]
    gated = [sink for sink in flops if sink["gate"]]
    srams = [sink for sink in sinks if sink["kind"] == "sram"]
    leaves = [net for net in nets if int(net["sinks"]) > 0]
    cells = Counter(net["cell"] for net in nets if net["cell"])
    result = {
        "registers": len(flops),
        "gated registers": len(gated),
        "mean register arrival (ns)": mean(s["arrival"] for s in flops),
        "earliest to latest register (ns)": f"{min(s['arrival'] for s in flops):.3f} to "
                                            f"{max(s['arrival'] for s in flops):.3f}",
        "levels to a register": f"{min(s['level'] for s in flops)} to {max(s['level'] for s in flops)}",
        "mean levels to a register": mean(s["level"] for s in flops),
        "mean levels ahead of the gate": mean(s["gate_level"] for s in gated),
        "mean arrival at the gate's clock pin (ns)": mean(s["gate_arrival"] for s in gated),
        "mean gate pin to register (ns)": mean(s["arrival"] - s["gate_arrival"] for s in gated),
        "tree nets": len(nets),
        "clock gates": sum(count for cell, count in cells.items() if cell.startswith("sg13g2_slgcp")),
        "tree buffers": sum(count for cell, count in cells.items() if cell.startswith("sg13g2_buf")),
        "leaf nets": len(leaves),
        "mean sinks of a leaf net": mean(int(net["sinks"]) for net in leaves),
        "mean leaf net length (um)": mean(net["route"]["length"] for net in leaves),
        "mean leaf net wire cap (fF)": mean(net["wire_cap"] for net in leaves),
        "tree wire length (mm)": sum(net["route"]["length"] for net in nets) / 1e3,
        "tree wire cap (pF)": sum(net["wire_cap"] for net in nets) / 1e3,
        "SRAM clock pins (ns)": f"{min(s['arrival'] for s in srams):.3f} to "
                                f"{max(s['arrival'] for s in srams):.3f}",
    }
    for layer in LAYERS:
        result[f"tree wire on {layer} (mm)"] = sum(net["route"]["layers"].get(layer, 0.0)
                                                  for net in nets) / 1e3
    for cell, count in sorted(cells.items()):
        result[f"cells {cell}"] = count
    return result


def by_level(nets, sinks):
    rows = {}
    for net in nets:
        row = rows.setdefault(net["level"], {"nets": 0, "arrival": [], "length": 0.0, "cap": 0.0,
                                             "loads": 0, "cells": Counter(), "upper": 0.0})
        row["nets"] += 1
        row["arrival"].append(net["arrival"])
        row["length"] += net["route"]["length"]
        row["upper"] += net["route"]["layers"].get("Metal4", 0.0) + net["route"]["layers"].get("Metal5", 0.0)
        row["cap"] += net["wire_cap"]
        row["loads"] += int(net["loads"])
        row["cells"][net["cell"].removeprefix("sg13g2_")] += 1
    flops_by_level = Counter(sink["level"] for sink in sinks if sink["kind"] == "flop")
    return rows, flops_by_level


def main():
    parser = argparse.ArgumentParser(description="two clk trees side by side")
    parser.add_argument("--tree", nargs=3, action="append", metavar=("NAME", "FOLDER", "SPEF"),
                        required=True, help="name, folder of tree_dump.tcl and its slow SPEF")
    args = parser.parse_args()
    if len(args.tree) != 2:
        sys.exit("give exactly two trees")

    trees = []
    for name, folder, spef in args.tree:
        nets, sinks = read_tree(Path(folder), Path(spef))
        trees.append((name, nets, sinks, figures(nets, sinks)))

    names = [tree[0] for tree in trees]
    keys = list(dict.fromkeys(list(trees[0][3]) + list(trees[1][3])))
    print(f"{'Figure':44s} {names[0]:>18s} {names[1]:>18s}")
    for key in keys:
        values = []
        for tree in trees:
            value = tree[3].get(key, 0)
            values.append(f"{value:.3f}" if isinstance(value, float) else str(value))
        print(f"{key:44s} {values[0]:>18s} {values[1]:>18s}")

    for name, nets, sinks, _ in trees:
        rows, flops = by_level(nets, sinks)
        print(f"\n{name}: tree nets by level of their driver (0 is the clk port net)")
        print(f"{'Level':>5s} {'Nets':>5s} {'Loads':>6s} {'Registers':>9s} {'Arrival':>8s} "
              f"{'Length mm':>9s} {'M4+M5 mm':>8s} {'Wire pF':>8s}  Drivers")
        for level in sorted(rows):
            row = rows[level]
            drivers = " ".join(f"{cell}:{count}" for cell, count in row["cells"].most_common(4) if cell)
            print(f"{level:5d} {row['nets']:5d} {row['loads']:6d} {flops.get(level, 0):9d} "
                  f"{mean(row['arrival']):8.3f} {row['length'] / 1e3:9.2f} {row['upper'] / 1e3:8.2f} "
                  f"{row['cap'] / 1e3:8.3f}  {drivers}")


if __name__ == "__main__":
    main()
