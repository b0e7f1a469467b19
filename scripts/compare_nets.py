#!/usr/bin/env python3
# ============================================================================
# compare_nets.py    routing and connections of two DEF files, net by net
# ============================================================================

import argparse
import collections
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def number(token, path, net):
    try:
        return int(token)
    except ValueError:
        try:
            return float(token)
        except ValueError:
            raise DefError(f"{path}: net {net}: '{token}' is not a coordinate") from None


def read_point(tokens, index, previous, path, net):
    """( x y [extension] ) with * for a coordinate of the previous point."""
    if tokens[index] != "(":
        raise DefError(f"{path}: net {net}: expected '(' and found '{tokens[index]}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"{path}: net {net}: point ( {' '.join(values)} ) is not ( x y [ext] )")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError(f"{path}: net {net}: '*' in the first point of a path")
            coordinates.append(previous[axis])
        else:
            coordinates.append(number(value, path, net))
    extension = number(values[2], path, net) if len(values) == 3 else None
    return (coordinates[0], coordinates[1]), extension, end + 1


def read_wiring(tokens, index, path, net, wiring):
    """One ROUTED, FIXED or COVER statement with its NEW paths."""
    while True:
        layer = tokens[index]
        if layer in ("(", ")", "+", ";"):
            raise DefError(f"{path}: net {net}: wiring without a layer name")
        index += 1
        point = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "TAPER":
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                start = point
                point, extension, index = read_point(tokens, index, point, path, net)
                if start is not None:
                    if start[0] != point[0] and start[1] != point[1]:
                        raise DefError(f"{path}: net {net}: diagonal segment {start} to {point}")
                    wiring["wires"].append((layer,) + tuple(sorted((start, point))) + (extension,))
            elif token == "RECT":
                if point is None:
                    raise DefError(f"{path}: net {net}: RECT without a point")
                end = tokens.index(")", index)
                offsets = tuple(number(value, path, net) for value in tokens[index + 2:end])
                if len(offsets) != 4:
                    raise DefError(f"{path}: net {net}: RECT needs four offsets")
                wiring["patches"].append((layer, point, offsets))
                index = end + 1
            elif token == "VIRTUAL":
                point, _, index = read_point(tokens, index + 1, point, path, net)
            elif token in ORIENTATIONS:
                index += 1
            else:
                if point is None:
                    raise DefError(f"{path}: net {net}: via {token} without a point")
                wiring["vias"].append((layer, token, point))
                index += 1
        if index >= len(tokens):
            raise DefError(f"{path}: net {net}: statement ends inside its wiring")
        if tokens[index] != "NEW":
            return index
        index += 1


def read_net(tokens, path):
    """One '- NAME ( INSTANCE PIN ) ... + ROUTED ... ;' statement."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{path}: net statement '{' '.join(tokens[:4])}' does not start with '- NAME'")
    net = unescape(tokens[1])
    pins = set()
    wiring = {"wires": [], "vias": [], "patches": []}
    index = 2
    while tokens[index] == "(":
        end = tokens.index(")", index)
        words = tokens[index + 1:end]
        if len(words) < 2:
            raise DefError(f"{path}: net {net}: connection ( {' '.join(words)} ) is not ( INSTANCE PIN )")
        pins.add((unescape(words[0]), words[1]))
        index = end + 1
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise DefError(f"{path}: net {net}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = read_wiring(tokens, index, path, net, wiring)
        else:
            depth = 0
            while depth or tokens[index] not in ("+", ";"):
                depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                index += 1
    return net, pins, wiring


def read_nets(path):
    """Every net of the NETS section, keyed by its unescaped name."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}") from None

    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS statement")
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        raise DefError(f"{path}: no NETS section")

    tokens = section.group(2).split()
    if tokens and tokens[-1] != ";":
        raise DefError(f"{path}: the NETS section does not end with ';'")
    nets = {}
    start = 0
    try:
        for end in (index for index, token in enumerate(tokens) if token == ";"):
            net, pins, wiring = read_net(tokens[start:end + 1], path)
            if net in nets:
                raise DefError(f"{path}: net {net} is defined twice")
            nets[net] = {"pins": pins, "wiring": wiring}
            start = end + 1
    except (IndexError, ValueError):
        raise DefError(f"{path}: net statement near token {start} is cut short") from None
    if len(nets) != int(section.group(1)):
        raise DefError(f"{path}: NETS {section.group(1)} announced and {len(nets)} read")
    return nets, int(units.group(1))


def wire_length(wiring, scale):
    return sum(abs(high[0] - low[0]) + abs(high[1] - low[1])
               for _, low, high, _ in wiring["wires"]) / scale


def shapes(wiring):
    return (collections.Counter(wiring["wires"]), collections.Counter(wiring["vias"]),
            collections.Counter(wiring["patches"]))


# ----------------------------------------------------------------------------
# Change list and moves
# ----------------------------------------------------------------------------

def listed_nets(changes, moves):
    """Nets that a change list names or a moves report moves."""
    names = set()
    revision = False
    for path in changes:
        for line in open(path):
            words = line.split("#", 1)[0].split()
            if len(words) >= 2 and words[0] in ("net", "create"):
                names.add(unescape(words[1]))
            revision |= bool(words) and words[0] == "revision"
    for path in moves:
        lines = open(path).read().splitlines()
        if not lines or not lines[0].split()[:2] == ["net", "pin_kind"]:
            raise DefError(f"{path}: not a moves report (no 'net pin_kind' heading)")
        names.update(unescape(line.split()[0]) for line in lines[1:] if line.strip())
    return names, revision and not moves


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the routing of two DEF files net by net.")
    parser.add_argument("base", help="DEF before the change")
    parser.add_argument("eco", help="DEF after the change")
    parser.add_argument("--changes", action="append", default=[], help="change list")
    parser.add_argument("--moves", action="append", default=[], help="moves report of the ECO stage")
    parser.add_argument("--report", help="report file (standard output without it)")
    arguments = parser.parse_args()

    try:
        base, base_scale = read_nets(arguments.base)
        eco, eco_scale = read_nets(arguments.eco)
        listed, revision_unnamed = listed_nets(arguments.changes, arguments.moves)
    except (DefError, OSError) as error:
        print(f"compare_nets: FAIL: {error}", file=sys.stderr)
        return 1

    differing = []
    for name in sorted(set(base) | set(eco)):
        before = base.get(name)
        after = eco.get(name)
        if before is None:
            status = "added"
        elif after is None:
            status = "removed"
        elif shapes(before["wiring"]) != shapes(after["wiring"]):
            status = "changed"
        elif before["pins"] != after["pins"]:
            status = "reconnected"
        else:
            continue
        if name in listed:
            kind = "listed"
        elif before is not None and after is not None and before["pins"] != after["pins"]:
            kind = "left"
        else:
            kind = "neighbour"
        differing.append((name, status, kind, before, after))

    # Pin of each cell, before and after
    connections = {}
    for side, nets in ((0, base), (1, eco)):
        for name, net in nets.items():
            for pin in net["pins"]:
                connections.setdefault(pin, [None, None])[side] = name
    moved_pins = sorted((pin, nets) for pin, nets in connections.items() if nets[0] != nets[1])
    cells = sorted({instance for (instance, _), _ in moved_pins})

    rerouted = [entry for entry in differing if entry[1] != "reconnected"]
    by_kind = collections.Counter(kind for _, _, kind, _, _ in rerouted)
    unknown = sorted(listed - set(base) - set(eco))

    lines = [
        f"base        {arguments.base} ({len(base)} nets)",
        f"eco         {arguments.eco} ({len(eco)} nets)",
        f"change list {' '.join(arguments.changes + arguments.moves) or '-'} ({len(listed)} nets)",
        "kind        listed: in the change list or moves report, left: lost a pin to a move, "
        "neighbour: moved by the router",
        "",
        "nets",
        f"{'net':<44}{'status':<13}{'kind':<11}{'length_before_um':>17}{'length_after_um':>16}"
        f"{'delta_um':>10}{'vias_before':>12}{'vias_after':>11}",
    ]
    for name, status, kind, before, after in differing:
        length_before = wire_length(before["wiring"], base_scale) if before else 0.0
        length_after = wire_length(after["wiring"], eco_scale) if after else 0.0
        vias_before = len(before["wiring"]["vias"]) if before else 0
        vias_after = len(after["wiring"]["vias"]) if after else 0
        lines.append(f"{name:<44}{status:<13}{kind:<11}{length_before:>17.2f}{length_after:>16.2f}"
                     f"{length_after - length_before:>+10.2f}{vias_before:>12}{vias_after:>11}")

    lines += ["", "cells", f"{'cell':<56}{'pin':<8}{'net_before':<40}{'net_after'}"]
    for (instance, pin), (before, after) in moved_pins:
        lines.append(f"{instance:<56}{pin:<8}{before or '-':<40}{after or '-'}")

    if unknown:
        lines += ["", "listed nets in neither file: " + " ".join(unknown)]
    # The change list gives a revision as a value, and only the ECO stage
    # knows which tie nets that moves.
    if revision_unnamed:
        lines += ["", "the revision nets of the change list count as not listed, since no moves report was given"]

    total_before = sum(wire_length(before["wiring"], base_scale) for _, _, _, before, _ in rerouted if before)
    total_after = sum(wire_length(after["wiring"], eco_scale) for _, _, _, _, after in rerouted if after)
    by_status = collections.Counter(status for _, status, _, _, _ in rerouted)
    lines += [
        "",
        f"summary: {len(rerouted)} nets rerouted ({by_status['added']} added, {by_status['removed']} removed, "
        f"{by_status['changed']} changed), {by_kind['listed']} of them in the change list and "
        f"{len(rerouted) - by_kind['listed']} not ({by_kind['left']} left by a moved pin, "
        f"{by_kind['neighbour']} moved by the router); "
        f"{len(differing) - len(rerouted)} with pins changed alone; "
        f"{len(moved_pins)} pins of {len(cells)} cells reconnected; "
        f"wire {total_before:.1f} um before, {total_after:.1f} um after",
    ]

    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write(text)
        print(lines[-1])
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
