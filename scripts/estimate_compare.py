# ============================================================================
# estimate_compare.py    estimate and extraction compared by path and net
# ============================================================================

import argparse
import statistics
import sys
from pathlib import Path

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def read_spef(path):
    """Wire capacitance (fF, scaled by C_UNIT), resistance (ohm) and driver by net."""
    names = {}
    nets = {}
    drivers = {}
    scale = None
    net = None
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                scale = float(parts[1]) * {"PF": 1e3, "FF": 1.0}[parts[2]]
            elif line.startswith("*D_NET"):
                parts = line.split()
                net = names.get(parts[1], parts[1])
                nets[net] = {"cap": float(parts[2]) * scale, "res": 0.0}
                section = None
            elif line.startswith(("*RES", "*CONN", "*CAP")):
                section = line.strip()
            elif line.startswith("*END"):
                net = None
                section = None
            elif net is not None and section == "*RES":
                parts = line.split()
                if len(parts) == 4:
                    nets[net]["res"] += float(parts[3])
            elif net is not None and section == "*CONN":
                parts = line.split()
                if parts[0] == "*I" and parts[2] == "O":
                    instance, pin = parts[1].rsplit(":", 1)
                    drivers[names.get(instance, instance) + "/" + pin] = net
            elif net is None and line.startswith("*"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].replace("\\", "")
    if scale is None:
        sys.exit(f"{path}: no C_UNIT")
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets, drivers


def read_lengths(path):
    """Global-route and routed length by net: total, vias and length by layer."""
    routes = {"grt": {}, "drt": {}}
    header = None
    with open(path) as source:
        for line in source:
            parts = line.split()
            if parts and parts[0] == "tool":
                header = [name.removesuffix("_wl") for name in parts[5:]]
            elif parts and parts[0] in ("grt:", "drt:"):
                values = [float(value) for value in parts[2:]]
                routes[parts[0][:-1]][parts[1].replace("\\", "")] = {
                    "length": values[0], "vias": int(values[2]),
                    "layers": dict(zip(header, values[3:])),
                }
    if not routes["grt"] or not routes["drt"]:
        sys.exit(f"{path}: no global or detailed route lengths")
    return routes


def read_point(line):
    """A pin line of the report as {pin, cap, delay, time}, or None. Driver
    lines carry fanout and cap, input pin lines only slew, delay and time."""
    parts = line.split()
    for edge in ("^", "v"):
        if edge in parts:
            index = parts.index(edge)
            break
    else:
        return None
    try:
        numbers = [float(value) for value in parts[:index]]
    except ValueError:
        return None
    if len(numbers) < 3 or index + 1 >= len(parts):
        return None
    cap = numbers[-4] if len(numbers) >= 4 else None
    return {"pin": parts[index + 1], "cap": cap, "delay": numbers[-2], "time": numbers[-1]}


def read_paths(path):
    """Paths of report_checks -format full_clock_expanded with input pins and caps."""
    paths = []
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "launch": [], "data": [], "capture": [],
                       "part": "launch"}
            paths.append(current)
        elif current is None or "part" not in current:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split()[2]
        elif line.strip().endswith("data arrival time") and current["part"] != "capture":
            current["arrival"] = float(line.split()[0])
            current["part"] = "capture"
        elif "slack (" in line:
            current["slack"] = float(line.split()[0])
            del current["part"]
        else:
            point = read_point(line)
            if point is None:
                continue
            # The launch clock ends at the start register's clock pin; a path
            # from a port has its data from the port on.
            if current["part"] == "launch" and point["pin"] == current["start"]:
                current["part"] = "data"
            current[current["part"]].append(point)
            if current["part"] == "launch" and point["pin"].startswith(current["start"] + "/"):
                current["part"] = "data"
    return [path for path in paths if "slack" in path]


def stages(path):
    """Data path stages as (driver pin, cell delay, wire delay, cap) from the reports."""
    points = path["data"]
    result = []
    for index, point in enumerate(points):
        if point["cap"] is None:
            continue
        wire = points[index + 1]["delay"] if index + 1 < len(points) else 0.0
        result.append((point["pin"], point["delay"], wire, point["cap"]))
    return result


def clock_arrival(points):
    return points[-1]["time"] if points else 0.0


def decompose(estimate, routed):
    """How much later the estimate has the launch clock, the data cells, the
    data wires and the required time than the extraction."""
    launch = clock_arrival(estimate["launch"]) - clock_arrival(routed["launch"])
    cells = sum(s[1] for s in stages(estimate)) - sum(s[1] for s in stages(routed))
    wires = sum(s[2] for s in stages(estimate)) - sum(s[2] for s in stages(routed))
    required = (estimate["arrival"] + estimate["slack"]) - (routed["arrival"] + routed["slack"])
    return launch, cells, wires, required


def layer_text(route):
    return " ".join(f"{route['layers'].get(layer, 0.0):.0f}" for layer in LAYERS)


def ratio(numerator, denominator):
    return numerator / denominator if denominator > 0 else float("nan")


def path_table(title, estimate_file, routed_file, args, drivers, routes, stage_gains):
    estimate_paths = read_paths(estimate_file)
    routed_paths = read_paths(routed_file)
    if not estimate_paths or len(estimate_paths) != len(routed_paths):
        sys.exit(f"{estimate_file}: {len(estimate_paths)} paths against {len(routed_paths)}")
    pairs = []
    for estimate, routed in zip(estimate_paths, routed_paths):
        if (estimate["start"], estimate["end"]) != (routed["start"], routed["end"]):
            sys.exit(f"path to {estimate['end']} differs between the reports")
        if [s[0] for s in stages(estimate)] != [s[0] for s in stages(routed)]:
            sys.exit(f"path to {estimate['end']} has other stages in the two reports")
        if estimate["group"] == args.group:
            pairs.append((estimate, routed))
    pairs = pairs[:args.paths]
    if not pairs:
        sys.exit(f"no {args.group} path in {estimate_file}")

    print(title)
    print(f"{'Endpoint':44s} {'Estimate':>8s} {'Routed':>7s} {'Gap':>6s} {'Launch':>6s} "
          f"{'Cells':>6s} {'Wires':>6s} {'Required':>8s} {'Detour':>6s}")
    sums = [0.0] * 6
    for estimate, routed in pairs:
        launch, cells, wires, required = decompose(estimate, routed)
        gap = routed["slack"] - estimate["slack"]
        detour = 0.0
        for e_stage, r_stage in zip(stages(estimate), stages(routed)):
            gain = (e_stage[1] + e_stage[2]) - (r_stage[1] + r_stage[2])
            net = drivers.get(e_stage[0])
            grt = routes["grt"].get(net)
            drt = routes["drt"].get(net)
            if grt and drt and grt["length"] > 1.5 * drt["length"] and grt["length"] > drt["length"] + 100:
                detour += gain
            entry = stage_gains.setdefault(e_stage[0], {"gain": gain, "paths": 0,
                                                       "estimate": e_stage[3], "routed": r_stage[3]})
            entry["paths"] += 1
        for index, value in enumerate((gap, launch, cells, wires, required, detour)):
            sums[index] += value
        print(f"{estimate['end'][:44]:44s} {estimate['slack']:8.3f} {routed['slack']:7.3f} {gap:6.3f} "
              f"{launch:6.3f} {cells:6.3f} {wires:6.3f} {required:8.3f} {detour:6.3f}")
    means = [value / len(pairs) for value in sums]
    print(f"{'Mean':44s} {'':8s} {'':7s} {means[0]:6.3f} {means[1]:6.3f} {means[2]:6.3f} "
          f"{means[3]:6.3f} {means[4]:8.3f} {means[5]:6.3f}\n")


def main():
    parser = argparse.ArgumentParser(description="estimate against extraction, by path and net")
    parser.add_argument("trace", type=Path, help="folder written by estimate_trace.tcl")
    parser.add_argument("routed_spef", type=Path, help="slow SPEF of the routed extraction")
    parser.add_argument("--paths", type=int, default=30)
    parser.add_argument("--nets", type=int, default=25)
    parser.add_argument("--group", default="clk")
    args = parser.parse_args()
    folder = args.trace

    estimate_nets, estimate_drivers = read_spef(folder / "estimate_slow.spef")
    routed_nets, routed_drivers = read_spef(args.routed_spef)
    routes = read_lengths(folder / "lengths.txt")

    print("Paths timed on the same pins with the estimate and with the extraction (ns).")
    print("Launch, cells and wires give how much later the estimate has each, required how")
    print("much later its required time is, and detour the part of cells and wires on nets")
    print("whose global route is over 1.5 times the routed length and 100 um longer.\n")
    stage_gains = {}
    path_table(f"Worst {args.paths} {args.group} paths of the estimate", folder / "estimate_paths.txt",
               folder / "routed_on_estimate_paths.txt", args, estimate_drivers, routes, stage_gains)
    path_table(f"Worst {args.paths} {args.group} paths of the extraction",
               folder / "estimate_on_routed_paths.txt", folder / "routed_paths.txt", args,
               estimate_drivers, routes, {})

    # Stages that gain most
    print(f"The {args.nets} stages of the estimate's worst paths that it makes slowest, with the net's")
    print("load on the path (fF), its wire capacitance (fF) and resistance (ohm) in each")
    print("SPEF, and its global-route and routed length (um) and vias, with the length on")
    print("Metal2 to Metal5.\n")
    print(f"{'Driver':34s} {'Gain':>5s} {'Paths':>5s} {'Load':>11s} {'Wire cap':>11s} "
          f"{'Resistance':>11s} {'Length':>11s} {'Vias':>7s}  Global route / routed by layer")
    ranked = sorted(stage_gains.items(), key=lambda item: -item[1]["gain"])[:args.nets]
    for pin, entry in ranked:
        net = estimate_drivers.get(pin)
        if net is None or net not in routed_nets:
            continue
        grt = routes["grt"].get(net)
        drt = routes["drt"].get(net)
        print(f"{pin[:34]:34s} {entry['gain']:5.2f} {entry['paths']:5d} "
              f"{entry['estimate']:5.0f} {entry['routed']:5.0f} "
              f"{estimate_nets[net]['cap']:5.0f} {routed_nets[net]['cap']:5.0f} "
              f"{estimate_nets[net]['res']:5.0f} {routed_nets[net]['res']:5.0f} "
              f"{grt['length']:5.0f} {drt['length']:5.0f} {grt['vias']:3d} {drt['vias']:3d}  "
              f"{layer_text(grt)} / {layer_text(drt)}")
    print()

    # Every net
    print("Every signal and clock net with a route in both, by routed length. Capacitance and")
    print("resistance are the estimate's over the extraction's, sums over the bin, and length")
    print("the global route's over the routed; detours are nets as above.\n")
    print(f"{'Routed length (um)':>19s} {'Nets':>6s} {'Cap':>6s} {'Res':>6s} {'Length':>6s} "
          f"{'Detours':>7s} {'Extra cap (pF)':>14s}")
    bins = [0, 10, 25, 50, 100, 200, 400, 800, 1600, 1e9]
    detour_cap = [0.0, 0.0]
    clock_cap = [0.0, 0.0]
    total_cap = [0.0, 0.0]
    for low, high in zip(bins, bins[1:]):
        chosen = [net for net, route in routes["drt"].items()
                  if low <= route["length"] < high and net in estimate_nets and net in routed_nets
                  and net in routes["grt"]]
        if not chosen:
            continue
        cap_e = sum(estimate_nets[net]["cap"] for net in chosen)
        cap_r = sum(routed_nets[net]["cap"] for net in chosen)
        res_e = sum(estimate_nets[net]["res"] for net in chosen)
        res_r = sum(routed_nets[net]["res"] for net in chosen)
        length_g = sum(routes["grt"][net]["length"] for net in chosen)
        length_d = sum(routes["drt"][net]["length"] for net in chosen)
        detours = [net for net in chosen
                   if routes["grt"][net]["length"] > 1.5 * routes["drt"][net]["length"]
                   and routes["grt"][net]["length"] > routes["drt"][net]["length"] + 100]
        for net in chosen:
            total_cap[0] += estimate_nets[net]["cap"]
            total_cap[1] += routed_nets[net]["cap"]
            if net.startswith("clknet"):
                clock_cap[0] += estimate_nets[net]["cap"]
                clock_cap[1] += routed_nets[net]["cap"]
        for net in detours:
            detour_cap[0] += estimate_nets[net]["cap"]
            detour_cap[1] += routed_nets[net]["cap"]
        label = f"{low:.0f} to {high:.0f}" if high < 1e9 else f"{low:.0f} and more"
        print(f"{label:>19s} {len(chosen):6d} {ratio(cap_e, cap_r):6.3f} {ratio(res_e, res_r):6.3f} "
              f"{ratio(length_g, length_d):6.3f} {len(detours):7d} {(cap_e - cap_r) / 1e3:14.2f}")
    print(f"\nwire capacitance, estimate and extraction (pF): all {total_cap[0] / 1e3:.1f} and "
          f"{total_cap[1] / 1e3:.1f}, clknet nets {clock_cap[0] / 1e3:.1f} and {clock_cap[1] / 1e3:.1f}, "
          f"detoured nets {detour_cap[0] / 1e3:.1f} and {detour_cap[1] / 1e3:.1f}")

    # Capacitance per length on nets without a detour
    per_length = []
    for net, drt in routes["drt"].items():
        grt = routes["grt"].get(net)
        if not grt or net not in estimate_nets or net not in routed_nets or drt["length"] < 100:
            continue
        if abs(grt["length"] - drt["length"]) > 0.1 * drt["length"]:
            continue
        per_length.append(ratio(estimate_nets[net]["cap"], routed_nets[net]["cap"]))
    if per_length:
        quartiles = statistics.quantiles(per_length, n=4)
        print(f"nets of 100 um and more whose global route is within 10% of the routed length: "
              f"{len(per_length)}, wire capacitance of the estimate over the extraction "
              f"{quartiles[0]:.3f} / {quartiles[1]:.3f} / {quartiles[2]:.3f} (quartiles)")


if __name__ == "__main__":
    main()
