#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

import check_spares

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_LEFS = [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                          f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--table", default=os.path.join(REPOSITORY, "flow", "common", "spares.tcl"))
parser.add_argument("--lef", action="append")
parser.add_argument("--domain", choices=check_spares.DOMAINS, default="clk")
parser.add_argument("--beyond", type=float, metavar="UM")
arguments = parser.parse_args()

# NEAREST CLUSTERS
# Macros need their LEFs where they sit on a clock net, which the trace of a
# register's clock domain reads.
domain = arguments.domain
try:
    tables = check_spares.read_tables(arguments.table)
    masters = check_spares.read_lef(arguments.lef or CELL_LEFS)
    design = check_spares.read_def(arguments.input)
    clusters, spares, registers, _ = check_spares.analyse(design, masters, tables)
    remaining = [cluster for cluster in clusters if cluster.domain == domain and cluster.corners is not None]
    registers = registers[domain]
    if not registers or not remaining:
        raise check_spares.Unreadable(f"no {domain} register or no complete {domain} cluster")
except (check_spares.Unreadable, OSError, ValueError, IndexError) as error:
    sys.exit(f"cannot choose a cluster in {arguments.input}: {error}")

# With --beyond, clusters are dropped one at a time until a register lies
# farther than that from every complete cluster left. One cluster is always
# kept, so that the check fails on its reach and not for want of a cluster.
removed = set()
while True:
    reaches = check_spares.nearest(design, masters, remaining, registers)
    worst = max(reaches, key=lambda name: (reaches[name][0], name))
    if removed and (arguments.beyond is None or reaches[worst][0] > arguments.beyond):
        break
    if len(remaining) == 1:
        sys.exit(f"cannot put a {domain} register beyond {arguments.beyond:g} um of every complete cluster "
                 f"in {arguments.input} while one cluster is kept")
    nearest_of = Counter(index for _, index in reaches.values())
    index, count = min(nearest_of.items(), key=lambda item: (-item[1], item[0]))
    dropped = next(cluster for cluster in remaining if cluster.index == index)
    remaining.remove(dropped)
    removed |= set(dropped.cells.values())
    print(f"removed {dropped.name}, {len(dropped.cells)} cells, the nearest complete {domain} cluster of {count} "
          f"of {len(registers)} {domain} registers")
if arguments.beyond is not None:
    print(f"{domain} reach now {reaches[worst][0]:.1f} um at {worst}")

# COPY WITHOUT THE CLUSTER
connection = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
section = None
skipping = False
with open(arguments.input) as source, open(arguments.output, "w") as target:
    for line in source:
        words = line.split()
        if section is None:
            if len(words) == 3 and words[0] in ("COMPONENTS", "NETS") and words[2] == ";":
                section = words[0]
                if section == "COMPONENTS":
                    line = f"COMPONENTS {int(words[1]) - len(removed)} ;\n"
            target.write(line)
            continue
        if words[:2] == ["END", section] and not skipping:
            section = None
            target.write(line)
            continue
        if section == "COMPONENTS":
            if words[:1] == ["-"] and words[1] in removed:
                skipping = True
            if skipping:
                skipping = ";" not in words
                continue
        elif "spare_" in line:
            kept = connection.sub(lambda match: "" if match.group(1) in removed else match.group(0), line)
            if kept.strip() == "":
                continue
            line = re.sub(r"(?<=\S) {2,}", " ", kept.rstrip()) + "\n"
        target.write(line)

