#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

DOMAINS = ("clk", "ring_clk")
TABLE_NAMES = {"clk": "::qap_spare_cells", "ring_clk": "::qap_ring_spare_cells"}
PREFIXES = {"clk": "spare_", "ring_clk": "spare_ring_"}
SPARE_NAME = re.compile(r"spare_(ring_)?(\d+)_(\w+)")
TIE_NET = re.compile(r"spare_(ring_)?\d+_(low|high)")
TIES = {"tie_low": "low", "tie_high": "high"}
TIE_CLASSES = {"low": "CORE TIELOW", "high": "CORE TIEHIGH"}
UNTIED_PINS = {"CLK", "SE", "SI"}
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
REGISTER_PREFIXES = ("SDF", "DFF")
CLOCK_BUFFERS = re.compile(r"(BUF|HB\d|INV|CKINV)")
CLOCK_GATES = ("ICG",)
LISTED_STRAYS = 20
EXPECTED_UNITS = {1000, 2000, 4000}
SWAPPED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N": (1, 1), "R0": (1, 1), "FN": (-1, 1), "MY": (-1, 1),
                "S": (-1, -1), "R180": (-1, -1), "FS": (1, -1), "MX": (1, -1)}
ORIENTATION_TEXT = {(1, 1): "as drawn", (-1, 1): "mirrored about its vertical axis",
                    (-1, -1): "turned by 180 degrees", (1, -1): "mirrored about its horizontal axis"}


class Unreadable(Exception):
    pass


# SPARE TABLES

def read_table(text, table_name, path):
    match = re.search(r"^\s*set\s+" + re.escape(table_name) + r"\s+\{([^{}]*)\}", text, re.M)
    if not match:
        raise Unreadable(f"no {table_name} table in {path}")
    rows = {}
    for line in match.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or words[2] not in ("low", "high") or not re.fullmatch(r"[a-z]\w*", words[0]):
            raise Unreadable(f"unparsed row of {table_name}: {line.strip()}")
        if words[0] in rows or words[0] in TIES:
            raise Unreadable(f"cell {words[0]} twice in {table_name}")
        rows[words[0]] = (words[1], words[2])
    if not rows:
        raise Unreadable(f"empty {table_name} table in {path}")
    return rows


def read_tables(path):
    with open(path) as tcl:
        text = tcl.read()
    return {domain: read_table(text, TABLE_NAMES[domain], path) for domain in DOMAINS}


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.inputs = []
        self.outputs = []


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as lef:
            tokens = lef.read().split()
        master = None
        pin = None
        direction = use = None
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == "MACRO":
                master = Master(tokens[index + 1])
                masters[master.name] = master
                index += 2
                continue
            if master is None:
                index += 1
                continue
            if word == "CLASS" and pin is None:
                end = tokens.index(";", index)
                master.kind = " ".join(tokens[index + 1:end])
                index = end
            elif word == "SIZE" and pin is None:
                master.width = float(tokens[index + 1])
                master.height = float(tokens[index + 3])
                index += 4
            elif word == "PIN":
                pin = tokens[index + 1]
                direction = use = None
                index += 1
            elif word == "DIRECTION" and pin is not None:
                direction = tokens[index + 1]
                index += 1
            elif word == "USE" and pin is not None:
                use = tokens[index + 1]
                index += 1
            elif word == "END" and index + 1 < len(tokens):
                if pin is not None and tokens[index + 1] == pin:
                    if use not in ("POWER", "GROUND"):
                        if direction == "INPUT":
                            master.inputs.append(pin)
                        elif direction == "OUTPUT":
                            master.outputs.append(pin)
                    pin = None
                elif pin is None and tokens[index + 1] == master.name:
                    if master.width is None:
                        raise Unreadable(f"no SIZE for {master.name} in {path}")
                    master = None
            index += 1
        if master is not None:
            raise Unreadable(f"{path} ends inside MACRO {master.name}")
    return masters


# DEF

class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die_words = None
        self.components = {}          # name: (master, x, y, orientation), x and y in um or None
        self.ports = {}               # name: direction
        self.connections = {}         # (instance or PIN, pin): net
        self.nets = {}                # name: [(instance or PIN, pin)]
        self.counts = {}
        self.read = Counter()


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    design = Design()
    section = None
    words = []
    skipping = False
    with open(path) as source:
        for line in source:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] == "DESIGN" and len(tokens) > 1:
                    design.name = tokens[1]
                elif tokens[0] == "DIEAREA":
                    design.die_words = tokens[1:]
                elif tokens[0] == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
                    design.units = int(float(tokens[3]))
                    if design.units not in EXPECTED_UNITS:
                        raise Unreadable(f"DEF unit {tokens[3]} per micron, expected one of "
                                         f"{', '.join(str(unit) for unit in sorted(EXPECTED_UNITS))}")
                elif tokens[0] in ("COMPONENTS", "PINS", "NETS") and len(tokens) == 3 and tokens[2] == ";":
                    if design.units is None:
                        raise Unreadable(f"{tokens[0]} before UNITS DISTANCE MICRONS")
                    section = tokens[0]
                    design.counts[section] = int(tokens[1])
                continue
            if tokens[0] == "END" and not words and not skipping:
                if tokens[1:2] != [section]:
                    raise Unreadable(f"unexpected END {' '.join(tokens[1:])} in {section}")
                section = None
                continue

            # Route lines are skipped whole: a net's connections all come before its first '+'.
            if skipping:
                if ";" not in tokens:
                    continue
                tokens = tokens[tokens.index(";") + 1:]
                skipping = False
                words = []
            for token in tokens:
                if skipping:
                    if token == ";":
                        skipping = False
                        words = []
                    continue
                if token == ";":
                    finish(design, section, words)
                    words = []
                elif token == "+" and section == "NETS":
                    finish(design, section, words)
                    skipping = True
                else:
                    words.append(token)
    if section is not None or words or skipping:
        raise Unreadable(f"the DEF ends inside {section or 'a statement'}")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in design.counts:
            raise Unreadable(f"no {section} section")
        if design.read[section] != design.counts[section]:
            raise Unreadable(f"{section} declares {design.counts[section]} statements, "
                             f"{design.read[section]} read")
    return design


def finish(design, section, words):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"unparsed {section} statement: {' '.join(words[:8])}")
    design.read[section] += 1
    if section == "COMPONENTS":
        read_component(design, words)
    elif section == "PINS":
        read_pin(design, words)
    else:
        read_net(design, words)


def read_component(design, words):
    name = clean(words[1])
    if len(words) < 3:
        raise Unreadable(f"component {name} without a master")
    x = y = None
    orientation = "N"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise Unreadable(f"unparsed location of component {name}")
            x = float(words[index + 2]) / design.units
            y = float(words[index + 3]) / design.units
            orientation = words[index + 5]
    design.components[name] = (words[2], x, y, orientation)


def read_pin(design, words):
    name = clean(words[1])
    direction = None
    for index, word in enumerate(words[:-1]):
        if word == "DIRECTION" and words[index - 1] == "+":
            direction = words[index + 1]
    if direction is None:
        raise Unreadable(f"pin {name} without a direction")
    design.ports[name] = direction


def read_net(design, words):
    name = clean(words[1])
    connections = design.nets.setdefault(name, [])
    index = 2
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise Unreadable(f"unparsed connection of net {name}: {' '.join(words[index:index + 4])}")
        connection = (clean(words[index + 1]), clean(words[index + 2]))
        design.connections[connection] = name
        connections.append(connection)
        index += 4


# GEOMETRY

def center(design, masters, name):
    master_name, x, y, orientation = design.components[name]
    master = masters[master_name]
    width, height = master.width, master.height
    if orientation in SWAPPED:
        width, height = height, width
    return (x + width / 2, y + height / 2)


def cell_size(design, masters, name):
    master = masters[design.components[name][0]]
    return master.width * master.height


def family(master_name):
    match = re.match(r"(.+?)x\d", master_name)
    return match.group(1) if match else master_name


# CLOCK DOMAINS

class ClockTracer:
    """Follows clock nets back to a port through buffers, inverters and clock gates."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.results = {}             # net: (port, nearest clock gate upstream, problem)

    def drivers(self, net):
        found = []
        for instance, pin in self.design.nets.get(net, ()):
            if instance == "PIN":
                if self.design.ports.get(pin) == "INPUT":
                    found.append((instance, pin))
                continue
            if instance not in self.design.components:
                raise Unreadable(f"net {net} joins {instance}, which is no component")
            master_name = self.design.components[instance][0]
            if master_name not in self.masters:
                raise Unreadable(f"no LEF for {master_name} of {instance} on clock net {net}")
            if pin in self.masters[master_name].outputs:
                found.append((instance, pin))
        return found

    def trace(self, net):
        if net is None:
            return None, None, "on no net"
        path = []
        seen = set()
        while net not in self.results:
            if net in seen:
                result = (None, None, f"loops back to net {net}")
                break
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                result = (None, None, f"stops at net {net}, {len(drivers) or 'no'} drivers")
                break
            instance, pin = drivers[0]
            if instance == "PIN":
                result = (pin, None, None) if pin in DOMAINS else (None, None, f"reaches port {pin}")
                break
            master_name = self.design.components[instance][0]
            master = self.masters[master_name]
            if master_name.startswith(CLOCK_GATES) and "CLK" in master.inputs:
                source, gate = "CLK", instance
            elif CLOCK_BUFFERS.match(master_name) and len(master.inputs) == 1:
                source, gate = master.inputs[0], None
            else:
                result = (None, None, f"stops at {instance} ({master_name}) on net {net}")
                break
            path.append((net, gate))
            net = self.design.connections.get((instance, source))
            if net is None:
                result = (None, None, f"stops at {instance} {source}, on no net")
                break
        else:
            result = self.results[net]
        if net is not None and net not in self.results:
            self.results[net] = result
        port, gate, problem = result
        for walked, walked_gate in reversed(path):
            gate = walked_gate or gate
            self.results[walked] = (port, gate, problem)
        return port, gate, problem

    def domain(self, instance):
        return self.trace(self.design.connections.get((instance, "CLK")))


# CLUSTERS

class Cluster:
    def __init__(self, domain, index):
        self.domain = domain
        self.index = index
        self.name = f"{PREFIXES[domain]}{index}"
        self.cells = {}               # table name or tie: instance
        self.reasons = []
        self.notes = []
        self.corners = None           # extremes of x + y and x - y over the cell centers

    def distance(self, x, y):
        low_sum, high_sum, low_difference, high_difference = self.corners
        return max(high_sum - (x + y), (x + y) - low_sum, high_difference - (x - y), (x - y) - low_difference)


def find_clusters(design, tables):
    clusters = {}
    spares = []
    for name in design.components:
        match = SPARE_NAME.fullmatch(name)
        if not match:
            continue
        domain = "ring_clk" if match.group(1) else "clk"
        index = int(match.group(2))
        cluster = clusters.setdefault((DOMAINS.index(domain), index), Cluster(domain, index))
        cell = match.group(3)
        if cell in tables[domain] or cell in TIES:
            cluster.cells[cell] = name
            spares.append(name)
        else:
            cluster.reasons.append(f"{name} is no cell of the {domain} table")
    return [clusters[key] for key in sorted(clusters)], spares


def judge_cluster(cluster, design, masters, table, tracer):
    prefix = cluster.name
    for cell in list(table) + list(TIES):
        if cell not in cluster.cells:
            cluster.reasons.append(f"no {prefix}_{cell}")
    for cell, name in sorted(cluster.cells.items()):
        master_name, x, *_ = design.components[name]
        master = masters[master_name]
        if x is None:
            cluster.reasons.append(f"{name} unplaced")

        # Tie cells
        if cell in TIES:
            level = TIES[cell]
            output = master.outputs[0] if len(master.outputs) == 1 else None
            if master.kind != TIE_CLASSES[level] or output is None:
                cluster.reasons.append(f"{name} is {master_name}, not a tie-{level} cell")
            elif design.connections.get((name, output)) != f"{prefix}_{level}":
                cluster.reasons.append(f"{name} {output} not on {prefix}_{level}")
            continue

        # Gates and flip-flops
        wanted, level = table[cell]
        register = wanted.startswith(REGISTER_PREFIXES)
        if master_name != wanted:
            if register and family(master_name) == family(wanted):
                cluster.notes.append(f"{name} is {master_name}, table {wanted}")
            else:
                cluster.reasons.append(f"{name} is {master_name}, wanted {wanted}")
                continue
        for pin in master.inputs:
            net = design.connections.get((name, pin))
            if register and pin in UNTIED_PINS:
                if net and TIE_NET.fullmatch(net):
                    cluster.reasons.append(f"{name} {pin} tied to {net}")
                elif pin == "CLK":
                    judge_clock(cluster, name, tracer.trace(net))
            elif net != f"{prefix}_{level}":
                cluster.reasons.append(f"{name} {pin} on {net or 'no net'}, wanted {prefix}_{level}")

    if not cluster.reasons:
        centers = [center(design, masters, name) for name in cluster.cells.values()]
        sums = [x + y for x, y in centers]
        differences = [x - y for x, y in centers]
        cluster.corners = (min(sums), max(sums), min(differences), max(differences))


def judge_clock(cluster, name, traced):
    port, gate, problem = traced
    if problem:
        cluster.reasons.append(f"{name} CLK {problem}")
    elif port != cluster.domain:
        cluster.reasons.append(f"{name} CLK reaches {port}, wanted {cluster.domain}")

    # A spare flip-flop behind a clock gate cannot hold new state on the free clock.
    elif gate:
        cluster.reasons.append(f"{name} CLK gated by {gate}")


def analyse(design, masters, tables):
    for domain, table in tables.items():
        for cell, (master_name, _) in table.items():
            if master_name not in masters:
                raise Unreadable(f"no LEF for {master_name} of {domain} table row {cell}")
    clusters, spares = find_clusters(design, tables)
    for name in spares:
        if design.components[name][0] not in masters:
            raise Unreadable(f"no LEF for {design.components[name][0]} of {name}")
    tracer = ClockTracer(design, masters)
    for cluster in clusters:
        judge_cluster(cluster, design, masters, tables[cluster.domain], tracer)

    # Registers by clock domain
    spare_set = set(spares)
    registers = {domain: [] for domain in DOMAINS}
    strays = {}
    for name, (master_name, *_) in design.components.items():
        if not master_name.startswith(REGISTER_PREFIXES) or name in spare_set:
            continue
        port, _, problem = tracer.domain(name)
        if problem:
            strays[name] = problem
        else:
            registers[port].append(name)
    return clusters, spares, registers, strays


def nearest(design, masters, clusters, registers):
    """Each register's reach and the complete cluster that gives it."""
    complete = [cluster for cluster in clusters if cluster.corners is not None]
    reaches = {}
    for name in registers:
        if design.components[name][1] is None:
            raise Unreadable(f"register {name} unplaced")
        if design.components[name][0] not in masters:
            raise Unreadable(f"no LEF for {design.components[name][0]} of {name}")
        x, y = center(design, masters, name)
        reaches[name] = min((cluster.distance(x, y), cluster.index) for cluster in complete)
    return reaches


# REPORT

def check(arguments):
    level = arguments.level
    tables = read_tables(arguments.table)
    masters = read_lef(arguments.lef)
    design = read_def(arguments.def_path)
    if design.name != level:
        raise Unreadable(f"the DEF is of design {design.name}, not {level}")
    unknown = Counter(master for master, *_ in design.components.values() if master not in masters)
    if unknown:
        raise Unreadable("no LEF for " + ", ".join(f"{master} ({count})" for master, count in unknown.most_common(4)))
    unplaced = [name for name, (_, x, *_) in design.components.items() if x is None]
    if unplaced:
        raise Unreadable(f"{len(unplaced)} components unplaced, such as {unplaced[0]}")

    clusters, spares, registers, strays = analyse(design, masters, tables)
    if not clusters:
        raise Unreadable("no spare cluster in the DEF")
    if not any(registers.values()) and not strays:
        raise Unreadable("no register in the DEF")
    reasons = []

    # Spares by master
    by_master = Counter(design.components[name][0] for name in spares)
    spare_area = 0.0
    print(f"{'master':<24} {'count':>6} {'area um2':>10}")
    for master_name, count in sorted(by_master.items()):
        master = masters[master_name]
        area = count * master.width * master.height
        spare_area += area
        print(f"{master_name:<24} {count:>6} {area:>10.2f}")

    # Standard-cell area
    cell_area = 0.0
    for master_name, *_ in design.components.values():
        master = masters[master_name]
        if master.kind.split()[:1] == ["CORE"] and not master_name.startswith(PHYSICAL_ONLY):
            cell_area += master.width * master.height
    if cell_area <= 0:
        raise Unreadable("no standard-cell area")

    # Clusters
    complete = [cluster for cluster in clusters if cluster.corners is not None]
    print(f"{level}: {len(clusters)} clusters, {len(complete)} complete, {len(spares)} cells, {spare_area:,.1f} um2")
    for domain in DOMAINS:
        kind = [cluster for cluster in clusters if cluster.domain == domain]
        cells = [name for cluster in kind for name in cluster.cells.values()]
        area = sum(cell_size(design, masters, name) for name in cells)
        print(f"{level}: {domain} clusters {sum(1 for cluster in kind if cluster.corners is not None)} complete "
              f"of {len(kind)}, {len(cells)} cells, {area:,.1f} um2, {100 * area / cell_area:.2f}%")
    for cluster in clusters:
        for note in cluster.notes:
            print(f"{level}: note {cluster.name}: {note}")
        if cluster.reasons:
            print(f"{level}: incomplete {cluster.name}: {'; '.join(cluster.reasons)}")
    incomplete = len(clusters) - len(complete)
    if incomplete:
        reasons.append(f"{incomplete} incomplete {'cluster' if incomplete == 1 else 'clusters'}")

    # Spare area
    share = 100 * spare_area / cell_area
    print(f"{level}: spare area {share:.2f}% of {cell_area:,.1f} um2 of standard cells "
          f"({arguments.min_area_pct:g} to {arguments.max_area_pct:g})")
    if share < arguments.min_area_pct:
        reasons.append(f"spare area {share:.2f}% under {arguments.min_area_pct:g}%")
    if share > arguments.max_area_pct:
        reasons.append(f"spare area {share:.2f}% over {arguments.max_area_pct:g}%")

    # Registers of no domain
    for name in sorted(strays)[:LISTED_STRAYS]:
        print(f"{level}: register {name} of no clock domain, CLK {strays[name]}")
    if len(strays) > LISTED_STRAYS:
        print(f"{level}: {len(strays) - LISTED_STRAYS} more registers of no clock domain")
    if strays:
        first = min(strays)
        reasons.append(f"{len(strays)} {'register' if len(strays) == 1 else 'registers'} of no clock domain, "
                       f"such as {first} (CLK {strays[first]})")

    # Reach in each domain
    for domain in DOMAINS:
        print(f"{level}: {domain} {len(registers[domain])} registers")
        if not registers[domain]:
            continue
        kind = [cluster for cluster in complete if cluster.domain == domain]
        if not kind:
            print(f"{level}: {domain} reach unknown, no complete {domain} cluster")
            reasons.append(f"{domain} reach unknown, no complete {domain} cluster "
                           f"for {len(registers[domain])} registers")
            continue
        reaches = nearest(design, masters, kind, registers[domain])
        worst = max(reaches, key=lambda name: (reaches[name][0], name))
        reach = reaches[worst][0]
        print(f"{level}: {domain} reach {reach:.1f} um at {worst} (at most {arguments.max_reach_um:g})")
        if reach > arguments.max_reach_um:
            far = sum(1 for distance, _ in reaches.values() if distance > arguments.max_reach_um)
            reasons.append(f"{domain} reach {reach:.1f} um at {worst} over {arguments.max_reach_um:g} um, "
                           f"{far} registers beyond")
    return reasons, design, masters, tables, clusters


# SITE TABLE

def cluster_sites(design, masters, clusters):
    sites = []
    for cluster in clusters:
        names = sorted(cluster.cells.values())
        if not names:
            raise Unreadable(f"{cluster.name} has no cell of the {cluster.domain} table")
        for name in names:
            master_name, x, *_ = design.components[name]
            if x is None:
                raise Unreadable(f"{name} unplaced")
            if master_name not in masters:
                raise Unreadable(f"no LEF for {master_name} of {name}")
        centers = [center(design, masters, name) for name in names]
        x = sum(cell_x for cell_x, _ in centers) / len(centers)
        y = sum(cell_y for _, cell_y in centers) / len(centers)
        spread = max(abs(cell_x - x) + abs(cell_y - y) for cell_x, cell_y in centers)
        sites.append((cluster, x, y, spread))
    return sites


def die_origin(design, master):
    if design.die_words is None:
        raise Unreadable(f"no DIEAREA in the DEF of {design.name}")
    words = [word for word in design.die_words if word not in ("(", ")", ";")]
    if len(words) != 4:
        raise Unreadable(f"DIEAREA of {design.name} is no rectangle: {' '.join(design.die_words)}")
    left, bottom, right, top = (float(word) / design.units for word in words)
    tolerance = 0.5 / design.units
    if abs(right - left - master.width) > tolerance or abs(top - bottom - master.height) > tolerance:
        raise Unreadable(f"DIEAREA of {design.name} is {right - left:g} by {top - bottom:g} um, "
                         f"its LEF {master.width:g} by {master.height:g} um")
    return left, bottom


def partition_places(tile, partition, masters):
    if partition.name not in masters:
        raise Unreadable(f"no LEF for {partition.name}")
    places = []
    for name, (master_name, x, y, orientation) in sorted(tile.components.items()):
        if master_name != partition.name:
            continue
        if orientation not in ORIENTATIONS:
            raise Unreadable(f"{name} is placed {orientation}, which the table does not handle")
        places.append((name, x, y, orientation))
    if not places:
        raise Unreadable(f"no instance of {partition.name} in the DEF of {tile.name}")
    return places


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def cluster_rows(design, masters, clusters):
    return [[f"``{cluster.name}``", f"``{cluster.domain}``", f"{x:.3f}", f"{y:.3f}", f"{spread:.2f}"]
            for cluster, x, y, spread in cluster_sites(design, masters, clusters)]


def holdings(tables, clusters):
    parts = []
    for domain in DOMAINS:
        count = sum(1 for cluster in clusters if cluster.domain == domain)
        size = len(tables[domain]) + len(TIES)
        parts.append(f"{count} {'cluster' if count == 1 else 'clusters'} of {size} cells on ``{domain}``")
    return " and ".join(parts)


def write_sites(arguments, design, masters, tables, clusters):
    level = arguments.level
    title = f"Spare clusters of {level}"
    lines = [title, "=" * len(title), "",
             f"This table was generated by ``scripts/check_spares.py`` from the layout of run "
             f"{arguments.run} at commit {arguments.commit}.", "",
             f"The level holds {holdings(tables, clusters)}. Cluster N of the ``clk`` domain holds the instances "
             f"``spare_N_CELL``, and cluster N of the ``ring_clk`` domain the instances ``spare_ring_N_CELL``. "
             f"Coordinates are in um in the level's own frame, as in its DEF. "
             f"A cluster's center is the mean of the centers of its cells, ties included, and its spread is the "
             f"largest Manhattan distance from that center to the center of one of its cells.", ""]
    lines += list_table(f"Clusters of {level}", ["Cluster", "Clock", "x (um)", "y (um)", "Spread (um)"],
                        cluster_rows(design, masters, clusters))

    # Partition clusters in each instance
    if arguments.partition_sites:
        partition = read_def(arguments.partition_sites)
        partition_clusters, _ = find_clusters(partition, tables)
        if not partition_clusters:
            raise Unreadable(f"no spare cluster in {arguments.partition_sites}")
        places = partition_places(design, partition, masters)
        master = masters[partition.name]
        left, bottom = die_origin(partition, master)
        subtitle = f"Clusters of {partition.name} in {level}"
        lines += [subtitle, "-" * len(subtitle), "",
                  f"The layout of {partition.name} holds {holdings(tables, partition_clusters)}. Each cluster has "
                  f"its center in {level} coordinates for each instance, and the instances stand as follows.", ""]
        for name, x, y, orientation in places:
            lines.append(f"- ``{name}`` is placed at ({x:.3f}, {y:.3f}) um in orientation {orientation}, "
                         f"{ORIENTATION_TEXT[ORIENTATIONS[orientation]]}.")
        lines.append("")
        rows = []
        for cluster, x, y, _ in cluster_sites(partition, masters, partition_clusters):
            row = [f"``{cluster.name}``", f"``{cluster.domain}``"]
            for _, place_x, place_y, orientation in places:
                sign_x, sign_y = ORIENTATIONS[orientation]
                inner_x, inner_y = x - left, y - bottom
                if sign_x < 0:
                    inner_x = master.width - inner_x
                if sign_y < 0:
                    inner_y = master.height - inner_y
                row.append(f"{place_x + inner_x:.3f}, {place_y + inner_y:.3f}")
            rows.append(row)
        header = ["Cluster", "Clock"] + [f"``{name}`` x, y (um)" for name, *_ in places]
        lines += list_table(f"Clusters of {partition.name} in {level}", header, rows)

    Path(arguments.sites_rst).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["qap_part", "qap_tile"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--min-area-pct", type=float, default=1.0)
    parser.add_argument("--max-area-pct", type=float, default=3.0)
    parser.add_argument("--max-reach-um", type=float, default=20.0)
    parser.add_argument("--sites-rst")
    parser.add_argument("--partition-sites")
    parser.add_argument("--run")
    parser.add_argument("--commit")
    arguments = parser.parse_args()
    if arguments.sites_rst and not ((arguments.run or "").strip() and (arguments.commit or "").strip()):
        parser.error("--sites-rst needs --run and --commit")
    if arguments.partition_sites and (arguments.level != "qap_tile" or not arguments.sites_rst):
        parser.error("--partition-sites needs --level qap_tile and --sites-rst")

    # A table left from an earlier run must not pass for this one.
    if arguments.sites_rst:
        Path(arguments.sites_rst).unlink(missing_ok=True)

    try:
        reasons, design, masters, tables, clusters = check(arguments)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        reasons = [f"cannot check, {error}"]
    if reasons:
        print(f"FAIL {arguments.level} spares: {'; '.join(reasons)}")
        sys.exit(1)
    print(f"PASS {arguments.level} spares")

    if arguments.sites_rst:
        try:
            write_sites(arguments, design, masters, tables, clusters)
        except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
            print(f"FAIL {arguments.level} spare table: {error}")
            sys.exit(1)
        print(f"{arguments.level}: spare table in {arguments.sites_rst}")


if __name__ == "__main__":
    main()
