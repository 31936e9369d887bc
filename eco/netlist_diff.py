#!/usr/bin/env python3
# =============================================================================
# netlist_diff.py : functional patch between two synthesized netlists
# =============================================================================

"""Compare the netlist of the frozen final layout with the synthesized
netlist of the patched RTL, and write the edits that turn the one into the
other, by instance and net names.

Registers, clock gates, macros and ports are matched by name. Synthesis
restructures logic far from a change, so gates are matched by function: both
netlists are simulated on the same random values of those leaves, and a net
of the patched netlist whose values equal a frozen net's is taken to be that
net. A register input keeps its frozen cone when its values are unchanged,
and only the patched cones of the others are added, down to frozen nets.
Nets that are almost constant on the random values are matched only when
their cone is also the same in structure. The equivalence checks of the
finished layout prove the result. Usage:

    netlist_diff.py LAYOUT.v PATCHED.v LIB... LEF... --out EDITS.tcl --report REPORT
                    [--removed REMOVED.txt]

REMOVED.txt lists the frozen instances that the edits remove, one name a line
in the order of their remove_cell lines, for the sign-off configuration's
[frozen] except list (eco/check_frozen_except.py).
"""

import argparse
import itertools
import os
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

# =============================================================================
# Reading
# =============================================================================


def read_directions(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_functions(lib_paths):
    functions = {}
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match[1]
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match[1]
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match[1]
                    expression = re.sub(r"\b0\b", "0", expression)
                    expression = re.sub(r"\b1\b", "MASK", expression)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", expression)) - {"MASK"})
                    functions.setdefault(cell, {})[pin] = (names, compile(expression, cell, "eval"))
    return functions


NAME = r"(\\\S+|[A-Za-z_][\w$]*)"


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        parts = [part.strip() for part in text[1:-1].split(",")]
    else:
        parts = [text]
    return parts


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+" + NAME + r"\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in pattern.findall(body):
        if cell in ("input", "output", "wire", "module"):
            continue
        # An escaped name and the plain one are the same name.
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            bits = [bit.lstrip("\\") for bit in split_bits(net)]
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                width = len(bits)
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = bit
        instances[name] = (cell, pins)
    return ports, instances


def pin_direction(directions, cell, pin):
    pins = directions[cell]
    return pins.get(pin) or pins.get(pin.split("[")[0])


# =============================================================================
# Structural names
# =============================================================================

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)")


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name, None)
            else:
                self.loads[name].append(("port", name, None))
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = pin_direction(directions, cell, pin)
                if direction is None:
                    sys.exit(f"{path}: pin {pin} of {cell} has no direction in the LEF files")
                if direction == "OUTPUT":
                    self.driver[net] = ("inst", name, pin)
                else:
                    self.loads[net].append(("inst", name, pin))
        self.keys = {}

    def leaf(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def key(self, net):
        """Structural name of a net: a port, a leaf's pin, a constant, or a
        gate's cell with the structural names of its inputs."""
        if net in self.keys:
            return self.keys[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            if re.match(r"^\d+'[bh]", current):
                self.keys[current] = ("const", current)
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.keys[current] = ("undriven", current)
                stack.pop()
                continue
            kind, name, pin = source
            if kind == "port" or self.leaf(name):
                self.keys[current] = (kind, name, pin)
                stack.pop()
                continue
            cell, pins = self.instances[name]
            inputs = [(p, n) for p, n in sorted(pins.items()) if pin_direction(self.directions, cell, p) != "OUTPUT"]
            missing = [n for p, n in inputs if n not in self.keys]
            if missing:
                stack.extend(missing)
                continue
            self.keys[current] = ("gate", cell, pin, tuple((p, self.keys[n]) for p, n in inputs))
            stack.pop()
        return self.keys[net]

    def simulate(self, functions, width):
        """Values of every net on WIDTH random patterns, the same for a leaf
        of the same name in both netlists."""
        mask = (1 << width) - 1
        values = {}

        def leaf_value(key):
            seed = hashlib.sha256(repr(key).encode()).digest()
            return random.Random(seed).getrandbits(width)

        order = []
        for net in self.driver:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                kind, name, pin = self.driver.get(current, (None, None, None))
                if kind is None:
                    values[current] = mask if current.endswith("1") and "'" in current else 0
                    stack.pop()
                    continue
                if kind == "port" or self.leaf(name):
                    values[current] = leaf_value((kind, name, pin))
                    stack.pop()
                    continue
                cell, pins = self.instances[name]
                names, expression = functions[cell][pin]
                missing = [pins[n] for n in names if pins[n] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                scope = {n: values[pins[n]] for n in names}
                scope["MASK"] = mask
                values[current] = eval(expression, {}, scope) & mask
                stack.pop()
        self.values = values
        return values

    def net_of_key(self):
        if not hasattr(self, "_net_of_key"):
            self._net_of_key = {}
            for net in sorted(self.driver):
                key = self.key(net)
                if key[0] == "gate":
                    self._net_of_key.setdefault(key, net)
        return self._net_of_key

    def sinks(self):
        """Every input pin of a leaf and every output port, with its net."""
        result = {}
        for name, (cell, pins) in self.instances.items():
            if not self.leaf(name):
                continue
            for pin, net in pins.items():
                if pin_direction(self.directions, cell, pin) != "OUTPUT":
                    result[(name, pin)] = net
        for name, direction in self.ports.items():
            if direction == "output":
                result[(name, None)] = name
        return result


# =============================================================================
# Difference
# =============================================================================


class Prover:
    """Proves two nets equal for every value of the shared leaves, by SAT on
    the cones of both netlists."""

    def __init__(self, netlists, functions):
        from pysat.solvers import Cadical153
        self.solver = Cadical153()
        self.netlists = netlists
        self.functions = functions
        self.variables = {}
        self.count = 0
        self.tables = {}
        self.proofs = 0

    def new_variable(self):
        self.count += 1
        return self.count

    def table(self, cell, pin):
        if (cell, pin) not in self.tables:
            names, code = self.functions[cell][pin]
            rows = []
            for bits in itertools.product((0, 1), repeat=len(names)):
                scope = dict(zip(names, bits))
                scope["MASK"] = 1
                rows.append((bits, eval(code, {}, scope) & 1))
            self.tables[(cell, pin)] = (names, rows)
        return self.tables[(cell, pin)]

    def variable(self, side, net):
        netlist = self.netlists[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.variables:
                stack.pop()
                continue
            kind, name, pin = netlist.driver.get(current, (None, None, None))
            if kind is None:
                variable = self.new_variable()
                constant = current.endswith("1") and "'" in current
                self.solver.add_clause([variable if constant else -variable])
                self.variables[(side, current)] = variable
                stack.pop()
                continue
            if kind == "port" or netlist.leaf(name):
                key = ("leaf", kind, name, pin)
                if key not in self.variables:
                    self.variables[key] = self.new_variable()
                self.variables[(side, current)] = self.variables[key]
                stack.pop()
                continue
            cell, pins = netlist.instances[name]
            names, rows = self.table(cell, pin)
            missing = [pins[n] for n in names if (side, pins[n]) not in self.variables]
            if missing:
                stack.extend(missing)
                continue
            inputs = [self.variables[(side, pins[n])] for n in names]
            output = self.new_variable()
            for bits, value in rows:
                clause = [-v if b else v for v, b in zip(inputs, bits)]
                clause.append(output if value else -output)
                self.solver.add_clause(clause)
            self.variables[(side, current)] = output
            stack.pop()
        return self.variables[(side, net)]

    def equal(self, old_net, new_net, inverted=False):
        first = self.variable("old", old_net)
        second = self.variable("new", new_net)
        if inverted:
            second = -second
        if first == second:
            return True
        miter = self.new_variable()
        self.solver.add_clause([-miter, first, second])
        self.solver.add_clause([-miter, -first, -second])
        self.proofs += 1
        equal = not self.solver.solve(assumptions=[miter])
        self.solver.add_clause([-miter])
        return equal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("patched")
    parser.add_argument("views", nargs="+", help="Liberty files, then LEF files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--removed", help="file for the names of the removed instances, one a line")
    parser.add_argument("--patterns", type=int, default=65536)
    args = parser.parse_args()

    libs = [path for path in args.views if ".lib" in path]
    lefs = [path for path in args.views if path.endswith(".lef")]
    functions = read_functions(libs)
    directions = read_directions(lefs)
    old = Netlist(args.frozen, directions)
    new = Netlist(args.patched, directions)

    for name in old.ports:
        if new.ports.get(name) != old.ports[name]:
            sys.exit(f"port {name} differs between the netlists")
    if set(new.ports) != set(old.ports):
        sys.exit("the patched netlist has other ports")

    width = args.patterns
    old.simulate(functions, width)
    new.simulate(functions, width)

    # Nets of the same structure are equal. Otherwise equal values on the
    # patterns are only a hint, which SAT then proves or refutes.
    prover = Prover({"old": old, "new": new}, functions)

    def same(new_net, old_net):
        if new.key(new_net) == old.key(old_net):
            return True
        if new.values[new_net] != old.values[old_net]:
            return False
        return prover.equal(old_net, new_net)

    # Frozen nets by value, leaves and ports first
    old_nets_of = defaultdict(list)
    for net in sorted(old.driver, key=lambda n: (old.driver[n][0] == "inst" and not old.leaf(old.driver[n][1]), n)):
        candidates = old_nets_of[old.values[net]]
        if len(candidates) < 4:
            candidates.append(net)

    def frozen_match(net):
        structural = old.net_of_key().get(new.key(net))
        if structural is not None:
            return structural
        for candidate in old_nets_of.get(new.values[net], []):
            if same(net, candidate):
                return candidate
        return None

    # A net that is the complement of a frozen net costs one inverter.
    mask = (1 << width) - 1

    def frozen_complement(net):
        for candidate in old_nets_of.get(new.values[net] ^ mask, []):
            if prover.equal(candidate, net, inverted=True):
                return candidate
        return None

    old_sinks = old.sinks()
    new_sinks = new.sinks()
    removed_leaves = sorted({name for name, pin in old_sinks if pin and name not in new.instances})
    added_leaves = sorted({name for name, pin in new_sinks if pin and name not in old.instances})

    # A register that synthesis sized differently keeps the layout's size;
    # the repair after the edits sizes it again if it must.
    resized_leaves = sorted(name for name in set(new.instances) & set(old.instances)
                            if old.leaf(name) and old.instances[name][0] != new.instances[name][0])

    # Sinks whose function changed. Scan inputs, scan outputs and the clock
    # pins of the layout's registers are the layout's own and keep their
    # cones; a register that the patch adds takes all its inputs from it.
    def compared(sink):
        name, pin = sink
        if pin is None:
            return not name.startswith("scan_out")
        return pin not in ("SI", "SE", "CLK")

    changed = []
    for sink, net in sorted(new_sinks.items(), key=str):
        if sink not in old_sinks:
            if sink[0] in added_leaves:
                changed.append((sink, net))
        elif compared(sink) and not same(net, old_sinks[sink]):
            changed.append((sink, net))

    # Gates to add: the patched cones of the changed sinks and of the added
    # registers, down to nets that the frozen netlist already has.
    added = {}
    source_of = {}
    todo = [net for sink, net in changed]
    for name in added_leaves:
        cell, pins = new.instances[name]
        todo.extend(n for p, n in pins.items() if pin_direction(directions, cell, p) != "OUTPUT")
    while todo:
        net = todo.pop()
        if net in source_of:
            continue
        kind, name, pin = new.driver.get(net, ("const", net, None))
        if kind == "port" or (kind == "inst" and new.leaf(name)):
            source_of[net] = (kind, name, pin)
            continue
        match = frozen_match(net)
        if match is not None:
            source_of[net] = ("old", match)
            continue
        if kind == "const":
            sys.exit(f"constant {net} of the patched netlist has no frozen net of its value")
        complement = frozen_complement(net)
        if complement is not None:
            inverter = f"inverter_{len(added)}"
            marker = f"frozen:{complement}"
            source_of[marker] = ("old", complement)
            source_of[net] = ("new", inverter, "Y")
            added[inverter] = ("INVx1_ASAP7_75t_R", {"A": marker, "Y": net})
            continue
        source_of[net] = ("new", name, pin)
        if name not in added:
            added[name] = new.instances[name]
            cell, pins = added[name]
            todo.extend(n for p, n in pins.items() if pin_direction(directions, cell, p) != "OUTPUT")

    # Frozen gates still in use: the cones of unchanged sinks and of the
    # reused nets. The rest is removed.
    used = set()
    changed_sinks = {sink for sink, net in changed}
    todo = [net for sink, net in old_sinks.items() if sink not in changed_sinks]
    todo += [source[1] for source in source_of.values() if source[0] == "old"]
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        source = old.driver.get(net)
        if source is None or source[0] == "port" or old.leaf(source[1]):
            continue
        used.add(source[1])
        cell, pins = old.instances[source[1]]
        todo.extend(n for p, n in pins.items() if pin_direction(directions, cell, p) != "OUTPUT")
    removed = sorted(name for name in old.instances if not old.leaf(name) and name not in used)

    # =========================================================================
    # Edits
    # =========================================================================

    def tcl(text):
        return "{" + text + "}"

    def net_spec(net):
        source = source_of[net]
        if source[0] == "old":
            kind, name, pin = old.driver[source[1]]
            if kind == "port":
                return f"port {tcl(name)}"
            # Nets of the same value ahead of synthesized buffers, should the
            # flow have taken the buffer out.
            alternatives = [source[1]]
            current = source[1]
            while True:
                kind, driver, _ = old.driver.get(current, (None, None, None))
                if kind != "inst" or not old.instances[driver][0].startswith("BUF"):
                    break
                current = old.instances[driver][1]["A"]
                alternatives.append(current)
            return f"driver {tcl(name)} {pin} " + " ".join(tcl(n) for n in alternatives)
        if source[0] == "new":
            return f"new {tcl('eco_' + net)}"
        if source[0] == "port":
            return f"port {tcl(source[1])}"
        return f"driver {tcl(source[1])} {source[2]} {tcl(net)}"

    with open(args.out, "w") as out:
        out.write("# Written by eco/netlist_diff.py; edits by name, frozen to patched netlist\n")
        for name in removed:
            out.write(f"remove_cell {tcl(name)}\n")
        for name in removed_leaves:
            out.write(f"remove_cell {tcl(name)}\n")
        for name in sorted(added):
            out.write(f"add_cell {tcl('eco_' + name.lstrip(chr(92)))} {added[name][0]}\n")
        for name in added_leaves:
            out.write(f"add_flop {tcl(name)} {new.instances[name][0]}\n")

        # Each added register takes its clock, scan enable and place in the
        # scan chain from the frozen register of the same clock whose name
        # shares the longest start with its own.
        for name in added_leaves:
            clock = new.key(new.instances[name][1]["CLK"])
            best = None
            for other in old.instances:
                if not old.leaf(other) or "CLK" not in new.instances.get(other, ("", {}))[1]:
                    continue
                if not old.instances[other][0].startswith("SDF"):
                    continue
                if new.key(new.instances[other][1]["CLK"]) != clock:
                    continue
                shared = len(os.path.commonprefix([name, other]))
                if best is None or (shared, other) > best:
                    best = (shared, other)
            if best is None:
                sys.exit(f"no frozen register shares the clock of {name}")
            out.write(f"sibling {tcl(name)} {tcl(best[1])}\n")
        for name in sorted(added):
            cell, pins = added[name]
            for pin, net in sorted(pins.items()):
                if pin_direction(directions, cell, pin) == "OUTPUT":
                    out.write(f"drive {tcl('eco_' + name.lstrip(chr(92)))} {pin} {tcl('eco_' + net)}\n")
        for name in sorted(added):
            cell, pins = added[name]
            for pin, net in sorted(pins.items()):
                if pin_direction(directions, cell, pin) != "OUTPUT":
                    out.write(f"connect {tcl('eco_' + name.lstrip(chr(92)))} {pin} {net_spec(net)}\n")
        for name in added_leaves:
            cell, pins = new.instances[name]
            for pin, net in sorted(pins.items()):
                if pin_direction(directions, cell, pin) == "OUTPUT":
                    out.write(f"drive {tcl(name)} {pin} {tcl('eco_' + net)}\n")
        for (name, pin), net in changed:
            if pin is None:
                continue
            if name in added_leaves:
                continue
            out.write(f"connect {tcl(name)} {pin} {net_spec(net)}\n")
        for name in added_leaves:
            cell, pins = new.instances[name]
            for pin, net in sorted(pins.items()):
                if pin_direction(directions, cell, pin) != "OUTPUT" and pin != "CLK":
                    out.write(f"connect {tcl(name)} {pin} {net_spec(net)}\n")

    if args.removed:
        with open(args.removed, "w") as out:
            for name in removed + removed_leaves:
                out.write(name + "\n")

    with open(args.report, "w") as report:
        report.write(f"frozen netlist      {args.frozen}\n")
        report.write(f"patched netlist     {args.patched}\n")
        report.write(f"cells removed       {len(removed)}\n")
        report.write(f"cells added         {len(added)}\n")
        report.write(f"registers removed   {len(removed_leaves)}\n")
        report.write(f"registers added     {len(added_leaves)}\n")
        report.write(f"registers resized   {len(resized_leaves)} (layout sizes kept)\n")
        report.write(f"equalities by SAT   {prover.proofs}\n")
        report.write(f"sinks rewired       {len([c for c in changed if c[0][0] not in added_leaves])}\n")
        # Each added gate is counted once, under the first unit (in name
        # order) of the registers that it feeds.
        units = {}
        for (sink, pin), net in changed:
            unit = re.sub(r"\.[^.]*$", "", sink) if "." in sink else "top"
            todo = [net]
            while todo:
                current = todo.pop()
                source = source_of.get(current)
                if source is None or source[0] != "new" or source[1] in units:
                    continue
                units[source[1]] = unit
                cell, pins = added[source[1]]
                todo.extend(n for p, n in pins.items() if pin_direction(directions, cell, p) != "OUTPUT")
        report.write("added gates by the unit of the registers they feed:\n")
        tally = defaultdict(int)
        for name in added:
            tally[units.get(name, "registers added")] += 1
        for unit in sorted(tally):
            report.write(f"  {unit:40s} {tally[unit]:5d}\n")
        for (name, pin), net in changed:
            if name not in added_leaves:
                report.write(f"  rewired {name}/{pin}\n")
        for name in added_leaves:
            report.write(f"  added register {name}\n")
    print(open(args.report).read().split("  rewired")[0].rstrip())


if __name__ == "__main__":
    main()
