import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from checkout_paths import ROOT, relative_path, relative_text

SCRIPT = Path(__file__).with_name("budget_table.tcl")
INSTANCES = "u_part*"
MODES = ("func", "shift")
CORNERS = {"slow": ("SS", "setup"), "fast": ("FF", "hold")}

# PORT GROUPS
# The partition's groups are timed on the partition at its ports and on the
# tile at the pins of all four instances.
PARTITION_GROUPS = [
    ("bcast", "bcast_*", "in", "bcast_*"),
    ("ret", "ret_*", "out", "ret_*"),
    ("ring_in", "ring_in_*", "in", "ring_in_*"),
    ("ring_out", "ring_out_*", "out", "ring_out_*"),
    ("scan_in", "scan_in*", "in", "scan_in*"),
    ("scan_out", "scan_out*", "out", "scan_out*"),
    ("scan_ring_in", "scan_ring_in", "in", "scan_ring_in"),
    ("scan_ring_out", "scan_ring_out", "out", "scan_ring_out"),
    ("rst_n", "rst_n", "in", "rst_n"),
    ("ring_rst_n", "ring_rst_n", "in", "ring_rst_n"),
    ("part_id", "part_id", "in", "part_id*"),
]

# The requirements give 450 ps outside the tile each way for the streams and
# 5.0 ns for the ring.
TILE_GROUPS = [
    ("load_in", "load_valid, load_data", "in", "load_valid load_data*", 450.0),
    ("load_out", "load_ready", "out", "load_ready", 450.0),
    ("unload_in", "unload_ready", "in", "unload_ready", 450.0),
    ("unload_out", "unload_valid, unload_data", "out", "unload_valid unload_data*", 450.0),
    ("tile_ring_in", "ring_in_*", "in", "ring_in_*", 5000.0),
    ("tile_ring_out", "ring_out_*", "out", "ring_out_*", 5000.0),
]

PARASITICS_WARNING = re.compile(r"^Warning \d+: .*\.spef")
ERROR = re.compile(r"^Error")


class Failure(Exception):
    pass


def parse_pairs(values, option):
    pairs = {}
    for value in values:
        key, separator, rest = value.partition("=")
        if not separator or not rest:
            raise Failure(f"{option} wants NAME=VALUE, not {value}")
        pairs[key] = rest
    return pairs


def group_list(level):
    if level == "qap_part":
        return [(key, f"port_{direction}", pattern) for key, _, direction, pattern in PARTITION_GROUPS]
    pins = [(key, f"pin_{direction}", " ".join(f"{INSTANCES}/{word}" for word in pattern.split()))
            for key, _, direction, pattern in PARTITION_GROUPS]
    ports = [(key, f"port_{direction}", pattern) for key, _, direction, pattern, _ in TILE_GROUPS]
    return pins + ports


# SESSIONS
def run_session(arguments, level, mode, corner):
    tag, check = CORNERS[corner]
    folder = Path(arguments.output) / "sessions" / f"{level}_{mode}_{tag}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    liberty = arguments.liberty[corner]
    if level == "qap_tile":
        liberty += " " + arguments.abstract[corner]
    environment = dict(os.environ)
    environment.update({
        "RESULTS": str(folder / "results.txt"),
        "PATHS": str(folder / "paths.rpt"),
        "LIBERTY": liberty,
        "NETLIST": arguments.netlist[level],
        "TOP": level,
        "SPEF": arguments.spef[level],
        "SDC": arguments.sdc[f"{level}_{mode}"],
        "CHECK": check,
        "SCAN_ENABLE_HIGH": "scan_en" if mode == "shift" else "",
        "PORT_GROUPS": "; ".join(f"{key} {kind} {{{pattern}}}" for key, kind, pattern in group_list(level)),
    })
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", str(SCRIPT)]
    start = time.monotonic()
    with open(folder / "session.log", "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return {"level": level, "mode": mode, "corner": tag, "check": check, "folder": folder,
            "status": status, "seconds": time.monotonic() - start}


def number(word, line):
    try:
        return float(word)
    except ValueError:
        raise Failure(f"not a number in '{line}'")


def read_session(session):
    """Fills the session with what its results say, or raises Failure."""
    name = f"{session['level']} {session['mode']} {session['corner']}"
    folder = session["folder"]
    if session["status"] != 0:
        raise Failure(f"{name}: session ended with {session['status']}, see {folder / 'session.log'}")
    log = (folder / "session.log").read_text(errors="replace").splitlines()
    for pattern, what in ((ERROR, "errors"), (PARASITICS_WARNING, "warnings while reading parasitics")):
        found = [line for line in log if pattern.match(line)]
        if found:
            raise Failure(f"{name}: {len(found)} {what}, first: {found[0]}")

    results = folder / "results.txt"
    if not results.exists():
        raise Failure(f"{name}: no {results}")
    # The session names constraint files by absolute path, which the package
    # must not carry.
    results.write_text(relative_text(results.read_text()))
    session.update({"constraints": {}, "uncertainty": {}, "clocks": {}, "groups": {}, "members": {},
                    "paths": {}, "untimed": {}, "unannotated": None, "finished": False})
    for line in results.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "constraint" and len(words) >= 8 and words[7] == "|":
            port, kind, value, clock, file, source_line = words[1:7]
            text = line.split(" | ", 1)[1]
            value = None if value == "-" else number(value, line)
            session["constraints"].setdefault(port, {})[kind] = (value, clock, file, int(source_line), text)
        elif key == "uncertainty" and len(words) >= 7 and words[6] == "|":
            session["uncertainty"][(words[1], words[2])] = number(words[3], line)
        elif key == "clock" and len(words) == 3:
            session["clocks"][words[1]] = number(words[2], line)
        elif key == "unannotated" and len(words) == 2:
            session["unannotated"] = int(number(words[1], line))
        elif key == "group" and len(words) == 4:
            session["groups"][words[1]] = int(number(words[3], line))
        elif key == "member" and len(words) == 3:
            session["members"].setdefault(words[1], []).append(words[2])
        elif key == "path" and len(words) == 4 and words[3] == "none":
            session["paths"][words[1]] = None
        elif key == "path" and len(words) == 7:
            session["paths"][words[1]] = (number(words[3], line), int(number(words[4], line)), words[5], words[6])
        elif key == "untimed" and len(words) >= 5:
            session["untimed"].setdefault(words[1], []).append((words[3], words[4:]))
        elif key == "finished" and len(words) == 1:
            session["finished"] = True
        else:
            raise Failure(f"{name}: line not understood: {line}")
    if not session["finished"]:
        raise Failure(f"{name}: results end before 'finished'")
    if session["unannotated"] != 0:
        raise Failure(f"{name}: {session['unannotated']} loaded drivers without parasitics")
    for key, _, _ in group_list(session["level"]):
        if not session["groups"].get(key):
            raise Failure(f"{name}: group {key} has no ports or pins")
        if key not in session["paths"]:
            raise Failure(f"{name}: no path line for group {key}")
    return session


# CONSTRAINTS
def cite(record, root):
    _, _, file, line, text = record
    return f"{relative_path(file, root)} line {line}: ``{text}``"


def common(session, ports, kind, what):
    """The one record of the kind that all the ports share."""
    records = {session["constraints"].get(port, {}).get(kind) for port in ports}
    if None in records:
        return None
    if len(records) != 1:
        raise Failure(f"{session['level']} {session['mode']}: {what} has {len(records)} different {kind} constraints")
    return records.pop()


def port_delays(session, ports, direction, what):
    maximum = common(session, ports, f"{direction}put_max", what)
    minimum = common(session, ports, f"{direction}put_min", what)
    if maximum is None or minimum is None:
        return None
    clock = maximum[1]
    if clock not in session["clocks"] or (clock, "setup") not in session["uncertainty"]:
        raise Failure(f"{session['level']} {session['mode']}: {what} is timed on {clock}, which has no period or uncertainty")
    return {"max": maximum, "min": minimum, "clock": clock, "period": session["clocks"][clock],
            "uncertainty": session["uncertainty"][(clock, "setup")]}


def hold_exception(session, ports):
    return common(session, ports, "false_path_hold", "hold exception")


# REASONS
def names_text(names):
    """Names gathered by instance and by bus, such as ret_data[63] on u_part0 to u_part3."""
    places = {}
    for name in names:
        instance, _, rest = name.rpartition("/")
        places.setdefault(rest, []).append(instance)
    buses = {}
    for rest, instances in places.items():
        match = re.fullmatch(r"(.*)\[(\d+)\]", rest)
        base, index = (match.group(1), int(match.group(2))) if match else (rest, None)
        buses.setdefault((base, tuple(sorted(instances))), []).append(index)
    parts = []
    for (base, instances), indices in sorted(buses.items()):
        if None in indices:
            text = base
        else:
            indices = sorted(indices)
            runs = []
            for index in indices:
                if runs and index == runs[-1][1] + 1:
                    runs[-1][1] = index
                else:
                    runs.append([index, index])
            text = base + "[" + ",".join(f"{a}" if a == b else f"{b}:{a}" for a, b in runs) + "]"
        if instances != ("",):
            text += " on " + ", ".join(instances)
        parts.append(text)
    return "; ".join(parts)


def reason(side, check, evidence, hold_record, partner, root):
    """Why an object has no timed path, or None if nothing explains it."""
    if check == "hold" and hold_record is not None:
        return f"no hold check, {cite(hold_record, root)}"
    kind = evidence[0]
    if kind == "constant":
        return "tied to a constant at the tile"
    if kind == "no_register":
        return {"port_in": "reaches no register", "pin_out": "nothing at the top reads it",
                "port_out": "no register drives it", "pin_in": "no register at the top drives it"}[side]
    if kind == "no_rising_clock" and len(evidence) == 4 and evidence[1] == evidence[2]:
        return ("no rising clock edge reaches the registers at its far end in this mode, since each "
                "sits behind an ICG clock gate whose test enable the mode holds at 1")
    if kind == "unexplained" and side == "pin_in" and partner == "no_register":
        return "the partition reads no such bit, so its abstract has no check at the pin"
    return None


def note_number(notes, by_reason):
    note = " ".join(f"{names_text(names)}: {text}." for text, names in by_reason.items())
    if note not in notes:
        notes.append(note)
    return notes.index(note) + 1


def side_cell(session, key, side, hold_record, partners, notes, root):
    """The slack figure of one group on one side, with what is left untimed."""
    path = session["paths"][key]
    total = session["groups"][key]
    untimed = session["untimed"].get(key, [])
    expected = total - (path[1] if path else 0)
    if len(untimed) != expected:
        raise Failure(f"{session['level']} {session['mode']} {session['check']}: group {key} has "
                      f"{expected} objects without a timed path but {len(untimed)} untimed lines")
    by_reason = {}
    for name, evidence in untimed:
        partner = partners.get(name.rpartition("/")[2])
        text = reason(side, session["check"], evidence, hold_record, partner, root)
        if text is None:
            raise Failure(f"{session['level']} {session['mode']} {session['check']}: {name} of group {key} "
                          f"has no timed path and no known reason ({' '.join(evidence)})")
        by_reason.setdefault(text, []).append(name)
    if path is None:
        if len(by_reason) == 1:
            return f"none, {next(iter(by_reason))}"
        return f"none, note {note_number(notes, by_reason)}"
    figure = f"{path[0]:.1f}"
    if by_reason:
        figure += f" ({path[1]} of {total} timed, note {note_number(notes, by_reason)})"
    return figure


def ps(value):
    return f"{value:.0f}"


# TABLES
def partition_rows(sessions, root, notes):
    rows = []
    for key, label, direction, _ in PARTITION_GROUPS:
        for mode in MODES:
            part = sessions[("qap_part", mode, "SS")]
            tile = sessions[("qap_tile", mode, "SS")]
            ports = part["members"].get(key, [])
            what = f"group {label}"
            delays = port_delays(part, ports, direction, what)
            if delays is not None:
                clock = f"{delays['clock']}, {ps(delays['period'])}"
                top = delays["max"][0]
                uncertainty = delays["uncertainty"]
                share = ps(delays["period"] - top - uncertainty)
                top, uncertainty = ps(top), ps(uncertainty)
                constraint = f"{cite(delays['max'], root)} and {cite(delays['min'], root)}"
            else:
                bound = common(part, ports, "max_delay", what)
                if bound is None:
                    raise Failure(f"qap_part {mode}: {what} has neither port delays nor a bound in its constraints")
                share = ps(bound[0])
                uncertainty = "none, a bound"
                constraint = cite(bound, root)
                tile_bound = common(tile, ports, "max_delay", what) if all(port in tile["constraints"] for port in ports) else None
                if tile_bound is not None:
                    clock = f"none, {ps(tile_bound[0])} at the tile"
                    top = ps(tile_bound[0] - bound[0])
                    constraint += f" and {cite(tile_bound, root)}"
                else:
                    clock = "none"
                    top = "tied at the tile"
            cells = [f"``{label}``", mode, clock, top, share, uncertainty, constraint]
            for level, side in (("qap_part", f"port_{direction}"), ("qap_tile", f"pin_{direction}")):
                for tag in ("SS", "FF"):
                    session = sessions[(level, mode, tag)]
                    own = sessions[("qap_part", mode, tag)]
                    if level == "qap_part":
                        hold_record = hold_exception(own, ports)
                    else:
                        hold_record = hold_exception(session, ports) if all(port in session["constraints"] for port in ports) else None
                    partners = {name: evidence[0] for name, evidence in own["untimed"].get(key, [])}
                    cells.append(side_cell(session, key, side, hold_record, partners, notes, root))
            rows.append(cells)
    return rows


def tile_rows(sessions, root, notes):
    rows = []
    for key, label, direction, _, required in TILE_GROUPS:
        for mode in MODES:
            tile = sessions[("qap_tile", mode, "SS")]
            ports = tile["members"].get(key, [])
            delays = port_delays(tile, ports, direction, f"tile group {label}")
            if delays is None:
                raise Failure(f"qap_tile {mode}: tile group {label} has no port delays in its constraints")
            outside = delays["max"][0]
            if outside != required:
                raise Failure(f"qap_tile {mode}: tile group {label} has {outside} ps outside, not the required {required} ps")
            cells = [f"``{label}``", direction, mode, f"{delays['clock']}, {ps(delays['period'])}", ps(required),
                     ps(outside), ps(delays["period"] - outside - delays["uncertainty"]), ps(delays["uncertainty"]),
                     f"{cite(delays['max'], root)} and {cite(delays['min'], root)}"]
            for tag in ("SS", "FF"):
                session = sessions[("qap_tile", mode, tag)]
                cells.append(side_cell(session, key, f"port_{direction}", hold_exception(session, ports), {}, notes, root))
            rows.append(cells)
    return rows


PARTITION_HEADER = ["Ports", "Mode", "Clock, cycle (ps)", "Top (ps)", "Partition (ps)", "Uncertainty (ps)",
                    "Constraint", "Partition setup SS", "Partition hold FF", "Top setup SS", "Top hold FF"]
TILE_HEADER = ["Ports", "Direction", "Mode", "Clock, cycle (ps)", "Requirement (ps)", "Outside (ps)",
               "Tile (ps)", "Uncertainty (ps)", "Constraint", "Setup SS", "Hold FF"]


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def plain_table(header, rows):
    lines = []
    for row in rows:
        lines.append(row[0].replace("``", "") + f" ({row[1]})")
        lines.extend(f"    {name}: {cell.replace('``', '')}" for name, cell in zip(header[2:], row[2:]))
        lines.append("")
    return lines


def write_documents(arguments, sessions, partition, partition_notes, tile, tile_notes, seconds):
    title = f"Port budgets of run {arguments.run}, commit {arguments.commit}"
    intro = [
        "Each partition group is timed on each side of its pins. The partition side is the routed partition "
        "alone with its own parasitics and mode constraints. The top side is the routed tile with the partition "
        "as its routed abstract, worst over the four instances. Setup is timed at SS and hold at FF, and each "
        "figure is the worst slack in ps over the group. The cycle is split into the top's share (the port delay "
        "of the partition's constraints), the partition's share and the setup uncertainty. Port delays count "
        "from the mean clock arrival at the registers.",
        "",
        "The abstract is written from the functional constraints, so the shift rows on the top side use the "
        "functional view of the partition.",
        "",
    ]
    session_lines = [f"{level} {mode} {corner}, {session['check']}: {session['seconds']:.0f} s"
                     for (level, mode, corner), session in sorted(sessions.items())]
    inputs = [f"{name}: {relative_path(value)}" for name, value in (
        ("partition netlist", arguments.netlist["qap_part"]), ("partition parasitics", arguments.spef["qap_part"]),
        ("tile netlist", arguments.netlist["qap_tile"]), ("tile parasitics", arguments.spef["qap_tile"]),
        ("partition abstract, SS", arguments.abstract["slow"]), ("partition abstract, FF", arguments.abstract["fast"]))]

    rst = [".. Generated by scripts/budget_table.py through make budget-table; not edited by hand.", "",
           title, "=" * len(title), ""] + intro
    rst += ["Partition ports", "---------------", ""] + list_table(PARTITION_HEADER, partition)
    rst += [f"{index}. {note}" for index, note in enumerate(partition_notes, 1)] + [""]
    rst += ["Tile ports", "----------", "",
            "The tile's own ports against the requirements, timed on the tile with the partitions as abstracts.", ""]
    rst += list_table(TILE_HEADER, tile)
    rst += [f"{index}. {note}" for index, note in enumerate(tile_notes, 1)] + [""]
    rst += ["Sessions", "--------", "", f"Eight OpenSTA sessions in {seconds:.0f} s:", ""]
    rst += [f"- {line}" for line in session_lines] + [""] + [f"- {line}" for line in inputs] + [""]

    text = [title, "=" * len(title), ""] + intro + ["PARTITION PORTS", ""] + plain_table(PARTITION_HEADER, partition)
    text += [f"Note {index}. {note}" for index, note in enumerate(partition_notes, 1)] + [""]
    text += ["TILE PORTS", ""] + plain_table(TILE_HEADER, tile)
    text += [f"Note {index}. {note}" for index, note in enumerate(tile_notes, 1)] + [""]
    text += ["SESSIONS", ""] + session_lines + [""] + inputs + [""]

    output = Path(arguments.output)
    (output / "budget.rst").write_text("\n".join(rst) + "\n")
    (output / "budget.txt").write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--netlist", nargs=2, action="append", metavar=("LEVEL", "FILE"), required=True)
    parser.add_argument("--spef", nargs=2, action="append", metavar=("LEVEL", "FILE"), required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="qap_part_func=FILE and so on")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow=FILES fast=FILES")
    parser.add_argument("--abstract", nargs="+", required=True, help="slow=FILE fast=FILE")
    parser.add_argument("--output", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800)
    arguments = parser.parse_args()

    try:
        if not arguments.run.strip() or not arguments.commit.strip():
            raise Failure("the table needs a run name and a commit")
        arguments.netlist = dict(arguments.netlist)
        arguments.spef = dict(arguments.spef)
        arguments.sdc = parse_pairs(arguments.sdc, "--sdc")
        arguments.liberty = parse_pairs(arguments.liberty, "--liberty")
        arguments.abstract = parse_pairs(arguments.abstract, "--abstract")
        for level in ("qap_part", "qap_tile"):
            for table, what in ((arguments.netlist, "--netlist"), (arguments.spef, "--spef")):
                if level not in table:
                    raise Failure(f"{what} names no file for {level}")
            for mode in MODES:
                if f"{level}_{mode}" not in arguments.sdc:
                    raise Failure(f"--sdc names no file for {level}_{mode}")
        for corner in CORNERS:
            if corner not in arguments.liberty or corner not in arguments.abstract:
                raise Failure(f"--liberty and --abstract each need {corner}=")

        Path(arguments.output).mkdir(parents=True, exist_ok=True)
        for stale in ("budget.rst", "budget.txt"):
            (Path(arguments.output) / stale).unlink(missing_ok=True)
        start = time.monotonic()
        runs = [(level, mode, corner) for level in ("qap_part", "qap_tile") for mode in MODES for corner in CORNERS]
        with ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
            finished = list(pool.map(lambda run: run_session(arguments, *run), runs))
        seconds = time.monotonic() - start

        failures = []
        sessions = {}
        for session in finished:
            print(f"session {session['level']} {session['mode']} {session['corner']}: "
                  f"{session['status']} in {session['seconds']:.0f} s")
            try:
                read_session(session)
                sessions[(session["level"], session["mode"], session["corner"])] = session
            except Failure as failure:
                failures.append(str(failure))
        if failures:
            raise Failure(*failures)

        root = ROOT
        partition_notes = []
        partition = partition_rows(sessions, root, partition_notes)
        tile_notes = []
        tile = tile_rows(sessions, root, tile_notes)
        write_documents(arguments, sessions, partition, partition_notes, tile, tile_notes, seconds)
    except Failure as failure:
        for message in failure.args:
            print(f"FAIL {message}")
        return 1
    print(f"PASS budget table of run {arguments.run} at {arguments.commit}: "
          f"{len(partition)} partition rows, {len(tile)} tile rows, in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
