#!/usr/bin/env python3
# =============================================================================
# hold_buffers.py : hold buffers of a final layout, by path class
# =============================================================================
"""Count the hold buffers of a final layout by the class of path they fix.

    hold_buffers.py NETLIST.v LAYOUT.def --lef FILE... [--list OUT.tsv]

A hold buffer is an instance that the hold repair inserted, named hold<N>
and marked SOURCE TIMING in the DEF, whatever its master, or any instance
of a delay cell (HB1xp67 to HB4xp67), which every step but the hold repair
is barred from. The second kind holds the port buffers that the repair
sized down to delay cells; they add delay but no cell.

Each buffer is followed up its chain of hold buffers to the chain's driver
and on through buffers and inverters to the source, and down through hold
buffers, buffers and inverters to its endpoints. Its class is

    scan shift            a register output as source, scan inputs (SI) alone
                          as endpoints
    register to register  a register output as source, data pins (D, maybe
                          with SI) as endpoints
    port input            an input port as source, any endpoints
    other                 logic, a macro or a tie as source, or a register
                          output that reaches logic, a macro, a clock gate
                          enable, an output port or a reset

The script exits 1 on a statement or name that it cannot read, a netlist
that differs from the DEF, a net without exactly one driver on a traced
path, a hold buffer without loads, and a trace that reaches a clock pin.
"""

import argparse
import collections
import re
import sys

HOLD_NAME = re.compile(r"hold\d+$")
DELAY_CELL = re.compile(r"HB[1-4]xp67_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"(SDF|DFF|ASYNC|DHL|DLL)")
PASS_THROUGH = re.compile(r"(BUF|INV|CKINV|HB)")
CLOCK_PINS = {"CLK", "GCLK", "clk", "wclk", "rclk"}
CLASSES = ("scan shift", "register to register", "port input", "other")
MAX_DEPTH = 64

faults = []


def fault(message):
    if message not in faults:
        faults.append(message)


def finish_on_faults():
    if faults:
        for message in faults[:40]:
            print(f"FAULT: {message}")
        if len(faults) > 40:
            print(f"FAULT: {len(faults) - 40} more")
        sys.exit(1)


# =============================================================================
# LEF pin directions
# =============================================================================

def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"pins": {}, "block": False}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None and words[1] == "BLOCK":
                master["block"] = True
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        sys.exit("no MACRO found in the LEF files")
    return masters


def pin_direction(masters, master_name, pin):
    pins = masters[master_name]["pins"]
    if pin in pins:
        return pins[pin]
    bus = [direction for name, direction in pins.items() if name.startswith(pin + "[")]
    if bus and len(set(bus)) == 1:
        return bus[0]
    return None


# =============================================================================
# Netlist
# =============================================================================

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|" + IDENTIFIER + r")?\s*\)")
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", re.S)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    head = re.search(r"\bmodule\s+\S+\s*\(.*?\)\s*;", text, re.S)
    end = text.rfind("endmodule")
    if not head or end < 0:
        sys.exit(f"{path}: no module found")
    ports = {}
    instances = {}
    for number, statement in enumerate(text[head.end():end].split(";")):
        statement = statement.strip()
        if not statement:
            continue
        declared = DECLARATION.match(statement)
        if declared:
            kind, msb, lsb, names = declared.groups()
            if kind == "wire":
                continue
            for name in (plain(name) for name in names.split(",")):
                if msb is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        found = INSTANCE.match(statement)
        if not found:
            fault(f"{path}: statement {number} not read: {statement[:80]}")
            continue
        master, name, body = found.groups()
        if CONNECTION.sub("", body).replace(",", "").strip():
            fault(f"{path}: connections of {plain(name)} not read: {body[:80]}")
            continue
        pins = []
        for pin, net in CONNECTION.findall(body):
            if not net:
                continue
            nets = net[1:-1].split(",") if net.startswith("{") else [net]
            pins.extend((pin, plain(bit)) for bit in nets if bit.strip())
        instances[plain(name)] = (master, pins)
    return ports, instances


# =============================================================================
# DEF components and pins
# =============================================================================

def def_statements(path, section):
    inside = False
    statement = []
    with open(path) as layout:
        for line in layout:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []
    if not inside:
        fault(f"{path}: no {section} section")
    else:
        fault(f"{path}: {section} section not closed")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    components = {}
    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            fault(f"{path}: component not read: {statement[:80]}")
            continue
        source = words[words.index("SOURCE") + 1] if "SOURCE" in words else ""
        components[unescape(words[1])] = (words[2], source)
    pins = {}
    for statement in def_statements(path, "PINS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or "DIRECTION" not in words:
            fault(f"{path}: pin not read: {statement[:80]}")
            continue
        if "SPECIAL" in words:
            continue
        pins[unescape(words[1])] = words[words.index("DIRECTION") + 1].lower()
    return components, pins


# =============================================================================
# Connectivity
# =============================================================================

class Design:
    def __init__(self, ports, instances, masters):
        self.instances = instances
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.inputs = {}
        for port, kind in ports.items():
            if kind == "input":
                self.drivers[port].append(("port", port))
            elif kind == "output":
                self.loads[port].append(("port", port))
            else:
                self.loads[port].append(("inout", port))
        for name, (master, pins) in instances.items():
            if master not in masters:
                fault(f"instance {name} has master {master}, which no LEF holds")
                continue
            for pin, net in pins:
                direction = pin_direction(masters, master, pin)
                if direction is None:
                    fault(f"pin {name}/{pin} has no direction in the LEF of {master}")
                elif direction == "OUTPUT":
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))
                    if pin == "A":
                        self.inputs[name] = net

    def master(self, name):
        return self.instances[name][0]

    def output_net(self, name):
        for pin, net in self.instances[name][1]:
            if pin in ("Y", "QN", "Q"):
                return net
        return None

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            fault(f"net {net} has {len(drivers)} drivers")
            return None
        return drivers[0]


def is_pass_through(design, name):
    return PASS_THROUGH.match(design.master(name)) is not None and name in design.inputs


def source_of(design, net, is_hold):
    """The chain of hold buffers above net, and the source beyond it."""
    chain = []
    for _ in range(MAX_DEPTH):
        driver = design.driver(net)
        if driver is None:
            return chain, ("fault", net)
        name, pin = driver
        if name == "port":
            return chain, ("input port", pin)
        master = design.master(name)
        if REGISTER.match(master):
            return chain, ("register", f"{name}/{pin}")
        if master.startswith("ICG") or pin in CLOCK_PINS:
            fault(f"the trace from net {net} reaches the clock output {name}/{pin}")
            return chain, ("fault", name)
        if master.startswith("TIE"):
            return chain, ("constant", name)
        if is_hold(name):
            chain.append(name)
        elif not is_pass_through(design, name):
            return chain, ("macro" if name in design.blocks else "logic", f"{name}/{pin}")
        net = design.inputs[name]
    fault(f"the trace up from net {net} is deeper than {MAX_DEPTH} cells")
    return chain, ("fault", net)


def endpoints_of(design, name, is_hold):
    """Endpoint kinds below the output of one buffer, and the endpoints."""
    kinds = set()
    endpoints = []
    seen = set()
    frontier = [design.output_net(name)]
    for _ in range(MAX_DEPTH):
        if not frontier:
            return kinds, endpoints
        following = []
        for net in frontier:
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in design.loads.get(net, []):
                if load == "port":
                    kinds.add("output port")
                    endpoints.append(pin)
                    continue
                if load == "inout":
                    fault(f"hold buffer {name} reaches the inout port {pin}")
                    continue
                master = design.master(load)
                if pin in CLOCK_PINS:
                    fault(f"hold buffer {name} reaches the clock pin {load}/{pin}")
                    continue
                if is_hold(load) or is_pass_through(design, load):
                    following.append(design.output_net(load))
                    continue
                if REGISTER.match(master):
                    kind = {"D": "D", "SI": "SI", "SE": "SE"}.get(pin, "reset")
                elif master.startswith("ICG"):
                    kind = "clock gate enable"
                elif load in design.blocks:
                    kind = "macro"
                else:
                    kind = "logic"
                kinds.add(kind)
                endpoints.append(f"{load}/{pin}")
        frontier = following
    fault(f"the trace down from hold buffer {name} is deeper than {MAX_DEPTH} cells")
    return kinds, endpoints


def classify(source_kind, kinds):
    if source_kind == "input port":
        return "port input"
    if source_kind == "register" and kinds == {"SI"}:
        return "scan shift"
    if source_kind == "register" and "D" in kinds and kinds <= {"D", "SI"}:
        return "register to register"
    return "other"


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a final layout by path class.")
    parser.add_argument("netlist")
    parser.add_argument("layout", help="the final DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--list", help="one line for each hold buffer, tab-separated")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    ports, instances = read_netlist(arguments.netlist)
    components, def_pins = read_def(arguments.layout)
    finish_on_faults()

    # Netlist against the DEF
    for name, (master, _) in instances.items():
        if name not in components:
            fault(f"instance {name} of the netlist is not in the DEF")
        elif components[name][0] != master:
            fault(f"instance {name} is {master} in the netlist and {components[name][0]} in the DEF")
    for name, (master, _) in components.items():
        if name not in instances and not re.match(r"(TAPCELL|FILLER)", master):
            fault(f"component {name} ({master}) of the DEF is not in the netlist")
    for port, kind in ports.items():
        if def_pins.get(port) != kind:
            fault(f"port {port} is {kind} in the netlist and {def_pins.get(port)} in the DEF")
    if len(def_pins) != len(ports):
        fault(f"{len(ports)} ports in the netlist and {len(def_pins)} in the DEF")
    finish_on_faults()

    design = Design(ports, instances, masters)
    design.blocks = {name for name, (master, _) in instances.items() if masters[master]["block"]}
    finish_on_faults()

    inserted = {name for name in instances if HOLD_NAME.match(name)}
    resized = {name for name, (master, _) in instances.items() if DELAY_CELL.match(master)} - inserted
    for name in sorted(inserted):
        if components[name][1] != "TIMING":
            fault(f"hold buffer {name} is not marked SOURCE TIMING in the DEF")
        if not is_pass_through(design, name):
            fault(f"hold buffer {name} ({design.master(name)}) is not a buffer with input A")
    for name in sorted(resized):
        if not is_pass_through(design, name):
            fault(f"delay cell {name} has no input A")
    finish_on_faults()

    hold = inserted | resized

    def is_hold(name):
        return name in hold

    cells = sum(1 for name in instances if name not in design.blocks)
    counts = {(kind, group): 0 for kind in CLASSES for group in ("inserted", "resized")}
    details = collections.Counter()
    rows = []
    for name in sorted(hold):
        chain, (source_kind, source) = source_of(design, design.inputs[name], is_hold)
        kinds, endpoints = endpoints_of(design, name, is_hold)
        if not endpoints:
            fault(f"hold buffer {name} drives no load")
            continue
        if source_kind == "fault":
            continue
        path_class = classify(source_kind, kinds)
        group = "inserted" if name in inserted else "resized"
        counts[(path_class, group)] += 1
        details[(path_class, source_kind, "+".join(sorted(kinds)))] += 1
        rows.append((name, design.master(name), group, path_class, source_kind, source, len(chain) + 1,
                     "+".join(sorted(kinds)), len(endpoints), endpoints[0]))
    finish_on_faults()

    # Report
    print(f"hold buffers of {arguments.netlist}")
    print(f"{cells} standard cells, {len(inserted)} hold buffers inserted, {len(resized)} cells sized to delay cells")
    print()
    print(f"{'class':<22} {'inserted':>9} {'share_pct':>10} {'resized':>8}")
    for kind in CLASSES + ("total",):
        if kind == "total":
            number = len(inserted)
            other = len(resized)
        else:
            number = counts[(kind, "inserted")]
            other = counts[(kind, "resized")]
        print(f"{kind:<22} {number:>9} {100.0 * number / cells:>10.2f} {other:>8}")
    print()
    print(f"{'class':<22} {'source':<12} {'endpoints':<28} {'buffers':>8}")
    for (kind, source_kind, endpoint_kinds), number in sorted(details.items(), key=lambda item: -item[1]):
        print(f"{kind:<22} {source_kind:<12} {endpoint_kinds:<28} {number:>8}")

    if arguments.list:
        with open(arguments.list, "w") as listing:
            listing.write("buffer\tmaster\tgroup\tclass\tsource_kind\tsource\tchain_position\tendpoint_kinds"
                          "\tendpoints\tfirst_endpoint\n")
            for row in rows:
                listing.write("\t".join(str(value) for value in row) + "\n")


if __name__ == "__main__":
    main()
