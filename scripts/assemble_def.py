import argparse
import re
import sys
from pathlib import Path

# DEF orientations as the matrix (a, b, c, d) of x' = a x + b y, y' = c x + d y
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FW": (0, -1, -1, 0), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0),
}
ORIENTATION_OF = {matrix: name for name, matrix in ORIENTATIONS.items()}
SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
            "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES", "BEGINEXT")
SECTION_START = re.compile(r"^(" + "|".join(SECTIONS) + r")\b")
# A block's header lines that a flat layout does without
BLOCK_HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID")
BLOCK_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SPECIAL_OPTIONS = ("SHAPE", "STYLE", "MASK")


class AssemblyError(Exception):
    pass


def compose(outer, inner):
    a1, b1, c1, d1 = outer
    a2, b2, c2, d2 = inner
    return (a1 * a2 + b1 * c2, a1 * b2 + b1 * d2, c1 * a2 + d1 * c2, c1 * b2 + d1 * d2)


def turn(matrix, x, y):
    a, b, c, d = matrix
    return a * x + b * y, c * x + d * y


def turn_box(matrix, x1, y1, x2, y2):
    xa, ya = turn(matrix, x1, y1)
    xb, yb = turn(matrix, x2, y2)
    return min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)


class Placement:
    """Maps a block's coordinates into the top's for one instance."""

    def __init__(self, orientation, x, y, die):
        self.matrix = ORIENTATIONS[orientation]
        left, bottom, _, _ = turn_box(self.matrix, *die)
        self.dx = x - left
        self.dy = y - bottom

    def point(self, x, y):
        u, v = turn(self.matrix, x, y)
        return u + self.dx, v + self.dy

    def box(self, x1, y1, x2, y2):
        left, bottom, right, top = turn_box(self.matrix, x1, y1, x2, y2)
        return left + self.dx, bottom + self.dy, right + self.dx, top + self.dy


# READING
def read_def(path):
    """Splits a DEF into header lines and sections of statements, each kept
    as its raw text and its tokens."""
    header = []
    sections = {}
    order = []
    current = None
    statement = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if current is None:
                match = SECTION_START.match(stripped)
                if match:
                    current = match.group(1)
                    if current in sections:
                        raise AssemblyError(f"{path}: second {current} section")
                    sections[current] = []
                    order.append((current, line.rstrip("\n")))
                    continue
                if stripped.startswith("END DESIGN"):
                    break
                header.append(line.rstrip("\n"))
                continue
            if stripped == f"END {current}":
                if statement:
                    raise AssemblyError(f"{path}: statement without ';' at the end of {current}: "
                                        f"{statement[0].strip()}")
                current = None
                continue
            if not stripped:
                continue
            statement.append(line.rstrip("\n"))
            if stripped.endswith(";"):
                text = "\n".join(statement)
                sections[current].append((text, text.split()))
                statement = []
    if current is not None:
        raise AssemblyError(f"{path}: no END {current}")
    return header, sections, order


def header_value(header, key, path):
    for line in header:
        fields = line.split()
        if fields and fields[0] == key:
            return fields[1:-1] if fields[-1] == ";" else fields[1:]
    raise AssemblyError(f"{path}: no {key} line")


def read_lefs(paths, units):
    """Returns the size of each macro and the shapes of each fixed via, in
    database units."""
    sizes = {}
    vias = {}
    for path in paths:
        macro = None
        via = None
        layer = None
        for line in Path(path).read_text().splitlines():
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "SIZE" and macro is not None:
                sizes[macro] = (round(float(fields[1]) * units), round(float(fields[3]) * units))
            elif fields[0] == "VIA" and macro is None and len(fields) >= 2:
                via = fields[1]
                vias[via] = []
            elif fields[0] == "LAYER" and via is not None:
                layer = fields[1]
            elif fields[0] == "RECT" and via is not None:
                corners = [round(float(value) * units) for value in fields[1:5]]
                vias[via].append((layer, *corners))
            elif fields[0] == "END" and len(fields) > 1:
                if fields[1] == macro:
                    macro = None
                elif fields[1] == via:
                    via = None
    return sizes, vias


# VIAS
def via_shapes(tokens):
    """Returns the shapes of a DEF via given by its rectangles, or None when
    a via rule generates it."""
    if "VIARULE" in tokens:
        return None
    shapes = []
    for index, token in enumerate(tokens):
        if token == "RECT":
            layer = tokens[index + 1]
            numbers = [int(value) for value in tokens[index + 3:index + 5] + tokens[index + 7:index + 9]]
            shapes.append((layer, *numbers))
        elif token == "POLYGON":
            raise AssemblyError(f"via {tokens[1]}: polygons are not handled")
    return shapes


def turned_shapes(shapes, matrix):
    return sorted((layer, *turn_box(matrix, *corners)) for layer, *corners in shapes)


class Vias:
    """The flat layout's vias: the top's, each block's under a new name where
    it differs from a top via of the same name, and turned copies of those
    that a block's orientation does not map onto themselves."""

    def __init__(self, statements, lef_vias):
        self.lef_vias = lef_vias
        self.statements = [text for text, _ in statements]
        self.defined = {tokens[1]: tokens for _, tokens in statements}
        self.copies = {}
        self.renamed = {}

    def add_block(self, block, statements):
        renamed = {}
        for text, tokens in statements:
            name = tokens[1]
            renamed[name] = name
            if name in self.defined:
                if self.defined[name][2:] == tokens[2:]:
                    continue
                renamed[name] = f"{block}_{name}"
                text = text.replace(f"- {name} ", f"- {renamed[name]} ", 1)
                tokens = [tokens[0], renamed[name]] + tokens[2:]
            self.defined[renamed[name]] = tokens
            self.statements.append(text)
        self.renamed[block] = renamed

    def name(self, block, via, matrix):
        via = self.renamed[block].get(via, via)
        if matrix == ORIENTATIONS["N"]:
            return via
        if via in self.defined:
            shapes = via_shapes(self.defined[via])
            if shapes is None:
                tokens = self.defined[via]
                if any(key in tokens for key in ("ORIGIN", "OFFSET", "PATTERN")) \
                        or matrix not in (ORIENTATIONS["FN"], ORIENTATIONS["FS"], ORIENTATIONS["S"]):
                    raise AssemblyError(f"via {via} from a via rule cannot be turned to "
                                        f"{ORIENTATION_OF[matrix]}")
                return via
        elif via in self.lef_vias:
            shapes = self.lef_vias[via]
        else:
            raise AssemblyError(f"via {via} is defined neither in the DEF nor in the technology LEF")
        if turned_shapes(shapes, matrix) == sorted(shapes):
            return via
        key = (via, matrix)
        if key not in self.copies:
            copy = f"{via}_{ORIENTATION_OF[matrix]}"
            if copy in self.defined:
                raise AssemblyError(f"turned copy {copy} of via {via} clashes with a via of that name")
            rectangles = " ".join(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )"
                                  for layer, x1, y1, x2, y2 in turned_shapes(shapes, matrix))
            self.statements.append(f"    - {copy} {rectangles} ;")
            self.defined[copy] = ["-", copy]
            self.copies[key] = copy
        return self.copies[key]


# WIRING
def split_statement(tokens, special):
    """Splits a net statement into its name, its connections, its wiring
    segments as (kind, tokens) and its other properties as token lists."""
    name = tokens[1]
    index = 2
    connections = []
    end = len(tokens) - 1
    while index < end and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(tokens[index + 1:close])
        index = close + 1
    segments = []
    properties = []
    while index < end:
        if tokens[index] != "+":
            raise AssemblyError(f"net {name}: unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key in WIRING:
            kind = key
            segment = []
            while index < end:
                token = tokens[index]
                if token == "+" and not (special and tokens[index + 1] in SPECIAL_OPTIONS):
                    break
                if token == "NEW":
                    segments.append((kind, segment))
                    segment = []
                else:
                    segment.append(token)
                index += 1
            segments.append((kind, segment))
        else:
            if special and key in ("RECT", "POLYGON", "VIA"):
                raise AssemblyError(f"special net {name}: + {key} is not handled")
            start = index
            while index < end and tokens[index] != "+":
                index += 1
            properties.append([key] + tokens[start:index])
    return name, connections, segments, properties


def move_segment(segment, placement, via_name, rule_name, special, net):
    """Returns a wiring segment moved into the top's coordinates. Each '*'
    becomes the coordinate it stands for, since a turn may swap the axes."""
    moved = [segment[0]]
    index = 1
    if special:
        moved.append(segment[1])
        index = 2
    previous = None
    while index < len(segment):
        token = segment[index]
        if token == "(":
            close = segment.index(")", index)
            values = segment[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            previous = (x, y)
            u, v = placement.point(x, y)
            moved += ["(", str(u), str(v)] + values[2:] + [")"]
            index = close + 1
        elif token == "RECT" and not special:
            numbers = [int(value) for value in segment[index + 2:index + 6]]
            moved += ["RECT", "("] + [str(value) for value in turn_box(placement.matrix, *numbers)] + [")"]
            index += 7
        elif token in ("VIRTUAL", "TAPER"):
            moved.append(token)
            index += 1
        elif token == "TAPERRULE":
            moved += [token, rule_name(segment[index + 1])]
            index += 2
        elif token in ("STYLE", "MASK"):
            moved += segment[index:index + 2]
            index += 2
        elif token == "+" and special:
            moved += segment[index:index + 3]
            index += 3
        elif token == "DO":
            raise AssemblyError(f"net {net}: via arrays (DO ... STEP) are not handled")
        else:
            matrix = placement.matrix
            if index + 1 < len(segment) and segment[index + 1] in ORIENTATIONS:
                matrix = compose(matrix, ORIENTATIONS[segment[index + 1]])
                index += 1
            moved.append(via_name(token, matrix))
            index += 1
    return moved


def set_rule(segment, own_rule, net_rule):
    """Gives a block's segment the rule it had, within a net whose rule may
    differ: TAPER for the default, TAPERRULE for another."""
    layer, rest = segment[0], segment[1:]
    rule = own_rule
    if rest and rest[0] == "TAPER":
        rule, rest = None, rest[1:]
    elif rest and rest[0] == "TAPERRULE":
        rule, rest = rest[1], rest[2:]
    if rule == net_rule:
        return [layer] + rest
    if rule is None:
        return [layer, "TAPER"] + rest
    return [layer, "TAPERRULE", rule] + rest


def pin_wiring(shapes, placement):
    """Returns a pin's shapes as wiring, so that the extractor joins the
    wires that meet at the pin from either side."""
    wiring = []
    for layer, *corners in shapes:
        left, bottom, right, top = placement.box(*corners)
        wiring.append(("ROUTED", [layer, "(", str(left), str(bottom), ")",
                                  "RECT", "(", "0", "0", str(right - left), str(top - bottom), ")"]))
    return wiring


def write_net(output, name, connections, segments, properties):
    output.write(f"    - {name}")
    for connection in connections:
        output.write(" ( " + " ".join(connection) + " )")
    for property_tokens in properties:
        output.write(" + " + " ".join(property_tokens))
    kind = None
    for segment_kind, segment in segments:
        if segment_kind != kind:
            output.write(f"\n      + {segment_kind} " + " ".join(segment))
            kind = segment_kind
        else:
            output.write("\n      NEW " + " ".join(segment))
    output.write(" ;\n")


def rule_of(properties):
    for property_tokens in properties:
        if property_tokens[0] == "NONDEFAULTRULE":
            return property_tokens[1]
    return None


# BLOCKS
class Block:
    def __init__(self, name, path, units):
        self.name = name
        self.header, self.sections, order = read_def(path)
        design = header_value(self.header, "DESIGN", path)[0]
        if design != name:
            raise AssemblyError(f"{path}: design {design}, given as {name}")
        if header_value(self.header, "UNITS", path)[-1] != str(units):
            raise AssemblyError(f"{path}: units differ from the top's {units}")
        for line in self.header:
            fields = line.split()
            if fields and fields[0] not in BLOCK_HEADER and not fields[0].startswith("#"):
                raise AssemblyError(f"{path}: header line not handled: {line.strip()}")
        unknown = {section for section, _ in order} - BLOCK_SECTIONS
        if unknown:
            raise AssemblyError(f"{path}: sections not handled: {' '.join(sorted(unknown))}")
        numbers = [int(value) for value in header_value(self.header, "DIEAREA", path) if value.lstrip("-").isdigit()]
        if len(numbers) != 4:
            raise AssemblyError(f"{path}: die area is not a rectangle")
        self.die = tuple(numbers)

        # Signal pin shapes, in the block's coordinates. The supply pins are
        # left out, since they lie on the straps of the block's special nets.
        self.pins = {}
        for _, tokens in self.sections.get("PINS", []):
            if "SPECIAL" not in tokens and "POWER" not in tokens and "GROUND" not in tokens:
                self.pins[tokens[1]] = pin_shapes(tokens, path)

        self.nets = [split_statement(tokens, False) for _, tokens in self.sections.get("NETS", [])]
        self.special_nets = [split_statement(tokens, True) for _, tokens in self.sections.get("SPECIALNETS", [])]

        for net, connections, _, _ in self.nets:
            pins = [connection[1] for connection in connections if connection[0] == "PIN"]
            if len(pins) > 1:
                raise AssemblyError(f"{path}: net {net} reaches pins {' '.join(pins)}, which the top would "
                                    "have to join into one net")
            for pin in pins:
                if pin not in self.pins:
                    raise AssemblyError(f"{path}: net {net} names pin {pin}, which the PINS section lacks")


def pin_shapes(tokens, path):
    pin = tokens[1]
    shapes = []
    pending = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "LAYER":
            layer = tokens[index + 1]
            close = tokens.index(")", tokens.index(")", index) + 1)
            pending.append((layer, *(int(tokens[close - offset]) for offset in (6, 5, 2, 1))))
            index = close + 1
        elif token in ("POLYGON", "VIA"):
            raise AssemblyError(f"{path}: pin {pin} has a {token}, which is not handled")
        elif token in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            for layer, *corners in pending:
                left, bottom, right, top = turn_box(ORIENTATIONS[orientation], *corners)
                shapes.append((layer, left + x, bottom + y, right + x, top + y))
            pending = []
            index += 6
        else:
            index += 1
    if pending:
        raise AssemblyError(f"{path}: pin {pin} has shapes but no placement")
    return shapes


# ASSEMBLY
def main():
    parser = argparse.ArgumentParser(description="Place each block's routed DEF into the top's, as one flat DEF.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="MASTER=DEF, routed layout of a block")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        return assemble(arguments)
    except AssemblyError as error:
        print(f"FAIL assembly: {error}")
        return 1


def assemble(arguments):
    header, sections, order = read_def(arguments.top)
    units = int(header_value(header, "UNITS", arguments.top)[-1])
    if header_value(header, "DIVIDERCHAR", arguments.top)[0] != '"/"':
        raise AssemblyError(f"{arguments.top}: divider is not /")
    sizes, lef_vias = read_lefs(arguments.lef, units)

    blocks = {}
    for value in arguments.block:
        master, separator, path = value.partition("=")
        if not separator:
            raise AssemblyError(f"--block wants MASTER=DEF, not {value}")
        blocks[master] = Block(master, path, units)

    # Block instances
    instances = {}
    for _, tokens in sections.get("COMPONENTS", []):
        name, master = tokens[1], tokens[2]
        if master in blocks:
            for index, token in enumerate(tokens):
                if token in ("FIXED", "PLACED"):
                    x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                    break
            else:
                raise AssemblyError(f"block instance {name} is not placed")
            instances[name] = (blocks[master], Placement(orientation, x, y, blocks[master].die))
        elif master not in sizes:
            raise AssemblyError(f"instance {name}: master {master} has no LEF, and no DEF is given for it")
    for master in blocks:
        if not any(block.name == master for block, _ in instances.values()):
            raise AssemblyError(f"the top places no instance of block {master}")

    vias = Vias(sections.get("VIAS", []), lef_vias)
    for master, block in blocks.items():
        vias.add_block(master, block.sections.get("VIAS", []))

    rules = {tokens[1]: tokens for _, tokens in sections.get("NONDEFAULTRULES", [])}
    rule_text = [text for text, _ in sections.get("NONDEFAULTRULES", [])]
    rule_names = {}
    for master, block in blocks.items():
        rule_names[master] = {}
        for text, tokens in block.sections.get("NONDEFAULTRULES", []):
            name = tokens[1]
            if name in rules and rules[name][2:] == tokens[2:]:
                rule_names[master][name] = name
                continue
            new_name = f"{master}_{name}" if name in rules else name
            rules[new_name] = tokens
            rule_text.append(text.replace(f"- {name}", f"- {new_name}", 1))
            rule_names[master][name] = new_name

    # Top nets at block pins
    junction = {}
    top_nets = []
    for text, tokens in sections.get("NETS", []):
        touches = any(tokens[index + 1] in instances for index, token in enumerate(tokens[:-1])
                      if token == "(" and index > 1)
        if not touches:
            top_nets.append((text, None))
            continue
        net = split_statement(tokens, False)
        for connection in net[1]:
            if connection[0] in instances:
                block = instances[connection[0]][0]
                if connection[1] not in block.pins:
                    raise AssemblyError(f"top net {net[0]} reaches {connection[0]} pin {connection[1]}, "
                                        f"which block {block.name} does not have")
                junction[(connection[0], connection[1])] = len(top_nets)
        top_nets.append((text, net))

    counts = {"joined": 0, "pin_only": 0, "unjoined": [], "internal": 0}
    joined_parts = {}
    block_nets = []
    special_parts = {}
    for instance, (block, placement) in sorted(instances.items()):
        prefix = f"{instance}/"

        def via_name(via, matrix, block=block):
            return vias.name(block.name, via, matrix)

        def rule(name, block=block):
            return None if name is None else rule_names[block.name].get(name, name)

        joined_here = set()
        for net, connections, segments, properties in block.nets:
            pins = [connection[1] for connection in connections if connection[0] == "PIN"]
            own_rule = rule(rule_of(properties))
            kept = [[prefix + connection[0]] + connection[1:] for connection in connections if connection[0] != "PIN"]
            moved = [(kind, move_segment(segment, placement, via_name, rule, False, net)) for kind, segment in segments]
            for pin in pins:
                moved += pin_wiring(block.pins[pin], placement)
            if pins and (instance, pins[0]) in junction:
                joined_parts.setdefault(junction[(instance, pins[0])], []).append((kept, moved, own_rule))
                joined_here.add(pins[0])
                continue
            if pins:
                counts["unjoined"].append(prefix + net)
            else:
                counts["internal"] += 1
            properties = [[key, own_rule] if key == "NONDEFAULTRULE" else [key] + rest
                          for key, *rest in properties]
            block_nets.append((prefix + net, kept, moved, properties))

        # A pin with no net inside still carries the top's wire to its edge
        for (name, pin), number in junction.items():
            if name == instance and pin not in joined_here:
                joined_parts.setdefault(number, []).append(([], pin_wiring(block.pins[pin], placement), None))
                counts["pin_only"] += 1

        # Special nets join the top's of the same name
        for net, _, segments, _ in block.special_nets:
            special_parts.setdefault(net, []).extend(
                (kind, move_segment(segment, placement, via_name, None, True, net)) for kind, segment in segments)

    top_special = {tokens[1] for _, tokens in sections.get("SPECIALNETS", [])}
    for net in special_parts:
        if net not in top_special:
            raise AssemblyError(f"special net {net} of a block has no special net of that name in the top")

    # WRITING
    # A section that only the blocks fill is added where the DEF order has it
    wanted = {"VIAS": vias.statements, "NONDEFAULTRULES": rule_text, "COMPONENTS": True, "NETS": block_nets}
    names = [section for section, _ in order]
    for section in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "NETS"):
        if section not in names and wanted[section]:
            later = [index for index, name in enumerate(names) if SECTIONS.index(name) > SECTIONS.index(section)]
            position = later[0] if later else len(names)
            names.insert(position, section)
            order.insert(position, (section, section))
            sections[section] = []
    component_count = 0
    with open(arguments.output, "w") as output:
        for line in header:
            output.write(line + "\n")
        for section, start in order:
            statements = sections[section]
            if section == "VIAS":
                output.write(f"VIAS {len(vias.statements)} ;\n")
                output.write("\n".join(vias.statements) + "\n")
            elif section == "NONDEFAULTRULES":
                output.write(f"NONDEFAULTRULES {len(rule_text)} ;\n")
                output.write("\n".join(rule_text) + "\n")
            elif section == "COMPONENTS":
                kept = [text for text, tokens in statements if tokens[1] not in instances]
                moved = []
                for instance, (block, placement) in sorted(instances.items()):
                    for _, tokens in block.sections.get("COMPONENTS", []):
                        moved.append(move_component(tokens, instance, placement, sizes))
                component_count = len(kept) + len(moved)
                output.write(f"COMPONENTS {component_count} ;\n")
                output.write("\n".join(kept) + "\n")
                output.write("\n".join(moved) + "\n")
            elif section == "SPECIALNETS":
                output.write(f"SPECIALNETS {len(statements)} ;\n")
                for text, tokens in statements:
                    if tokens[1] not in special_parts:
                        output.write(text + "\n")
                        continue
                    name, connections, segments, properties = split_statement(tokens, True)
                    write_net(output, name, connections, segments + special_parts[name], properties)
            elif section == "NETS":
                output.write(f"NETS {len(top_nets) + len(block_nets)} ;\n")
                for number, (text, net) in enumerate(top_nets):
                    if net is None:
                        output.write(text + "\n")
                        continue
                    name, connections, segments, properties = net
                    connections = [connection for connection in connections if connection[0] not in instances]
                    net_rule = rule_of(properties)
                    for kept, moved, own_rule in joined_parts.get(number, []):
                        connections += kept
                        segments = segments + [(kind, set_rule(segment, own_rule, net_rule))
                                               for kind, segment in moved]
                    counts["joined"] += 1
                    write_net(output, name, connections, segments, properties)
                for name, connections, segments, properties in block_nets:
                    write_net(output, name, connections, segments, properties)
            else:
                output.write(start + "\n")
                output.write("".join(text + "\n" for text, _ in statements))
            output.write(f"END {section}\n")
        output.write("END DESIGN\n")

    print(f"{len(instances)} block instances placed: {' '.join(sorted(instances))}")
    print(f"{component_count} components, {len(top_nets) + len(block_nets)} nets")
    print(f"{counts['joined']} top nets joined with block nets at {len(junction)} instance pins, "
          f"{counts['pin_only']} of those pins with no net inside the block")
    print(f"{counts['internal']} block nets inside the instances")
    print(f"{len(vias.copies)} turned via copies")
    print(f"{len(counts['unjoined'])} block port nets with no top net")
    for name in counts["unjoined"]:
        print(f"  no top net at {name}")
    return 0


def move_component(tokens, instance, placement, sizes):
    name, master = tokens[1], tokens[2]
    if master not in sizes:
        raise AssemblyError(f"{instance}/{name}: master {master} has no LEF")
    moved = ["-", f"{instance}/{name}", master] + tokens[3:]
    for index, token in enumerate(tokens):
        if token in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            width, height = sizes[master]
            if ORIENTATIONS[orientation][1] != 0:
                width, height = height, width
            left, bottom, _, _ = placement.box(x, y, x + width, y + height)
            turned = ORIENTATION_OF[compose(placement.matrix, ORIENTATIONS[orientation])]
            moved[index + 1:index + 6] = ["(", str(left), str(bottom), ")", turned]
            break
    else:
        raise AssemblyError(f"{instance}/{name} is not placed")
    return "    " + " ".join(moved)


if __name__ == "__main__":
    sys.exit(main())
