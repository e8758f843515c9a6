#!/usr/bin/env python3
import argparse
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
OUTPUTS = {"Y", "Q", "QN", "H", "L", "CON", "SN"}
LAYER = re.compile(r"\b(M\d)\b")
VIA = re.compile(r"\bVIA(\d)(\d)\b")


def fail(message):
    print(f"eco_net_layers: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        fail(f"{path}: no COMPONENTS or NETS section")

    masters = {}
    for entry in components.group(2).split(";"):
        fields = entry.split()
        if len(fields) >= 3 and fields[0] == "-":
            masters[fields[1]] = fields[2]
    if len(masters) != int(components.group(1)):
        fail(f"{path}: read {len(masters)} of {components.group(1)} components")

    routes = {}
    for entry in re.split(r"^\s*- ", nets.group(2), flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        head, _, wiring = entry.partition("+ ROUTED")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        levels = [int(layer[1:]) for layer in LAYER.findall(wiring)]
        levels += [int(upper) for _, upper in VIA.findall(wiring)]
        routes[name] = (pins, max(levels) if levels else 0)
    if len(routes) != int(nets.group(1)):
        fail(f"{path}: read {len(routes)} of {nets.group(1)} nets")
    return masters, routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--top-layer", type=int, default=4)
    args = parser.parse_args()

    masters, routes = read_def(args.def_file)

    # NET CLASSES
    classes = {"register D": set(), "register output": set(), "spare tie": set()}
    for net, (pins, _) in routes.items():
        if net.startswith("spare_"):
            classes["spare tie"].add(net)
        for instance, pin in pins:
            master = masters.get(instance)
            if master is None or instance.startswith("spare_"):
                continue
            if REGISTER.match(master) and pin == "D":
                classes["register D"].add(net)
            if REGISTER.match(master) and pin in ("Q", "QN"):
                classes["register output"].add(net)

    # REPORT
    print(f"def {args.def_file}")
    for name, members in classes.items():
        if not members:
            fail(f"no {name} nets")
        above = sum(1 for net in members if routes[net][1] > args.top_layer)
        at_top = sum(1 for net in members if routes[net][1] == args.top_layer)
        unrouted = sum(1 for net in members if routes[net][1] == 0)
        print(f"{name:16s} nets {len(members):6d}  above M{args.top_layer} {above:6d}"
              f" ({100.0 * above / len(members):4.1f}%)  on M{args.top_layer} {at_top:6d}"
              f"  unrouted {unrouted}")

    # SCAN LINKS THROUGH SPARES
    # A link runs from one register's output through repeaters to the next
    # register's SI pin. Links that start or end on a spare flip-flop are counted.
    driver = {}
    net_of = {}
    for net, (pins, _) in routes.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if pin in OUTPUTS and instance in masters:
                driver[net] = (instance, pin)
    links = {"clk": set(), "ring_clk": set()}
    repeaters = {"clk": set(), "ring_clk": set()}
    for instance, master in masters.items():
        if not REGISTER.match(master) or (instance, "SI") not in net_of:
            continue
        net = net_of[(instance, "SI")]
        path = []
        source = driver.get(net)
        while source is not None and REPEATER.match(masters[source[0]]):
            path.append(source[0])
            net = net_of.get((source[0], "A"))
            if net is None:
                fail(f"repeater {source[0]} has no input net")
            source = driver.get(net)
        start = source[0] if source else "port"
        for end in (start, instance):
            if end.startswith("spare_"):
                domain = "ring_clk" if end.startswith("spare_ring_") else "clk"
                links[domain].add((start, instance))
                repeaters[domain].update(path)
    for domain in links:
        if not links[domain]:
            fail(f"no scan link touches a {domain} spare flip-flop")
        print(f"scan links that touch a {domain} spare flip-flop {len(links[domain])}"
              f"  repeaters on them {len(repeaters[domain])}")
    every_link = links["clk"] | links["ring_clk"]
    every_repeater = repeaters["clk"] | repeaters["ring_clk"]
    print(f"scan links that touch a spare flip-flop {len(every_link)}"
          f"  repeaters on them {len(every_repeater)}")


if __name__ == "__main__":
    main()
