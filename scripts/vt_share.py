#!/usr/bin/env python3
"""Threshold-voltage share of the cells in a netlist."""

import re
import sys
from collections import Counter

SLVT_LIMIT = 0.35

# Count logic cells only: fillers and taps carry no logic and no threshold
# choice, and a routed netlist holds hundreds of thousands of fillers.
PHYSICAL = re.compile(r"FILLER|TAPCELL|DECAP")

counts = Counter()
for path in sys.argv[1:]:
    for match in re.finditer(r"^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s", open(path).read(), re.M):
        if not PHYSICAL.match(match.group(1)):
            counts[match.group(2)] += 1

total = sum(counts.values())
if total == 0:
    sys.exit("vt_share: no ASAP7 cells found in " + " ".join(sys.argv[1:]))
names = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
for key in ("L", "R", "SL", "SRAM"):
    print(f"vt_share: {names[key]:5s} {counts[key]:7d} {100.0 * counts[key] / total:6.2f}%")
share = counts["SL"] / total
print(f"vt_share: {total} cells, SLVT {100.0 * share:.2f}% (limit {100.0 * SLVT_LIMIT:.0f}%)")
sys.exit(1 if share > SLVT_LIMIT else 0)
