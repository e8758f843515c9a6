#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--cell", default="spare_ring_0_sdf0")
arguments = parser.parse_args()

# MOVE THE CLOCK PIN
# The flip-flop's CLK leaves its ring clock net and joins the clk port net,
# which is the wiring that the spare check must reject.
pin = re.compile(r"\(\s*" + re.escape(arguments.cell) + r"\s+CLK\s*\)")
section = None
removed = joined = 0
with open(arguments.input) as source, open(arguments.output, "w") as target:
    for line in source:
        words = line.split()
        if len(words) == 3 and words[0] == "NETS" and words[2] == ";":
            section = "NETS"
        elif words[:2] == ["END", "NETS"]:
            section = None
        elif section == "NETS":
            line, count = pin.subn("", line)
            removed += count
            if words[:2] == ["-", "clk"]:
                line = line.replace("- clk ", f"- clk ( {arguments.cell} CLK ) ", 1)
                joined += 1
        target.write(line)

if removed != 1 or joined != 1:
    sys.exit(f"{arguments.input}: {removed} clock connections of {arguments.cell} and {joined} clk nets, "
             f"one of each expected")
print(f"{arguments.cell} CLK moved to clk")
