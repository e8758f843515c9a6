import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).with_name("flat_timing.tcl")

# A warning while reading parasitics means that a net or pin of the SPEF was
# not found in the netlist, so that net is timed without its wires.
PARASITICS_WARNING = re.compile(r"^Warning \d+: .*\.spef")
ERROR = re.compile(r"^Error")


def parse_pairs(values, option):
    pairs = {}
    for value in values:
        key, separator, rest = value.partition("=")
        if not separator or not rest:
            sys.exit(f"{option} wants NAME=VALUE, not {value}")
        pairs[key] = rest
    return pairs


def run_session(arguments, mode, corner, sdc, liberty):
    folder = Path(arguments.output) / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    environment = dict(os.environ)
    environment.update({
        "OUTPUT": str(folder),
        "LIBERTY": liberty,
        "NETLISTS": " ".join(arguments.netlists),
        "TOP": arguments.top,
        "INSTANCES": " ".join(arguments.instances),
        "SPEF": arguments.spef,
        "SDC": sdc,
        "TYPICAL_ONLY": " ".join(arguments.typical_only),
    })
    if mode in arguments.scan_enable_high:
        environment["SCAN_ENABLE_HIGH"] = arguments.scan_enable_high[mode]
    if f"{mode}:{corner}" in arguments.arrivals_session:
        environment["ARRIVALS"] = str(folder / "clock_arrivals.txt")
    if arguments.worst_paths:
        environment["WORST_PATHS"] = str(arguments.worst_paths)
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", str(SCRIPT)]
    start = time.monotonic()
    with open(folder / "session.log", "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return folder, status, time.monotonic() - start


def judge(arguments, mode, corner, folder, status, seconds):
    """Returns the session's row of figures and its list of failures."""
    failures = []
    if status != 0:
        failures.append(f"session ended with {status}")

    log = (folder / "session.log").read_text(errors="replace").splitlines()
    warnings = [line for line in log if PARASITICS_WARNING.match(line)]
    errors = [line for line in log if ERROR.match(line)]
    if warnings:
        failures.append(f"{len(warnings)} warnings while reading parasitics, first: {warnings[0]}")
    if errors:
        failures.append(f"{len(errors)} errors, first: {errors[0]}")

    summary_file = folder / "summary.txt"
    lines = summary_file.read_text().splitlines() if summary_file.exists() else []
    words = [line.split() for line in lines if line.strip()]
    seen = {fields[0] for fields in words}
    wanted = {"instance", "unlinked", "derate", "unannotated", "partially_unannotated",
              "slack", "boundary", "memory", "check_setup", "finished"}
    for key in sorted(wanted - seen):
        failures.append(f"no '{key}' line in {summary_file}")

    row = {"setup": [], "hold": [], "groups": [], "boundary": [], "memories": [], "constraints": []}
    for fields in words:
        key = fields[0]
        if key == "instance" and fields[2] != "hierarchical":
            failures.append(f"instance {fields[1]} is {fields[2]}, not a linked module")
        elif key in ("unlinked", "unannotated", "partially_unannotated") and int(fields[1]) > 0:
            failures.append(f"{key.replace('_', ' ')}: {fields[1]} (see {folder})")
        elif key == "derate" and fields[2] != "set":
            failures.append(f"no library cell {fields[1]} to derate")
        elif key == "slack" and fields[3] != "none":
            check, group, worst, total, count = fields[1], fields[2], float(fields[3]), float(fields[4]), int(fields[5])
            row[check].append((worst, total))
            row["groups"].append((check, group, worst, total, count))
            if worst < 0:
                failures.append(f"{check} slack of {group} is {worst:.1f} ps at {count} endpoints")
        elif key == "check_setup_item":
            row["constraints"].append((fields[1].replace("_", " "), int(fields[2])))
        elif key == "boundary" and fields[5] != "none":
            row["boundary"].append((fields[1], fields[2], fields[3], fields[4], float(fields[5]), fields[6]))
        elif key == "memory":
            instance, side, check, slack = fields[1:5]
            if slack == "none":
                if mode == arguments.memory_mode:
                    failures.append(f"no {check} path {side} memory {instance}")
                continue
            row["memories"].append((instance, side, check, float(slack), fields[5]))
            if float(slack) < 0:
                failures.append(f"{check} slack {side} memory {instance} is {float(slack):.1f} ps at {fields[5]}")
    if f"{mode}:{corner}" in arguments.arrivals_session and "arrivals" not in seen:
        failures.append("clock arrivals were not written")
    if mode in arguments.scan_enable_high:
        moved = [int(fields[1]) for fields in words if fields[0] == "scan_enable"]
        if not moved or moved[0] == 0:
            failures.append("the scan enable was not moved onto any scan flip-flop")
    for check in ("setup", "hold"):
        if not row[check]:
            failures.append(f"no {check} path in any group")
    row["seconds"] = seconds
    return row, failures


def worst_and_total(pairs):
    if not pairs:
        return float("nan"), float("nan")
    return min(worst for worst, _ in pairs), sum(total for _, total in pairs)


def main():
    parser = argparse.ArgumentParser(
        description="Time the top flat, one OpenSTA session per mode and corner.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlists", nargs="+", required=True, help="the top's netlist, then the block's")
    parser.add_argument("--spef", required=True, help="parasitics of both levels, joined")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=FILES, space-separated")
    parser.add_argument("--typical-only", nargs="*", default=[], help="library cells with only a typical view")
    parser.add_argument("--arrivals-session", action="append",
                        help="MODE:CORNER that writes clock arrivals, func:slow if none is given")
    parser.add_argument("--memory-mode", default="func",
                        help="mode in which every memory must have timed paths both ways; in shift the"
                             " scan multiplexers leave the memories' outputs unread")
    parser.add_argument("--scan-enable-high", action="append", default=[],
                        help="MODE=PORT: the scan enable that the mode holds at 1, moved onto the scan"
                             " flip-flops so that clock gates pass the clock")
    parser.add_argument("--worst-paths", type=int, default=0,
                        help="worst setup and hold paths over all path groups to write for the hand-off,"
                             " which checks them")
    parser.add_argument("--output", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    arguments.arrivals_session = arguments.arrivals_session or ["func:slow"]
    arguments.scan_enable_high = parse_pairs(arguments.scan_enable_high, "--scan-enable-high")

    modes = parse_pairs(arguments.sdc, "--sdc")
    corners = parse_pairs(arguments.liberty, "--liberty")
    if not modes or not corners:
        sys.exit("give at least one --sdc and one --liberty")
    missing = [path for path in [arguments.spef, *arguments.netlists, *modes.values(),
                                 *" ".join(corners.values()).split()] if not Path(path).is_file()]
    if missing:
        print("FAIL flat timing: missing inputs:")
        for path in missing:
            print(f"  {path}")
        return 1

    sessions = [(mode, corner) for mode in modes for corner in corners]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = {session: pool.submit(run_session, arguments, *session, modes[session[0]], corners[session[1]])
                for session in sessions}
    results = {}
    for session, future in runs.items():
        folder, status, seconds = future.result()
        results[session] = judge(arguments, *session, folder, status, seconds)

    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} {'time':>6}")
    for (mode, corner), (row, _) in results.items():
        setup = worst_and_total(row["setup"])
        hold = worst_and_total(row["hold"])
        print(f"{mode:6} {corner:6} {setup[0]:10.1f} {setup[1]:10.1f} {hold[0]:10.1f} {hold[1]:10.1f} "
              f"{row['seconds']:5.0f}s")
    print("Slack in ps, TNS over failing endpoints.")

    print()
    print(f"{'mode':6} {'corner':6} {'check':5} {'path group':16} {'WNS':>10} {'TNS':>10} {'failing':>7}")
    for (mode, corner), (row, _) in results.items():
        for check, group, worst, total, count in row["groups"]:
            print(f"{mode:6} {corner:6} {check:5} {group:16} {worst:10.1f} {total:10.1f} {count:7}")

    print()
    print("Worst path across each partition's boundary, by path group")
    print(f"{'mode':6} {'corner':6} {'instance':9} {'side':7} {'check':5} {'group':10} {'slack':>9}  endpoint")
    for (mode, corner), (row, _) in results.items():
        for instance, side, check, group, slack, endpoint in row["boundary"]:
            print(f"{mode:6} {corner:6} {instance:9} {side:7} {check:5} {group:10} {slack:9.1f}  {endpoint}")

    # The memories' rows are summed up by level, with each SRAM of the top on
    # a row of its own.
    print()
    print("Worst path into each memory's inputs and out from its clock pins (typical-only derate)")
    print(f"{'mode':6} {'corner':6} {'memory':40} {'to setup':>9} {'to hold':>9} {'from setup':>10} {'from hold':>9}")
    for (mode, corner), (row, _) in results.items():
        groups = {}
        for instance, side, check, slack, _ in row["memories"]:
            level = instance.split("/")[0] if "/" in instance else instance
            key = f"{level}/* (register files)" if "/" in instance else instance
            worst = groups.setdefault(key, {})
            worst[(side, check)] = min(worst.get((side, check), slack), slack)
        for key, worst in sorted(groups.items()):
            cells = [worst.get(pair, float("nan")) for pair in
                     (("to", "setup"), ("to", "hold"), ("from", "setup"), ("from", "hold"))]
            print(f"{mode:6} {corner:6} {key:40} {cells[0]:9.1f} {cells[1]:9.1f} {cells[2]:10.1f} {cells[3]:9.1f}")

    # The constraint check is reported, not judged. The resets have a bound in
    # place of an input delay, so they and the reset synchronizers' first
    # stages show there although the bound times them.
    print()
    print("Constraint check (check_setup -verbose), items by kind")
    for (mode, corner), (row, _) in results.items():
        for kind, count in row["constraints"]:
            print(f"{mode:6} {corner:6} {count:5}  {kind}, see {arguments.output}/{mode}_{corner}/check_setup.rpt")

    failed = False
    print()
    for (mode, corner), (_, failures) in results.items():
        for failure in failures:
            print(f"FAIL {mode} {corner}: {failure}")
            failed = True
    if failed:
        return 1
    print(f"PASS flat timing: {len(sessions)} sessions, reports in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
