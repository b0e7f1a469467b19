# ============================================================================
# class_paths.py    where the time of each class's worst path goes
# ============================================================================

# Reads the report of scripts/class_paths.tcl and prints a table: stages,
# clock-to-output of the launch, the delay of stages that drive 100 fF or
# more (long or wide nets), the clock skew from launch to capture and the
# setup time. Exits 1 on a path it cannot read, or whose slack is more than
# 5 ps off the sign-off run's for that endpoint.

import re
import sys

HEAVY_FF = 100.0
ROW = re.compile(r"^\s*(\d+)?\s+([\d.]+)?\s+([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?")


def read_paths(text):
    for block in text.split("CLASS ")[1:]:
        name, body = block.split("\n", 1)
        yield name.strip(), body


def summarize(name, body):
    start = re.search(r"Startpoint: (\S+)", body)
    end = re.search(r"Endpoint: (\S+)", body)
    slack = re.search(r"(-?[\d.]+)\s+slack", body)
    if not (start and end and slack):
        sys.exit(f"class {name}: no complete path in the report")
    start, end = start.group(1), end.group(1)
    arrival, required = body.split("data arrival time", 1)
    launch = capture = period = None
    stages = []
    data = False
    for line in arrival.splitlines():
        row = ROW.match(line)
        if not row:
            continue
        pin = row.group(6)
        if not data and (pin.startswith(start + "/") or pin == start):
            if re.search(r"/(A_)?CLK$", pin):
                launch = float(row.group(5))
                continue
            data = True
        if data and row.group(7):
            stages.append((float(row.group(2) or 0.0), float(row.group(4)), pin))
    if not data and stages == []:
        # input port: every cell row after the port is data
        data = True
        for line in arrival.splitlines():
            row = ROW.match(line)
            if row and row.group(7):
                stages.append((float(row.group(2) or 0.0), float(row.group(4)), row.group(6)))
    edge = re.search(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \(rise edge\)", required, re.M)
    if edge:
        period = float(edge.group(2))
    for line in required.splitlines():
        row = ROW.match(line)
        if row and (row.group(6).startswith(end.rsplit("/", 1)[0] + "/")) and re.search(r"/(A_)?CLK$", row.group(6)):
            capture = float(row.group(5)) - (period or 0.0)
    setup = re.search(r"(-?[\d.]+)\s+(-?[\d.]+)\s+library setup time", required)
    if not stages:
        sys.exit(f"class {name}: no data stage read")
    first = stages[0][1] if launch is not None else 0.0
    heavy = sum(delay for cap, delay, _ in stages if cap >= HEAVY_FF)
    skew = None if launch is None or capture is None else capture - launch
    return [name, f"{float(slack.group(1)):+.3f}", str(len(stages)), f"{first:.2f}", f"{heavy:.2f}",
            "-" if skew is None else f"{skew:+.2f}",
            "-" if setup is None else f"{-float(setup.group(1)):.2f}", end]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: class_paths.py REPORT ENDPOINTS")
    rows = [summarize(name, body) for name, body in read_paths(open(sys.argv[1]).read())]
    if not rows:
        sys.exit(f"{sys.argv[1]}: no class path")
    expected = {}
    for line in open(sys.argv[2]).read().splitlines():
        name, slack = line.split("\t")[:2]
        expected[name] = float(slack)
    for row in rows:
        if row[0] not in expected:
            sys.exit(f"class {row[0]}: not in {sys.argv[2]}")
        if abs(float(row[1]) - expected[row[0]]) > 0.005:
            sys.exit(f"class {row[0]}: slack {row[1]} here against {expected[row[0]]:+.3f} in sign-off")
    header = ["Class", "Slack", "Stages", "Launch", "Heavy nets", "Skew", "Setup", "Endpoint"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print("Worst setup path of each class at slow, func mode (ns). Launch is the clock-to-output of the start,\n"
          f"heavy nets the delay of stages that drive {HEAVY_FF:.0f} fF or more, skew the capture clock less the launch clock.\n")
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
