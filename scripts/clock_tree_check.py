import argparse
import sys
from pathlib import Path

# The arrivals file holds one line a pin, as the flat timing session writes
# it: "port CLOCK CLOCK PS" for the clock's own port, "flop CLOCK LEVEL PIN PS"
# and "macro CLOCK LEVEL PIN PS" for the sinks, with LEVEL "top" or the
# partition instance, and "partition_pin CLOCK INSTANCE PIN PS" for the
# arrival at the inputs of each partition's first clock buffers. Times are
# in ps from the clock edge, midway between early and late.


def read_arrivals(path):
    ports = {}
    sinks = {}
    partition_pins = {}
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "port" and len(fields) == 4:
            clock, time = fields[1], fields[3]
        elif kind in ("flop", "macro", "partition_pin") and len(fields) == 5:
            clock, level, pin, time = fields[1:]
        else:
            problems.append(f"line {number} not understood: {line}")
            continue
        if time == "none":
            problems.append(f"no arrival of {clock} at {fields[-2]}")
            continue
        arrival = float(time)
        if kind == "port":
            ports[clock] = arrival
        elif kind == "partition_pin":
            partition_pins.setdefault(clock, {})[level] = arrival
        else:
            sinks.setdefault(clock, []).append((kind, level, pin, arrival))
    return ports, sinks, partition_pins, problems


def spread(values):
    return min(values), max(values), sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser(description="Check the clock insertion and skew across both levels.")
    parser.add_argument("arrivals")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock held to the limits below")
    parser.add_argument("--report-only", action="append", default=[], help="clock reported against its budget only")
    parser.add_argument("--max-insertion", type=float, required=True, help="ps from the port to any sink")
    parser.add_argument("--max-skew", type=float, required=True, help="ps between the earliest and latest sink")
    parser.add_argument("--budget", action="append", default=[], help="CLOCK=PS inside each partition")
    parser.add_argument("--tolerance", type=float, required=True, help="ps either side of the budget")
    parser.add_argument("--macros", action="append", default=[],
                        help="CLOCK=COUNT memory instances that the clock must reach")
    arguments = parser.parse_args()

    budgets = {}
    for value in arguments.budget:
        clock, _, time = value.partition("=")
        budgets[clock] = float(time)
    macro_counts = {}
    for value in arguments.macros:
        clock, _, count = value.partition("=")
        macro_counts[clock] = int(count)

    if not Path(arguments.arrivals).is_file():
        print(f"FAIL clock tree: no arrivals file {arguments.arrivals}")
        return 1
    ports, sinks, partition_pins, problems = read_arrivals(arguments.arrivals)
    failures = [f"arrivals: {problem}" for problem in problems]

    for clock in arguments.clock + arguments.report_only:
        checked = clock in arguments.clock
        label = "" if checked else " (report only)"
        if clock not in ports or clock not in sinks:
            failures.append(f"{clock}: no arrivals at its port or at any sink")
            continue
        port = ports[clock]
        print(f"clock {clock}{label}: port arrival {port:.1f} ps, insertion counted from it")

        groups = {}
        for kind, level, _, arrival in sinks[clock]:
            groups.setdefault((level, kind), []).append(arrival - port)
        for (level, kind), times in sorted(groups.items()):
            low, high, mean = spread(times)
            print(f"  {level:8} {kind:5} {len(times):6} pins  min {low:6.1f}  max {high:6.1f}  mean {mean:6.1f} ps")

        everything = [arrival - port for _, _, _, arrival in sinks[clock]]
        low, high, mean = spread(everything)
        skew = high - low
        print(f"  all      sinks {len(everything):6} pins  min {low:6.1f}  max {high:6.1f}  mean {mean:6.1f} ps,"
              f" skew {skew:.1f} ps")
        # Each memory clock pin on a line of its own, against the spread of
        # the flip-flops of its level.
        macros = [(level, pin, arrival - port) for kind, level, pin, arrival in sinks[clock] if kind == "macro"]
        instances = {pin.rsplit("/", 1)[0] for _, pin, _ in macros}
        if clock in macro_counts:
            print(f"  memory clock pins: {len(macros)} pins on {len(instances)} memories,"
                  f" {macro_counts[clock]} expected")
            if len(instances) != macro_counts[clock]:
                failures.append(f"{clock}: {len(instances)} memories among the sinks, not {macro_counts[clock]}")
        for level, pin, arrival in sorted(macros):
            flops = groups.get((level, "flop"), [])
            if not flops:
                failures.append(f"{clock} {pin}: no flip-flops of level {level} to compare with")
                continue
            low, high, mean = spread(flops)
            if arrival < low:
                place = f"{low - arrival:.1f} ps before"
            elif arrival > high:
                place = f"{arrival - high:.1f} ps after"
            else:
                place = "inside"
            print(f"    {pin:60} {arrival:6.1f} ps, {arrival - mean:+6.1f} ps from the {level} flip-flops' mean,"
                  f" {place} their spread")

        if checked and high > arguments.max_insertion:
            failures.append(f"{clock}: insertion {high:.1f} ps over {arguments.max_insertion:.0f} ps")
        if checked and skew > arguments.max_skew:
            failures.append(f"{clock}: skew {skew:.1f} ps over {arguments.max_skew:.0f} ps")

        if clock not in budgets:
            failures.append(f"{clock}: no partition budget given")
            continue
        budget = budgets[clock]
        for instance in arguments.instances:
            pin = partition_pins.get(clock, {}).get(instance)
            inside = [arrival - pin for _, level, _, arrival in sinks[clock] if level == instance and pin is not None]
            if pin is None or not inside:
                failures.append(f"{clock} {instance}: no arrival at its clock pin or at its sinks")
                continue
            low, high, mean = spread(inside)
            within = budget - arguments.tolerance <= low and high <= budget + arguments.tolerance
            verdict = "within" if within else "outside"
            print(f"  {instance}: pin at {pin - port:6.1f} ps, own tree min {low:6.1f}  max {high:6.1f}"
                  f"  mean {mean:6.1f} ps, {verdict} {budget:.0f} +- {arguments.tolerance:.0f} ps")
            if not within:
                message = (f"{clock} {instance}: own tree {low:.1f} to {high:.1f} ps, outside"
                           f" {budget:.0f} +- {arguments.tolerance:.0f} ps")
                if checked:
                    failures.append(message)
                else:
                    print(f"  note: {message}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS clock tree: {', '.join(arguments.clock)} within {arguments.max_insertion:.0f} ps of insertion"
          f" and {arguments.max_skew:.0f} ps of skew, partition trees within their budgets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
