#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed layout against the floorplan and scan targets
# ==============================================================================

import json
import re
import sys
from collections import defaultdict

WEST, EAST, NORTH, SOUTH = "west", "east", "north", "south"
ROUTING_LAYERS = [f"M{n}" for n in range(1, 8)]

# Largest Manhattan distance from a cell of the west, decoder and east bands
# to the nearest spare cluster
SPARE_REACH_UM = 25.0


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wire_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            layout["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            layout["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
        elif words[0] == "ROW":
            layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section:
            statement += " " + line.strip()
            if not line.rstrip().endswith(";"):
                continue
            parse_statement(layout, section, statement.split())
            statement = ""
    return layout


def parse_statement(layout, section, words):
    if words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM"):
                x, y = int(words[index + 2]), int(words[index + 3])
                layout["components"][name] = {"master": words[2], "x": x, "y": y,
                                              "orient": words[index + 5], "status": word}
    elif section == "PINS":
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else ""
        pin = {"net": words[words.index("NET") + 1], "layer": layer}
        if "LAYER" in words:
            at = words.index("LAYER")
            pin["rect"] = [int(words[at + i]) for i in (3, 4, 7, 8)]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                pin["at"] = (int(words[index + 2]), int(words[index + 3]))
        layout["pins"][name] = pin
    elif section == "NETS":
        terms = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        layout["nets"][name] = [(inst.replace("\\", ""), term.replace("\\", "")) for inst, term in terms
                                if not re.fullmatch(r"-?\d+|\*", inst)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", " ".join(words)):
            layout["wire_layers"].add(layer)
    elif section == "SPECIALNETS":
        pass


class Checker:
    def __init__(self, layout, masters, plan):
        self.layout = layout
        self.masters = masters
        self.plan = plan
        self.dbu = layout["dbu"]
        self.faults = []
        self.net_of = {}
        for net, terms in layout["nets"].items():
            for term in terms:
                self.net_of[term] = net

    def fault(self, text):
        self.faults.append(text)

    def master(self, inst):
        return self.masters[self.layout["components"][inst]["master"]]

    def box(self, inst):
        component = self.layout["components"][inst]
        width, height = self.master(inst)["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["x"] / self.dbu, component["y"] / self.dbu
        return x, y, x + width, y + height

    def is_macro(self, inst):
        return self.master(inst)["class"] == "BLOCK"

    # --------------------------------------------------------------------------
    # Outline and utilization
    # --------------------------------------------------------------------------

    def check_outline(self):
        plan = self.plan
        x0, y0, x1, y1 = (value / self.dbu for value in self.layout["die"])
        for what, width, height in (("die", x1 - x0, y1 - y0), ("core", plan["core_width"], plan["core_height"])):
            ratio = height / width
            print(f"{what:10s} {width:9.3f} x {height:9.3f} um, height/width {ratio:.4f}")
            if abs(ratio - plan["aspect_ratio"]) > 0.005 * plan["aspect_ratio"]:
                self.fault(f"{what} is {width:.3f} x {height:.3f} um, not {plan['aspect_ratio']}:1")
        rows = self.layout["rows"]
        rows_x0 = min(row[0] for row in rows) / self.dbu
        rows_y0 = min(row[1] for row in rows) / self.dbu
        rows_x1 = max(row[0] + row[2] * row[3] for row in rows) / self.dbu
        rows_y1 = max(row[1] for row in rows) / self.dbu + plan["row_height"]
        for got, wanted in ((rows_x0, plan["core_x0"]), (rows_y0, plan["core_y0"]),
                            (rows_x1, plan["core_x1"]), (rows_y1, plan["core_y1"])):
            if abs(got - wanted) > 0.002:
                self.fault(f"rows span ({rows_x0}, {rows_y0}) to ({rows_x1}, {rows_y1}), not the recorded core")
                break

        core_area = plan["core_width"] * plan["core_height"]
        macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in map(self.box, self.macros()))
        if abs(macro_area - plan["macro_area"]) > 0.01:
            self.fault(f"macro area {macro_area:.2f} um2 differs from the floorplan's {plan['macro_area']:.2f}")
        start = (plan["cell_area"] + macro_area) / core_area
        placed = sum((b[2] - b[0]) * (b[3] - b[1]) for b in map(self.box, self.layout["components"])) / core_area
        print(f"utilization at the start {100 * start:.2f}% (target {100 * plan['target_utilization']:.0f}%), placed {100 * placed:.2f}%")
        if abs(start - plan["target_utilization"]) > 0.005:
            self.fault(f"starting utilization {100 * start:.2f}% is not {100 * plan['target_utilization']:.0f}%")

    def macros(self):
        return [inst for inst in self.layout["components"] if self.is_macro(inst)]

    # --------------------------------------------------------------------------
    # Macros and keep-outs
    # --------------------------------------------------------------------------

    def check_macros(self):
        plan = self.plan
        halos = []
        for inst in self.macros():
            component = self.layout["components"][inst]
            if component["orient"] not in ("N", "FN"):
                self.fault(f"macro {inst} is placed {component['orient']}, not R0 or MY")
            if component["status"] != "FIXED":
                self.fault(f"macro {inst} is {component['status']}, not fixed")
            x0, y0, x1, y1 = self.box(inst)
            if x0 < plan["core_x0"] - 1e-6 or y0 < plan["core_y0"] - 1e-6 or x1 > plan["core_x1"] + 1e-6 or y1 > plan["core_y1"] + 1e-6:
                self.fault(f"macro {inst} lies outside the core")
            pin_side = plan["macro_halo_pin"] if component["orient"] == "N" else plan["macro_halo_x"]
            back_side = plan["macro_halo_pin"] if component["orient"] == "FN" else plan["macro_halo_x"]
            halos.append((inst, x0 - pin_side, y0 - plan["macro_halo_y"],
                          x1 + back_side, y1 + plan["macro_halo_y"]))
        print(f"macros     {len(halos)}, all R0 or MY" if not any("macro" in f for f in self.faults) else "macros     faulty")
        intruders = 0
        for inst in self.layout["components"]:
            if self.is_macro(inst):
                continue
            x0, y0, x1, y1 = self.box(inst)
            # End caps sit at the row ends, inside the pin-side strip.
            tap = self.master(inst)["class"] == "CORE" and "TAPCELL" in self.kind(inst)
            for macro, hx0, hy0, hx1, hy1 in halos:
                if tap:
                    hx0, hx1 = max(hx0, self.box(macro)[0] - plan["macro_halo_x"]), min(hx1, self.box(macro)[2] + plan["macro_halo_x"])
                if x0 < hx1 - 1e-6 and hx0 < x1 - 1e-6 and y0 < hy1 - 1e-6 and hy0 < y1 - 1e-6:
                    intruders += 1
                    if intruders <= 5:
                        self.fault(f"cell {inst} lies in the keep-out of {macro}")
        print(f"keep-outs  {intruders} cells inside")

    # --------------------------------------------------------------------------
    # Macro field and west bands
    # --------------------------------------------------------------------------

    def check_field(self):
        plan = self.plan
        tables = defaultdict(set)
        field = []
        for inst in self.macros():
            master = self.layout["components"][inst]["master"]
            if "log" in inst:
                continue
            x0 = self.box(inst)[0]
            field.append(x0)
            if master in ("fakeram_256x64", "fakeram_256x128"):
                tables[round(x0, 3)].add(master)
        print(f"columns    {len(tables)} table columns: "
              + ", ".join(f"x {x:.3f} {'+'.join(sorted(m))}" for x, m in sorted(tables.items())))
        if len(tables) != 2 or any(len(masters) != 2 for masters in tables.values()):
            self.fault("the table copies are not in two columns that alternate permission and home copies")
        if plan.get("arrangement_name") != "alternating":
            self.fault(f"the floorplan took the {plan.get('arrangement_name')} arrangement")
        columns = defaultdict(list)
        for inst in self.macros():
            x0, y0, x1, y1 = self.box(inst)
            columns[round(x0, 3)].append((y0, y1, inst))
        for stack in columns.values():
            stack.sort()
            for (_, top, lower), (bottom, _, upper) in zip(stack, stack[1:]):
                if bottom - top < plan["macro_gap_min"] - 1e-6:
                    self.fault(f"macros {lower} and {upper} stand {bottom - top:.3f} um apart, "
                               f"under {plan['macro_gap_min']} um")
        channel = min(field) - plan["field_west"]
        band = plan["field_west"] - plan["core_x0"]
        print(f"bands      west port and decoder bands {band:.3f} um (at least {plan['west_bands_min_width']}), "
              f"first channel {channel:.3f} um")
        if not plan["macro_halo_pin"] + plan["macro_halo_x"] - 1e-6 <= channel <= 10.0:
            self.fault(f"the first column stands {channel:.3f} um east of the recorded field edge")
        if band < plan["west_bands_min_width"] - 1e-6:
            self.fault(f"the west port and decoder bands are {band:.3f} um wide, under {plan['west_bands_min_width']} um")

    # --------------------------------------------------------------------------
    # Pins
    # --------------------------------------------------------------------------

    def pin_side(self, name):
        if name.startswith("fdi_"):
            return WEST
        if name.startswith("fab_"):
            return EAST
        if name.startswith("reg_") or name in ("clk_reg", "rst_reg_n"):
            return NORTH
        return SOUTH

    def check_pins(self):
        plan = self.plan
        die_x1, die_y1 = self.layout["die"][2], self.layout["die"][3]
        wrong = 0
        for name, pin in self.layout["pins"].items():
            if pin["layer"] and pin["layer"] not in ROUTING_LAYERS:
                if name in ("VDD", "VSS"):
                    continue
                self.fault(f"pin {name} is on {pin['layer']}, above the signal layers")
            if name in ("VDD", "VSS"):
                continue
            x, y = pin["at"]
            rx0, ry0, rx1, ry1 = pin["rect"]
            edges = {WEST: x + rx0 == 0, EAST: x + rx1 == die_x1, SOUTH: y + ry0 == 0, NORTH: y + ry1 == die_y1}
            side = self.pin_side(name)
            if not edges[side]:
                wrong += 1
                self.fault(f"pin {name} is not on the {side} edge")
            bit = re.fullmatch(r"(fdi|fab)_(rx|tx)_data\[(\d+)\]", name)
            if bit:
                slot = int(bit.group(3)) * plan["slots"] // 512
                low = plan["core_y0"] + slot * plan["lane_height"] - 2.0
                high = plan["core_y0"] + (slot + 1) * plan["lane_height"] + 2.0
                if not low <= y / self.dbu <= high:
                    self.fault(f"pin {name} of slot {slot} lies at y {y / self.dbu:.2f}, outside its part of the edge")
        print(f"pins       {len(self.layout['pins'])}, {wrong} on a wrong edge")

    # --------------------------------------------------------------------------
    # Scan chains
    # --------------------------------------------------------------------------

    def loads(self, net):
        found = []
        for inst, term in self.layout["nets"].get(net, []):
            if inst == "PIN":
                found.append(("PIN", term))
            elif self.master(inst)["pins"].get(term) == "INPUT":
                found.append((inst, term))
        return found

    def driver(self, net):
        for inst, term in self.layout["nets"].get(net, []):
            if inst == "PIN":
                return ("PIN", term)
            if self.master(inst)["pins"].get(term) == "OUTPUT":
                return (inst, term)
        return None

    def kind(self, inst):
        return self.layout["components"][inst]["master"]

    def clock_domain(self, inst):
        term = (inst, "CLK")
        for _ in range(64):
            source = self.driver(self.net_of.get(term, ""))
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            kind = self.kind(source[0])
            if kind.startswith("ICG"):
                term = (source[0], "CLK")
            elif re.match(r"(BUF|INV|CKINV|HB)", kind):
                term = (source[0], "A")
            else:
                return None
        return None

    def fanin_flops(self, inst):
        found = set()
        frontier = [(inst, "D")]
        for _ in range(4):
            following = []
            for term in frontier:
                source = self.driver(self.net_of.get(term, ""))
                if source is None or source[0] == "PIN":
                    continue
                kind = self.kind(source[0])
                if kind.startswith("SDF"):
                    found.add(source[0])
                elif not re.match(r"(DFF|ASYNC|ICG|DHL|DLL|fake)", kind):
                    following += [(source[0], pin) for pin, direction in self.master(source[0])["pins"].items()
                                  if direction == "INPUT" and (source[0], pin) in self.net_of]
            frontier = following
        return found

    # Follows a net through buffers and inverters to scan inputs and scan_out.
    def scan_successors(self, net):
        found = []
        frontier = [net]
        for _ in range(16):
            following = []
            for current in frontier:
                for inst, term in self.loads(current):
                    if inst == "PIN" and term.startswith("scan_out["):
                        found.append(("PIN", term))
                    elif inst != "PIN" and term == "SI" and self.kind(inst).startswith("SDF"):
                        found.append((inst, "SI"))
                    elif inst != "PIN" and re.match(r"(BUF|INV|CKINV|HB)", self.kind(inst)):
                        following.append(self.net_of.get((inst, "Y"), ""))
            frontier = following
        return found

    def check_scan(self):
        plan = self.plan
        register_chain = plan["scan_chains"] - 1
        on_chain = set()
        chains = 0
        for chain in range(plan["scan_chains"]):
            start = self.layout["pins"].get(f"scan_in[{chain}]")
            if start is None:
                self.fault(f"scan_in[{chain}] is missing")
                continue
            flops = []
            successors = self.scan_successors(start["net"])
            while True:
                if len(successors) != 1:
                    self.fault(f"chain {chain} forks or breaks after {len(flops)} flops: {successors[:3]}")
                    break
                inst, term = successors[0]
                if inst == "PIN":
                    if term != f"scan_out[{chain}]":
                        self.fault(f"chain {chain} ends at {term}")
                    break
                if inst in on_chain:
                    self.fault(f"flop {inst} is on a chain twice")
                    break
                flops.append(inst)
                on_chain.add(inst)
                successors = self.scan_successors(self.net_of.get((inst, "QN"), ""))
            if not flops:
                continue
            chains += 1
            domains = {self.clock_domain(inst) for inst in flops}
            wanted = "clk_reg" if chain == register_chain else "clk_core"
            if domains != {wanted}:
                self.fault(f"chain {chain} has flops of {sorted(map(str, domains))}, not {wanted} alone")
            last = flops[-1]
            sources = self.fanin_flops(last)
            if sources and all(self.clock_domain(source) != wanted for source in sources):
                self.fault(f"chain {chain} ends on {last}, which takes another clock's flops only")
            print(f"chain {chain:2d}   {wanted:8s} {len(flops):5d} flops, last {last}")
        scan_flops = {inst for inst in self.layout["components"] if self.kind(inst).startswith("SDF")}
        missing = scan_flops - on_chain
        if missing:
            self.fault(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")
        if chains != plan["scan_chains"]:
            self.fault(f"{chains} chains found, not {plan['scan_chains']}")

    # --------------------------------------------------------------------------
    # Routing layers
    # --------------------------------------------------------------------------

    def check_layers(self):
        for key in ("min_signal_layer", "max_signal_layer"):
            if self.plan[key] not in ROUTING_LAYERS:
                self.fault(f"{key} {self.plan[key]} is outside M1 to M7")
        outside = sorted(set(self.layout["wire_layers"]) - set(ROUTING_LAYERS))
        if outside:
            self.fault(f"signal wires on {outside}")
        print(f"layers     signals on {self.plan['min_signal_layer']} to {self.plan['max_signal_layer']}, "
              f"{len(self.layout['wire_layers'])} layers with signal wires")


    # --------------------------------------------------------------------------
    # Against the frozen layout
    # --------------------------------------------------------------------------

    # A late change keeps the die, every macro's place and orientation, and
    # every pin's place, layer and edge order of the frozen layout.
    def check_frozen(self, frozen):
        if frozen["die"] != self.layout["die"]:
            self.fault(f"die {self.layout['die']} differs from the frozen {frozen['die']}")
        frozen_macros = {inst: component for inst, component in frozen["components"].items()
                         if self.masters.get(component["master"], {}).get("class") == "BLOCK"}
        macros = {inst: self.layout["components"][inst] for inst in self.macros()}
        if set(frozen_macros) != set(macros):
            self.fault(f"macros {sorted(set(frozen_macros) ^ set(macros))[:3]} are not in both layouts")
        moved = 0
        for inst in sorted(set(frozen_macros) & set(macros)):
            before, after = frozen_macros[inst], macros[inst]
            for key in ("master", "x", "y", "orient", "status"):
                if before.get(key) != after.get(key):
                    self.fault(f"macro {inst} has {key} {after.get(key)}, frozen {before.get(key)}")
                    moved += 1
                    break
        if set(frozen["pins"]) != set(self.layout["pins"]):
            self.fault("the pins differ from the frozen layout's")
        changed = 0
        for name in sorted(set(frozen["pins"]) & set(self.layout["pins"])):
            before, after = frozen["pins"][name], self.layout["pins"][name]
            if {k: v for k, v in before.items() if k != "net"} != {k: v for k, v in after.items() if k != "net"}:
                self.fault(f"pin {name} differs from the frozen layout")
                changed += 1
        print(f"frozen     {len(macros)} macros, {moved} moved or turned; {len(self.layout['pins'])} pins, "
              f"{changed} changed")

    # --------------------------------------------------------------------------
    # Spare clusters
    # --------------------------------------------------------------------------

    def check_spares(self, spares):
        plan = self.plan
        reach = SPARE_REACH_UM
        bands = [(plan["core_x0"], plan["field_west"]), (plan["core_x1"] - plan["east_band"], plan["core_x1"])]
        gaps = [region["box"] for region in spares["regions"] if region["name"] == "field"]
        members = defaultdict(list)
        for name in self.layout["components"]:
            found = re.fullmatch(r"(spare_\d+)_.+", name)
            if found:
                members[found.group(1)].append(name)
        boxes = []
        for cluster in spares["clusters"]:
            cells = members.pop(cluster["name"], [])
            if len(cells) != spares["cells_per_cluster"]:
                self.fault(f"spare cluster {cluster['name']} has {len(cells)} cells, "
                           f"not {spares['cells_per_cluster']}")
            x0, y0, x1, y1 = cluster["box"]
            for cell in cells:
                cx0, cy0, cx1, cy1 = self.box(cell)
                if self.layout["components"][cell]["status"] != "FIXED":
                    self.fault(f"spare cell {cell} is not fixed")
                if cx0 < x0 - 1e-6 or cx1 > x1 + 1e-6 or cy0 < y0 - 1e-6 or cy1 > y1 + 1e-6:
                    self.fault(f"spare cell {cell} lies outside its cluster's sites")
            in_band = any(b0 - 1e-6 <= x0 and x1 <= b1 + 1e-6 for b0, b1 in bands)
            in_gap = any(g[0] - 1e-6 <= x0 and x1 <= g[1] + 1e-6 and g[2] - 1e-6 <= y0 and y1 <= g[3] + 1e-6
                         for g in gaps)
            if not in_band and not in_gap:
                self.fault(f"spare cluster {cluster['name']} lies outside the bands and the tracker gaps")
            for left, right in spares["channels"]:
                if x0 < right and x1 > left:
                    self.fault(f"spare cluster {cluster['name']} stands in the channel {left:.2f} to {right:.2f} um")
            for macro in self.macros():
                mx0, my0, mx1, my1 = self.box(macro)
                if x0 < mx1 and x1 > mx0 and y0 < my1 and y1 > my0:
                    self.fault(f"spare cluster {cluster['name']} overlaps the macro {macro}")
            if cells:
                boxes.append((x0, y0, x1, y1))
        for name in sorted(members):
            self.fault(f"spare cells of {name} belong to no recorded cluster")
        bands = [{"x0": b0, "x1": b1} for b0, b1 in bands]

        # Every standard cell of the bands lies within reach of a cluster,
        # measured from its centre to the nearest point of the cluster.
        checked = 0
        worst = (0.0, "")
        for name, component in self.layout["components"].items():
            if name.startswith("spare_") or self.is_macro(name):
                continue
            if self.master(name)["class"] != "CORE" or self.layout["components"][name]["master"].startswith("FILLER"):
                continue
            x0, y0, x1, y1 = self.box(name)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(band["x0"] <= x <= band["x1"] for band in bands):
                continue
            checked += 1
            nearest = min((max(bx0 - x, 0, x - bx1) + max(by0 - y, 0, y - by1) for bx0, by0, bx1, by1 in boxes),
                          default=float("inf"))
            if nearest > worst[0]:
                worst = (nearest, name)
        spare_area = sum(self.master(name)["size"][0] * self.master(name)["size"][1]
                         for name in self.layout["components"] if name.startswith("spare_"))
        core_area = self.plan["core_width"] * self.plan["core_height"]
        start = (self.plan["cell_area"] + self.plan["macro_area"] + spare_area) / core_area
        print(f"spares     {spare_area:.1f} um2 of spare cells, starting utilization with them {100 * start:.2f}%")
        print(f"spares     {len(boxes)} clusters of {spares['cells_per_cluster']} cells; {checked} cells of the bands, "
              f"farthest {worst[0]:.1f} um from a cluster ({worst[1]}), reach {reach} um")
        if len(boxes) == 0:
            self.fault("the layout holds no spare cluster")
        if worst[0] > reach:
            self.fault(f"cell {worst[1]} lies {worst[0]:.1f} um from the nearest spare cluster, over {reach} um")


def main():
    arguments = sys.argv[1:]
    spares = None
    if "--spares" in arguments:
        at = arguments.index("--spares")
        spares = json.load(open(arguments[at + 1]))
        del arguments[at:at + 2]
    if len(arguments) not in (2, 3):
        sys.exit("usage: check_floorplan.py LAYOUT.def FLOORPLAN.json [FROZEN.def] [--spares SPARES.json]")
    plan = json.load(open(arguments[1]))
    checker = Checker(read_def(arguments[0]), read_lefs(plan["lefs"]), plan)
    steps = [checker.check_outline, checker.check_macros, checker.check_field, checker.check_pins,
             checker.check_scan, checker.check_layers]
    if len(arguments) == 3:
        frozen = read_def(arguments[2])
        steps.append(lambda: checker.check_frozen(frozen))
    if spares is not None:
        steps.append(lambda: checker.check_spares(spares))
    for step in steps:
        try:
            step()
        except (KeyError, ValueError, IndexError) as error:
            checker.fault(f"{step.__name__} could not read the layout: {error!r}")
    for fault in checker.faults:
        print(f"FAULT: {fault}")
    print(f"check_floorplan: {'FAIL' if checker.faults else 'PASS'} ({len(checker.faults)} faults)")
    sys.exit(1 if checker.faults else 0)


if __name__ == "__main__":
    main()
