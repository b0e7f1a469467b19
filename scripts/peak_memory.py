# ============================================================================
# peak_memory.py    peak memory of a command and its children
# ============================================================================

# Usage: peak_memory.py REPORT COMMAND...
#
# Runs the command, samples the resident memory of its whole process tree and
# the machine's memory in use every two seconds, and writes the peaks to
# REPORT. Exits with the command's status, or 1 if no sample was taken.

import os
import subprocess
import sys
import time

INTERVAL_S = 2.0


def children_of():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        parents.setdefault(int(fields[1]), []).append(int(entry))
    return parents


def tree_rss_kib(root):
    parents = children_of()
    total = 0
    pending = [root]
    while pending:
        pid = pending.pop()
        pending.extend(parents.get(pid, []))
        try:
            with open(f"/proc/{pid}/status") as status:
                for line in status:
                    if line.startswith("VmRSS:"):
                        total += int(line.split()[1])
                        break
        except OSError:
            continue
    return total


def machine_used_kib():
    values = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            name, value = line.split(":", 1)
            values[name] = int(value.split()[0])
    return values["MemTotal"] - values["MemAvailable"], values["MemTotal"]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: peak_memory.py REPORT COMMAND...")
    report, command = sys.argv[1], sys.argv[2:]
    start = time.time()
    process = subprocess.Popen(command)
    peak_tree = peak_machine = samples = 0
    machine_total = 0
    while process.poll() is None:
        peak_tree = max(peak_tree, tree_rss_kib(process.pid))
        used, machine_total = machine_used_kib()
        peak_machine = max(peak_machine, used)
        samples += 1
        time.sleep(INTERVAL_S)
    status = process.returncode
    with open(report, "w") as out:
        out.write(f"command         {' '.join(command)}\n")
        out.write(f"status          {status}\n")
        out.write(f"wall_s          {time.time() - start:.0f}\n")
        out.write(f"samples         {samples}\n")
        out.write(f"peak_tree_gib   {peak_tree / 2**20:.1f}\n")
        out.write(f"peak_used_gib   {peak_machine / 2**20:.1f}\n")
        out.write(f"machine_gib     {machine_total / 2**20:.1f}\n")
    if samples == 0:
        print(f"peak memory: no sample taken of {' '.join(command)}", file=sys.stderr)
        return 1
    print(f"peak memory: {peak_tree / 2**20:.1f} GiB in the command's processes, "
          f"{peak_machine / 2**20:.1f} of {machine_total / 2**20:.1f} GiB in use on the machine")
    return status


if __name__ == "__main__":
    sys.exit(main())
