#!/usr/bin/env python3
# =============================================================================
# check_metal_eco.py : changed instances of the metal-only ECO
# =============================================================================

"""Compare the ECO layout with the spare base, both as DEF, against the ECO
stage's report and the sign-off configuration's goal. Usage:

    check_metal_eco.py BASE.def ECO.def REPORT.rpt --config CONFIG.toml

Exit 0 when the ECO changes connections only and they agree with the report;
otherwise each fault is printed on a line that starts with FAULT, and the
exit status is 1.
"""

import argparse
import re
import sys
import tomllib

LIMIT_PCT = 3.0
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP|fake)")
SPARE = re.compile(r"^spare_\d+_")
REGISTER = re.compile(r"^u_regs\.access_rdata\[1\]")
SIGNAL_LAYERS = {f"M{level}" for level in range(2, 8)}
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

faults = []


def fault(message):
    faults.append(message)
    print(f"FAULT: {message}")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Components as name to (cell, status, x, y, orientation), pins as
    instance to {pin: net}, the wire layers of each net and a hash of its
    wiring."""
    components = {}
    pins = {}
    layers = {}
    wiring = {}
    section = None
    net = None
    connecting = False
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement += words
                if statement[-1] != ";":
                    continue
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER|UNPLACED) (?:\( (-?\d+) (-?\d+) \) (\S+) )?;",
                                 " ".join(statement))
                if not match:
                    sys.exit(f"{path}: unparsed component {' '.join(statement)[:120]}")
                components[plain(match[1])] = match.group(2, 3, 4, 5, 6)
                statement = []
            elif section == "NETS":
                if words[0] == "-":
                    net = plain(words[1])
                    layers[net] = set()
                    connecting = True
                    words = words[2:]
                if words and words[0] in ("+", "NEW"):
                    connecting = False
                if connecting:
                    text = " ".join(words).split(" + ")[0]
                    for inst, pin in PAIR.findall(text):
                        if inst != "PIN":
                            pins.setdefault(plain(inst), {})[pin] = net
                    if " + " in " ".join(words):
                        connecting = False
                # Wires and patches, not vias, by layer
                if not connecting:
                    wiring[net] = hash((wiring.get(net), line.strip()))
                wire = re.search(r"(?:ROUTED|NEW)\s+(\S+)(?:\s+TAPER|\s+STYLE\s+\d+)?\s+\([^)]*\)\s+(\(|RECT)", line)
                if wire:
                    layers[net].add(wire[1])
    if not components:
        fault(f"{path}: no COMPONENTS section")
    if not layers:
        fault(f"{path}: no NETS section")
    return components, pins, layers, wiring


def read_report(path):
    """Figures by key, and the lines of each section by its title."""
    figures = {}
    sections = {}
    current = None
    with open(path) as lines:
        for line in lines:
            if not line.strip():
                current = None
                continue
            if line.startswith("  ") and current is not None:
                sections[current].append(line.split())
            elif line.rstrip() in ("spare cells used", "nets changed", "instances whose connections changed"):
                current = line.rstrip()
                sections[current] = []
            else:
                match = re.match(r"(\w+)\s+(\S+)", line)
                if not match or current is not None:
                    fault(f"{path}: unparsed line '{line.rstrip()}'")
                    continue
                figures[match[1]] = match[2]
    for key in ("base_cells", "cells_added", "cells_removed", "cells_resized", "cells_moved", "changed_instances"):
        if key not in figures or not figures[key].isdigit():
            fault(f"{path}: no figure {key}")
    for title in ("spare cells used", "nets changed", "instances whose connections changed"):
        if title not in sections:
            fault(f"{path}: no section '{title}'")
    return figures, sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("report")
    parser.add_argument("--config", required=True, help="sign-off configuration with the changed-instance goal")
    args = parser.parse_args()

    base, base_pins, _, base_wiring = read_def(args.base_def)
    eco, eco_pins, eco_layers, eco_wiring = read_def(args.eco_def)
    figures, sections = read_report(args.report)

    # Cells
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized = sorted(name for name in set(base) & set(eco) if base[name][0] != eco[name][0])
    moved = sorted(name for name in set(base) & set(eco) if base[name][1:] != eco[name][1:])
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            fault(f"{len(names)} cells {kind}, such as {names[0]}")
    base_cells = sum(1 for cell in base.values() if not NOT_COUNTED.match(cell[0]))

    # Connections
    changed = sorted(name for name in set(base_pins) | set(eco_pins)
                     if base_pins.get(name, {}) != eco_pins.get(name, {}))
    others = []
    for name in changed:
        before = base_pins.get(name, {})
        after = eco_pins.get(name, {})
        pins = sorted(pin for pin in set(before) | set(after) if before.get(pin) != after.get(pin))
        if not SPARE.match(name) and not (REGISTER.match(name) and pins == ["D"]):
            others.append(f"{name} ({' '.join(pins)})")
    if others:
        fault(f"{len(others)} cells other than spares and the ID register's D changed pins, such as {others[0]}")
    share = 100.0 * len(changed) / base_cells if base_cells else float("inf")
    print(f"base     {base_cells} standard cells without taps, fillers and macros ({args.base_def})")
    print(f"cells    {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    print(f"changed  {len(changed)} instances, {share:.3f}% of the base cells, limit {LIMIT_PCT:.0f}%")
    if share > LIMIT_PCT:
        fault(f"the changed instances are {share:.2f}% of the base cells, over the limit of {LIMIT_PCT:.0f}%")

    # Routing of the changed nets
    nets = [line[0] for line in sections.get("nets changed", [])]
    net_pins = {}
    for pins in eco_pins.values():
        for net in pins.values():
            net_pins[net] = net_pins.get(net, 0) + 1
    for net in nets:
        if net not in eco_layers:
            fault(f"changed net {net} is not in {args.eco_def}")
        elif not eco_layers[net] and net_pins.get(net, 0) > 1:
            fault(f"changed net {net} has no wire")
        elif eco_layers[net] - SIGNAL_LAYERS:
            fault(f"changed net {net} has wires on {' '.join(sorted(eco_layers[net] - SIGNAL_LAYERS))}")
    print(f"nets     {len(nets)} changed nets routed on M2 to M7")
    moved_wires = sorted(net for net in set(base_wiring) & set(eco_wiring) - set(nets)
                         if base_wiring[net] != eco_wiring[net])
    print(f"wires    {len(moved_wires)} other nets with wires that the router moved: {' '.join(moved_wires[:10])}")

    # Report against the layouts
    expected = {"base_cells": base_cells, "cells_added": len(added), "cells_removed": len(removed),
                "cells_resized": len(resized), "cells_moved": len(moved), "changed_instances": len(changed)}
    for key, value in expected.items():
        if key in figures and figures[key].isdigit() and int(figures[key]) != value:
            fault(f"the report gives {key} {figures[key]}, the layouts {value}")
    reported = {line[0] for line in sections.get("instances whose connections changed", [])}
    if reported != set(changed):
        fault(f"the report lists {len(reported)} changed instances, the layouts {len(changed)}")
    spares = {line[0] for line in sections.get("spare cells used", [])}
    if spares != {name for name in changed if SPARE.match(name)}:
        fault("the report's spare cells are not the spare cells whose connections changed")
    print(f"report   {args.report}: {len(spares)} spare cells, {len(reported)} changed instances")

    # Goal of the sign-off configuration
    with open(args.config, "rb") as config:
        goals = [goal for goal in tomllib.load(config).get("goal", []) if goal.get("figure") == "cells_changed_pct"]
    match = re.search(r"/\s*(\d+)\s*$", goals[0].get("value", "")) if len(goals) == 1 else None
    if not match:
        fault(f"{args.config}: no single cells_changed_pct goal over a cell count")
    elif int(match[1]) != base_cells:
        fault(f"{args.config}: the goal counts against {match[1]} cells, the base holds {base_cells}")
    else:
        print(f"goal     {args.config} counts against {base_cells} cells")

    if faults:
        sys.exit(1)
    print("metal ECO: connections only, within the limit")


if __name__ == "__main__":
    main()
