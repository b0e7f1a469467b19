#!/usr/bin/env python3
# ============================================================================
# mark_spares_used.py    DEF copy with the spares around a unit used
# ============================================================================

import argparse
import math
import re
import sys

# The bad ECO input of the spare check: every spare of one function within
# a radius of a unit's centre has an input moved from its tie net onto a
# net of that unit, as a metal fix would leave it, so those spares are used
# and some logic has no free spare of that function in reach.
parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("marked")
parser.add_argument("--function", required=True)
parser.add_argument("--around", required=True, help="name prefix of the unit")
parser.add_argument("--radius", type=float, required=True, help="um from the unit's centre")
args = parser.parse_args()

spare_name = re.compile(rf"^spare_g\d+_{re.escape(args.function)}_\d+$")
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
pin = re.compile(r"\( (\S+) (\S+) \)")
group_tie = re.compile(r"\( spare_g\d+_tie(?:lo|hi)_\d+ L_(?:LO|HI) \)")

with open(args.design) as handle:
    lines = handle.readlines()

# Places of the spares and the unit
units = 1000.0
spares = {}
unit = []
section = None
for line in lines:
    stripped = line.strip()
    if stripped.startswith("UNITS DISTANCE MICRONS"):
        units = float(stripped.split()[3])
    elif stripped.startswith("COMPONENTS "):
        section = "components"
    elif stripped.startswith("END COMPONENTS"):
        break
    elif section == "components":
        match = component.match(line)
        if not match:
            continue
        name, master, x, y = match.groups()
        name = name.replace("\\", "")
        place = (int(x) / units, int(y) / units)
        if spare_name.match(name):
            spares[name] = place
        elif name.startswith(args.around) and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            unit.append(place)
if not unit:
    sys.exit(f"no cell is named {args.around}*")
centre = (sum(x for x, y in unit) / len(unit), sum(y for x, y in unit) / len(unit))
chosen = {name for name, place in spares.items() if math.dist(place, centre) <= args.radius}
if not chosen:
    sys.exit(f"no spare {args.function} lies within {args.radius:.0f} um of {args.around}*")

# Net entries, each a run of lines up to the one ending in a semicolon
start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
entries = []
first = start + 1
for index in range(start + 1, end):
    if lines[index].rstrip().endswith(";"):
        entries.append((first, index + 1))
        first = index + 1

# One input of each chosen spare leaves its group's tie net
moved = {}
for first, last in entries:
    text = "".join(lines[first:last])
    if not group_tie.search(text):
        continue
    for index in range(first, last):
        for instance, name in pin.findall(lines[index]):
            if instance in chosen and instance not in moved:
                moved[instance] = name
                lines[index] = lines[index].replace(f"( {instance} {name} )", "", 1)
# A spare that an earlier metal change already uses has no input left on a
# tie net, and stays used as it is.
already = sorted(chosen - set(moved))
if not moved:
    sys.exit(f"none of the {len(chosen)} spares {args.function} near {args.around}* has an input on a spare tie net")
for name in already:
    print(f"{name} is used already")

# The inputs join a net of the unit that no tie cell drives
for first, last in entries:
    text = "".join(lines[first:last])
    instances = [instance.replace("\\", "") for instance, name in pin.findall(text.split(" + ")[0])]
    if len(instances) > 1 and any(instance.startswith(args.around) for instance in instances) \
            and not re.search(r" L_(?:LO|HI) \)", text) and "spare_" not in text:
        net = lines[first].split()[1]
        added = " ".join(f"( {instance} {name} )" for instance, name in sorted(moved.items()))
        lines[first] = lines[first].replace(f"- {net} ", f"- {net} {added} ", 1)
        break
else:
    sys.exit(f"no net of {args.around}* can take the inputs")

with open(args.marked, "w") as handle:
    handle.writelines(lines)
print(f"marked {len(moved)} spare {args.function} cells within {args.radius:.0f} um of "
      f"{args.around}* ({centre[0]:.1f}, {centre[1]:.1f}) as used on net {net}")
