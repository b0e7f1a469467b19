#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py    power of a sign-off run by group, unit and bank
# ============================================================================

import argparse
import collections
import math
import re
import sys


class InputError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    instances = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise InputError(f"{path}:1: header {header} is not {INSTANCE_HEADER}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected 6: {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: value that is not a number: {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-15:
                raise InputError(f"{path}:{number}: total {total} is not the sum of its parts")
            if fields[0] in instances:
                raise InputError(f"{path}:{number}: instance {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        raise InputError(f"{path}: no instance")
    return instances


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# The file ends with the loop that hands the table to the power tool.
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity"
    " [get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


def read_activity(path):
    activity = {}
    with open(path) as file:
        lines = file.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if lines[-len(ACTIVITY_TRAILER):] != ACTIVITY_TRAILER:
        raise InputError(f"{path}: the file does not end with the loop that applies the activity")
    lines = lines[:-len(ACTIVITY_TRAILER)]
    if True:
        for number, line in enumerate(lines, start=1):
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise InputError(f"{path}:{number}: not an activity line: {line!r}")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: rate or duty is not a number: {line!r}")
            activity[match.group(1).replace("\\", "")] = (rate, duty)
    if "clk" not in activity:
        raise InputError(f"{path}: no activity for the port clk")
    return activity


# Liberty: a tree of (name, arguments, attributes, groups)
LIBERTY_TOKEN = re.compile(r'[ \t\r]+|\n|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def read_liberty(path):
    with open(path) as file:
        text = file.read()
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}:{line}: unreadable Liberty text")
        position = match.end()
        token = match.group(0)
        if token == "\n" or token.startswith("/*"):
            if tokens and tokens[-1] != "\n":
                tokens.append("\n")
            continue
        if token.isspace() or token == "\\\n":
            continue
        tokens.append(token)
    if position != len(text):
        raise InputError(f"{path}: unreadable Liberty text at the end")

    def unquote(token):
        return token[1:-1].replace("\\\n", "") if token.startswith('"') else token

    # A simple attribute ends at its semicolon or, where that is missing, at
    # the end of its line, as some kit files have it.
    def skip(index):
        while index < len(tokens) and tokens[index] == "\n":
            index += 1
        return index

    def group(index):
        index = skip(index)
        name = tokens[index]
        if tokens[index + 1] != "(":
            raise InputError(f"{path}: group {name} without arguments")
        index += 2
        arguments = []
        current = ""
        while tokens[index] != ")":
            if tokens[index] == ",":
                arguments.append(current)
                current = ""
            elif tokens[index] != "\n":
                current += unquote(tokens[index])
            index += 1
        if current:
            arguments.append(current)
        index += 1
        if tokens[index] == ";":
            return (name, arguments, {}, []), index + 1
        index = skip(index)
        if tokens[index] != "{":
            return (name, arguments, {}, []), index
        index = skip(index + 1)
        attributes = {}
        groups = []
        while tokens[index] != "}":
            if tokens[index + 1] == ":":
                key = tokens[index]
                value = []
                index += 2
                while tokens[index] not in (";", "\n", "}"):
                    value.append(unquote(tokens[index]))
                    index += 1
                attributes[key] = " ".join(value)
                if tokens[index] != "}":
                    index += 1
            elif tokens[index + 1] == "(":
                child, index = group(index)
                groups.append(child)
            else:
                raise InputError(f"{path}: unexpected token {tokens[index]!r} in group {name}")
            index = skip(index)
        index = skip(index + 1)
        if index < len(tokens) and tokens[index] == ";":
            index = skip(index + 1)
        return (name, arguments, attributes, groups), index

    library, index = group(0)
    if skip(index) != len(tokens):
        raise InputError(f"{path}: text after the library group")
    return library


def liberty_cells(paths):
    cells = {}
    for path in paths:
        for name, arguments, attributes, groups in read_liberty(path)[3]:
            if name == "cell":
                cells[arguments[0]] = (attributes, groups)
    return cells


def cell_pins(cell):
    pins = {}

    def visit(groups, inherited):
        for name, arguments, attributes, children in groups:
            if name == "pin":
                for argument in arguments:
                    pins[argument] = (dict(inherited, **attributes), children)
            elif name == "bus":
                visit(children, {key: value for key, value in attributes.items() if key == "direction"})
    visit(cell[1], {})
    return pins


def pin_directions(cells):
    directions = {}
    for cell_name, cell in cells.items():
        for pin_name, (attributes, _) in cell_pins(cell).items():
            if "direction" not in attributes:
                continue
            match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", pin_name)
            if match:
                low, high = sorted((int(match.group(2)), int(match.group(3))))
                for bit in range(low, high + 1):
                    directions[(cell_name, f"{match.group(1)}[{bit}]")] = attributes["direction"]
            else:
                directions[(cell_name, pin_name)] = attributes["direction"]
    return directions


def table_value(group, slew):
    values = [float(value) for value in re.split(r"[,\s]+", group[2].get("values", "").strip()) if value]
    for child in group[3]:
        if child[0] == "values":
            values = [float(value) for argument in child[1] for value in re.split(r"[,\s]+", argument) if value]
        if child[0] == "index_1":
            index = [float(value) for value in re.split(r"[,\s]+", child[1][0]) if value]
    if not values:
        raise InputError(f"power table {group[0]} without values")
    if len(values) == 1:
        return values[0]
    # one row, indexed by the input transition
    row = values[:len(index)]
    if slew <= index[0]:
        return row[0]
    for left in range(len(index) - 1):
        if slew <= index[left + 1]:
            share = (slew - index[left]) / (index[left + 1] - index[left])
            return row[left] + share * (row[left + 1] - row[left])
    return row[-1]


# ============================================================================
# Boolean 'when' conditions priced with independent pin probabilities
# ============================================================================

def when_probability(expression, duty_of):
    tokens = re.findall(r"[A-Za-z_]\w*(?:\[\d+\])?|[!&*|+^()']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1.0 - primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise InputError(f"unbalanced condition {expression!r}")
        elif re.match(r"[A-Za-z_]", token):
            value = duty_of(token)
        else:
            raise InputError(f"unreadable condition {expression!r}")
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    def conjunction():
        value = primary()
        while peek() in ("&", "*"):
            take()
            value *= primary()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("|", "+"):
            take()
            other = conjunction()
            value = value + other - value * other
        return value

    value = disjunction()
    if position != len(tokens):
        raise InputError(f"unreadable condition {expression!r}")
    return value


def pin_energy(cell, pin, slew, duty_of):
    """Mean energy per transition of one input pin, in pJ, as the power tool
    prices it: the mean of rise and fall, each 'when' weighted by its
    probability."""
    pins = cell_pins(cell)
    groups = list(pins[pin][1]) if pin in pins else []
    bit = re.match(r"^(\w+)\[(\d+)\]$", pin)
    known = pin in pins
    if bit:
        # a bus bit also takes the groups of the range that holds it
        for key, (_, children) in list(pins.items()):
            span = re.match(r"^(\w+)\[(\d+):(\d+)\]$", key)
            if span and span.group(1) == bit.group(1) and \
                    min(int(span.group(2)), int(span.group(3))) <= int(bit.group(2)) <= \
                    max(int(span.group(2)), int(span.group(3))):
                groups += children
                known = True
    if not known:
        raise InputError(f"no pin {pin} in the Liberty cell")
    energy = 0.0
    for group in groups:
        if group[0] != "internal_power" or group[2].get("related_pin"):
            continue
        parts = [table_value(child, slew) for child in group[3] if child[0] in ("rise_power", "fall_power")]
        if not parts:
            continue
        when = group[2].get("when")
        weight = when_probability(when, duty_of) if when else 1.0
        energy += weight * sum(parts) / len(parts)
    return energy


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path, directions):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    module_seen = False
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            if module_seen:
                raise InputError(f"{path}: more than one module; a flat netlist is expected")
            module_seen = True
            continue
        if keyword == "endmodule":
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "wire", "inout", "supply0", "supply1"):
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: unreadable statement: {statement[:120]!r}")
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                # bus pin, most significant bit first
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for position, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - position}]"] = \
                        "" if re.match(r"^\d+'[bh]", bit) else bit.lstrip("\\")
            else:
                connections[pin] = "" if re.match(r"^\d+'[bh]", net) else net.lstrip("\\")
        if body.strip() and not connections:
            raise InputError(f"{path}: instance {name} with unreadable pins")
        instances[name] = (cell, connections)
        for pin, net in connections.items():
            if not net:
                continue
            direction = directions.get((cell, pin))
            if direction is None:
                raise InputError(f"{path}: pin {pin} of cell {cell} (instance {name}) is not in the Liberty")
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not module_seen:
        raise InputError(f"{path}: no module")
    return instances, drivers, loads


# ============================================================================
# Classification
# ============================================================================

UNIT_ROWS = ["u_in", "u_seq", "u_pyr1", "u_pyr2", "u_regr", "u_expn", "u_gain", "u_inj", "u_regs",
             "SRAM wrappers", "SRAMs (8)", "reset synchronizers", "top level", "clock tree (shared)"]
WRAPPERS = {"u_ring0", "u_ring1", "u_hist", "u_win", "u_csum", "u_exp0", "u_exp1", "u_exp2"}
SYNCHRONIZERS = {"u_core_reset", "u_apb_reset"}


def unit_of_name(name):
    head = name.split(".", 1)[0]
    if head in WRAPPERS:
        return "SRAMs (8)" if name.endswith(".u_macro") else "SRAM wrappers"
    if head in SYNCHRONIZERS:
        return "reset synchronizers"
    if head in UNIT_ROWS:
        return head
    return None


def unit_of_clock_name(name):
    # clkbuf_leaf_12_u_seq_u_ring_ctrl__0031_ names the gated net u_seq.u_ring_ctrl._0031_
    match = re.match(r"^clk(?:buf|load)\w*?_\d+_(u_[a-z0-9]+)_", name)
    if match:
        return unit_of_name(match.group(1)) or None
    return None


def is_register(cell):
    return re.match(r"^sg13g2_s?dfr", cell) is not None


def is_clock_gate(cell):
    return cell.startswith("sg13g2_slgcp")


def is_macro(cell):
    return cell.startswith("RM_IHPSG13")


def is_buffer(cell):
    return re.match(r"^sg13g2_(buf|inv)_\d+$", cell) is not None


def trace_clocks(instances, drivers, loads, roots):
    """Walk each clock from its port through buffers, inverters and clock
    gates down to the register and macro clock pins."""
    stage = {}
    gate_sinks = collections.defaultdict(list)
    buffer_sinks = collections.defaultdict(list)
    clock_nets = set()
    sinks = []
    stack = [(root, 0, None, ()) for root in roots]
    while stack:
        net, gates_above, gate, chain = stack.pop()
        clock_nets.add(net)
        for name, pin in loads.get(net, []):
            cell, connections = instances[name]
            if is_buffer(cell):
                if name in stage:
                    raise InputError(f"clock buffer {name} reached twice")
                stage[name] = "after" if gates_above else "before"
                output = next(net for pin, net in connections.items() if drivers.get(net) == (name, pin))
                stack.append((output, gates_above, gate, chain + (name,)))
            elif is_clock_gate(cell) and pin == "CLK":
                stage[name] = "gate"
                stack.append((connections["GCLK"], gates_above + 1, name, chain))
            elif (is_register(cell) and pin == "CLK") or (is_macro(cell) and pin == "A_CLK"):
                sinks.append((name, gate, chain))
                if gate:
                    gate_sinks[gate].append(name)
                for buffer in chain:
                    buffer_sinks[buffer].append(name)
            else:
                raise InputError(f"clock net {net} reaches pin {pin} of {name} ({cell}), which is no clock pin")
    return stage, gate_sinks, buffer_sinks, clock_nets, sinks


def bank_of(name):
    base = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", base)


# ============================================================================
# Tables
# ============================================================================

def rule(widths):
    return "  ".join("=" * width for width in widths)


def table(title, headers, rows, aligns=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *[row for row in rows if row is not None])]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    lines = [title, "", rule(widths),
             "  ".join(f"{header:{align}{width}}" for header, align, width in zip(headers, aligns, widths)),
             rule(widths)]
    for row in rows:
        if row is None:
            lines.append(rule(widths))
            continue
        lines.append("  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(row, aligns, widths)))
    lines.append(rule(widths))
    print("\n".join(lines) + "\n")


def mw(value):
    return f"{value * 1e3:.3f}"


def histogram(values):
    counts = collections.Counter(values)
    return [(str(key), f"{counts[key]:,}") for key in sorted(counts)]


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="power by group, unit, clock gate and register bank")
    parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off power step")
    parser.add_argument("--activity", required=True, help="activity.tcl of the sign-off run")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same layout")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty files, typical corner")
    parser.add_argument("--total-mw", type=float, help="total of the sign-off report, to check against")
    parser.add_argument("--clock-slew", type=float, default=0.1,
                        help="transition in ns at which the clock pin energy is read")
    parser.add_argument("--banks", type=int, default=25, help="register banks listed")
    arguments = parser.parse_args()

    try:
        instances = read_instances(arguments.instances)
        activity = read_activity(arguments.activity)
        cells = liberty_cells(arguments.liberty)
        directions = pin_directions(cells)
        netlist, drivers, loads = read_netlist(arguments.netlist, directions)
    except (InputError, OSError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    # every powered instance must be in the netlist and the reverse
    powered = {name for name, (cell, *_) in instances.items() if not re.match(r"sg13g2_(fill|decap|antenna)", cell)}
    missing = sorted(name for name in powered if name not in netlist)
    if missing:
        print(f"power_breakdown: {len(missing)} instances of the power table are not in the netlist,"
              f" such as {missing[:3]}", file=sys.stderr)
        return 1
    for name, (cell, _) in netlist.items():
        if name not in instances:
            print(f"power_breakdown: instance {name} of the netlist has no power figure", file=sys.stderr)
            return 1
        if instances[name][0] != cell:
            print(f"power_breakdown: {name} is {cell} in the netlist and {instances[name][0]} in the power table",
                  file=sys.stderr)
            return 1

    clock_rate = activity["clk"][0] / 2.0
    try:
        stage, gate_sinks, buffer_sinks, clock_nets, sinks = trace_clocks(
            netlist, drivers, loads, [port for port in ("clk", "pclk") if port in loads])
    except (InputError, StopIteration) as error:
        print(f"power_breakdown: clock trace: {error}", file=sys.stderr)
        return 1

    def rate_of(pin_name):
        if pin_name not in activity:
            raise InputError(f"no activity for pin {pin_name}")
        return activity[pin_name]

    # ------------------------------------------------------------------------
    # Groups
    # ------------------------------------------------------------------------

    groups = collections.OrderedDict((key, 0.0) for key in [
        "clock buffers and inverters before the gates", "clock gates (internal)",
        "clock buffers after the gates", "clock wires (switching of clock nets)",
        "register clock pins (estimate)", "register internal, rest", "register outputs (switching)",
        "combinational (internal and switching)", "SRAM macros (internal and switching)", "leakage"])
    counts = collections.Counter()
    clock_pin_energy = {}
    clock_pin_power = {}
    try:
        for name, (cell, internal, switching, leakage) in instances.items():
            groups["leakage"] += leakage
            role = stage.get(name)
            if role in ("before", "after"):
                groups["clock buffers and inverters before the gates" if role == "before"
                       else "clock buffers after the gates"] += internal
                groups["clock wires (switching of clock nets)"] += switching
                counts[role] += 1
            elif role == "gate":
                groups["clock gates (internal)"] += internal
                groups["clock wires (switching of clock nets)"] += switching
                counts["gate"] += 1
            elif is_register(cell):
                def duty_of(pin, name=name):
                    return rate_of(f"{name}.{pin}")[1]
                energy = pin_energy(cells[cell], "CLK", arguments.clock_slew, duty_of)
                power = energy * 1e-12 * rate_of(f"{name}.CLK")[0]
                clock_pin_energy[name] = energy
                clock_pin_power[name] = power
                groups["register clock pins (estimate)"] += power
                groups["register internal, rest"] += internal - power
                groups["register outputs (switching)"] += switching
                counts["register"] += 1
            elif is_macro(cell):
                groups["SRAM macros (internal and switching)"] += internal + switching
                counts["macro"] += 1
            else:
                groups["combinational (internal and switching)"] += internal + switching
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    total = sum(internal + switching + leakage for _, internal, switching, leakage in instances.values())
    grouped = sum(groups.values())
    rows = [(key, mw(value), f"{100 * value / total:.1f}") for key, value in groups.items()]
    rows += [None, ("sum of the groups", mw(grouped), f"{100 * grouped / total:.1f}"),
             ("total of the power table", mw(total), "100.0")]
    table("Power by group (mW, typical corner, workload activity).",
          ["Group", "Power", "Share (%)"], rows)
    print(f"clock network: {counts['before']:,} buffers and inverters before the gates, {counts['gate']:,} gates,"
          f" {counts['after']:,} after them, {len(clock_nets):,} nets; {counts['register']:,} registers;"
          f" {counts['macro']} macros")
    print(f"register clock pins: Liberty CLK-pin internal energy at {arguments.clock_slew} ns, 'when' terms"
          f" weighted by the pins' static probabilities, times each CLK pin's toggle rate")
    failed = False
    if abs(grouped - total) > 1e-3 * total:
        print(f"group check: FAIL, groups {mw(grouped)} mW against the table's {mw(total)} mW")
        failed = True
    else:
        print(f"group check: pass, groups {mw(grouped)} mW, table {mw(total)} mW")
    if arguments.total_mw is not None:
        if abs(total * 1e3 - arguments.total_mw) > 1e-3 * arguments.total_mw:
            print(f"report check: FAIL, table {mw(total)} mW against the report's {arguments.total_mw} mW")
            failed = True
        else:
            print(f"report check: pass, table {mw(total)} mW, report {arguments.total_mw} mW")
    print()

    rows = []
    for role, label in (("before", "before the gates"), ("gate", "clock gates"), ("after", "after the gates")):
        sizes = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for name, value in stage.items():
            if value == role:
                row = sizes[netlist[name][0]]
                row[0] += 1
                row[1] += instances[name][1]
                row[2] += instances[name][2]
        for cell in sorted(sizes):
            count, internal, switching = sizes[cell]
            rows.append((label, cell, f"{count:,}", mw(internal), mw(switching)))
    table("Clock network by stage and cell. Switching is the power of the net that the cell drives.",
          ["Stage", "Cell", "Count", "Internal", "Switching"], rows, ["<", "<", ">", ">", ">"])

    # ------------------------------------------------------------------------
    # Units
    # ------------------------------------------------------------------------

    unit = {}
    for name in instances:
        unit[name] = unit_of_name(name)
    for name, role in stage.items():
        if role in ("before", "after"):
            sink_units = {unit[sink] for sink in buffer_sinks.get(name, [])}
            named = unit_of_clock_name(name)
            sink_units = {"SRAM wrappers" if value == "SRAMs (8)" else value for value in sink_units}
            if len(sink_units) == 1:
                unit[name] = sink_units.pop()
            elif named:
                unit[name] = named
            else:
                unit[name] = "clock tree (shared)"
    # repair, hold and remapped cells outside the units go with their loads
    for _ in range(20):
        changed = False
        for name, value in unit.items():
            if value is not None or name not in netlist:
                continue
            cell, connections = netlist[name]
            load_units = set()
            for pin, net in connections.items():
                if directions.get((cell, pin)) == "output":
                    load_units |= {unit.get(load) for load, _ in loads.get(net, [])}
            if None not in load_units and load_units:
                # cells that drive macro pins belong to the wrapper
                load_units = {"SRAM wrappers" if value == "SRAMs (8)" else value for value in load_units}
                unit[name] = load_units.pop() if len(load_units) == 1 else "top level"
                changed = True
        if not changed:
            break
    for name, value in unit.items():
        if value is None:
            unit[name] = "top level"

    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage) in instances.items():
        row = by_unit[unit[name]]
        if not re.match(r"sg13g2_(fill|decap|antenna)", cell):
            row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        if stage.get(name) in ("before", "after", "gate"):
            row[4] += internal + switching
        if is_register(cell):
            row[5] += internal + switching
    rows = []
    for key in UNIT_ROWS:
        cells_count, internal, switching, leakage, clock, registers = by_unit.get(key, [0, 0, 0, 0, 0, 0])
        rows.append((key, f"{cells_count:,}", mw(clock), mw(registers), mw(internal), mw(switching),
                     mw(leakage), mw(internal + switching + leakage)))
    unknown = set(by_unit) - set(UNIT_ROWS)
    if unknown:
        print(f"unit check: FAIL, rows outside the table: {sorted(unknown)}")
        failed = True
    summed = sum(sum(row[1:4]) for row in by_unit.values())
    rows += [None, ("total", f"{sum(row[0] for row in by_unit.values()):,}", "", "", "", "", "", mw(summed))]
    table("Power by unit (mW). Clock is the unit's clock buffers and gates, internal and switching;"
          " registers are its flops, internal and switching. Fill, decap and antenna cells are not counted"
          " as cells; their leakage is in the unit of their name, or the top level.",
          ["Unit", "Cells", "Clock", "Registers", "Internal", "Switching", "Leakage", "Total"], rows)

    # ------------------------------------------------------------------------
    # Clock gates
    # ------------------------------------------------------------------------

    gates = [name for name, role in stage.items() if role == "gate"]
    try:
        gate_duty = {gate: rate_of(f"{gate}.GCLK")[0] / 2.0 / clock_rate for gate in gates}
        gate_enable = {gate: rate_of(f"{gate}.GATE")[1] for gate in gates}
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    sizes = [len([sink for sink in gate_sinks[gate] if is_register(netlist[sink][0])]) for gate in gates]
    table(f"Registers per clock gate ({len(gates):,} gates).", ["Registers", "Gates"], histogram(sizes))

    bins = [0.0, 0.001, 0.01, 0.05, 0.1, 0.25, 0.5, 0.75, 0.9, 1.0001]
    rows = []
    for low, high in zip(bins, bins[1:]):
        chosen = [gate for gate in gates if low <= gate_duty[gate] < high]
        rows.append((f"{low:.3f} to {min(high, 1.0):.3f}", f"{len(chosen):,}",
                     f"{sum(len(gate_sinks[gate]) for gate in chosen):,}",
                     mw(sum(sum(instances[gate][1:4]) for gate in chosen))))
    table("Clock gates by duty, the GCLK rises per clk cycle over the workload.",
          ["Duty", "Gates", "Sinks", "Gate power"], rows)

    by_enable = collections.defaultdict(list)
    for gate in gates:
        by_enable[netlist[gate][1]["GATE"]].append(gate)
    table(f"Clock gates sharing one enable net ({len(by_enable):,} enable nets).",
          ["Gates on the net", "Nets"], histogram([len(value) for value in by_enable.values()]))
    rows = []
    for net, members in sorted(by_enable.items(), key=lambda item: -len(item[1]))[:15]:
        units = sorted({unit[gate] for gate in members})
        registers = sum(len(gate_sinks[gate]) for gate in members)
        power = sum(sum(instances[gate][1:4]) for gate in members)
        rows.append((net, ", ".join(units), f"{len(members)}", f"{registers:,}",
                     f"{gate_duty[members[0]]:.3f}", mw(power)))
    table("Largest groups of gates on one enable net (duty of the first gate; power of the gates alone).",
          ["Enable net", "Unit", "Gates", "Sinks", "Duty", "Gates (mW)"], rows)

    # ------------------------------------------------------------------------
    # Register banks
    # ------------------------------------------------------------------------

    banks = collections.defaultdict(list)
    for name, (cell, *_) in instances.items():
        if is_register(cell):
            banks[bank_of(name)].append(name)
    rows = []
    for bank, members in sorted(banks.items(), key=lambda item: -sum(sum(instances[name][1:4])
                                                                     for name in item[1]))[:arguments.banks]:
        power = sum(sum(instances[name][1:4]) for name in members)
        clock_duty = sum(activity[f"{name}.CLK"][0] for name in members) / 2.0 / clock_rate / len(members)
        q_rate = sum(activity[f"{name}.Q"][0] for name in members) / clock_rate / len(members)
        pins = sum(clock_pin_power[name] for name in members)
        rows.append((bank, f"{len(members)}", f"{clock_duty:.3f}", f"{q_rate:.3f}", mw(pins), mw(power)))
    table("Largest register banks. Clock duty is the loads per clk cycle, the Q rate the output"
          " transitions per bit and cycle; power is internal, switching and leakage of the flops.",
          ["Bank", "Bits", "Clock duty", "Q rate", "Clock pins", "Power"], rows)

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
