#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py : block power by class, rank and unit
# =============================================================================
"""Break a layout's power down by class from a per-instance power table.

The table is the sign-off power run's instances.tsv or the flow's own table
of a stage, in the same columns (instance, cell, internal, switching and
leakage power in watts). The netlist of the same layout gives the
connections: a flop is gated when a clock gate drives its clock through the
tree, and a synthesized gate is counted with the units whose registers,
macros or output ports it feeds, split evenly.
"""

import argparse
import collections
import csv
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
FLOP_CELLS = ("SDFH", "DFFH", "DFFL", "DFFASRHQN", "ASYNC_DFFH", "DHLx", "DLLx")

UNIT_NAMES = {
    "u_framer": "framer",
    "u_decode": "slot decode",
    "u_home": "home table",
    "u_perm": "permission table",
    "u_tracker": "snoop tracker",
    "u_verdict": "verdict",
    "u_rewrite": "rewrite",
    "u_outbound": "outbound",
    "u_error_queue": "error queue",
    "u_violation_log": "violation log",
    "u_regs": "registers",
    "u_reg_bridge": "register bridge",
}


# =============================================================================
# Netlist
# =============================================================================

def read_netlist(path):
    """Return {instance: (cell, {pin: [nets]})} and the output port names."""
    text = open(path).read()
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in match.group(2).split(","):
            outputs.add(name.strip())
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$.\[\]]+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)(?=\s*[,)]|\s*$)", body, re.S):
            nets = [net.strip().lstrip("\\").strip() for net in pin.group(2).strip("{}").split(",")]
            pins[pin.group(1)] = [net for net in nets if net]
        instances[name] = (cell, pins)
    if not instances:
        sys.exit(f"no instances read from {path}")
    return instances, outputs


def unit_of(name):
    """The unit of a register, gate or macro, from its hierarchical name."""
    parts = name.split(".")
    for part in parts[:-1]:
        if part in UNIT_NAMES:
            return UNIT_NAMES[part]
    return "port ranks and top"


def rank_of(name):
    """A register's rank: its name without bit indices and cell suffix."""
    base = re.sub(r"\$_\w+$", "", name)
    base = re.sub(r"\[\d+\]", "", base)
    base = re.sub(r"^g_slot\.", "", base)
    return base


def read_power(path):
    """Return {instance: (cell, internal, switching, leakage, total)}."""
    power = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not expected <= set(reader.fieldnames or []):
            sys.exit(f"{path}: columns {reader.fieldnames} lack {sorted(expected)}")
        for row in reader:
            power[row["instance"].replace("\\", "")] = (
                row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                float(row["leakage_w"]), float(row["total_w"]))
    if not power:
        sys.exit(f"{path}: no rows")
    return power


# =============================================================================
# Classes
# =============================================================================

def classify(name, cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    if cell.startswith(FLOP_CELLS):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf", "clkload")) or "_clk_" in name and cell.startswith("BUF"):
        return "clock buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("rebuffer", "split", "wire", "max_cap", "max_length", "fanout", "remap", "load_slew")):
        return "repair buffers"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith(("macro_clock", "macro_clk")):
        return "clock buffers"
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    return "synthesized logic"


# =============================================================================
# Comparison
# =============================================================================

def compare(power, classes, other, path):
    """Lines that set this table's classes beside those of another table."""
    other_classes = {name: classify(name, row[0]) for name, row in other.items()}
    here = collections.defaultdict(float)
    there = collections.defaultdict(float)
    for name, row in power.items():
        here[classes[name]] += row[4]
    for name, row in other.items():
        there[other_classes[name]] += row[4]
    common = power.keys() & other.keys()
    lines = [f"Against {path}",
             f"instances: {len(common)} in both, {len(power) - len(common)} here only, "
             f"{len(other) - len(common)} there only",
             f"{'class':22s} {'here mW':>10s} {'there mW':>10s} {'diff mW':>10s} {'diff %':>8s}"]
    kinds = sorted(set(here) | set(there), key=lambda kind: -there.get(kind, 0.0))
    for kind in kinds + ["block cells in all"]:
        if kind == "block cells in all":
            mine = sum(value for key, value in here.items() if key != "macros")
            theirs = sum(value for key, value in there.items() if key != "macros")
        else:
            mine, theirs = here.get(kind, 0.0), there.get(kind, 0.0)
        share = f"{100.0 * (mine - theirs) / theirs:8.1f}" if theirs else f"{'':8s}"
        lines.append(f"{kind:22s} {mine*1e3:10.3f} {theirs*1e3:10.3f} {(mine - theirs)*1e3:10.3f} {share}")
    return lines


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", help="per-instance power table (instances.tsv)")
    parser.add_argument("netlist", help="netlist of the same layout")
    parser.add_argument("--out", help="report file (default: standard output)")
    parser.add_argument("--ranks", type=int, default=25, help="ranks listed by power")
    parser.add_argument("--compare", help="another per-instance table, compared by class")
    args = parser.parse_args()

    power = read_power(args.power)

    instances, outputs = read_netlist(args.netlist)

    # Drivers and loads of every net
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = name
                else:
                    loads[net].append(name)

    missing = [name for name, (cell, _) in instances.items()
               if name not in power and not cell.startswith(("FILLER", "TAPCELL", "DECAP"))]
    if missing:
        sys.exit(f"{len(missing)} netlist instances have no power row, first {missing[:5]}")

    classes = {name: classify(name, power[name][0]) for name in power}

    # Gated flops: a clock gate drives the clock pin through buffers alone
    def gated(name):
        cell, pins = instances[name]
        net = pins.get("CLK", [None])[0]
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return False
            source_cell = instances[source][0]
            if source_cell.startswith("ICG"):
                return True
            if not source_cell.startswith(("BUF", "INV", "CKINV", "HB")):
                return False
            net = next(iter(instances[source][1].get("A", [None])), None)
        return False

    # Units that each synthesized gate feeds
    sink_units = {}

    def units_fed(name, seen):
        if name in sink_units:
            return sink_units[name]
        if name in seen:
            return set()
        seen.add(name)
        cell, pins = instances[name]
        found = set()
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                if net in outputs:
                    found.add("port ranks and top")
                for load in loads.get(net, []):
                    load_class = classes.get(load, "synthesized logic")
                    if load_class in ("flops", "macros", "clock gates"):
                        found.add(unit_of(load))
                    else:
                        found |= units_fed(load, seen)
        sink_units[name] = found
        return found

    sys.setrecursionlimit(100000)

    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    ranks = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    logic_units = collections.defaultdict(lambda: [0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        kind = classes[name]
        entry = totals[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        if kind == "flops" and name in instances:
            rank = ranks[(unit_of(name), rank_of(name))]
            rank[0] += 1
            rank[1] += total
            if gated(name):
                rank[2] += 1
            rank[3] += switching
        elif kind == "synthesized logic" and name in instances:
            units = units_fed(name, set()) or {"no register fed"}
            for unit in units:
                logic_units[unit][0] += 1.0 / len(units)
                logic_units[unit][1] += total / len(units)

    lines = []
    block = sum(entry[4] for kind, entry in totals.items() if kind != "macros")
    lines.append("Power by class, without the macros' own figures")
    lines.append(f"{'class':22s} {'cells':>8s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'total mW':>10s}")
    for kind, entry in sorted(totals.items(), key=lambda item: -item[1][4]):
        lines.append(f"{kind:22s} {entry[0]:8d} {entry[1]*1e3:10.3f} {entry[2]*1e3:10.3f} "
                     f"{entry[3]*1e3:10.4f} {entry[4]*1e3:10.3f}")
    lines.append(f"{'block cells in all':22s} {'':8s} {'':10s} {'':10s} {'':10s} {block*1e3:10.3f}")
    lines.append("")

    gated_count = sum(rank[2] for rank in ranks.values())
    flop_count = sum(rank[0] for rank in ranks.values())
    lines.append(f"Flops by rank: {flop_count} flops, {gated_count} behind clock gates")
    lines.append(f"{'unit':20s} {'rank':42s} {'flops':>6s} {'gated':>6s} {'mW':>8s} {'uW/flop':>8s}")
    by_power = sorted(ranks.items(), key=lambda item: -item[1][1])
    for (unit, rank), (count, total, gated_flops, _) in by_power[:args.ranks]:
        lines.append(f"{unit:20s} {rank[:42]:42s} {count:6d} {gated_flops:6d} {total*1e3:8.3f} {total/count*1e6:8.2f}")
    rest = by_power[args.ranks:]
    lines.append(f"{'':20s} {'other ranks':42s} {sum(r[1][0] for r in rest):6d} "
                 f"{sum(r[1][2] for r in rest):6d} {sum(r[1][1] for r in rest)*1e3:8.3f}")
    ungated = [r for r in ranks.values() if r[2] == 0]
    gated_ranks = [r for r in ranks.values() if r[2] == r[0]]
    for label, group in (("ungated ranks", ungated), ("gated ranks", gated_ranks)):
        count = sum(r[0] for r in group)
        total = sum(r[1] for r in group)
        lines.append(f"{'':20s} {label:42s} {count:6d} {'':6s} {total*1e3:8.3f} {total/max(count,1)*1e6:8.2f}")
    lines.append("")

    lines.append("Synthesized logic by the units it feeds")
    lines.append(f"{'unit':24s} {'cells':>8s} {'mW':>8s}")
    for unit, (count, total) in sorted(logic_units.items(), key=lambda item: -item[1][1]):
        lines.append(f"{unit:24s} {count:8.0f} {total*1e3:8.3f}")

    if args.compare:
        lines.append("")
        lines.extend(compare(power, classes, read_power(args.compare), args.compare))

    report = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(report)
    sys.stdout.write(report)


if __name__ == "__main__":
    main()
