import argparse
import sys
from pathlib import Path


class InputError(Exception):
    pass


def read_endpoints(folder):
    """Returns the worst slack of each endpoint by check, with its startpoint
    and the levels that its path passes through."""
    path = folder / "endpoints.txt"
    if not path.is_file():
        raise InputError(f"no {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise InputError(f"{path} is not complete")
    endpoints = {"setup": {}, "hold": {}}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in endpoints:
            raise InputError(f"{path} line {number} not understood: {line}")
        check, pin, slack, start, levels = fields
        try:
            value = float(slack)
        except ValueError:
            raise InputError(f"{path} line {number}: slack {slack}") from None
        known = endpoints[check].get(pin)
        if known is None or value < known[0]:
            endpoints[check][pin] = (value, start, levels.split(","))
    for check, found in endpoints.items():
        if not found:
            raise InputError(f"{path} has no {check} endpoint")
    return endpoints


def read_groups(folder):
    """Returns the worst slack of each path group by check, from the summary."""
    path = folder / "summary.txt"
    if not path.is_file():
        raise InputError(f"no {path}")
    groups = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "slack" and fields[3] != "none":
            groups[(fields[1], fields[2])] = float(fields[3])
    if not groups:
        raise InputError(f"{path} has no slack lines")
    return groups


def read_net_loads(path, instances):
    """Returns each net's total capacitance in fF and where it lies: inside a
    partition, with cells on both sides of a partition's edge, or in the top
    alone."""
    names = {}
    nets = {}
    section = None
    prefixes = tuple(f"{instance}/" for instance in instances)
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "names"
            elif section == "names" and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1]
            elif key == "*D_NET":
                name = names.get(fields[1], fields[1]).replace("\\/", "/")
                place = "partition" if name.startswith(prefixes) else "top"
                nets[name] = [float(fields[2]) * 1000, place]
                section = "net"
            elif section == "net" and key in ("*I", "*P") and nets[name][1] == "top":
                node = fields[1].rpartition(":")[0] if key == "*I" else fields[1]
                if names.get(node, node).startswith(prefixes):
                    nets[name][1] = "edge"
            elif key in ("*CAP", "*END"):
                section = None
    if not nets:
        raise InputError(f"no nets in {path}")
    return nets


def crosses(levels):
    return len(levels) > 1


def main():
    parser = argparse.ArgumentParser(
        description="Compare two flat timing runs endpoint by endpoint: the partitions' parasitics joined at "
                    "their pins, and the tile extracted as one assembled layout.")
    parser.add_argument("--joined", required=True, help="run folder of the joined parasitics")
    parser.add_argument("--assembled", required=True, help="run folder of the assembled layout's parasitics")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER folders of both runs")
    parser.add_argument("--worst", type=int, default=100, help="worst endpoints of the joined run listed")
    parser.add_argument("--crossing-pool", type=int, default=1000,
                        help="worst endpoints of either run among which those across a partition's edge are listed")
    parser.add_argument("--largest", type=int, default=10, help="largest losses and gains listed")
    parser.add_argument("--newer-than", help="file that both runs must be newer than")
    parser.add_argument("--spef", nargs=2, metavar=("JOINED", "ASSEMBLED"), help="parasitics of both runs")
    parser.add_argument("--instances", nargs="+", default=[], help="partition instances")
    arguments = parser.parse_args()
    if arguments.spef and not arguments.instances:
        parser.error("--spef wants --instances")
    try:
        return compare(arguments)
    except InputError as error:
        print(f"FAIL comparison: {error}")
        return 1


def compare(arguments):
    runs = {"joined": Path(arguments.joined), "assembled": Path(arguments.assembled)}
    data = {}
    for session in arguments.sessions:
        for run, folder in runs.items():
            session_folder = folder / session
            if arguments.newer_than:
                reference = Path(arguments.newer_than).stat().st_mtime
                endpoint_file = session_folder / "endpoints.txt"
                if endpoint_file.is_file() and endpoint_file.stat().st_mtime < reference:
                    raise InputError(f"{endpoint_file} is older than {arguments.newer_than}")
            data[(session, run)] = (read_endpoints(session_folder), read_groups(session_folder))

    # SUMMARY
    print("Worst slack of each session, in ps: joined at the partition pins, then the assembled layout")
    print(f"{'session':11} {'check':5} {'joined':>9} {'assembled':>9} {'change':>8} {'endpoints':>9}")
    for session in arguments.sessions:
        joined, assembled = data[(session, "joined")][0], data[(session, "assembled")][0]
        for check in ("setup", "hold"):
            worst_joined = min(slack for slack, _, _ in joined[check].values())
            worst_assembled = min(slack for slack, _, _ in assembled[check].values())
            print(f"{session:11} {check:5} {worst_joined:9.1f} {worst_assembled:9.1f} "
                  f"{worst_assembled - worst_joined:8.1f} {len(joined[check]):9}")

    # VERDICTS
    print()
    print("Path groups whose verdict moves")
    moved = 0
    for session in arguments.sessions:
        joined, assembled = data[(session, "joined")][1], data[(session, "assembled")][1]
        if set(joined) != set(assembled):
            raise InputError(f"{session}: the runs time different path groups")
        for (check, group), slack in sorted(joined.items()):
            if (slack < 0) != (assembled[(check, group)] < 0):
                moved += 1
                print(f"  {session} {check} {group}: {slack:.1f} joined, {assembled[(check, group)]:.1f} assembled")
    if moved == 0:
        print("  none")

    # ENDPOINTS
    mismatched = []
    for session in arguments.sessions:
        joined, assembled = data[(session, "joined")][0], data[(session, "assembled")][0]
        for check in ("setup", "hold"):
            common = set(joined[check]) & set(assembled[check])
            only = set(joined[check]) ^ set(assembled[check])
            if only:
                mismatched.append(f"{session} {check}: {len(only)} endpoints timed in one run only, "
                                  f"such as {sorted(only)[0]}")
            changes = sorted((assembled[check][pin][0] - joined[check][pin][0], pin) for pin in common)
            mean = sum(change for change, _ in changes) / len(changes)
            print()
            print(f"{session} {check}: {len(common)} endpoints, mean change {mean:+.2f} ps, "
                  f"from {changes[0][0]:+.1f} to {changes[-1][0]:+.1f} ps")

            for title, chosen in (("losses", changes[:arguments.largest]),
                                  ("gains", changes[::-1][:arguments.largest])):
                print(f"Largest {arguments.largest} {title}")
                print_header()
                for _, pin in chosen:
                    print_row(pin, joined[check][pin], assembled[check][pin], "")

            # The worst endpoints of the joined run, and those that cross a
            # partition's edge among the worst of either run
            by_joined = sorted(common, key=lambda pin: joined[check][pin][0])
            by_assembled = sorted(common, key=lambda pin: assembled[check][pin][0])
            worst_joined = by_joined[:arguments.worst]
            pool = dict.fromkeys(by_joined[:arguments.crossing_pool] + by_assembled[:arguments.crossing_pool])
            crossing = [pin for pin in pool if crosses(joined[check][pin][2]) or crosses(assembled[check][pin][2])]
            listed = list(dict.fromkeys(worst_joined + crossing))
            listed.sort(key=lambda pin: joined[check][pin][0])
            print(f"Worst {len(worst_joined)} of the joined run (W), and {len(crossing)} across a partition's edge"
                  f" among the worst {arguments.crossing_pool} of either (X)")
            print_header()
            for pin in listed:
                marks = ("W" if pin in worst_joined else "") + ("X" if pin in crossing else "")
                print_row(pin, joined[check][pin], assembled[check][pin], marks)

    # NET LOADS
    if arguments.spef:
        joined = read_net_loads(arguments.spef[0], arguments.instances)
        assembled = read_net_loads(arguments.spef[1], arguments.instances)
        print()
        print("Total capacitance of each net, in fF, by where the net lies")
        # A partition's output that the top leaves open is named from below
        # in the joined SPEF and from the top in the assembled one
        only = sorted(set(joined) ^ set(assembled))
        if only:
            print(f"  {len(only)} nets are named in one SPEF only and left out: {' '.join(only)}")
        joined = {name: load for name, load in joined.items() if name in assembled}
        print(f"  {'where':9} {'nets':>7} {'joined':>10} {'assembled':>10} {'change':>7} {'nets up 1 fF':>12}")
        for place in ("partition", "edge", "top"):
            members = [name for name in joined if joined[name][1] == place]
            before = sum(joined[name][0] for name in members)
            after = sum(assembled[name][0] for name in members)
            grown = sum(1 for name in members if assembled[name][0] - joined[name][0] > 1)
            print(f"  {place:9} {len(members):7} {before:10.1f} {after:10.1f} {100 * (after / before - 1):+6.1f}% "
                  f"{grown:12}")
        changes = sorted(joined, key=lambda name: abs(assembled[name][0] - joined[name][0]), reverse=True)
        print(f"Largest {arguments.largest} changes")
        print(f"  {'joined':>8} {'assembled':>9} {'change':>7} {'where':9} net")
        for name in changes[:arguments.largest]:
            print(f"  {joined[name][0]:8.2f} {assembled[name][0]:9.2f} {assembled[name][0] - joined[name][0]:+7.2f} "
                  f"{joined[name][1]:9} {name}")

    print()
    if mismatched:
        for line in mismatched:
            print(f"FAIL comparison: {line}")
        return 1
    print(f"PASS comparison: {len(arguments.sessions)} sessions, every endpoint in both runs")
    return 0


def print_header():
    print(f"  {'joined':>8} {'assembled':>9} {'change':>7} {'':2} {'levels':24} endpoint (startpoint)")


def print_row(pin, joined, assembled, marks):
    levels = ",".join(dict.fromkeys(joined[2] + assembled[2]))
    print(f"  {joined[0]:8.1f} {assembled[0]:9.1f} {assembled[0] - joined[0]:+7.1f} {marks:2} {levels:24} "
          f"{pin} ({joined[1]})")


if __name__ == "__main__":
    sys.exit(main())
