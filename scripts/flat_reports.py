import argparse
import re
import shutil
import sys
import textwrap
from pathlib import Path

from checkout_paths import relative_text

# The flat timing session writes worst_paths.txt as one line a path,
# "path CHECK RANK GROUP SLACK MARK WHERE STARTPOINT ENDPOINT", with MARK
# "crossing" or "inside", closed by a line "end". Each path's report in
# worst_paths.rpt starts with a line naming its check, rank and mark.
HEADER = re.compile(r"^Worst (setup|hold) path (\d+) of (\d+), group (\S+), (crossing|inside) (\S+)$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)")
CHECKS = ("setup", "hold")


def read_listing(path, count, problems):
    paths = {check: [] for check in CHECKS}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        problems.append(f"{path} does not end with 'end'")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if line == "end" and number == len(lines):
            continue
        if len(fields) != 9 or fields[0] != "path" or fields[1] not in CHECKS or fields[5] not in ("crossing", "inside"):
            problems.append(f"{path} line {number} not understood: {line}")
            continue
        try:
            slack = float(fields[4])
            rank = int(fields[2])
        except ValueError:
            problems.append(f"{path} line {number} not understood: {line}")
            continue
        paths[fields[1]].append({"rank": rank, "group": fields[3], "slack": slack, "mark": fields[5],
                                 "where": fields[6], "startpoint": fields[7], "endpoint": fields[8]})
    for check in CHECKS:
        found = paths[check]
        if [entry["rank"] for entry in found] != list(range(1, count + 1)):
            problems.append(f"{path}: {len(found)} {check} paths ranked {[e['rank'] for e in found][:3]}...,"
                            f" not 1 to {count}")
        slacks = [entry["slack"] for entry in found]
        if slacks != sorted(slacks):
            problems.append(f"{path}: {check} paths not in order of slack")
    return paths


def check_reports(path, paths, problems):
    """Each path's report must be there, in the listing's order, with the listing's slack."""
    blocks = []
    for line in path.read_text().splitlines():
        header = HEADER.match(line)
        if header:
            blocks.append({"header": header.groups(), "slacks": []})
        elif blocks:
            slack = SLACK.match(line)
            if slack:
                blocks[-1]["slacks"].append(float(slack.group(1)))
    listed = [(check, entry) for check in CHECKS for entry in paths[check]]
    if len(blocks) != len(listed):
        problems.append(f"{path}: {len(blocks)} path reports for {len(listed)} listed paths")
        return
    for block, (check, entry) in zip(blocks, listed):
        label = f"{check} path {entry['rank']}"
        check_name, rank, _, group, mark, where = block["header"]
        if (check_name, int(rank), group, mark, where) != (check, entry["rank"], entry["group"], entry["mark"],
                                                          entry["where"]):
            problems.append(f"{path}: report of {label} is headed {' '.join(block['header'])}")
        elif len(block["slacks"]) != 1:
            problems.append(f"{path}: {len(block['slacks'])} slacks in the report of {label}, not 1")
        elif abs(block["slacks"][0] - entry["slack"]) > 0.011:
            problems.append(f"{path}: {label} reported at {block['slacks'][0]} ps, listed at {entry['slack']:.3f} ps")


def read_summary(path, problems):
    """Returns the worst slack of each check over the path groups."""
    worst = {}
    words = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if ["finished"] not in words:
        problems.append(f"{path} has no 'finished' line")
    for fields in words:
        if fields[0] == "slack" and len(fields) >= 4 and fields[3] != "none":
            worst[fields[1]] = min(worst.get(fields[1], float(fields[3])), float(fields[3]))
    return worst


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header, *rows]:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines + [""]


def text_table(header, rows):
    widths = [max(len(cells[column]) for cells in [header, *rows]) for column in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
            for cells in [header, *rows]] + [""]


def main():
    parser = argparse.ArgumentParser(description="Gather the flat timing summaries and worst paths for hand-off.")
    parser.add_argument("--timing", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER folders")
    parser.add_argument("--count", type=int, required=True, help="worst paths of each check in a session")
    parser.add_argument("--verdict", help="flat timing's printed tables and verdict")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--excerpt", help="file for the head of the index, up to the first session's paths")
    arguments = parser.parse_args()

    # A package left from an earlier run must not outlive a failing one
    output = Path(arguments.output)
    if output.exists():
        shutil.rmtree(output)
    if arguments.excerpt:
        Path(arguments.excerpt).unlink(missing_ok=True)

    problems = []
    sessions = {}
    timing = Path(arguments.timing)
    for session in arguments.sessions:
        files = [timing / session / name for name in ("summary.txt", "worst_paths.txt", "worst_paths.rpt")]
        missing = [str(path) for path in files if not path.is_file()]
        if missing:
            problems.append(f"{session}: missing {', '.join(missing)}")
            continue
        summary, listing, reports = files
        worst = read_summary(summary, problems)
        paths = read_listing(listing, arguments.count, problems)
        check_reports(reports, paths, problems)
        for check in CHECKS:
            if check not in worst:
                problems.append(f"{session}: no {check} slack in {summary}")
            elif paths[check] and abs(worst[check] - paths[check][0]["slack"]) > 0.002:
                problems.append(f"{session}: worst {check} slack {worst[check]} in the summary,"
                                f" {paths[check][0]['slack']:.3f} among the worst paths")
        sessions[session] = (files, worst, paths)
    verdict = ""
    if arguments.verdict:
        if not Path(arguments.verdict).is_file():
            problems.append(f"no flat timing verdict {arguments.verdict}")
        else:
            verdict = relative_text(Path(arguments.verdict).read_text())
            lines = [line for line in verdict.splitlines() if line.startswith(("PASS ", "FAIL "))]
            verdict_line = lines[-1] if lines else ""
            if not verdict_line:
                problems.append(f"{arguments.verdict} holds no PASS or FAIL line")

    if problems:
        for problem in problems:
            print(f"FAIL flat reports: {problem}")
        return 1

    # PACKAGE
    for session, (files, _, _) in sessions.items():
        (output / session).mkdir(parents=True)
        for path in files:
            shutil.copy(path, output / session / path.name)
    if verdict:
        (output / "timing.txt").write_text(verdict)

    # INDEX
    # The same index as reStructuredText and as plain text
    title = f"Flat timing of run {arguments.run} at commit {arguments.commit}"
    rst = [title, "=" * len(title), ""]
    text = [title, ""]
    paragraphs = [
        f"We timed the tile flat, with each partition instance as the routed partition's netlist and the"
        f" parasitics of both levels joined, in one session for each mode and corner. Each folder holds the"
        f" session's summary and its worst {arguments.count} setup and {arguments.count} hold paths over all"
        f" path groups, one path for each endpoint, in the order of slack. A path is marked as crossing when"
        f" its points lie in more than one level or a wire between two of them passes a partition's pin. The"
        f" mark names the partition instances that it crosses, and an inside path names its level. Slacks are"
        f" in ps."]
    if verdict:
        paragraphs.append(f"Verdict of flat timing over these sessions: {verdict_line}. Its tables are in"
                          f" timing.txt.")
    for paragraph in paragraphs:
        rst.extend([paragraph, ""])
        text.extend([textwrap.fill(paragraph, 100, break_on_hyphens=False), ""])

    header = ["Session", "Setup WNS", "Hold WNS", f"Crossing among worst {arguments.count} setup",
              f"Crossing among worst {arguments.count} hold"]
    rows = []
    for session, (_, worst, paths) in sessions.items():
        rows.append([session.replace("_", " "), f"{worst['setup']:.1f}", f"{worst['hold']:.1f}",
                     *(str(sum(entry["mark"] == "crossing" for entry in paths[check])) for check in CHECKS)])
    rst.extend(rst_table(header, rows))
    text.extend(text_table(header, rows))

    header = ["Check", "Rank", "Slack", "Group", "Mark", "Startpoint", "Endpoint"]
    excerpt = []
    for session, (_, _, paths) in sessions.items():
        heading = f"{session.replace('_', ' ')}, reports in {session}/worst_paths.rpt"
        rows = [[check, str(entry["rank"]), f"{entry['slack']:.1f}", entry["group"],
                 f"{entry['mark']} {entry['where']}", entry["startpoint"], entry["endpoint"]]
                for check in CHECKS for entry in paths[check]]
        rst.extend([heading, "-" * len(heading), ""])
        rst.extend(rst_table(header, [[*cells[:5], f"``{cells[5]}``", f"``{cells[6]}``"] for cells in rows]))
        text.extend([heading, ""])
        text.extend(text_table(header, rows))
        if not excerpt:
            excerpt = text[:-1]
    (output / "index.rst").write_text("\n".join(rst))
    (output / "index.txt").write_text("\n".join(text))
    if arguments.excerpt:
        Path(arguments.excerpt).write_text("\n".join(
            ["# Excerpt of the flat timing index, generated by scripts/flat_reports.py through make flat-reports",
             *excerpt]) + "\n")
    print(f"PASS flat reports: {len(sessions)} sessions, {arguments.count} worst setup and hold paths each,"
          f" in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
