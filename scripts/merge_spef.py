import argparse
import re
import sys
from pathlib import Path

NAME_REFERENCE = re.compile(r"\*(\d+)")
# Internal node numbers of each instance's half of a joined net start here,
# above any that the extractor gives.
INSTANCE_OFFSET = 10_000_000


def escape_divider(name):
    """The extractor writes a flattened name's slashes bare, where the
    netlist has them escaped, so a bare one would be read as hierarchy."""
    return name.replace("\\/", "/").replace("/", "\\/")


def read_spef(path):
    """Returns the header lines, the port lines and the nets, names expanded."""
    lines = Path(path).read_text().splitlines()
    header = []
    names = {}
    ports = []
    nets = []
    section = "header"
    net = None
    for line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped == "*NAME_MAP":
            section = "names"
            continue
        if stripped == "*PORTS":
            section = "ports"
            continue
        if stripped.startswith("*D_NET"):
            section = "net"
            _, name, total = stripped.split()
            net = {"name": NAME_REFERENCE.sub(lambda m: names[m.group(1)], name),
                   "total": float(total), "conn": [], "cap": [], "res": []}
            continue
        if section == "header":
            header.append(stripped)
        elif section == "names":
            number, name = stripped.split(maxsplit=1)
            names[number[1:]] = escape_divider(name)
        elif section == "ports":
            ports.append(NAME_REFERENCE.sub(lambda m: names[m.group(1)], stripped))
        elif section == "net":
            if stripped in ("*CONN", "*CAP", "*RES"):
                part = stripped[1:].lower()
            elif stripped == "*END":
                nets.append(net)
                section = "between"
            else:
                fields = NAME_REFERENCE.sub(lambda m: names[m.group(1)], stripped).split()
                net[part].append(fields)
    return header, ports, nets


def split_node(node):
    prefix, separator, suffix = node.rpartition(":")
    return (prefix, suffix) if separator else (None, node)


def main():
    parser = argparse.ArgumentParser(description="Join a top's and a block's parasitics into one flat file.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    header, ports, top_nets = read_spef(arguments.top)
    _, _, block_nets = read_spef(arguments.block)
    for line in header:
        if line.startswith("*DIVIDER") and line.split()[1] != "/":
            sys.exit(f"{arguments.top}: divider {line.split()[1]}, wanted /")
    instances = set(arguments.instances)

    # OpenSTA keeps the parasitics of a block read with -path apart from the
    # top's, so a net across the block's edge would lose the wire on one side.
    # Each such net becomes one network, joined at the instance pin, and every
    # other net of the block is named below its instance.
    junction = {}
    for net in top_nets:
        for fields in net["conn"]:
            instance, pin = split_node(fields[1])
            if fields[0] == "*I" and instance in instances:
                offset = INSTANCE_OFFSET * (arguments.instances.index(instance) + 1)
                junction[(instance, pin)] = (net["name"], offset)

    def top_node(node):
        instance, pin = split_node(node)
        if (instance, pin) in junction:
            name, offset = junction[(instance, pin)]
            return f"{name}:{offset}"
        return node

    # A block net that reaches a port joins the top net at that instance pin,
    # whatever the block calls the net.
    def joined_name(net, instance):
        for fields in net["conn"]:
            if fields[0] == "*P" and (instance, fields[1]) in junction:
                return junction[(instance, fields[1])]
        return None

    def block_node(node, instance, joins):
        prefix, suffix = split_node(node)
        if prefix is None:
            if (instance, suffix) in junction:
                name, offset = junction[(instance, suffix)]
                return f"{name}:{offset}"
            return f"{instance}/{suffix}:0"
        if prefix in joins and suffix.isdigit():
            name, offset = joins[prefix]
            return f"{name}:{offset + int(suffix)}"
        return f"{instance}/{prefix}:{suffix}"

    merged = {}
    order = []
    for net in top_nets:
        entry = {"total": net["total"], "conn": [], "cap": [], "res": []}
        for fields in net["conn"]:
            instance, _ = split_node(fields[1])
            if fields[0] == "*I" and instance in instances:
                continue
            entry["conn"].append(fields)
        for fields in net["cap"]:
            entry["cap"].append([top_node(node) for node in fields[1:-1]] + [fields[-1]])
        for fields in net["res"]:
            entry["res"].append([top_node(fields[1]), top_node(fields[2]), fields[3]])
        merged[net["name"]] = entry
        order.append(net["name"])

    unjoined = []
    for instance in arguments.instances:
        joins = {}
        for net in block_nets:
            join = joined_name(net, instance)
            if join is not None:
                joins[net["name"]] = join
        for net in block_nets:
            if net["name"] in joins:
                name = joins[net["name"]][0]
            else:
                name = f"{instance}/{net['name']}"
                if any(fields[0] == "*P" for fields in net["conn"]):
                    unjoined.append(name)
                merged[name] = {"total": 0.0, "conn": [], "cap": [], "res": []}
                order.append(name)
            entry = merged[name]
            entry["total"] += net["total"]
            for fields in net["conn"]:
                if fields[0] == "*P":
                    continue
                entry["conn"].append([fields[0], block_node(fields[1], instance, joins)] + fields[2:])
            for fields in net["cap"]:
                entry["cap"].append([block_node(node, instance, joins) for node in fields[1:-1]] + [fields[-1]])
            for fields in net["res"]:
                entry["res"].append([block_node(fields[1], instance, joins), block_node(fields[2], instance, joins),
                                     fields[3]])

    with open(arguments.output, "w") as output:
        for line in header:
            output.write(line + "\n")
        output.write("\n*PORTS\n")
        for line in ports:
            output.write(line + "\n")
        for name in order:
            entry = merged[name]
            output.write(f"\n*D_NET {name} {entry['total']:.6g}\n*CONN\n")
            for fields in entry["conn"]:
                output.write(" ".join(fields) + "\n")
            output.write("*CAP\n")
            for number, fields in enumerate(entry["cap"], 1):
                output.write(f"{number} {' '.join(fields)}\n")
            output.write("*RES\n")
            for number, fields in enumerate(entry["res"], 1):
                output.write(f"{number} {' '.join(fields)}\n")
            output.write("*END\n")

    joined = sum(1 for key in junction)
    print(f"{len(top_nets)} top nets, {len(block_nets)} block nets in each of {len(instances)} instances,"
          f" {joined} joined at instance pins, {len(unjoined)} block port nets with no top net")
    for name in unjoined:
        print(f"  no top net at {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
