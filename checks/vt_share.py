#!/usr/bin/env python3
# =============================================================================
# vt_share.py : share of each threshold flavour in a netlist
# =============================================================================

import re
import sys
from collections import Counter

LIMIT_SLVT_PCT = 35.0

if len(sys.argv) != 2:
    sys.exit("usage: vt_share.py NETLIST")

# Physical-only cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
FLAVOUR = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

counts = Counter()
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = re.match(r"\s*(\w+)_ASAP7_75t_(SL|SRAM|L|R)\s+\S+\s*\(", line)
        if match and not PHYSICAL.match(match[1]):
            counts[FLAVOUR[match[2]]] += 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"{sys.argv[1]}: no standard cell found")

for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
    print(f"{flavour:<5} {counts[flavour]:>7} {100.0 * counts[flavour] / total:6.1f}%")
share = 100.0 * counts["SLVT"] / total
print(f"cells {total:>7}")
if share > LIMIT_SLVT_PCT:
    print(f"FAIL SLVT share {share:.1f}% is above {LIMIT_SLVT_PCT:.0f}%")
    sys.exit(1)
print(f"PASS SLVT share {share:.1f}% of {total} cells, limit {LIMIT_SLVT_PCT:.0f}%")
