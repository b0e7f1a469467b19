#!/usr/bin/env python3
# ============================================================================
# thin_spares.py    DEF copy without every other spare group
# ============================================================================

import re
import sys

# The bad input of the spare check: groups with odd numbers leave the
# components and nets of a copy of the DEF, so their functions lie farther
# from some logic.
if len(sys.argv) != 3:
    sys.exit("usage: thin_spares.py DEF THINNED_DEF")

dropped = re.compile(r"^\s*- \\?spare_g\d*[13579]_")
count = 0
skipping = False
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        if dropped.match(line):
            skipping = True
            count += 1
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        target.write(line)
if count == 0:
    sys.exit("no spare group was found to drop")
print(f"dropped {count} components and nets of odd spare groups")
