import argparse
import sys

# The extractor writes a net whose wires do not meet as two resistor networks
# under one *D_NET, and says nothing. A net is open here when its resistors
# do not join all of its connections.


def find(parents, node):
    root = node
    while parents.setdefault(root, root) != root:
        root = parents[root]
    while parents[node] != root:
        parents[node], node = root, parents[node]
    return root


def open_nets(path):
    """Returns the count of nets and, for each open one, its name and the
    connections of each part."""
    names = {}
    count = 0
    opens = []
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                count += 1
                net = names.get(fields[1], fields[1])
                connections = []
                parents = {}
                section = "net"
            elif key in ("*CONN", "*CAP", "*RES") and section == "net":
                part = key
            elif key == "*END" and section == "net":
                parts = {}
                for node in connections:
                    parts.setdefault(find(parents, node), []).append(node)
                if len(parts) > 1:
                    opens.append((net, list(parts.values())))
                section = None
            elif section == "names" and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1]
            elif section == "names":
                section = None
            elif section == "net" and part == "*CONN" and key in ("*P", "*I"):
                connections.append(fields[1])
            elif section == "net" and part == "*RES":
                parents[find(parents, fields[1])] = find(parents, fields[2])
            elif section == "net" and part == "*CONN":
                sys.exit(f"{path}: connection not understood in net {net}: {line.strip()}")
    if section == "net":
        sys.exit(f"{path}: net {net} has no *END")
    return count, opens, names


def main():
    parser = argparse.ArgumentParser(description="Find nets whose parasitics fall apart into separate networks.")
    parser.add_argument("spef")
    parser.add_argument("--show", type=int, default=20)
    arguments = parser.parse_args()

    count, opens, names = open_nets(arguments.spef)
    if count == 0:
        print(f"FAIL opens: no nets in {arguments.spef}")
        return 1

    def named(node):
        prefix, separator, pin = node.rpartition(":")
        return f"{names.get(prefix, prefix)}{separator}{pin}" if separator else names.get(node, node)

    print(f"{count} nets, {len(opens)} open, in {arguments.spef}")
    for net, parts in opens[:arguments.show]:
        print(f"  {net}: " + " | ".join(" ".join(named(node) for node in part) for part in parts))
    if opens:
        print(f"FAIL opens: {len(opens)} nets fall apart")
        return 1
    print("PASS opens")
    return 0


if __name__ == "__main__":
    sys.exit(main())
