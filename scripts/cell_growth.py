import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("dumps")
parser.add_argument("--synthesis", required=True)
parser.add_argument("--results", default="")
arguments = parser.parse_args()

# A missing dump, a line that does not parse, a synthesis count that does
# not match, or an added cell that no rule classes is a FAIL and exits 1.
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# CLASSES
# Rules are tried in order on an added cell's master type, master and the
# last part of its name; each gives the class. Buffers named rebuffer come
# from setup repair, except at global placement, where the timing-driven
# placer's own design repair names its buffers the same way.
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
BLOCK_TYPES = ("BLOCK", "PAD", "RING", "COVER")
PLACEMENT_REPAIR_STAGES = ("3_3_place_gp",)

RULES = [
    ("spare cells, clk clusters", lambda kind, master, name, stage: re.fullmatch(r"spare_\d+_\w+", name)),
    ("spare cells, ring_clk clusters", lambda kind, master, name, stage: re.fullmatch(r"spare_ring_\d+_\w+", name)),
    ("tie cells", lambda kind, master, name, stage: kind in ("CORE_TIEHIGH", "CORE_TIELOW")),
    ("antenna diodes", lambda kind, master, name, stage: kind == "CORE_ANTENNACELL"),
    ("clock tree buffers", lambda kind, master, name, stage: re.match(r"clk(buf|load|inv)_", name)),
    ("clock gates", lambda kind, master, name, stage: master.startswith("ICG")),
    ("clock root delay buffers", lambda kind, master, name, stage: re.fullmatch(r"\w+_root\d*", name)),
    ("SRAM clock pad buffers, project hook", lambda kind, master, name, stage: re.fullmatch(r"[\w.]+_pad\d*", name)),
    ("port buffers, project hook", lambda kind, master, name, stage: re.fullmatch(r"port_buffer\d*", name)),
    ("port buffers, placement", lambda kind, master, name, stage: re.fullmatch(r"(input|output)\d+", name)),
    ("hold buffers", lambda kind, master, name, stage: re.fullmatch(r"hold\d+", name)),
    ("design repair, timing-driven placement",
     lambda kind, master, name, stage: stage in PLACEMENT_REPAIR_STAGES and re.fullmatch(r"(rebuffer|split)\d+", name)),
    ("setup repair buffers", lambda kind, master, name, stage: re.fullmatch(r"(rebuffer|split)\d+", name)),
    ("setup repair, cloned gates", lambda kind, master, name, stage: re.fullmatch(r"clone\d+", name)),
    ("setup repair, rebuilt logic", lambda kind, master, name, stage: re.fullmatch(r"remap\d+", name)),
    ("design repair, long wires", lambda kind, master, name, stage: re.fullmatch(r"(max_length|wire)\d+", name)),
    ("design repair, slew, load and fanout",
     lambda kind, master, name, stage: re.fullmatch(r"(load_slew|max_cap|max_fanout|fanout|slew)\d+", name)),
]


def class_of(kind, master, name, stage):
    leaf = name.rsplit("/", 1)[-1]
    for label, rule in RULES:
        if rule(kind, master, leaf, stage):
            return label
    return None


def name_prefix(name):
    return re.sub(r"\d+$", "", name.rsplit("/", 1)[-1])


# STAGE DUMPS
def read_dump(path):
    cells = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: not a dump line")
                continue
            name, master, kind, area = fields[0], fields[1], fields[2], fields[3]
            try:
                cells[name] = (master, kind, float(area))
            except ValueError:
                fail(f"{path}:{number}: area {area} is not a number")
    return cells


def is_standard(kind):
    return not kind.startswith(PHYSICAL_TYPES) and not kind.startswith(BLOCK_TYPES)


order_path = os.path.join(arguments.dumps, "stages.txt")
if not os.path.exists(order_path):
    fail(f"{order_path} is missing")
    sys.exit(1)
stages = open(order_path).read().split()
if not stages or stages[0] != "1_synth" or stages[-1] != "6_final":
    fail(f"{order_path} must run from 1_synth to 6_final")
    sys.exit(1)

dumps = {}
for stage in stages:
    path = os.path.join(arguments.dumps, f"{stage}.tsv")
    if not os.path.exists(path):
        fail(f"stage dump {path} is missing")
        continue
    cells = read_dump(path)
    dumps[stage] = {name: cell for name, cell in cells.items() if is_standard(cell[1])}
    if stage == "1_synth":
        synthesis_all = len(cells)
present = [stage for stage in stages if stage in dumps]
if "1_synth" not in dumps or "6_final" not in dumps:
    sys.exit(1)


# SYNTHESIS NETLIST
# The netlist is flattened by counting each module's leaf cells through its
# submodules; the count must be that of the synthesis database.
def flat_count(path):
    modules = {}
    module = None
    with open(path) as channel:
        for line in channel:
            found = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if found:
                module = found.group(1)
                modules[module] = []
                continue
            if re.match(r"\s*endmodule", line):
                module = None
                continue
            found = re.match(r"\s*([A-Za-z_\\][^\s(]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\($", line)
            if module is not None and found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                modules[module].append(found.group(1))
    used = {master for masters in modules.values() for master in masters}
    tops = [module for module in modules if module not in used]
    memo = {}

    def count(module):
        if module not in memo:
            memo[module] = sum(count(master) if master in modules else 1 for master in modules[module])
        return memo[module]

    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top modules")
        return 0
    return count(tops[0])


if not os.path.exists(arguments.synthesis):
    fail(f"synthesis netlist {arguments.synthesis} is missing")
else:
    netlist_cells = flat_count(arguments.synthesis)
    if netlist_cells != synthesis_all:
        fail(f"synthesis netlist has {netlist_cells} cells, the synthesis database {synthesis_all}")
    if arguments.results:
        flow_netlist = os.path.join(arguments.results, "1_2_yosys.v")
        if not os.path.exists(flow_netlist) or open(flow_netlist, "rb").read() != open(arguments.synthesis, "rb").read():
            fail(f"synthesis netlist differs from the flow's {flow_netlist}")


# ADDED, REMOVED AND RESIZED
# A cell is added at the first stage of its last unbroken run up to the
# final database, and removed at the stage where it is last missing.
synthesis = dumps["1_synth"]
final = dumps["6_final"]
added_at = {}
made = collections.Counter()
gone = collections.Counter()
previous = synthesis
for stage in present[1:]:
    current = dumps[stage]
    for name in current:
        if name not in previous:
            added_at[name] = stage
            if name not in synthesis:
                made[(class_of(current[name][1], current[name][0], name, stage), stage)] += 1
    for name in previous:
        if name not in current and name not in synthesis:
            gone[(class_of(previous[name][1], previous[name][0], name, added_at.get(name, stage)),
                  added_at.get(name, stage))] += 1
    previous = current

rows = collections.defaultdict(lambda: [0, 0.0])
unclassed = collections.Counter()
for name, (master, kind, area) in final.items():
    if name in synthesis:
        continue
    stage = added_at.get(name, "1_synth")
    label = class_of(kind, master, name, stage)
    if label is None:
        unclassed[(name_prefix(name), stage)] += 1
        continue
    rows[(label, stage)][0] += 1
    rows[(label, stage)][1] += area
for (prefix, stage), count in sorted(unclassed.items()):
    fail(f"{count} cells named {prefix}* added at {stage} fit no class")

removed = collections.defaultdict(lambda: [0, 0.0])
for name, (master, kind, area) in synthesis.items():
    if name not in final:
        stage = next((stage for stage in present if name not in dumps[stage]), "6_final")
        removed[stage][0] += 1
        removed[stage][1] += area


def resize_kind(old, new):
    if old.startswith("DFF") and new.startswith("SDF"):
        return "scan swap"
    if re.sub(r"_(L|R|SL)$", "", old) == re.sub(r"_(L|R|SL)$", "", new):
        return "Vt swap"
    return "size change"


KINDS = ("scan swap", "Vt swap", "size change")
resized = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
for before, after in zip(present, present[1:]):
    for name, (master, kind, area) in dumps[after].items():
        if name in dumps[before] and dumps[before][name][0] != master:
            row = resized[after][resize_kind(dumps[before][name][0], master)]
            row[0] += 1
            row[1] += area - dumps[before][name][2]
for name, (master, kind, area) in final.items():
    if name in synthesis and synthesis[name][0] != master:
        row = resized["synthesis to final"][resize_kind(synthesis[name][0], master)]
        row[0] += 1
        row[1] += area - synthesis[name][2]
resize_area = sum(area for count, area in resized["synthesis to final"].values())

# TABLE
synthesis_area = sum(cell[2] for cell in synthesis.values())
final_area = sum(cell[2] for cell in final.values())
growth = len(final) - len(synthesis)
growth_area = final_area - synthesis_area
print(f"standard cells: synthesis {len(synthesis)} ({synthesis_area:.1f} um2), final {len(final)} "
      f"({final_area:.1f} um2), growth {growth:+d} ({100.0 * growth / max(len(synthesis), 1):+.1f}%), "
      f"{growth_area:+.1f} um2")
print()
print(f"{'class':<40} {'step':<18} {'cells':>7} {'area um2':>10} {'share':>7} {'made':>7} {'removed later':>14}")
for label, stage in set(made) - set(rows):
    if label is not None:
        rows[(label, stage)]
for (label, stage), (count, area) in sorted(rows.items(), key=lambda item: (-item[1][0], -made[item[0]], item[0])):
    print(f"{label:<40} {stage:<18} {count:>7} {area:>10.1f} {100.0 * count / max(growth, 1):>6.1f}% "
          f"{made[(label, stage)]:>7} {gone[(label, stage)]:>14}")
for stage, (count, area) in sorted(removed.items(), key=lambda item: present.index(item[0])):
    print(f"{'synthesis cells removed':<40} {stage:<18} {-count:>7} {-area:>10.1f} {-100.0 * count / max(growth, 1):>6.1f}%")
for kind in KINDS:
    count, area = resized["synthesis to final"][kind]
    label = f"{count} scan flip-flops swapped" if kind == "scan swap" else f"{count} synthesis cells, {kind}"
    print(f"{label:<40} {'':<18} {0:>7} {area:>10.1f}")
added_count = sum(count for count, area in rows.values()) - sum(count for count, area in removed.values())
added_area = sum(area for count, area in rows.values()) - sum(area for count, area in removed.values()) + resize_area
print(f"{'total':<40} {'':<18} {added_count:>7} {added_area:>10.1f}")
if added_count != growth and not unclassed:
    fail(f"the rows add up to {added_count} cells, the growth is {growth}")

print()
# Each stage's row counts every cell whose master changed since the stage
# before, added cells too; the last row compares synthesis with the final
# database, cell by cell, and its area is the resize row of the table above.
print(f"{'resized':<20}" + "".join(f" {kind + ' cells':>17} {'um2':>8}" for kind in KINDS))
for stage in present[1:] + ["synthesis to final"]:
    if stage in resized:
        print(f"{stage:<20}" + "".join(f" {resized[stage][kind][0]:>17} {resized[stage][kind][1]:>8.1f}" for kind in KINDS))

if failures:
    print(f"FAIL {len(failures)} problems")
    sys.exit(1)
