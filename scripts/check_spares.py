#!/usr/bin/env python3
# ============================================================================
# check_spares.py    spare cell count, use, spread, ties and revision partners
# ============================================================================

import argparse
import collections
import math
import re
import sys

import numpy

GROUP_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
PARTNER_NAME = re.compile(r"^spare_revision_b(\d+)_(tiehi|tielo)$")
REVISION_TIE = re.compile(r"u_revision\.g_bit\\?\[(\d+)\\?\]\.u_tie\.g_(high|low)\.u_cell$")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)")


def read_lef(paths):
    """Cell sizes and pin directions from LEF files."""
    sizes = {}
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def read_def(path):
    """Components as name -> (master, x, y, status) in um, and nets as
    name -> [(instance, pin)]."""
    components = {}
    nets = {}
    units = 1000.0
    section = None
    entry = []
    rows = []
    row = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)")
    component = re.compile(r"^- (\S+) (\S+)(?: .*)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = row.match(stripped)
            if match:
                x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
                rows.append((x / units, y / units, (x + count_x * step_x) / units,
                             (y + max(1, count_y) * max(step_y, 1)) / units))
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
            elif section == "components":
                entry.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(entry)
                    entry = []
                    match = component.match(text)
                    if match:
                        name, master, status, x, y, orient = match.groups()
                        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, status)
                    elif text.startswith("- "):
                        words = text.split()
                        components[words[1].replace("\\", "")] = (words[2], None, None, "UNPLACED")
            elif section == "nets":
                if stripped.startswith("- "):
                    entry = [stripped]
                elif entry:
                    entry.append(stripped)
                if entry and stripped.endswith(";"):
                    text = " ".join(entry)
                    entry = []
                    head = text.split(" + ")[0].rstrip(" ;")
                    words = head.split()
                    pins = re.findall(r"\( (\S+) (\S+) \)", head)
                    nets[words[1]] = [(instance.replace("\\", ""), pin) for instance, pin in pins]
    return components, nets, rows


def centre(components, sizes, name):
    master, x, y, status = components[name]
    width, height = sizes[master]
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--placed", help="DEF of placement, against which spares must not move")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--least", type=int, required=True)
    parser.add_argument("--partner-reach", type=float, default=10.0)
    parser.add_argument("--dense", action="append", default=[],
                        help="name prefix of a unit whose farthest cell is reported on its own")
    parser.add_argument("--near", action="append", default=[],
                        help="name prefix of a unit whose nearby free spares are listed")
    parser.add_argument("--near-reach", type=float, default=120.0)
    parser.add_argument("--report")
    args = parser.parse_args()

    failures = []
    lines = []
    sizes, directions = read_lef(args.lef)
    components, nets, rows = read_def(args.design)
    for name, (master, x, y, status) in components.items():
        if master not in sizes:
            failures.append(f"{name}: cell {master} is in no LEF")
    if failures:
        for failure in failures[:10]:
            print(f"FAIL  spares: {failure}")
        return 1

    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    drivers = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN" or instance not in components:
                continue
            if directions[components[instance][0]].get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append(instance)

    # Groups and their cells
    groups = collections.defaultdict(dict)
    ties = []
    spares = []
    partners = {}
    for name, (master, x, y, status) in components.items():
        match = GROUP_NAME.match(name)
        if match:
            group, function = int(match.group(1)), match.group(2)
            if function == "tielo" or function == "tiehi":
                ties.append(name)
            else:
                spares.append(name)
                groups[group].setdefault(function, []).append(name)
            if status not in ("FIXED", "FIRM"):
                failures.append(f"{name} is {status}, not fixed")
        match = PARTNER_NAME.match(name)
        if match:
            partners[int(match.group(1))] = name
    functions = sorted({function for cells in groups.values() for function in cells})
    if not spares:
        failures.append("no spare cells")
    for group, cells in sorted(groups.items()):
        missing = [function for function in functions if function not in cells]
        if missing:
            failures.append(f"group {group:02d} lacks {', '.join(missing)}")

    standard = [name for name, (master, x, y, status) in components.items()
                if not master.startswith("RM_") and not NOT_LOGIC.match(master)]
    share = 100.0 * len(spares) / max(1, len(standard))
    lines.append(f"spare cells        {len(spares):6d}  ({share:.2f}% of {len(standard)} standard cells)")
    lines.append(f"spare tie cells    {len(ties):6d}")
    lines.append(f"groups             {len(groups):6d}  of {', '.join(functions)}")
    # Utilization of cells and macros over the core, fill and decaps aside
    row_height = rows[0][3] - rows[0][1] if rows else 0.0
    core_area = (max(box[2] for box in rows) - min(box[0] for box in rows)) \
        * (max(box[1] for box in rows) + row_height - min(box[1] for box in rows)) if rows else 0.0
    def area(names):
        return sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in names)
    macros = [name for name, (master, x, y, status) in components.items() if master.startswith("RM_")]
    spare_area = area(spares + ties + list(partners.values()))
    total_area = area(standard) + area(macros)
    if core_area > 0:
        lines.append(f"spare area         {spare_area:9.1f} um2")
        lines.append(f"utilization        {100 * total_area / core_area:6.2f}% with spares, "
                     f"{100 * (total_area - spare_area) / core_area:.2f}% without (fill and decaps aside)")
    else:
        failures.append("no rows in the DEF")
    if len(spares) < args.least:
        failures.append(f"{len(spares)} spare cells, fewer than {args.least}")

    # Used and free spares
    def tie_net(net):
        sources = drivers.get(net, [])
        return len(sources) == 1 and components[sources[0]][0].startswith("sg13g2_tie")

    used = {}
    for name in spares:
        connections = []
        for pin, direction in directions[components[name][0]].items():
            net = pin_net.get((name, pin))
            if net is None:
                continue
            if direction == "INPUT" and not tie_net(net):
                connections.append(f"{pin} on {net}")
            elif direction == "OUTPUT" and len(nets[net]) > 1:
                connections.append(f"{pin} drives {net}")
        if connections:
            used[name] = connections
    function_of = {name: GROUP_NAME.match(name).group(2) for name in spares}
    counts = collections.Counter(function_of[name] for name in used)
    summary = ", ".join(f"{function} {counts[function]}" for function in functions if counts[function])
    lines.append(f"used spare cells   {len(used):6d}" + (f"  ({summary})" if used else ""))
    for name in sorted(used):
        lines.append(f"  used  {name:24s} {function_of[name]:7s} {', '.join(used[name])}")
    unloaded = []
    for name in ties:
        output = "L_HI" if components[name][0] == "sg13g2_tiehi" else "L_LO"
        net = pin_net.get((name, output))
        if net is None or len(nets[net]) < 2:
            unloaded.append(name)
    lines.append(f"tie cells unloaded {len(unloaded):6d}" + (f"  ({', '.join(sorted(unloaded))})" if unloaded else ""))

    # Ties and open outputs of the free spares
    for name in spares + ties:
        master = components[name][0]
        for pin, direction in directions[master].items():
            net = pin_net.get((name, pin))
            if direction == "INPUT":
                if net is None:
                    failures.append(f"{name}/{pin} is not connected")
                    continue
                if name in used:
                    continue
                sources = drivers.get(net, [])
                if len(sources) != 1 or not GROUP_NAME.match(sources[0]) \
                        or not components[sources[0]][0].startswith("sg13g2_tie"):
                    failures.append(f"{name}/{pin} is on {net}, which no spare tie cell drives alone")
        if master.startswith("sg13g2_sdf"):
            failures.append(f"{name} is a scan flop")

    # Spread: the farthest logic cell from the nearest free spare of each function
    logic = [name for name in standard
             if not name.startswith("spare_") and components[name][1] is not None]
    points = numpy.array([centre(components, sizes, name) for name in logic])

    def distances(sites, targets):
        nearest = numpy.full(len(targets), numpy.inf)
        for site in sites:
            nearest = numpy.minimum(nearest, numpy.hypot(targets[:, 0] - site[0], targets[:, 1] - site[1]))
        return nearest

    for function in functions:
        cells = [name for cells in groups.values() for name in cells.get(function, []) if name not in used]
        if not cells:
            failures.append(f"no free spare {function} is left")
            continue
        nearest = distances([centre(components, sizes, name) for name in cells], points)
        worst = int(numpy.argmax(nearest))
        dense = ""
        if args.dense:
            chosen = numpy.array([any(name.startswith(prefix) for prefix in args.dense) for name in logic])
            if chosen.any():
                dense = f", {numpy.max(nearest[chosen]):.1f} um in {', '.join(args.dense)}"
        lines.append(f"farthest from {function:7s} {nearest[worst]:7.1f} um  ({logic[worst]}){dense}")
        if nearest[worst] > args.reach:
            far = int(numpy.sum(nearest > args.reach))
            failures.append(f"{far} logic cells lie beyond {args.reach:.0f} um of a free spare {function}, "
                            f"the farthest {nearest[worst]:.1f} um ({logic[worst]})")

    # Groups with no logic in reach
    lonely = []
    for group, cells in sorted(groups.items()):
        places = numpy.array([centre(components, sizes, name) for names in cells.values() for name in names])
        place = places.mean(axis=0)
        separation = distances([place], points)
        closest = int(numpy.argmin(separation))
        if separation[closest] > args.reach:
            lonely.append((group, place, separation[closest], logic[closest]))
    lines.append(f"groups beyond {args.reach:.0f} um of logic {len(lonely):3d}")
    for group, place, logic_distance, closest in lonely:
        lines.append(f"  group {group:02d}  at ({place[0]:7.1f}, {place[1]:7.1f}) um, "
                     f"nearest logic cell {logic_distance:6.1f} um ({closest})")

    # Free spares near named units
    for prefix in args.near:
        unit = numpy.array([centre(components, sizes, name) for name in logic if name.startswith(prefix)])
        if not len(unit):
            failures.append(f"no logic cell is named {prefix}*")
            continue
        near = collections.defaultdict(list)
        for name in spares:
            if name in used:
                continue
            if float(numpy.min(distances([centre(components, sizes, name)], unit))) <= args.near_reach:
                near[function_of[name]].append(name)
        total = sum(len(names) for names in near.values())
        lines.append(f"free spares within {args.near_reach:.0f} um of {prefix} {total:4d}")
        for function in functions:
            names = sorted(near.get(function, []))
            lines.append(f"  {function:7s} {len(names):3d}  {' '.join(names)}")

    # Revision partners
    revision = {}
    for name in components:
        match = REVISION_TIE.search(name)
        if match:
            revision[int(match.group(1))] = (name, match.group(2))
    if len(revision) != 16:
        failures.append(f"{len(revision)} revision tie cells, not 16")
    # A metal change of a bit moves its net to the partner, so the bit's value
    # is read from whichever of the two cells drives loads.
    def loaded(cell):
        output = "L_HI" if components[cell][0] == "sg13g2_tiehi" else "L_LO"
        net = pin_net.get((cell, output))
        return net is not None and len(nets[net]) > 1

    value = 0
    moved_bits = []
    for bit, (name, _) in sorted(revision.items()):
        partner = partners.get(bit)
        if partner is None:
            failures.append(f"revision bit {bit} has no partner tie cell")
            continue
        partner_master = components[partner][0]
        if partner_master == components[name][0]:
            failures.append(f"{partner} has the same value as {name}")
        driving = [cell for cell in (name, partner) if loaded(cell)]
        if len(driving) != 1:
            failures.append(f"revision bit {bit} is driven by {len(driving)} of its two tie cells")
        elif driving[0] == partner:
            moved_bits.append(bit)
        if driving and components[driving[0]][0] == "sg13g2_tiehi":
            value |= 1 << bit
        distance = math.dist(centre(components, sizes, name), centre(components, sizes, partner))
        if distance > args.partner_reach:
            failures.append(f"{partner} is {distance:.1f} um from {name}")
    moved_text = f", bits on the partner: {', '.join(str(bit) for bit in moved_bits)}" if moved_bits else ""
    lines.append(f"revision ties      {len(revision):6d}  (value 0x{value:04x}), partners {len(partners)}{moved_text}")

    # Unmoved since placement
    if args.placed:
        placed, _, _ = read_def(args.placed)
        moved = [name for name in spares + ties + list(partners.values())
                 if name not in placed or placed[name][1:3] != components[name][1:3]]
        lines.append(f"moved since placement {len(moved):3d}")
        if moved:
            failures.append(f"{len(moved)} spare cells moved or are new since {args.placed}, such as {moved[0]}")

    for line in lines:
        print(line)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for failure in failures[:20]:
        print(f"FAIL  spares: {failure}")
    if failures:
        print(f"FAIL  spares: {len(failures)} findings")
        return 1
    print(f"pass  spares: {len(spares) - len(used)} free spare cells of {len(spares)} in {len(groups)} groups, "
          f"every logic cell within {args.reach:.0f} um of each function")
    return 0


if __name__ == "__main__":
    sys.exit(main())
