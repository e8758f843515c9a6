import argparse
import re
import sys
from pathlib import Path

MODES = {"func": "functional mode", "shift": "scan shift mode"}

# The commands and object queries that a view may hold, so that every timer
# that reads SDC takes it.
COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate",
    "set_driving_cell", "set_input_transition", "set_load", "set_max_transition",
    "set_max_capacitance", "set_max_fanout",
}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_lib_cells"}
SLACK_TOLERANCE = 0.1


class Unparsed(Exception):
    pass


# TCL WORDS
def split_words(text, start=0, closing=None):
    """Words of one command from text[start:], up to the closing bracket if
    any. Each word is (kind, text, inner words of a bracketed query)."""
    words = []
    index = start
    while index < len(text):
        char = text[index]
        if char in " \t":
            index += 1
            continue
        if closing and char == closing:
            return words, index + 1
        if text.startswith("{*}", index):
            raise Unparsed("{*} expansion")
        if char == "{":
            depth = 0
            end = index
            while end < len(text):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            if depth:
                raise Unparsed("unbalanced braces")
            words.append(("braced", text[index + 1:end], None))
            index = end + 1
        elif char == "[":
            inner, index = split_words(text, index + 1, "]")
            words.append(("query", "", inner))
        elif char == '"':
            raise Unparsed("quoted word")
        else:
            match = re.match(r"[^\s\[\]{}]+", text[index:])
            if not match:
                raise Unparsed(f"stray {char}")
            word = match.group(0)
            if "$" in word or "\\" in word or ";" in word:
                raise Unparsed(f"substitution in {word}")
            words.append(("bare", word, None))
            index += len(word)
    if closing:
        raise Unparsed("unclosed bracket")
    return words, index


def commands(text):
    """(line number, text) of each command, with continued lines joined and
    comments dropped."""
    joined = []
    pending = ""
    first = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            first = number
            if line.lstrip().startswith("#") or not line.strip():
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        joined.append((first, pending + line))
        pending = ""
    if pending:
        joined.append((first, pending))
    return joined


def lint(text):
    """Lines that some timer could not read as SDC."""
    problems = []
    for number, line in commands(text):
        try:
            words, _ = split_words(line)
            if not words or words[0][0] != "bare":
                raise Unparsed("no command name")
            if words[0][1] not in COMMANDS:
                raise Unparsed(f"command {words[0][1]} is not SDC")
            for kind, _, inner in words[1:]:
                if kind == "query":
                    if not inner or inner[0][1] not in QUERIES:
                        raise Unparsed("query " + (inner[0][1] if inner else "empty") + " is not allowed")
                    if any(word[0] == "query" for word in inner):
                        raise Unparsed("nested query")
        except Unparsed as problem:
            problems.append(f"line {number}: {problem}: {line.strip()[:100]}")
    return problems


# VIEW
def merge_lists(line):
    """[list [get_ports {a}] [get_ports {b}]] becomes [get_ports {a b}]."""
    def merge(match):
        parts = re.findall(r"\[(get_\w+) \{([^{}]*)\}\]", match.group(1))
        kinds = {kind for kind, _ in parts}
        if len(kinds) != 1:
            return match.group(0)
        return "[" + kinds.pop() + " {" + " ".join(name for _, name in parts) + "}]"
    return re.sub(r"\[list ((?:\s*\[get_\w+ \{[^{}]*\}\])+)\s*\]", merge, line)


def view_lines(held):
    lines = []
    for _, line in commands(held):
        line = re.sub(r"\s+", " ", merge_lists(line)).strip()
        # A derate without a delay type holds for cell and net delays alike,
        # and is written out as both so that no timer reads it otherwise.
        match = re.fullmatch(r"set_timing_derate (-early|-late) (\S+)", line)
        if match:
            lines.append(f"set_timing_derate -cell_delay {match.group(1)} {match.group(2)}")
            lines.append(f"set_timing_derate -net_delay {match.group(1)} {match.group(2)}")
            continue
        # A library cell is named in every corner's library.
        line = re.sub(r"\[get_lib_cells \{[^{}/]+/([^{}/]+)\}\]", r"[get_lib_cells {*/\1}]", line)
        if line not in lines:
            lines.append(line)
    return lines


def read_results(path):
    if not path.is_file():
        raise Unparsed(f"{path} is missing")
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[-1] != ["done"]:
        raise Unparsed(f"{path} does not end with done, so the session stopped early")
    results = {"read": None, "said": [], "reference": {}, "units": {}, "ports": {}, "slacks": {}}
    for words in lines[:-1]:
        if words[0] == "read" and words[1:2] == ["ok"]:
            results["read"] = "ok"
        elif words[0] == "read" and words[1:2] == ["failed"]:
            results["read"] = " ".join(words[2:])
        elif words[0] == "said":
            results["said"].append(" ".join(words[1:]))
        elif words[0] == "reference" and len(words) == 3:
            results["reference"][words[1]] = words[2]
        elif words[0] == "unit" and len(words) == 3:
            results["units"][words[1]] = words[2]
        elif words[0] == "port" and len(words) == 3:
            results["ports"][words[1]] = words[2]
        elif words[0] == "slack" and len(words) == 6:
            results["slacks"][tuple(words[1:5])] = None if words[5] == "none" else float(words[5])
        else:
            raise Unparsed(f"unparsed line of {path}: {' '.join(words)}")
    return results


def option(words, name):
    for index, word in enumerate(words[:-1]):
        if word[0] == "bare" and word[1] == name:
            return words[index + 1]
    return None


def query_names(word):
    if word is None or word[0] != "query" or len(word[2]) != 2:
        return []
    return word[2][1][1].split()


def port_delays(held):
    """{(port, command, side): (clock, reference pin)} as the timer holds them,
    with the clock ports and the ports under case analysis."""
    delays = {}
    clocks = set()
    constants = set()
    for _, line in commands(held):
        words, _ = split_words(merge_lists(line))
        command = words[0][1]
        if command == "create_clock":
            clocks.update(query_names(words[-1]))
        elif command == "set_case_analysis":
            constants.update(query_names(words[-1]))
        elif command in ("set_input_delay", "set_output_delay"):
            sides = [side for side in ("max", "min") if ("bare", "-" + side, None) in words]
            sides = sides or ["max", "min"]
            clock = query_names(option(words, "-clock"))
            reference = query_names(option(words, "-reference_pin"))
            for port in query_names(words[-1]):
                for side in sides:
                    delays[(port, command, side)] = (clock[0] if clock else None, reference[0] if reference else None)
    return delays, clocks, constants


def make_view(arguments):
    label = f"{arguments.level}_{arguments.mode}"
    try:
        results = read_results(Path(arguments.results) / "results.txt")
        held = (Path(arguments.results) / "held.sdc").read_text()
    except (Unparsed, OSError) as problem:
        print(f"FAIL sdc view {label}: {problem}")
        return 1
    problems = results["said"] if results["read"] == "ok" else [results["read"]] + results["said"]
    if problems:
        for problem in problems:
            print(f"FAIL sdc view {label}: reading the project's constraints: {problem}")
        return 1

    lines = view_lines(held)
    clocks = [re.search(r"-name (\S+)", line).group(1) for line in lines if line.startswith("create_clock")]
    if not clocks:
        print(f"FAIL sdc view {label}: the timer holds no clock")
        return 1
    for clock in clocks:
        if f"set_propagated_clock [get_clocks {{{clock}}}]" not in lines:
            lines.append(f"set_propagated_clock [get_clocks {{{clock}}}]")

    # Every port delay must count from the pin that the project's constraints chose.
    problems = []
    for clock in clocks:
        if clock not in results["reference"]:
            problems.append(f"no reference pin was chosen for {clock}")
    for line in lines:
        if line.startswith(("set_input_delay", "set_output_delay")):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            pin = re.search(r"-reference_pin \[get_pins \{([^{}]+)\}\]", line)
            if not clock or not pin or results["reference"].get(clock.group(1)) != pin.group(1):
                problems.append(f"port delay without the chosen reference pin: {line}")
    units = [results["units"].get(quantity) for quantity in ("time", "capacitance")]
    if None in units:
        problems.append("the session recorded no time or capacitance unit")
    problems += lint("\n".join(lines))
    if problems:
        for problem in problems[:20]:
            print(f"FAIL sdc view {label}: {problem}")
        if len(problems) > 20:
            print(f"FAIL sdc view {label}: {len(problems) - 20} more problems")
        return 1

    width = max(len(clock) for clock in clocks)
    header = [
        f"# {arguments.level}, {MODES[arguments.mode]}, from {arguments.source} as the timer holds it",
        "# on the routed netlist with its parasitics at the slow and the fast corner.",
        "# Each port delay counts from the clock pin of the register nearest its",
        "# clock's mean arrival at both corners, chosen when the package was made:",
    ]
    header += [f"#   {clock:<{width}}  {results['reference'][clock]}" for clock in clocks]
    body = [line for line in lines if not line.startswith("current_design")]
    design = ["current_design " + arguments.level, f"set_units -time {units[0]} -capacitance {units[1]}"]
    Path(arguments.output).write_text("\n".join(header + design + body) + "\n")
    inputs = sum(line.startswith("set_input_delay") for line in body)
    outputs = sum(line.startswith("set_output_delay") for line in body)
    print(f"{arguments.output}: {inputs} input and {outputs} output delays, "
          + ", ".join(f"{clock} from {results['reference'][clock]}" for clock in clocks))
    return 0


# CHECK
def check(arguments):
    label = arguments.name
    failures = []
    rows = []
    text = Path(arguments.view).read_text() if Path(arguments.view).is_file() else None
    if text is None:
        print(f"FAIL sdc {label}: {arguments.view} is missing")
        return 1
    failures += [f"not SDC, {problem}" for problem in lint(text)]

    try:
        view = read_results(Path(arguments.results) / "results.txt")
        reference = read_results(Path(arguments.reference) / "results.txt")
    except Unparsed as problem:
        print(f"FAIL sdc {label}: {problem}")
        return 1
    if reference["read"] != "ok":
        failures.append(f"the project's constraints did not read: {reference['read']}")
    failures += [f"the timer said while reading the project's constraints: {line}" for line in reference["said"]]
    failures += [f"the timer said while reading: {line}" for line in view["said"]]
    if view["read"] != "ok":
        failures.append(f"the read stops: {view['read']}")
    else:
        try:
            delays, clocks, constants = port_delays((Path(arguments.results) / "held.sdc").read_text())
        except (Unparsed, OSError) as problem:
            print(f"FAIL sdc {label}: constraints as held: {problem}")
            return 1
        chosen = reference["reference"]
        untimed = set(arguments.untimed)
        for port, direction in sorted(view["ports"].items()):
            if port in clocks or port in constants or re.sub(r"\[\d+\]$", "", port) in untimed:
                continue
            command = {"input": "set_input_delay", "output": "set_output_delay"}.get(direction)
            if command is None:
                failures.append(f"port {port} is {direction}")
                continue
            for side in ("max", "min"):
                if (port, command, side) not in delays:
                    failures.append(f"{port} has no {direction} delay -{side}")
                    continue
                clock, pin = delays[(port, command, side)]
                if pin is None:
                    failures.append(f"{port} has an {direction} delay -{side} without a reference pin")
                elif pin != chosen.get(clock):
                    failures.append(f"{port} has an {direction} delay -{side} from {pin}, "
                                    f"not from {chosen.get(clock)} as with the project's constraints")

        rows = []
        keys = sorted(set(view["slacks"]) | set(reference["slacks"]))
        for key in keys:
            if key not in view["slacks"] or key not in reference["slacks"]:
                failures.append(f"slack of {' '.join(key)} is missing from one session")
                continue
            project, packaged = reference["slacks"][key], view["slacks"][key]
            if project is None or packaged is None:
                difference = 0.0 if project == packaged else None
            else:
                difference = packaged - project
            rows.append((key, project, packaged, difference))
            if difference is None or abs(difference) > SLACK_TOLERANCE:
                values = ["none" if value is None else f"{value:.4f} ps" for value in (packaged, project)]
                failures.append(f"{' '.join(key)} slack {values[0]} with the view, {values[1]} with the project's constraints")
        if arguments.table:
            table = ["group direction check corner project view difference"]
            for key, project, packaged, difference in rows:
                values = ["none" if value is None else f"{value:.4f}" for value in (project, packaged, difference)]
                table.append(" ".join(list(key) + values))
            Path(arguments.table).write_text("\n".join(table) + "\n")

    if failures:
        for failure in failures:
            print(f"FAIL sdc {label}: {failure}")
        return 1
    compared = [row for row in rows if row[1] is not None]
    largest = max(abs(row[3]) for row in compared) if compared else 0.0
    print(f"PASS sdc {label}: read without the sign-off installation, every port delay set, "
          f"{len(compared)} worst slacks within {largest:.4f} ps of the project's constraints "
          f"and {len(rows) - len(compared)} groups without a path under both")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write and check the hand-off package's constraint views.")
    commands_parser = parser.add_subparsers(dest="action", required=True)
    view = commands_parser.add_parser("view", help="a stand-alone view from the constraints that the timer held")
    view.add_argument("--results", required=True, help="folder of the session on the project's constraints")
    view.add_argument("--level", required=True)
    view.add_argument("--mode", required=True, choices=sorted(MODES))
    view.add_argument("--source", required=True, help="the project's constraint file, named in the header")
    view.add_argument("--output", required=True)
    checking = commands_parser.add_parser("check", help="a view read without the installation against the project's")
    checking.add_argument("--name", required=True)
    checking.add_argument("--view", required=True, help="the constraint file that was read")
    checking.add_argument("--results", required=True, help="folder of the session on the view")
    checking.add_argument("--reference", required=True, help="folder of the session on the project's constraints")
    checking.add_argument("--untimed", nargs="*", default=[], help="inputs, or buses, bounded without a port delay")
    checking.add_argument("--table", help="file for the slack comparison")
    arguments = parser.parse_args()
    if arguments.action == "view":
        return make_view(arguments)
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
