#!/usr/bin/env python3
# =============================================================================
# scan_membership.py : every flop of a netlist on a scan chain
# =============================================================================
# Requirement 2 asks for full scan. Only the four flops of the two reset
# synchronisers (u_core_reset_sync and u_reg_reset_sync) keep their
# asynchronous clear and stay off the chains. Every other flop of the netlist
# must be a scan flop and appear once in the stitching report, and every flop
# of the report must be a scan flop of the netlist.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: scan_membership.py NETLIST CHAIN_REPORT")

netlist_path, report_path = sys.argv[1:]

# Flops of the kit: plain (DFF*, ASYNC_DFF*) and scan (SDF*)
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN = re.compile(r"^SDF")
OFF_CHAIN_ALLOWED = re.compile(r"^u_(core|reg)_reset_sync\.")


def plain(name):
    """An instance name without Verilog or report escapes."""
    return name.lstrip("\\").replace("\\", "")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

with open(netlist_path) as netlist:
    text = netlist.read()

instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
scan_flops = set()
plain_flops = {}
for master, name in instance.findall(text):
    if not FLOP.match(master):
        continue
    if SCAN.match(master):
        scan_flops.add(plain(name))
    else:
        plain_flops[plain(name)] = master

if not scan_flops:
    sys.exit(f"{netlist_path}: no scan flop found")

# -----------------------------------------------------------------------------
# Stitching report
# -----------------------------------------------------------------------------

chained = {}
stated = {}
chain = None
with open(report_path) as report:
    for number, line in enumerate(report, 1):
        if not line.strip():
            continue
        header = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s", line)
        if header:
            chain = int(header[1])
            stated[chain] = int(header[3])
            continue
        if chain is None or not line.startswith("    ") or len(line.split()) != 1:
            sys.exit(f"{report_path}:{number}: unparsed line: {line.rstrip()}")
        name = plain(line.strip())
        if name in chained:
            sys.exit(f"{report_path}:{number}: {name} is on chains {chained[name]} and {chain}")
        chained[name] = chain

if not stated:
    sys.exit(f"{report_path}: no chain found")
for number in sorted(stated):
    listed = sum(1 for value in chained.values() if value == number)
    if listed != stated[number]:
        sys.exit(f"{report_path}: chain {number} states {stated[number]} flops and lists {listed}")

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

errors = []
for name, master in sorted(plain_flops.items()):
    if not OFF_CHAIN_ALLOWED.match(name):
        errors.append(f"off the chains: {name} ({master}, no scan flop)")
for name in sorted(scan_flops - set(chained)):
    errors.append(f"off the chains: {name} (scan flop on no chain)")
for name in sorted(set(chained) - scan_flops):
    errors.append(f"on a chain but no scan flop of the netlist: {name}")

allowed = sum(1 for name in plain_flops if OFF_CHAIN_ALLOWED.match(name))
print(f"scan membership: {len(scan_flops)} scan flops, {len(chained)} on {len(stated)} chains, "
      f"{allowed} reset synchroniser flops off the chains")
for error in errors:
    print(f"  {error}")
if errors:
    print(f"SCAN MEMBERSHIP FAIL: {len(errors)} flops")
    sys.exit(1)
print("SCAN MEMBERSHIP PASS")
