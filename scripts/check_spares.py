#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)")
TIE_NET = re.compile(r"spare_\d+_(low|high)")
TIES = {"tie_low": "low", "tie_high": "high"}
TIE_CLASSES = {"low": "CORE TIELOW", "high": "CORE TIEHIGH"}
UNTIED_PINS = {"CLK", "SE", "SI"}
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
REGISTER_PREFIXES = ("SDF", "DFF")
EXPECTED_UNITS = {1000, 2000, 4000}
SWAPPED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N": (1, 1), "R0": (1, 1), "FN": (-1, 1), "MY": (-1, 1),
                "S": (-1, -1), "R180": (-1, -1), "FS": (1, -1), "MX": (1, -1)}
ORIENTATION_TEXT = {(1, 1): "as drawn", (-1, 1): "mirrored about its vertical axis",
                    (-1, -1): "turned by 180 degrees", (1, -1): "mirrored about its horizontal axis"}


class Unreadable(Exception):
    pass


# SPARE TABLE

def read_table(path):
    with open(path) as tcl:
        text = tcl.read()
    match = re.search(r"^\s*set\s+::qap_spare_cells\s+\{([^{}]*)\}", text, re.M)
    if not match:
        raise Unreadable(f"no ::qap_spare_cells table in {path}")
    rows = {}
    for line in match.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or words[2] not in ("low", "high") or not re.fullmatch(r"[a-z]\w*", words[0]):
            raise Unreadable(f"unparsed row of ::qap_spare_cells: {line.strip()}")
        if words[0] in rows or words[0] in TIES:
            raise Unreadable(f"cell {words[0]} twice in ::qap_spare_cells")
        rows[words[0]] = (words[1], words[2])
    if not rows:
        raise Unreadable(f"empty ::qap_spare_cells table in {path}")
    return rows


# ECO PIN LIST

def read_used(path):
    pins = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3:
                raise Unreadable(f"unparsed line {number} of {path}: {line}")
            pins.append((number, clean(words[0]), words[1], clean(words[2])))
    if not pins:
        raise Unreadable(f"no pin in {path}")
    return pins


def resolve_used(design, table, pins):
    """Spare cells that the pin list uses, the netlist pins that it moves, and its errors."""
    indices = {match.group(1) for match in map(SPARE_NAME.fullmatch, design.components) if match}
    used = set()
    rewired = []
    errors = []
    for number, cell, pin, net in pins:
        match = SPARE_NAME.fullmatch(cell)
        if match:
            if match.group(1) not in indices:
                errors.append(f"used cell {cell} (line {number}) in no cluster of the layout")
                continue
            if cell not in design.components or not (match.group(2) in table or match.group(2) in TIES):
                errors.append(f"used cell {cell} (line {number}) is not a spare of spare_{match.group(1)}")
                continue
            used.add(cell)
        elif cell not in design.components:
            errors.append(f"used cell {cell} (line {number}) is not a spare and not in the layout")
            continue
        elif (cell, pin) not in rewired:
            rewired.append((cell, pin))

        # The layout must carry the listed connection, or the list would excuse a cell that was never joined.
        found = design.connections.get((cell, pin))
        if found != net:
            errors.append(f"{cell} {pin} on {found or 'no net'} in the layout, {net} in the pin list (line {number})")
    return used, rewired, errors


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
        self.connections = {}         # (spare instance, pin): net
        self.counts = {}
        self.read = Counter()


def clean(name):
    return name.replace("\\", "")


def read_def(path, keep=lambda instance: instance.startswith("spare_")):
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
                elif tokens[0] in ("COMPONENTS", "NETS") and len(tokens) == 3 and tokens[2] == ";":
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
                    finish(design, section, words, keep)
                    words = []
                elif token == "+" and section == "NETS":
                    finish(design, section, words, keep)
                    skipping = True
                else:
                    words.append(token)
    if section is not None or words or skipping:
        raise Unreadable(f"the DEF ends inside {section or 'a statement'}")
    for section in ("COMPONENTS", "NETS"):
        if section not in design.counts:
            raise Unreadable(f"no {section} section")
        if design.read[section] != design.counts[section]:
            raise Unreadable(f"{section} declares {design.counts[section]} statements, "
                             f"{design.read[section]} read")
    return design


def finish(design, section, words, keep):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"unparsed {section} statement: {' '.join(words[:8])}")
    design.read[section] += 1
    if section == "COMPONENTS":
        read_component(design, words)
    else:
        read_net(design, words, keep)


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


def read_net(design, words, keep):
    name = clean(words[1])
    index = 2
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise Unreadable(f"unparsed connection of net {name}: {' '.join(words[index:index + 4])}")
        instance = clean(words[index + 1])
        if keep(instance):
            design.connections[(instance, words[index + 2])] = name
        index += 4


# GEOMETRY

def center(design, masters, name):
    master_name, x, y, orientation = design.components[name]
    master = masters[master_name]
    width, height = master.width, master.height
    if orientation in SWAPPED:
        width, height = height, width
    return (x + width / 2, y + height / 2)


def family(master_name):
    match = re.match(r"(.+?)x\d", master_name)
    return match.group(1) if match else master_name


# CLUSTERS

class Cluster:
    def __init__(self, index):
        self.index = index
        self.cells = {}               # table name or tie: instance
        self.reasons = []
        self.notes = []
        self.used = []                # table names of the cells that an ECO joined
        self.corners = None           # extremes of x + y and x - y over the cell centers

    def distance(self, x, y):
        low_sum, high_sum, low_difference, high_difference = self.corners
        return max(high_sum - (x + y), (x + y) - low_sum, high_difference - (x - y), (x - y) - low_difference)


def find_clusters(design, table):
    clusters = {}
    spares = []
    for name in design.components:
        match = SPARE_NAME.fullmatch(name)
        if not match:
            continue
        index = int(match.group(1))
        cluster = clusters.setdefault(index, Cluster(index))
        cell = match.group(2)
        if cell in table or cell in TIES:
            cluster.cells[cell] = name
            spares.append(name)
        else:
            cluster.reasons.append(f"{name} is no cell of the table")
    return [clusters[index] for index in sorted(clusters)], spares


def judge_cluster(cluster, design, masters, table, used=()):
    prefix = f"spare_{cluster.index}"
    for cell in list(table) + list(TIES):
        if cell not in cluster.cells:
            cluster.reasons.append(f"no {prefix}_{cell}")
    for cell, name in sorted(cluster.cells.items()):
        master_name, x, *_ = design.components[name]
        master = masters[master_name]
        if x is None:
            cluster.reasons.append(f"{name} unplaced")
        if name in used:
            cluster.used.append(cell)

        # Tie cells
        if cell in TIES:
            level = TIES[cell]
            output = master.outputs[0] if len(master.outputs) == 1 else None
            if master.kind != TIE_CLASSES[level] or output is None:
                cluster.reasons.append(f"{name} is {master_name}, not a tie-{level} cell")
            elif name in used:
                pass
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
        if name in used:
            continue
        for pin in master.inputs:
            net = design.connections.get((name, pin))
            if register and pin in UNTIED_PINS:
                if net and TIE_NET.fullmatch(net):
                    cluster.reasons.append(f"{name} {pin} tied to {net}")
            elif net != f"{prefix}_{level}":
                cluster.reasons.append(f"{name} {pin} on {net or 'no net'}, wanted {prefix}_{level}")

    if not cluster.reasons and not cluster.used:
        centers = [center(design, masters, name) for name in cluster.cells.values()]
        sums = [x + y for x, y in centers]
        differences = [x - y for x, y in centers]
        cluster.corners = (min(sums), max(sums), min(differences), max(differences))


def analyse(design, masters, table, used=()):
    for cell, (master_name, _) in table.items():
        if master_name not in masters:
            raise Unreadable(f"no LEF for {master_name} of table row {cell}")
    clusters, spares = find_clusters(design, table)
    for name in spares:
        if design.components[name][0] not in masters:
            raise Unreadable(f"no LEF for {design.components[name][0]} of {name}")
    for cluster in clusters:
        judge_cluster(cluster, design, masters, table, used)

    # A used spare flip-flop is a register of the design, so it needs a cluster in reach too.
    spare_set = set(spares) - set(used)
    registers = [name for name, (master, *_) in design.components.items()
                 if master.startswith(REGISTER_PREFIXES) and name not in spare_set]
    return clusters, spares, registers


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
    table = read_table(arguments.table)
    masters = read_lef(arguments.lef)
    pins = read_used(arguments.used) if arguments.used else None
    if pins:
        listed = {cell for _, cell, *_ in pins}
        design = read_def(arguments.def_path, lambda instance: instance.startswith("spare_") or instance in listed)
    else:
        design = read_def(arguments.def_path)
    if design.name != level:
        raise Unreadable(f"the DEF is of design {design.name}, not {level}")
    unknown = Counter(master for master, *_ in design.components.values() if master not in masters)
    if unknown:
        raise Unreadable("no LEF for " + ", ".join(f"{master} ({count})" for master, count in unknown.most_common(4)))
    unplaced = [name for name, (_, x, *_) in design.components.items() if x is None]
    if unplaced:
        raise Unreadable(f"{len(unplaced)} components unplaced, such as {unplaced[0]}")

    used, rewired, errors = resolve_used(design, table, pins) if pins else (set(), [], [])
    clusters, spares, registers = analyse(design, masters, table, used)
    if not clusters:
        raise Unreadable("no spare cluster in the DEF")
    if not registers:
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

    # Clusters
    complete = [cluster for cluster in clusters if cluster.corners is not None]
    if pins is None:
        print(f"{level}: {len(clusters)} clusters, {len(complete)} complete, {len(spares)} cells, {spare_area:,.1f} um2")
    else:
        used_clusters = [cluster for cluster in clusters if cluster.used]
        print(f"{level}: {len(clusters)} clusters, {len(complete)} complete, {len(used_clusters)} used, "
              f"{len(spares)} cells, {spare_area:,.1f} um2")
    for cluster in clusters:
        for note in cluster.notes:
            print(f"{level}: note spare_{cluster.index}: {note}")
        if cluster.reasons:
            print(f"{level}: incomplete spare_{cluster.index}: {'; '.join(cluster.reasons)}")
    failed = [cluster for cluster in clusters if cluster.reasons]
    if pins is None and len(complete) < len(clusters):
        reasons.append(f"{len(clusters) - len(complete)} incomplete clusters")
    elif pins is not None and failed:
        reasons.append(f"{len(failed)} incomplete {'cluster' if len(failed) == 1 else 'clusters'} besides those used")

    # Cells used by the ECO
    if pins is not None:
        cell_count = sum(len(cluster.used) for cluster in used_clusters)
        groups = "; ".join(f"spare_{cluster.index} {' '.join(sorted(cluster.used))}" for cluster in used_clusters)
        print(f"{level}: used {cell_count} cells of {len(used_clusters)} "
              f"{'cluster' if len(used_clusters) == 1 else 'clusters'}: {groups or 'none'}")
        if rewired:
            print(f"{level}: netlist pins joined by the pin list: {', '.join(f'{cell} {pin}' for cell, pin in rewired)}")
        for error in errors:
            print(f"{level}: pin list: {error}")
        if errors:
            reasons.append(f"{len(errors)} {'error' if len(errors) == 1 else 'errors'} in the pin list {arguments.used}")

    # Spare area
    cell_area = 0.0
    for master_name, *_ in design.components.values():
        master = masters[master_name]
        if master.kind.split()[:1] == ["CORE"] and not master_name.startswith(PHYSICAL_ONLY):
            cell_area += master.width * master.height
    if cell_area <= 0:
        raise Unreadable("no standard-cell area")
    share = 100 * spare_area / cell_area
    print(f"{level}: spare area {share:.2f}% of {cell_area:,.1f} um2 of standard cells "
          f"({arguments.min_area_pct:g} to {arguments.max_area_pct:g})")
    if share < arguments.min_area_pct:
        reasons.append(f"spare area {share:.2f}% under {arguments.min_area_pct:g}%")
    if share > arguments.max_area_pct:
        reasons.append(f"spare area {share:.2f}% over {arguments.max_area_pct:g}%")

    # Reach
    if not complete:
        reasons.append("reach unknown, no complete cluster")
    else:
        reaches = nearest(design, masters, clusters, registers)
        print(f"{level}: {len(registers)} registers")
        worst = max(reaches, key=lambda name: (reaches[name][0], name))
        reach = reaches[worst][0]
        # After an ECO, the reach that is left is reported, since the bar
        # holds for the base that placed the spares.
        bar = "reported after the ECO" if pins is not None else f"at most {arguments.max_reach_um:g}"
        print(f"{level}: reach {reach:.1f} um at {worst} ({bar})")
        if reach > arguments.max_reach_um:
            far = sum(1 for distance, _ in reaches.values() if distance > arguments.max_reach_um)
            if pins is not None:
                beyond = sorted((name for name in reaches if reaches[name][0] > arguments.max_reach_um),
                                key=lambda name: (-reaches[name][0], name))
                for name in beyond:
                    print(f"{level}: beyond {arguments.max_reach_um:g} um: {name} {reaches[name][0]:.2f} um "
                          f"from spare_{reaches[name][1]}")
            if pins is None:
                reasons.append(f"reach {reach:.1f} um at {worst} over {arguments.max_reach_um:g} um, "
                               f"{far} registers beyond")
            else:
                print(f"{level}: {far} registers beyond {arguments.max_reach_um:g} um of a complete cluster")
    return reasons, design, masters, table, clusters


# SITE TABLE

def cluster_sites(design, masters, clusters):
    sites = []
    for cluster in clusters:
        names = sorted(cluster.cells.values())
        if not names:
            raise Unreadable(f"spare_{cluster.index} has no cell of the table")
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
        sites.append((cluster.index, x, y, spread))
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


def write_sites(arguments, design, masters, table, clusters):
    level = arguments.level
    cell_count = len(table) + len(TIES)
    title = f"Spare clusters of {level}"
    lines = [title, "=" * len(title), "",
             f"This table was generated by ``scripts/check_spares.py`` from the layout of run "
             f"{arguments.run} at commit {arguments.commit}.", "",
             f"The level holds {len(clusters)} clusters of {cell_count} cells each, and cluster N holds the "
             f"instances ``spare_N_CELL``. Coordinates are in um in the level's own frame, as in its DEF. "
             f"A cluster's center is the mean of the centers of its cells, ties included, and its spread is the "
             f"largest Manhattan distance from that center to the center of one of its cells.", ""]
    if not arguments.used:
        rows = [[str(index), f"{x:.3f}", f"{y:.3f}", f"{spread:.2f}"]
                for index, x, y, spread in cluster_sites(design, masters, clusters)]
        lines += list_table(f"Clusters of {level}", ["Cluster", "x (um)", "y (um)", "Spread (um)"], rows)
    else:
        used = {cluster.index: sorted(cluster.used) for cluster in clusters if cluster.used}
        complete = sum(1 for cluster in clusters if cluster.corners is not None)
        names = [str(index) for index in sorted(used)] or ["none"]
        names = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
        lines += [f"The layout carries a metal-only ECO whose pin list joins spare cells of "
                  f"{'cluster' if len(used) == 1 else 'clusters'} {names}. A cluster with a used cell is marked "
                  f"used and no longer counts as complete, so {complete} of the {len(clusters)} clusters are "
                  f"complete. The unused cells of a used cluster stay tied and can still serve a later ECO.", ""]
        rows = []
        for index, x, y, spread in cluster_sites(design, masters, clusters):
            state = f"used by the ECO ({', '.join(used[index])})" if index in used else "complete"
            rows.append([str(index), f"{x:.3f}", f"{y:.3f}", f"{spread:.2f}", state])
        lines += list_table(f"Clusters of {level}", ["Cluster", "x (um)", "y (um)", "Spread (um)", "State"], rows)

    # Partition clusters in each instance
    if arguments.partition_sites:
        partition = read_def(arguments.partition_sites)
        partition_clusters, _ = find_clusters(partition, table)
        if not partition_clusters:
            raise Unreadable(f"no spare cluster in {arguments.partition_sites}")
        places = partition_places(design, partition, masters)
        master = masters[partition.name]
        left, bottom = die_origin(partition, master)
        subtitle = f"Clusters of {partition.name} in {level}"
        lines += [subtitle, "-" * len(subtitle), "",
                  f"Each of the {len(partition_clusters)} clusters of {partition.name}, read from the layout of "
                  f"{partition.name}, has its center in {level} coordinates for each instance. "
                  f"The instances stand as follows.", ""]
        for name, x, y, orientation in places:
            lines.append(f"- ``{name}`` is placed at ({x:.3f}, {y:.3f}) um in orientation {orientation}, "
                         f"{ORIENTATION_TEXT[ORIENTATIONS[orientation]]}.")
        lines.append("")
        rows = []
        for index, x, y, _ in cluster_sites(partition, masters, partition_clusters):
            row = [str(index)]
            for _, place_x, place_y, orientation in places:
                sign_x, sign_y = ORIENTATIONS[orientation]
                inner_x, inner_y = x - left, y - bottom
                if sign_x < 0:
                    inner_x = master.width - inner_x
                if sign_y < 0:
                    inner_y = master.height - inner_y
                row.append(f"{place_x + inner_x:.3f}, {place_y + inner_y:.3f}")
            rows.append(row)
        header = ["Cluster"] + [f"``{name}`` x, y (um)" for name, *_ in places]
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
    parser.add_argument("--used")
    arguments = parser.parse_args()
    if arguments.sites_rst and not ((arguments.run or "").strip() and (arguments.commit or "").strip()):
        parser.error("--sites-rst needs --run and --commit")
    if arguments.partition_sites and (arguments.level != "qap_tile" or not arguments.sites_rst):
        parser.error("--partition-sites needs --level qap_tile and --sites-rst")

    # A table left from an earlier run must not pass for this one.
    if arguments.sites_rst:
        Path(arguments.sites_rst).unlink(missing_ok=True)

    try:
        reasons, design, masters, table, clusters = check(arguments)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        reasons = [f"cannot check, {error}"]
    if reasons:
        print(f"FAIL {arguments.level} spares: {'; '.join(reasons)}")
        sys.exit(1)
    print(f"PASS {arguments.level} spares")

    if arguments.sites_rst:
        try:
            write_sites(arguments, design, masters, table, clusters)
        except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
            print(f"FAIL {arguments.level} spare table: {error}")
            sys.exit(1)
        print(f"{arguments.level}: spare table in {arguments.sites_rst}")


if __name__ == "__main__":
    main()
