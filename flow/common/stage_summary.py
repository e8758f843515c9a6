import json
import re
import sys
from pathlib import Path

# Metrics of the flow's own logs that a stage summary names.
METRIC_WORDS = ("overflow", "drc_errors", "antenna")


def runtime_seconds(log):
    for line in log.read_text(errors="replace").splitlines():
        found = re.match(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec", line)
        if found:
            hours, minutes, seconds = found.groups()
            return int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
    raise SystemExit(f"{log}: no elapsed time")


def main():
    arguments = sys.argv[1:]
    markers_required = "--markers" in arguments
    arguments = [word for word in arguments if word != "--markers"]
    prefix = Path(arguments[0])
    logs = [Path(name) for name in arguments[1:]]
    lines = []
    for corner in ("slow", "fast"):
        report = prefix.parent / f"{prefix.name}_{corner}.rpt"
        lines += report.read_text().splitlines()

    # The flow's logs of the stage give its run time and its routing figures.
    total = 0.0
    markers = None
    for log in logs:
        seconds = runtime_seconds(log)
        total += seconds
        lines.append(f"runtime {log.stem} {seconds:.0f} s")
        metrics = log.with_suffix(".json")
        if metrics.exists():
            for key, value in json.loads(metrics.read_text()).items():
                if key == "detailedroute__route__drc_errors":
                    markers = value
                elif any(word in key for word in METRIC_WORDS) and "__iter:" not in key:
                    lines.append(f"metric {key} {value}")
    lines.append(f"runtime total {total:.0f} s")
    if markers_required and markers is None:
        raise SystemExit(f"{prefix}: the router's marker count is missing")
    if markers is not None:
        lines.append(f"router markers {markers}")

    summary = prefix.parent / f"{prefix.name}.rpt"
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
