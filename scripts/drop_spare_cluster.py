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
arguments = parser.parse_args()

# NEAREST CLUSTERS
# Blocks and macros need no LEF here: only registers and spares are measured.
try:
    table = check_spares.read_table(arguments.table)
    masters = check_spares.read_lef(arguments.lef or CELL_LEFS)
    design = check_spares.read_def(arguments.input)
    clusters, spares, registers = check_spares.analyse(design, masters, table)
    if not registers or not any(cluster.corners for cluster in clusters):
        raise check_spares.Unreadable("no register or no complete cluster")
    reaches = check_spares.nearest(design, masters, clusters, registers)
except (check_spares.Unreadable, OSError, ValueError, IndexError) as error:
    sys.exit(f"cannot choose a cluster in {arguments.input}: {error}")
nearest_of = Counter(index for _, index in reaches.values())
index, count = min(nearest_of.items(), key=lambda item: (-item[1], item[0]))
removed = set(next(cluster for cluster in clusters if cluster.index == index).cells.values())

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

print(f"removed spare_{index}, {len(removed)} cells, the nearest complete cluster of {count} "
      f"of {len(registers)} registers")
