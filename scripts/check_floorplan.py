#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# TARGETS
PARTITION_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
ALLOWED_ORIENTATIONS = {"N", "FN", "S", "FS"}      # R0, MY, R180, MX
TOP_ROUTING_LAYER = {"qap_part": 5, "qap_tile": 7}
TOP_SUPPLY_LAYER = {"qap_part": 5, "qap_tile": 9}
CORE_CHAINS = {"qap_part": 2, "qap_tile": 8}
PIN_EDGE_TOLERANCE_UM = 1.0

# A pin of a macro master faces the west edge in R0. These orientations turn it east.
PINS_EAST = {"FN", "S"}
PINS_WEST = {"N", "FS"}

CHECKS = ["utilization", "keepouts", "pins", "macros", "scan", "layers"]


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.directions = {}


def read_lef(paths, masters, sites):
    for path in paths:
        with open(path) as lef:
            tokens = lef.read().split()
        index = 0
        master = None
        pin = None
        while index < len(tokens):
            word = tokens[index]
            if word == "MACRO":
                master = Master(tokens[index + 1])
                masters[master.name] = master
                index += 2
                continue
            if word == "SITE" and master is None and tokens[index + 2] != ";":
                end = tokens.index("END", index)
                size = tokens.index("SIZE", index)
                if size < end:
                    sites[tokens[index + 1]] = (float(tokens[size + 1]), float(tokens[size + 3]))
                index = end + 1
                continue
            if master is not None:
                if word == "CLASS" and pin is None:
                    end = tokens.index(";", index)
                    master.kind = " ".join(tokens[index + 1:end])
                    index = end
                elif word == "SIZE":
                    master.width = float(tokens[index + 1])
                    master.height = float(tokens[index + 3])
                    index += 4
                elif word == "PIN":
                    pin = tokens[index + 1]
                    index += 1
                elif word == "DIRECTION" and pin is not None:
                    master.directions[pin] = tokens[index + 1]
                    index += 1
                elif word == "END" and index + 1 < len(tokens):
                    if pin is not None and tokens[index + 1] == pin:
                        pin = None
                    elif tokens[index + 1] == master.name:
                        master = None
            index += 1


# DEF

class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []                        # (x0, y0, x1, y1) in um
        self.components = {}                  # name: (master, x, y, orientation) in um
        self.pins = {}                        # name: (direction, x, y, layers)
        self.supply_pins = {}                 # name: layers
        self.nets = {}                        # name: [(instance or "PIN", pin)]
        self.wire_layers = defaultdict(set)   # net: routed layers
        self.supply_layers = set()


def clean(name):
    return name.replace("\\", "")


def statements(tokens, start, section):
    """Yields the token lists of the '- NAME ... ;' statements up to END section."""
    index = start
    while not (tokens[index] == "END" and tokens[index + 1] == section):
        if tokens[index] == "-":
            end = tokens.index(";", index)
            yield tokens[index + 1:end]
            index = end
        index += 1


def read_def(path, sites):
    design = Design()
    with open(path) as source:
        tokens = source.read().split()
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "UNITS" and tokens[index + 1] == "DISTANCE":
            design.units = float(tokens[index + 3])
        elif word == "DIEAREA":
            end = tokens.index(";", index)
            numbers = [float(token) / design.units for token in tokens[index + 1:end] if token not in ("(", ")")]
            xs = numbers[0::2]
            ys = numbers[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
            index = end
        elif word == "ROW":
            end = tokens.index(";", index)
            design.rows.append(row_box(tokens[index:end], design.units, sites))
            index = end
        elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and tokens[index + 2] == ";":
            reader = {"COMPONENTS": read_component, "PINS": read_pin,
                      "NETS": read_net, "SPECIALNETS": read_supply}[word]
            for statement in statements(tokens, index + 3, word):
                reader(design, statement)
            while not (tokens[index] == "END" and tokens[index + 1] == word):
                index += 1
        index += 1
    return design


def row_box(words, units, sites):
    if words[2] not in sites:
        sys.exit(f"no LEF defines the site {words[2]} of row {words[1]}")
    site_width, site_height = sites[words[2]]
    x, y = float(words[3]) / units, float(words[4]) / units
    count_x, count_y = int(words[7]), int(words[9])
    step_x = float(words[11]) / units if len(words) > 11 else site_width
    step_y = float(words[12]) / units if len(words) > 12 else site_height
    return (x, y, x + max(step_x * (count_x - 1), 0.0) + site_width, y + max(step_y * (count_y - 1), 0.0) + site_height)


def read_component(design, words):
    name, master = clean(words[0]), words[1]
    x = y = None
    orientation = "N"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            x = float(words[index + 2]) / design.units
            y = float(words[index + 3]) / design.units
            orientation = words[index + 5]
    design.components[name] = (master, x, y, orientation)


def read_pin(design, words):
    name = clean(words[0])
    direction = ""
    use = "SIGNAL"
    x = y = None
    layers = set()
    for index, word in enumerate(words):
        if word == "DIRECTION":
            direction = words[index + 1]
        elif word == "USE":
            use = words[index + 1]
        elif word == "LAYER":
            layers.add(words[index + 1])
        elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            x = float(words[index + 2]) / design.units
            y = float(words[index + 3]) / design.units
    if use in ("POWER", "GROUND"):
        design.supply_pins[name] = layers
    else:
        design.pins[name] = (direction, x, y, layers)


def read_net(design, words):
    name = clean(words[0])
    connections = []
    index = 1
    while index < len(words) and words[index] == "(":
        connections.append((clean(words[index + 1]), clean(words[index + 2])))
        index += 4
    design.nets[name] = connections
    for index, word in enumerate(words):
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
            design.wire_layers[name].add(words[index + 1])


def read_supply(design, words):
    for index, word in enumerate(words):
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "RECT", "POLYGON") and index + 1 < len(words):
            design.supply_layers.add(words[index + 1])


# FLOW SETTINGS

def read_config(path):
    settings = {}
    if not path:
        return settings
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


# REPORT

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, check, text):
        print(f"{'PASS' if ok else 'FAIL'} {check}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# GEOMETRY

def macro_box(design, masters, name):
    master_name, x, y, orientation = design.components[name]
    master = masters[master_name]
    if orientation in ("N", "S", "FN", "FS"):
        return (x, y, x + master.width, y + master.height)
    return (x, y, x + master.height, y + master.width)


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6
            and min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def macros_of(design, masters):
    return sorted(name for name, (master, *_) in design.components.items()
                  if master in masters and masters[master].kind.startswith("BLOCK"))


def pin_side(design, name):
    _, x, y, _ = design.pins[name]
    if x is None:
        return "unplaced"
    x0, y0, x1, y1 = design.die
    distances = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
    side = min(distances, key=distances.get)
    return side if distances[side] <= PIN_EDGE_TOLERANCE_UM else "inside"


def some(names, count=4):
    names = sorted(names)
    shown = ", ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


# CHECKS

def check_utilization(report, level, design, masters, netlist):
    if level != "qap_part":
        return
    if not design.rows:
        report.item(False, "utilization", "the DEF has no rows, so the core is unknown")
        return
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows))
    macro_area = sum(box_area(macro_box(design, masters, name)) for name in macros_of(design, masters))
    if netlist:
        cells, missing = netlist_cells(netlist, masters)
        source = f"synthesized netlist {os.path.basename(netlist)}"
    else:
        cells, missing = [master for master, *_ in design.components.values()], []
        source = "DEF components"
    if missing:
        report.item(False, "utilization", f"no LEF size for {some(set(missing))}")
        return
    cell_area = 0.0
    for master_name in cells:
        master = masters.get(scan_twin(master_name)) or masters.get(master_name)
        if master and master.kind in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            cell_area += master.width * master.height
    free = box_area(core) - macro_area
    utilization = cell_area / free
    ok = abs(utilization - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE
    report.item(ok, "utilization",
                f"{100 * utilization:.1f}% (target {100 * PARTITION_UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}): "
                f"{cell_area:.1f} um2 of cells from the {source} over {free:.1f} um2 of core outside the macros")


def scan_twin(master_name):
    match = re.fullmatch(r"DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)", master_name)
    return f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}" if match else master_name


def netlist_cells(path, masters):
    """The library cells of a netlist's top, each instance of a module counted."""
    modules, order, current = {}, [], None
    with open(path) as netlist:
        for line in netlist:
            header = re.match(r"\s*module\s+(\\\S+|[\w$]+)", line)
            if header:
                current = header.group(1)
                modules[current] = []
                order.append(current)
                continue
            match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
            if current and match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                modules[current].append(match.group(1))
    cells, missing = [], []

    def expand(module, count):
        for master in modules[module]:
            if master in modules:
                expand(master, count)
            elif master in masters:
                cells.extend([master] * count)
            else:
                missing.append(master)

    if order:
        instantiated = {master for members in modules.values() for master in members}
        tops = [module for module in order if module not in instantiated]
        expand(tops[-1] if tops else order[-1], 1)
    return cells, missing


def check_keepouts(report, design, masters, settings):
    names = macros_of(design, masters)
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0") or 0)
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0") or 0)
    report.item(halo_x > 0 and halo_y > 0, "keepouts",
                f"the flow keeps rows {halo_x} um (x) and {halo_y} um (y) from each macro")
    for name in names:
        box = macro_box(design, masters, name)
        grown = (box[0] - halo_x + 1e-3, box[1] - halo_y + 1e-3, box[2] + halo_x - 1e-3, box[3] + halo_y - 1e-3)
        rows = [row for row in design.rows if overlap(row, grown)]
        cells = []
        for other, (master_name, x, y, _) in design.components.items():
            master = masters.get(master_name)
            if other == name or x is None or master is None or master.kind.startswith("BLOCK"):
                continue
            centre = (x + master.width / 2, y + master.height / 2)
            if grown[0] < centre[0] < grown[2] and grown[1] < centre[1] < grown[3]:
                cells.append(other)
        inside = box[0] >= design.die[0] - 1e-6 and box[1] >= design.die[1] - 1e-6 \
            and box[2] <= design.die[2] + 1e-6 and box[3] <= design.die[3] + 1e-6
        crossing = [other for other in names if other != name and overlap(box, macro_box(design, masters, other))]
        problems = []
        if rows:
            problems.append(f"{len(rows)} rows inside the keep-out")
        if cells:
            problems.append(f"cells inside the keep-out: {some(cells)}")
        if not inside:
            problems.append("outside the die")
        if crossing:
            problems.append(f"overlaps {some(crossing)}")
        report.item(not problems, "keepouts", f"{name}: " + ("; ".join(problems) or "clear"))


def check_pins(report, level, design):
    sides = {name: pin_side(design, name) for name in design.pins}
    if level == "qap_part":
        # The partition's inner edge is east in its own frame; the tile mirrors u_part2 and u_part3.
        away = sorted(name for name, side in sides.items() if side != "east")
        report.item(not away, "pins", f"{len(sides) - len(away)} of {len(sides)} pins on the inner (east) edge"
                    + (f"; elsewhere: {some(away)}" if away else ""))
        return
    x0, _, x1, _ = design.die
    third = (x1 - x0) / 3
    south = [name for name, side in sides.items() if side == "south"]
    report.item(not south, "pins", f"no pin on the south edge" + (f"; found {some(south)}" if south else ""))
    central = [name for name in sides if re.match(r"(load_|unload_|clk$|rst_n$)", name)]
    off = [name for name in central
           if sides[name] != "north" or not (x0 + third <= design.pins[name][1] <= x1 - third)]
    report.item(bool(central) and not off, "pins",
                f"{len(central) - len(off)} of {len(central)} stream, clock and reset pins at the north centre"
                + (f"; elsewhere: {some(off)}" if off else ""))
    for pattern, side in ((r"(ring_in_|ring_clk$|ring_rst_n$|scan_ring_in$)", "west"),
                          (r"(ring_out_|scan_ring_out$)", "east")):
        names = [name for name in sides if re.match(pattern, name)]
        off = [name for name in names if sides[name] != side]
        report.item(bool(names) and not off, "pins", f"{len(names) - len(off)} of {len(names)} ring pins on the {side} edge"
                    + (f"; elsewhere: {some(off)}" if off else ""))


def check_macros(report, level, design, masters):
    names = macros_of(design, masters)
    if not names:
        report.item(False, "macros", "no macro in the DEF")
        return
    # The partition's two columns lie either side of the mean macro centre.
    centres = [(macro_box(design, masters, name)[0] + macro_box(design, masters, name)[2]) / 2 for name in names]
    middle = sum(centres) / len(centres)
    for name in names:
        master_name, x, _, orientation = design.components[name]
        box = macro_box(design, masters, name)
        centre = (box[0] + box[2]) / 2
        wanted = None
        if orientation not in ALLOWED_ORIENTATIONS:
            wanted = "R0, MX, MY or R180"
        elif level == "qap_part":
            # Both columns face the lane band between them.
            wanted = "pins east" if centre < middle else "pins west"
            facing = PINS_EAST if centre < middle else PINS_WEST
            wanted = None if orientation in facing else wanted
        else:
            leaf = re.search(r"(u_flow\d|u_dist\d|u_part\d)", name)
            expected = {"u_flow": "FN", "u_dist": "N"}
            if leaf and leaf.group(1).startswith("u_part"):
                expected_orientation = "N" if int(leaf.group(1)[-1]) < 2 else "FN"
            elif leaf:
                expected_orientation = expected[leaf.group(1)[:6]]
            else:
                expected_orientation = None
            if expected_orientation and orientation != expected_orientation:
                wanted = {"N": "R0", "FN": "MY"}[expected_orientation]
        report.item(wanted is None, "macros", f"{name} ({master_name}) in {orientation}"
                    + (f", wanted {wanted}" if wanted else ""))


def check_layers(report, level, design, settings):
    highest = TOP_ROUTING_LAYER[level]
    configured = layer_number(settings.get("MAX_ROUTING_LAYER"))
    report.item(configured is not None and configured <= highest, "layers",
                f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER', 'unset')}, at most M{highest}")
    pins = [name for name, (_, _, _, layers) in design.pins.items()
            if any((layer_number(layer) or 0) > highest for layer in layers)]
    report.item(not pins, "layers", f"pins on M{highest} or below" + (f"; above: {some(pins)}" if pins else ""))
    wires = [name for name, layers in design.wire_layers.items()
             if any((layer_number(layer) or 0) > highest for layer in layers)]
    report.item(not wires, "layers", f"{len(design.wire_layers)} routed signal nets on M{highest} or below"
                + (f"; above: {some(wires)}" if wires else ""))
    supply = TOP_SUPPLY_LAYER[level]
    supply_layers = design.supply_layers.union(*design.supply_pins.values())
    above = sorted(layer for layer in supply_layers if (layer_number(layer) or 0) > supply)
    report.item(not above, "layers", f"supply wiring on M{supply} or below" + (f"; above: {some(above)}" if above else ""))


# SCAN CHAINS

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net

    def master(self, instance):
        return self.design.components[instance][0]

    def direction(self, instance, pin):
        if instance == "PIN":
            return self.design.pins.get(pin, ("",))[0]
        master = self.masters.get(self.master(instance))
        return master.directions.get(pin, "") if master else ""

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN" and self.direction(instance, pin) == "INPUT":
                return instance, pin
            if instance != "PIN" and self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.design.nets.get(net, [])
                if self.direction(instance, pin) != ("OUTPUT" if instance != "PIN" else "INPUT")]

    def clock_source(self, instance):
        """Walks back from a flip-flop's clock pin through gates, buffers and inverters to a port."""
        net = self.pin_net.get((instance, "CLK"))
        for _ in range(64):
            driver = self.driver(net) if net else None
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = self.master(driver[0])
            if master.startswith("ICG"):
                net = self.pin_net.get((driver[0], "CLK"))
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                net = self.pin_net.get((driver[0], "A"))
            else:
                return None
        return None


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def is_block(masters, master):
    return master in masters and masters[master].kind.startswith("BLOCK")


def trace_chain(netlist, start, end):
    """Follows a chain from its scan input port; returns (flops, blocks, fault)."""
    flops, blocks, seen = [], [], set()
    net = netlist.pin_net.get(("PIN", start))
    for _ in range(200000):
        if net is None:
            return flops, blocks, f"no net after {flops[-1] if flops else start}"
        following, block_pins, ends = [], [], []
        frontier, visited = [net], {net}
        while frontier and not (following or block_pins or ends):
            reached = []
            for current in frontier:
                for instance, pin in netlist.loads(current):
                    if instance == "PIN":
                        ends.append(pin)
                        continue
                    master = netlist.master(instance)
                    if master.startswith("SDF") and pin == "SI":
                        following.append(instance)
                    elif is_block(netlist.masters, master) and re.fullmatch(r"scan_(ring_)?in(\[\d+\])?", pin):
                        block_pins.append((instance, pin))
                    elif re.match(r"(BUF|HB|INV)", master):
                        out = netlist.pin_net.get((instance, "Y"))
                        if out and out not in visited:
                            visited.add(out)
                            reached.append(out)
            frontier = reached
        if len(following) + len(block_pins) > 1:
            return flops, blocks, f"{flops[-1] if flops else start} feeds {len(following) + len(block_pins)} scan inputs"
        if following:
            instance = following[0]
            if instance in seen:
                return flops, blocks, f"loops back to {instance}"
            seen.add(instance)
            flops.append(instance)
            net = netlist.pin_net.get((instance, "QN")) or netlist.pin_net.get((instance, "Q"))
        elif block_pins:
            instance, pin = block_pins[0]
            blocks.append((instance, pin))
            net = netlist.pin_net.get((instance, pin.replace("_in", "_out")))
        elif end in ends:
            return flops, blocks, None
        else:
            return flops, blocks, f"ends at {some(ends) or 'nothing'} after {flops[-1] if flops else start}"
    return flops, blocks, "does not end"


def check_scan(report, level, design, masters):
    netlist = Netlist(design, masters)
    chains = [(f"scan_in[{n}]", f"scan_out[{n}]", "clk") for n in range(CORE_CHAINS[level])]
    chains.append(("scan_ring_in", "scan_ring_out", "ring_clk"))
    on_chain = defaultdict(list)
    for start, end, clock in chains:
        if start not in design.pins or end not in design.pins:
            report.item(False, "scan", f"{start} or {end} is not a port")
            continue
        flops, blocks, fault = trace_chain(netlist, start, end)
        for flop in flops:
            on_chain[flop].append(start)
        clocks = defaultdict(int)
        for flop in flops:
            clocks[netlist.clock_source(flop)] += 1
        foreign = {source: count for source, count in clocks.items() if source != clock}
        problems = [fault] if fault else []
        if not flops:
            problems.append("holds no flip-flop")
        if foreign:
            problems.append("clocked from " + ", ".join(f"{source} ({count})" for source, count in foreign.items()))
        problems += block_order_problems(level, start, blocks)
        report.item(not problems, "scan", f"{start} to {end}: {len(flops)} flip-flops on {clock}"
                    + (f" through {', '.join(f'{b}/{p}' for b, p in blocks)}" if blocks else "")
                    + (f"; {'; '.join(problems)}" if problems else ""))
    flops = [name for name, (master, *_) in design.components.items() if is_flop(master)]
    plain = [name for name in flops if not design.components[name][0].startswith("SDF")]
    off = [name for name in flops if name not in on_chain and name not in plain]
    twice = [name for name, starts in on_chain.items() if len(starts) > 1]
    report.item(not plain, "scan", f"{len(flops) - len(plain)} of {len(flops)} flip-flops are scan flip-flops"
                + (f"; plain: {some(plain)}" if plain else ""))
    report.item(not off and not twice, "scan", f"{len(on_chain)} scan flip-flops on a chain"
                + (f"; on none: {some(off)}" if off else "") + (f"; on two: {some(twice)}" if twice else ""))


def block_order_problems(level, start, blocks):
    if level != "qap_tile":
        return []
    if start == "scan_ring_in":
        reached = sorted(re.search(r"u_part\d", block).group(0) for block, _ in blocks if re.search(r"u_part\d", block))
        wanted = [f"u_part{n}" for n in range(4)]
        return [] if reached == wanted else [f"passes {', '.join(reached) or 'no partition'}, wanted all four"]
    chain = int(re.search(r"\d+", start).group(0))
    wanted = (f"u_part{chain // 2}", f"scan_in[{chain % 2}]")
    passed = [(re.search(r"u_part\d", block).group(0) if re.search(r"u_part\d", block) else block, pin) for block, pin in blocks]
    return [] if passed == [wanted] else [f"passes {passed or 'no partition'}, wanted {wanted[0]}/{wanted[1]}"]


# MAIN

def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeram7_64x256.lef"]
    return [os.path.join(platform, name) for name in names]


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--level", choices=sorted(TOP_ROUTING_LAYER), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--config", help="the level's flow settings (config.mk)")
    parser.add_argument("--netlist", help="synthesized netlist, for the utilization at the floorplan "
                        "(else the DEF's cells, which include what the flow added)")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as the partition's abstract")
    parser.add_argument("--checks", default=",".join(CHECKS), help=f"some of {','.join(CHECKS)}")
    arguments = parser.parse_args()

    checks = arguments.checks.split(",")
    unknown = [check for check in checks if check not in CHECKS]
    if unknown:
        parser.error(f"unknown checks: {', '.join(unknown)}")

    masters, sites = {}, {}
    lefs = default_lefs() + [path for pattern in arguments.lef for path in sorted(glob.glob(pattern))]
    for path in lefs:
        if not os.path.exists(path):
            parser.error(f"no LEF {path}")
    read_lef(lefs, masters, sites)
    design = read_def(arguments.def_file, sites)
    settings = read_config(arguments.config)
    unknown_masters = sorted({master for master, *_ in design.components.values() if master not in masters})

    report = Report()
    if unknown_masters:
        report.item(False, "lef", f"no LEF for {some(unknown_masters)}")
    if "utilization" in checks:
        check_utilization(report, arguments.level, design, masters, arguments.netlist)
    if "keepouts" in checks:
        check_keepouts(report, design, masters, settings)
    if "pins" in checks:
        check_pins(report, arguments.level, design)
    if "macros" in checks:
        check_macros(report, arguments.level, design, masters)
    if "scan" in checks:
        check_scan(report, arguments.level, design, masters)
    if "layers" in checks:
        check_layers(report, arguments.level, design, settings)

    print(f"floorplan {arguments.level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
