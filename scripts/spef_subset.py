# ============================================================================
# spef_subset.py    routed SPEF cut down to one class of nets
# ============================================================================

import argparse
import sys
from pathlib import Path

from estimate_compare import read_lengths

CLASSES = ("clock", "detour", "short", "long", "all", "nets")


def is_detour(grt, drt):
    return grt["length"] > 1.5 * drt["length"] and grt["length"] > drt["length"] + 100


def choose(kind, routes, clock_nets, names):
    """Nets of a class: clock nets, signal nets whose global route is a
    detour, other signal nets under 50 um routed, the other signal nets."""
    chosen = set()
    for net, drt in routes["drt"].items():
        grt = routes["grt"].get(net)
        if grt is None:
            continue
        if kind == "all":
            chosen.add(net)
        elif kind == "nets":
            if net in names:
                chosen.add(net)
        elif net in clock_nets:
            if kind == "clock":
                chosen.add(net)
        elif is_detour(grt, drt):
            if kind == "detour":
                chosen.add(net)
        elif drt["length"] < 50:
            if kind == "short":
                chosen.add(net)
        elif kind == "long":
            chosen.add(net)
    return chosen


def main():
    parser = argparse.ArgumentParser(description="routed SPEF of one class of nets")
    parser.add_argument("trace", type=Path, help="folder written by estimate_trace.tcl")
    parser.add_argument("spef", type=Path, help="routed SPEF")
    parser.add_argument("kind", choices=CLASSES)
    parser.add_argument("output", type=Path)
    parser.add_argument("--nets", nargs="*", default=[], help="net names for the class nets")
    args = parser.parse_args()

    routes = read_lengths(args.trace / "lengths.txt")
    clock_nets = set((args.trace / "clock_nets.txt").read_text().split())
    if not clock_nets:
        sys.exit(f"{args.trace}: no clock nets")
    chosen = choose(args.kind, routes, clock_nets, set(args.nets))
    if not chosen:
        sys.exit(f"no net of class {args.kind}")

    # Header and name map are kept whole; only the chosen nets' sections stay.
    names = {}
    written = 0
    keep = True
    in_nets = False
    with open(args.spef) as source, open(args.output, "w") as output:
        for line in source:
            if line.startswith("*D_NET"):
                in_nets = True
                index = line.split()[1]
                keep = names.get(index, index) in chosen
                written += keep
            elif not in_nets and line.startswith("*"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].replace("\\", "")
            if keep or not in_nets:
                output.write(line)
    print(f"{args.kind}: {written} of {len(chosen)} chosen nets written to {args.output}")
    if written != len(chosen):
        sys.exit(f"{len(chosen) - written} chosen nets are missing from {args.spef}")


if __name__ == "__main__":
    main()
