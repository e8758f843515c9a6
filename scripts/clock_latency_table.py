import argparse
import sys
import textwrap
from pathlib import Path

from checkout_paths import relative_path
from clock_tree_check import read_arrivals

COLUMNS = ["Sinks", "Pins", "Clock pin", "Own tree min", "Own tree mean", "Own tree max", "Budget",
           "Sinks min", "Sinks max", "Spread"]


def parse_pairs(values, option, kind):
    pairs = {}
    for value in values:
        key, separator, rest = value.partition("=")
        try:
            pairs[key] = kind(rest)
        except ValueError:
            rest = ""
        if not separator or not key or not rest:
            sys.exit(f"{option} wants NAME=VALUE, not {value}")
    return pairs


def number(value):
    return "" if value is None else f"{value:.1f}"


def row(name, arrivals, pin=None, budget=""):
    own = [arrival - pin for arrival in arrivals] if pin is not None else []
    return [name, str(len(arrivals)), number(pin),
            number(min(own) if own else None), number(sum(own) / len(own) if own else None),
            number(max(own) if own else None), budget,
            number(min(arrivals)), number(max(arrivals)), number(max(arrivals) - min(arrivals))]


def clock_rows(arguments, corner, clock, port, sinks, partition_pins, failures):
    """Returns the table's rows for one clock at one corner."""
    rows = []
    budget = arguments.budget.get(clock)
    if budget is None:
        failures.append(f"{corner} {clock}: no partition budget given")
        return rows
    for instance in arguments.instances:
        pin = partition_pins.get(instance)
        inside = [arrival - port for kind, level, _, arrival in sinks if level == instance]
        if pin is None or not inside:
            failures.append(f"{corner} {clock} {instance}: no arrival at its clock pin or at its sinks")
            continue
        pin -= port
        if corner == arguments.judged_corner:
            within = all(budget - arguments.tolerance <= arrival - pin <= budget + arguments.tolerance
                         for arrival in inside)
            verdict = f"{budget:.0f} ± {arguments.tolerance:.0f}, {'within' if within else 'outside'}"
        else:
            verdict = f"{budget:.0f} ± {arguments.tolerance:.0f}, held at {arguments.judged_corner} only"
        rows.append(row(f"{instance} sinks", inside, pin, verdict))

    top = [arrival - port for kind, level, _, arrival in sinks if kind == "flop" and level == "top"]
    if not top:
        failures.append(f"{corner} {clock}: no arrival at the top's registers")
    else:
        rows.append(row("top registers", top))

    # The top's memories are the SRAMs, each on a row of its own, and the
    # register files sit inside the partitions, grouped by instance.
    srams = {}
    register_files = {}
    for kind, level, name, arrival in sinks:
        if kind != "macro":
            continue
        memory = name.rsplit("/", 1)[0]
        if level == "top":
            srams.setdefault(memory, []).append(arrival - port)
        else:
            register_files.setdefault(level, {}).setdefault(memory, []).append(arrival - port)
    wanted = arguments.srams.get(clock, 0)
    if len(srams) != wanted:
        failures.append(f"{corner} {clock}: {len(srams)} SRAMs among the sinks, not {wanted}")
    for memory, arrivals in sorted(srams.items()):
        rows.append(row(f"SRAM {memory}", arrivals))
    wanted = arguments.register_files.get(clock, 0)
    for instance in arguments.instances:
        found = register_files.get(instance, {})
        if len(found) != wanted:
            failures.append(f"{corner} {clock} {instance}: {len(found)} register files among the sinks, not {wanted}")
        if found:
            arrivals = [arrival for pins in found.values() for arrival in pins]
            rows.append(row(f"register files {instance}", arrivals, partition_pins.get(instance, port) - port))
    unknown = set(register_files) - set(arguments.instances)
    if unknown:
        failures.append(f"{corner} {clock}: memories in levels {', '.join(sorted(unknown))}")

    everything = [arrival - port for _, _, _, arrival in sinks]
    rows.append(row("all sinks, both levels", everything))
    return rows


def rst_table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for cells in [COLUMNS, *rows]:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines + [""]


def text_table(title, rows):
    widths = [max(len(cells[column]) for cells in [COLUMNS, *rows]) for column in range(len(COLUMNS))]
    lines = [title]
    for cells in [COLUMNS, *rows]:
        lines.append("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(cells, widths))).rstrip())
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Table the clock latency of both levels at each corner.")
    parser.add_argument("--arrivals", action="append", default=[], help="CORNER=FILE of clock arrivals")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock to table")
    parser.add_argument("--budget", action="append", default=[], help="CLOCK=PS inside each partition")
    parser.add_argument("--tolerance", type=float, required=True, help="ps either side of the budget")
    parser.add_argument("--judged-corner", required=True, help="corner at which the budgets hold")
    parser.add_argument("--srams", action="append", default=[], help="CLOCK=COUNT of the top's memories")
    parser.add_argument("--register-files", action="append", default=[],
                        help="CLOCK=COUNT of memories inside each partition")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--text", required=True)
    arguments = parser.parse_args()
    arguments.budget = parse_pairs(arguments.budget, "--budget", float)
    arguments.srams = parse_pairs(arguments.srams, "--srams", int)
    arguments.register_files = parse_pairs(arguments.register_files, "--register-files", int)
    corners = parse_pairs(arguments.arrivals, "--arrivals", str)
    if not corners or not arguments.clock:
        sys.exit("give at least one --arrivals and one --clock")

    # A table left from an earlier run must not outlive a failing one
    for output in (arguments.rst, arguments.text):
        Path(output).unlink(missing_ok=True)

    failures = []
    tables = []
    for corner, path in corners.items():
        if not Path(path).is_file():
            failures.append(f"{corner}: no arrivals file {path}")
            continue
        ports, sinks, partition_pins, problems = read_arrivals(path)
        failures.extend(f"{corner} arrivals: {problem}" for problem in problems)
        for clock in arguments.clock:
            if clock not in ports or clock not in sinks:
                failures.append(f"{corner} {clock}: no arrivals at its port or at any sink in {path}")
                continue
            rows = clock_rows(arguments, corner, clock, ports[clock], sinks[clock],
                              partition_pins.get(clock, {}), failures)
            tables.append((f"{clock} at {corner}", rows))

    if failures:
        for failure in failures:
            print(f"FAIL clock latency: {failure}")
        return 1

    title = f"Clock latency of run {arguments.run} at commit {arguments.commit}"
    sources = ", ".join(relative_path(path) for path in corners.values())
    notes = (f"Flat timing of mode func at {', '.join(corners)}, read from {sources}."
             " Times are in ps from the clock edge at the tile's port, each midway between the early and late"
             " arrival. The clock pin of a partition is the arrival at the inputs of its first clock buffers."
             " Its own tree counts from there to each of its flip-flops and memory clock pins, and is held to"
             f" the partition's budget within the tolerance at {arguments.judged_corner}. Spread is the largest"
             " less the smallest arrival of the row, so that the spread of all sinks is the skew across both"
             " levels.")
    rst = [".. Generated by scripts/clock_latency_table.py through make clock-table; not edited by hand.", "",
           title, "=" * len(title), "", notes, ""]
    text = [title, "", textwrap.fill(notes, 100, break_on_hyphens=False), ""]
    for caption, rows in tables:
        rst.extend(rst_table(caption, rows))
        text.extend(text_table(caption, rows))
    Path(arguments.rst).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.rst).write_text("\n".join(rst))
    Path(arguments.text).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.text).write_text("\n".join(text))
    print("\n".join(text))
    print(f"PASS clock latency: {len(tables)} tables in {arguments.rst} and {arguments.text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
