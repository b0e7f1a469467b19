#!/usr/bin/env python3
# ============================================================================
# sram_power.py    SRAM power from access counts and from pin activity
# ============================================================================

import argparse
import re
import sys

from power_breakdown import InputError, liberty_cells, pin_energy, read_activity, read_instances, table

MACROS = ["u_ring0", "u_ring1", "u_hist", "u_win", "u_csum", "u_exp0", "u_exp1", "u_exp2"]
COUNT_LINE = re.compile(r"^SRAM pansharp_tb\.dut\.(\w+)\.u_access_probe((?: \w+ [0-9.]+)+)$")


def read_counts(path):
    counts = {}
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            match = COUNT_LINE.match(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path}:{number}: not a count line: {line.strip()!r}")
            words = match.group(2).split()
            counts[match.group(1)] = {key: float(value) for key, value in zip(words[::2], words[1::2])}
    if sorted(counts) != sorted(MACROS):
        raise InputError(f"{path}: counts for {sorted(counts)}, expected {sorted(MACROS)}")
    return counts


def clock_energy(cell, when):
    """A_CLK rise energy in pJ of the one 'when' group that matches exactly."""
    for pin_group in cell[1]:
        if pin_group[0] == "pin" and "A_CLK" in pin_group[1]:
            for group in pin_group[3]:
                if group[0] == "internal_power" and re.sub(r"\s", "", group[2].get("when", "")) == when:
                    for child in group[3]:
                        if child[0] == "rise_power":
                            return float(child[2].get("values") or child[3][0][1][0])
    raise InputError(f"no A_CLK energy when {when}")


def main():
    parser = argparse.ArgumentParser(description="SRAM power from access counts and pin activity")
    parser.add_argument("--counts", required=True, help="SRAM lines of the access probe")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--liberty", required=True, help="the SRAM's typical Liberty")
    parser.add_argument("--slew", type=float, default=0.1, help="input transition in ns for pin tables")
    arguments = parser.parse_args()

    try:
        counts = read_counts(arguments.counts)
        activity = read_activity(arguments.activity)
        instances = read_instances(arguments.instances)
        cells = liberty_cells([arguments.liberty])
        if len(cells) != 1:
            raise InputError(f"{arguments.liberty}: {len(cells)} cells, expected the SRAM alone")
        cell = next(iter(cells.values()))
        read_energy = clock_energy(cell, "A_MEN&!A_WEN&A_REN")
        write_energy = clock_energy(cell, "A_MEN&A_WEN&!A_REN")
    except (InputError, OSError) as error:
        print(f"sram_power: {error}", file=sys.stderr)
        return 1
    print(f"A_CLK rise energy: read {read_energy} pJ, write {write_energy} pJ\n")

    access_rows = []
    tool_rows = []
    totals = [0.0] * 6
    failed = False
    for macro in MACROS:
        count = counts[macro]
        seconds = count["time_ns"] * 1e-9
        name = f"{macro}.u_macro"
        if name not in instances:
            print(f"sram_power: no power figure for {name}", file=sys.stderr)
            return 1
        _, internal, switching, _ = instances[name]
        accesses = (count["reads"] * read_energy + count["writes"] * write_energy) * 1e-12 / seconds

        def pins(duty_override):
            def duty_of(pin):
                if pin in duty_override:
                    return duty_override[pin]
                key = f"{name}.{pin}"
                if key not in activity:
                    raise InputError(f"no activity for {key}")
                return activity[key][1]
            clock = pin_energy(cell, "A_CLK", arguments.slew, duty_of) * 1e-12 * activity[f"{name}.A_CLK"][0]
            other = 0.0
            for key, (rate, _) in activity.items():
                if key.startswith(name + ".") and not key.endswith(".A_CLK") and ".A_DOUT" not in key:
                    pin = key[len(name) + 1:]
                    if rate:
                        other += pin_energy(cell, pin, arguments.slew, duty_of) * 1e-12 * rate
            return clock, other

        try:
            clock_now, other_now = pins({})
            cycles = count["cycles"]
            clock_gated, _ = pins({"A_MEN": count["enabled"] / cycles, "A_REN": count["reads"] / cycles,
                                   "A_WEN": count["writes"] / cycles})
        except InputError as error:
            print(f"sram_power: {error}", file=sys.stderr)
            return 1
        remainder = internal - clock_now - other_now
        access_rows.append((macro, f"{count['reads']:,.0f}", f"{count['writes']:,.0f}",
                            f"{count['clock_rises']:,.0f}", f"{count['enabled'] / cycles:.3f}",
                            f"{count['idle_ren']:,.0f}", f"{count['idle_wen']:,.0f}", f"{count['unloaded']:,.0f}",
                            f"{accesses * 1e3:.3f}", f"{(internal + switching) * 1e3:.3f}",
                            f"{100 * accesses / (internal + switching):.0f}"))
        tool_rows.append((macro, f"{activity[name + '.A_MEN'][1]:.3f}", f"{activity[name + '.A_WEN'][1]:.3f}",
                          f"{activity[name + '.A_REN'][1]:.3f}", f"{activity[name + '.A_CLK'][0] / 2e6:.2f}",
                          f"{clock_now * 1e3:.3f}", f"{other_now * 1e3:.3f}", f"{remainder * 1e3:.3f}",
                          f"{internal * 1e3:.3f}", f"{clock_gated * 1e3:.3f}"))
        for index, value in enumerate((accesses, internal + switching, clock_now, other_now, internal, clock_gated)):
            totals[index] += value
        if abs(remainder) > 0.05 * internal:
            print(f"formula check: FAIL, {macro}: the pin formula leaves {remainder * 1e3:.3f} mW of"
                  f" {internal * 1e3:.3f} mW unexplained")
            failed = True

    access_rows += [None, ("total", "", "", "", "", "", "", "", f"{totals[0] * 1e3:.3f}",
                           f"{totals[1] * 1e3:.3f}", f"{100 * totals[0] / totals[1]:.0f}")]
    table("Accesses of the workload run priced at the A_CLK rise energies, against the power tool's figure"
          " (internal and switching, mW).",
          ["Macro", "Reads", "Writes", "A_CLK rises", "A_MEN duty", "REN idle", "WEN idle", "Unloaded",
           "Accesses", "Tool", "Share (%)"], access_rows)
    tool_rows += [None, ("total", "", "", "", "", f"{totals[2] * 1e3:.3f}", f"{totals[3] * 1e3:.3f}",
                         f"{(totals[4] - totals[2] - totals[3]) * 1e3:.3f}", f"{totals[4] * 1e3:.3f}",
                         f"{totals[5] * 1e3:.3f}")]
    table("The power tool's formula: A_CLK rises per second (MHz) times the 'when' energies weighted by the"
          " static probabilities of A_MEN, A_WEN and A_REN taken as independent; other input pins likewise"
          " (mW). The last column is A_CLK with A_REN = A_MEN & ~write and A_WEN = A_MEN & write.",
          ["Macro", "P(MEN)", "P(WEN)", "P(REN)", "Rises (MHz)", "A_CLK", "Other pins", "Outputs, rest",
           "Tool internal", "A_CLK gated pins"], tool_rows)
    print("formula check: " + ("FAIL" if failed else "pass, every macro's internal power within 5% of the formula"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
