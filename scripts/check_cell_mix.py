import argparse
import re
import sys

# Holds each level's final report to the hold-buffer and Vt limits. A report
# that lacks either line fails, so that a changed report cannot pass unread.
parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+")
parser.add_argument("--max-hold-pct", type=float, default=10.0)
parser.add_argument("--max-slvt-pct", type=float, default=25.0)
arguments = parser.parse_args()

failed = 0
for path in arguments.reports:
    text = open(path).read()
    hold = re.findall(r"^hold buffers (\d+), ([0-9.]+) um2, ([0-9.]+)% of cell area$", text, re.M)
    slvt = re.findall(r"^SLVT cells (\d+), ([0-9.]+)% of cells$", text, re.M)
    if not hold or not slvt:
        print(f"FAIL {path}: no hold-buffer or SLVT line")
        failed += 1
        continue
    hold_pct = max(float(share) for _, _, share in hold)
    slvt_pct = max(float(share) for _, share in slvt)
    good = hold_pct < arguments.max_hold_pct and slvt_pct <= arguments.max_slvt_pct
    verdict = "PASS" if good else "FAIL"
    print(f"{verdict} {path}: hold buffers {hold_pct}% of cell area (under {arguments.max_hold_pct}), "
          f"SLVT {slvt_pct}% of cells (at most {arguments.max_slvt_pct})")
    failed += not good

print(f"{len(arguments.reports) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
