#!/usr/bin/env python3
# =============================================================================
# check_frozen_except.py : the frozen check's exceptions against the build
# =============================================================================

"""Check that the names under [frozen] except in a sign-off configuration are
exactly the frozen instances that the ECO removes, so that the frozen
placement check judges every other instance of the frozen layout.

The removals are those of the netlist difference (its --removed list) and
those that the ECO stage makes beyond it: the standard cells of the frozen
layout (the configuration's [frozen] start) that the ECO layout ([files] def)
no longer holds, fillers aside, which sign-off does not count either. Each
such extra removal is printed with its cell, and their number must be the
number of cells that the ECO stage swept as left without loads (its log), and
all removals together the stage's count of removed cells (its report). Every
name must be exact: a pattern is refused. Usage:

    check_frozen_except.py CONFIG.toml --removed REMOVED.txt --patch-log PATCH.log
                           --changed CHANGED.rpt [--print]

Exit 0 when the list is right; otherwise each difference is printed on a line
that starts with FAULT, and the exit status is 1. --print writes the list
that the configuration should hold, in TOML.
"""

import argparse
import re
import sys
import tomllib

FILLER = re.compile(r"^(FILLER|DECAP)")


def def_components(path):
    """Instance name to cell of the COMPONENTS section of a DEF, with the
    escapes of the names taken out."""
    components = {}
    inside = False
    with open(path) as lines:
        for line in lines:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
    if not inside:
        sys.exit(f"{path}: no COMPONENTS section")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--removed", required=True, help="removed instances of the netlist difference")
    parser.add_argument("--patch-log", required=True, help="log of the ECO stage (flow/eco_patch.tcl)")
    parser.add_argument("--changed", required=True, help="changed-instance report of the ECO stage")
    parser.add_argument("--print", action="store_true", help="print the list that the configuration should hold")
    args = parser.parse_args()

    with open(args.config, "rb") as file:
        config = tomllib.load(file)
    frozen = config.get("frozen", {})
    listed = frozen.get("except", [])
    start, final = frozen.get("start"), config.get("files", {}).get("def")
    if not (start and start.endswith(".def") and final):
        sys.exit(f"{args.config}: [frozen] start and [files] def must name the frozen and the ECO DEF")

    netlist = [line.strip() for line in open(args.removed) if line.strip()]
    frozen_cells = def_components(start)
    final_cells = def_components(final)
    gone = {name: cell for name, cell in frozen_cells.items()
            if name not in final_cells and not FILLER.match(cell)}
    extra = sorted(name for name in gone if name not in set(netlist))
    expected = netlist + extra

    faults = []
    for name in netlist:
        if name not in frozen_cells:
            faults.append(f"{name}: removed by the netlist difference, but not in the frozen layout {start}")
        elif name in final_cells:
            faults.append(f"{name}: removed by the netlist difference, but still in the ECO layout {final}")

    # The extra removals must be the ECO stage's sweep of cells left without
    # loads, and all removals its count of removed cells.
    log = open(args.patch_log).read()
    swept = re.search(r"^eco: (\d+) cells without loads removed", log, re.M)
    if not swept:
        faults.append(f"{args.patch_log}: no count of cells without loads")
    elif int(swept[1]) != len(extra):
        faults.append(f"{len(extra)} removals beyond the netlist difference, but the ECO stage swept {swept[1]}")
    report = open(args.changed).read()
    counted = re.search(r"^removed\s+(\d+)", report, re.M)
    if not counted:
        faults.append(f"{args.changed}: no count of removed cells")
    elif int(counted[1]) != len(expected):
        faults.append(f"{len(expected)} removals found, but the ECO stage's report counts {counted[1]}")

    for name in listed:
        if "*" in name or "?" in name:
            faults.append(f"{name}: a pattern under [frozen] except; list exact names")
    duplicates = sorted({name for name in listed if listed.count(name) > 1})
    for name in duplicates:
        faults.append(f"{name}: listed more than once under [frozen] except")
    for name in expected:
        if name not in listed:
            where = "the netlist difference" if name in netlist else f"the ECO stage ({gone[name]})"
            faults.append(f"{name}: removed by {where}, but not under [frozen] except")
    for name in sorted(set(listed) - set(expected)):
        faults.append(f"{name}: under [frozen] except, but not removed by the ECO")

    if args.print:
        print("except = [")
        for name in expected:
            print(f'  "{name}",')
        print("]")
    for name in extra:
        print(f"extra removal: {name} ({gone[name]}), swept by the ECO stage beyond the netlist difference")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"check-frozen-except: {args.config}: {len(faults)} faults")
        return 1
    print(f"check-frozen-except: {args.config}: the {len(listed)} names under [frozen] except are the "
          f"{len(netlist)} removals of the netlist difference and the {len(extra)} of the ECO stage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
