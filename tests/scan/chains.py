import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\(\s*(\{[^}]*\}|\\\S+ |[^(){},\s]+)\s*\)")
BIT = re.compile(r"\\\S+ |[^{},\s]+")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+ |[^\s=]+)\s*=\s*(\\\S+ |[^\s;]+)\s*;")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")

BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")


def plain(name):
    return name.strip().lstrip("\\")


# A bus pin joined to a concatenation gets one entry a bit, the first
# element being the highest bit.
def pin_nets(pin, net):
    if not net.startswith("{"):
        return [(pin, plain(net))]
    bits = BIT.findall(net)
    return [(f"{pin}[{len(bits) - 1 - index}]", plain(bit)) for index, bit in enumerate(bits)]


class Module:
    def __init__(self, name):
        self.name = name
        self.cells = {}  # instance name to (cell, {pin: net})
        self.loads = {}  # net to [(instance, pin)]
        self.assigns = {}  # source net to [destination nets]

    def add_cell(self, cell, instance, pins):
        self.cells[instance] = (cell, pins)
        for pin, net in pins.items():
            self.loads.setdefault(net, []).append((instance, pin))


def read_netlist(path, modules):
    module = None
    statement = []
    with open(path) as handle:
        for line in handle:
            found = MODULE.match(line)
            if found:
                module = Module(found.group(1))
                modules[module.name] = module
                continue
            if module is None:
                continue
            if line.strip().startswith("endmodule"):
                module = None
                continue
            found = ASSIGN.match(line)
            if found:
                module.assigns.setdefault(plain(found.group(2)), []).append(plain(found.group(1)))
                continue
            if not statement:
                found = INSTANCE.match(line)
                if not found or found.group(1) in ("input", "output", "inout", "wire", "module"):
                    continue
            statement.append(line)
            if line.rstrip().endswith(");"):
                text = "".join(statement)
                statement = []
                header = INSTANCE.match(text)
                pins = {}
                for pin, net in PIN.findall(text):
                    pins.update(pin_nets(pin, net))
                module.add_cell(header.group(1), plain(header.group(2)), pins)


# TRACING
# From a net, buffers, inverters and assignments are followed to the scan
# inputs of flip-flops, the scan inputs of blocks and the module's scan
# outputs. A chain step must reach exactly one of them.
def next_stops(module, net, scan_outputs, block_names):
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in scan_outputs:
            stops.append(("port", current, None, inverted))
        for destination in module.assigns.get(current, []):
            pending.append((destination, inverted))
        for instance, pin in module.loads.get(current, []):
            cell, pins = module.cells[instance]
            if cell.startswith("SDF") and pin == "SI":
                stops.append(("flop", instance, None, inverted))
            elif cell in block_names and (pin.startswith("scan_in[") or pin == "scan_ring_in"):
                stops.append(("block", instance, pin, inverted))
            elif cell.startswith(BUFFER_PREFIXES) and pin == "A":
                pending.append((pins["Y"], inverted))
            elif cell.startswith(INVERTER_PREFIXES) and pin == "A":
                pending.append((pins["Y"], inverted ^ 1))
    return stops


def block_output(pin):
    return pin.replace("scan_in", "scan_out").replace("scan_ring_in", "scan_ring_out")


def trace(modules, module, start, scan_outputs, visited, path):
    """Returns the output reached from port net start, the flip-flop count and the inversion."""
    block_names = set(modules)
    length = 0
    inverted = 0
    net = start
    while True:
        stops = next_stops(module, net, scan_outputs, block_names)
        if len(stops) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _, _ in stops) or "nothing"
            raise ValueError(f"{module.name}: after {length} flip-flops from {start}, net {net} reaches {where}")
        kind, name, pin, step_inverted = stops[0]
        inverted ^= step_inverted
        if kind == "port":
            return name, length, inverted
        if kind == "flop":
            key = path + name
            if key in visited:
                raise ValueError(f"{module.name}: chain from {start} passes {name} twice")
            visited.add(key)
            length += 1
            inverted ^= 1  # the scan flip-flops have only QN
            net = module.cells[name][1]["QN"]
            continue
        block = modules[module.cells[name][0]]
        inner_in = pin
        inner_out = block_output(pin)
        reached, inner_length, inner_inverted = trace(
            modules, block, inner_in, {inner_out}, visited, path + name + ".")
        if reached != inner_out:
            raise ValueError(f"{name}: {inner_in} reaches {reached}, not {inner_out}")
        length += inner_length
        inverted ^= inner_inverted
        net = module.cells[name][1][inner_out]


def count_flops(modules, module, prefix=""):
    count = 0
    names = []
    for name, (cell, _) in module.cells.items():
        if cell.startswith("SDF"):
            count += 1
            names.append(prefix + name)
        elif cell in modules:
            inner_count, inner_names = count_flops(modules, modules[cell], prefix + name + ".")
            count += inner_count
            names += inner_names
    return count, names


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a routed netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="clk chains of the top")
    parser.add_argument("--output", required=True, help="table of chains for the harness")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = {}
    for path in options.netlists:
        read_netlist(path, modules)
    top = modules[options.top]

    chains = [(f"scan_in[{n}]", f"scan_out[{n}]") for n in range(options.chains)]
    chains.append(("scan_ring_in", "scan_ring_out"))
    outputs = {output for _, output in chains}
    visited = set()
    rows = []
    failed = False
    for index, (chain_input, chain_output) in enumerate(chains):
        try:
            reached, length, inverted = trace(modules, top, chain_input, outputs, visited, "")
        except ValueError as error:
            print(f"chains: FAIL {error}")
            failed = True
            continue
        if reached != chain_output or length == 0:
            print(f"chains: FAIL {chain_input} reaches {reached} after {length} flip-flops")
            failed = True
            continue
        rows.append((index, length, inverted))
        print(f"chains: {chain_input} -> {chain_output} length {length} inverted {inverted}")

    total, names = count_flops(modules, top)
    left = [name for name in names if name not in visited]
    print(f"chains: {len(visited)} of {total} scan flip-flops on a chain")
    if left:
        print(f"chains: FAIL {len(left)} scan flip-flops on no chain, first {left[0]}")
        failed = True

    with open(options.output, "w") as handle:
        for index, length, inverted in rows:
            handle.write(f"+length{index}={length} +inverted{index}={inverted}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
