# ============================================================================
# margins.py    worst setup and hold endpoints by class
# ============================================================================

# Reads the endpoint slacks that the sign-off timing check writes for the
# func mode (timing/func/CORNER/sta.tsv under a sign-off run folder) and
# prints reStructuredText tables: the 20 worst setup endpoints at slow and
# the 20 worst hold endpoints at fast with their class, and the worst slack
# of every class. Exits 1 if a file, a column or a class is missing.

import re
import sys
from pathlib import Path

CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}
KINDS = {"setup": ("setup", "output setup"), "hold": ("hold", "output hold")}
COUNT = 20

# First match wins.
CLASSES = [
    ("crossing", lambda end, start: re.search(r"(_sync|_reset)\.stage[12]|_cross_", end + " " + start)),
    ("port", lambda end, start: "/" not in start or "/" not in end),
    ("SRAM read", lambda end, start: ".u_macro/" in start),
    ("SRAM address and data", lambda end, start: ".u_macro/" in end),
    ("scan shift", lambda end, start: end.endswith("/SCD")),
    ("clock-gate enable", lambda end, start: end.endswith("/GATE")),
    ("advance", lambda end, start: re.match(r"u_seq\.(advance|fe_col)", start) or end.startswith("u_seq.advance")),
    ("gain multiplier", lambda end, start: re.match(r"u_gain\.g_lane\[\d+\]\.gain_full", end)),
    ("reciprocal refinement", lambda end, start: re.match(r"u_gain\.(product|difference|correction|seed|reciprocal)_s", end)),
    ("regression sums and products", lambda end, start: end.startswith("u_regr.")),
    ("injection", lambda end, start: end.startswith("u_inj.")),
    ("expansion", lambda end, start: end.startswith("u_expn.")),
]
NAMED = ["SRAM read", "advance", "clock-gate enable", "gain multiplier",
         "reciprocal refinement", "port", "crossing"]


def classify(end, start):
    for name, rule in CLASSES:
        if rule(end, start):
            return name
    return "other (" + end.split(".")[0] + ")"


def read_slacks(path, kinds):
    if not path.is_file():
        sys.exit(f"missing sign-off timing file {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            sys.exit(f"{path}:{number}: slack line with {len(fields)} columns")
        if fields[2] in kinds:
            rows.append((float(fields[4]), fields[5], fields[6]))
    if not rows:
        sys.exit(f"{path}: no {' or '.join(kinds)} slack")
    return sorted(rows)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: margins.py SIGNOFF_RUN_FOLDER [WORST_SETUP_ENDPOINTS]")
    run = Path(sys.argv[1])
    worst = {}
    worst_end = {}
    for check, corner in CORNERS.items():
        slacks = read_slacks(run / "timing" / "func" / corner / "sta.tsv", KINDS[check])
        rows = []
        for slack, end, start in slacks:
            name = classify(end, start)
            worst.setdefault((check, name), slack)
            if check == "setup":
                worst_end.setdefault(name, (slack, end, start))
            if len(rows) < COUNT:
                rows.append((f"{slack:+.3f}", name, end, start))
        print(f"{COUNT} worst {check} endpoints at {corner}, func mode:\n")
        print(table(("Slack (ns)", "Class", "Endpoint", "Startpoint"), rows))
        print()

    summary = []
    for name in NAMED + sorted({name for _, name in worst} - set(NAMED)):
        cells = []
        for check in CORNERS:
            slack = worst.get((check, name))
            cells.append("none" if slack is None else f"{slack:+.3f}")
        summary.append((name, *cells))
    for name in NAMED:
        if (("setup", name) not in worst) and (("hold", name) not in worst):
            sys.exit(f"class {name} matched no endpoint")
    print("Worst slack of each class, setup at slow and hold at fast:\n")
    print(table(("Class", "Setup (ns)", "Hold (ns)"), summary))

    # The worst setup endpoint of each class, for scripts/class_paths.tcl
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as out:
            for name, (slack, end, start) in sorted(worst_end.items(), key=lambda item: item[1][0]):
                out.write(f"{name}\t{slack:.3f}\t{end}\t{start}\n")


if __name__ == "__main__":
    main()
