import re
import sys

# The global router ends with a congestion table whose Total line gives the
# overflow, and later incremental routes restate it in GRT-9010 when some
# remains. The last of these in the log holds.


def main():
    log, report = sys.argv[1], sys.argv[2]
    overflow = None
    for line in open(log, errors="replace"):
        table = re.match(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ / \d+ / (\d+)", line)
        restated = re.search(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", line)
        if table:
            overflow = int(table.group(1))
        elif restated:
            overflow = int(restated.group(2))
    if overflow is None:
        raise SystemExit(f"{log}: no overflow figure found")
    with open(report, "a") as summary:
        summary.write(f"overflow {overflow} tracks\n")
    print(f"overflow {overflow} tracks")


if __name__ == "__main__":
    main()
