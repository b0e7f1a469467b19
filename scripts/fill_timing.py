#!/usr/bin/env python3
# ============================================================================
# fill_timing.py    slack and net capacitance with and without fill
# ============================================================================

"""Usage: fill_timing.py FOLDER

FOLDER holds nofill.spef, fill.spef and one result file for each run,
named FILL_LIBRARY_MODE_CORNER.txt with FILL being fill or nofill. The
table is printed, and the exit status is 1 when a result is missing or
unreadable, or when the block with fill and the sign-off library misses
setup or hold anywhere.
"""

import pathlib
import re
import sys

VARIANTS  = ["nofill_platform", "fill_platform", "nofill_kit", "fill_kit"]
MODES     = ["func", "shift"]
CORNERS   = ["slow", "fast"]
FIGURES   = ["setup_slack_ns", "setup_tns_ns", "hold_slack_ns", "hold_tns_ns"]
NET_COUNT = 15


def results(path):
    found = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\w+)\s+(-?[0-9.]+(?:e-?\d+)?)", line.strip())
        if not match:
            raise ValueError(f"{path}: unreadable line: {line}")
        found[match[1]] = float(match[2])
    missing = [figure for figure in FIGURES if figure not in found]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return found


def net_capacitance(path):
    names, totals = {}, {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and " " in line and line[1].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                totals[names.get(key, key)] = float(total)
    if not totals:
        raise ValueError(f"{path} holds no net")
    return totals


def main():
    folder = pathlib.Path(sys.argv[1])
    failures = []
    table = {}
    for variant in VARIANTS:
        for mode in MODES:
            for corner in CORNERS:
                path = folder / f"{variant}_{mode}_{corner}.txt"
                try:
                    table[variant, mode, corner] = results(path)
                except (OSError, ValueError) as error:
                    failures.append(str(error))

    print("Worst slack (ns) by cell library, mode and corner; fill is taken as grounded.")
    print()
    print(f"{'run':18s} {'mode':6s} {'corner':6s} {'setup':>8s} {'setup TNS':>10s} {'hold':>8s} {'hold TNS':>9s}")
    for (variant, mode, corner), figures in table.items():
        print(f"{variant:18s} {mode:6s} {corner:6s} {figures['setup_slack_ns']:8.3f} {figures['setup_tns_ns']:10.3f} "
              f"{figures['hold_slack_ns']:8.3f} {figures['hold_tns_ns']:9.3f}")
        if variant.startswith("fill_") and (figures["setup_slack_ns"] < 0 or figures["hold_slack_ns"] < 0):
            failures.append(f"{variant} {mode} {corner} misses timing")

    print()
    for mode in MODES:
        for corner in CORNERS:
            before = table.get(("nofill_platform", mode, corner))
            after = table.get(("fill_platform", mode, corner))
            if before and after:
                print(f"fill moves {mode} at {corner}: setup {1000 * (after['setup_slack_ns'] - before['setup_slack_ns']):+.1f} ps, "
                      f"hold {1000 * (after['hold_slack_ns'] - before['hold_slack_ns']):+.1f} ps")

    try:
        before = net_capacitance(folder / "nofill.spef")
        after = net_capacitance(folder / "fill.spef")
    except (OSError, ValueError) as error:
        failures.append(str(error))
    else:
        total_before = sum(before.values())
        total_after = sum(after.get(net, 0.0) for net in before)
        print()
        print(f"total net capacitance at nominal: {total_before:.2f} pF without fill, {total_after:.2f} pF with it "
              f"({100 * (total_after / total_before - 1):+.2f}%) over {len(before)} nets")
        growth = sorted(((after.get(net, 0.0) - value, net, value) for net, value in before.items()), reverse=True)
        print()
        print(f"The {NET_COUNT} nets whose capacitance grew most (fF at nominal):")
        print()
        print(f"{'net':60s} {'without':>9s} {'with':>9s} {'growth':>8s}")
        for added, net, value in growth[:NET_COUNT]:
            print(f"{net[:60]:60s} {1000 * value:9.2f} {1000 * (value + added):9.2f} {100 * added / value:7.1f}%")

    if failures:
        print()
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print()
    print("pass: timing with fill")
    return 0


if __name__ == "__main__":
    sys.exit(main())
