#!/usr/bin/env python3
"""Lane timing view for the top's clock tree builder."""

# The builder aims each lane's clock pin at the clock tree paths of the lane's view, which give the earliest
# and the latest register. The top wants the lane's registers clocked with its own on average, so this copy
# moves every clock tree path table until it reads the lane's mean register latency at zero input slew. The
# change of each table with input slew is kept. Nothing else in the view changes.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("view")
parser.add_argument("latency")
parser.add_argument("out")
options = parser.parse_args()

with open(options.latency) as handle:
    mean = float(handle.read().strip())
with open(options.view) as handle:
    lines = handle.read().split("\n")

# shift the tables of each clock tree path arc
out = []
in_tree_path = False
tables = 0
for line in lines:
    if re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", line):
        in_tree_path = True
    elif re.search(r"timing_type\s*:", line):
        in_tree_path = False
    match = re.match(r'(\s*values\(")([^"]*)("\);\s*)$', line)
    if in_tree_path and match:
        values = [float(value) for value in match.group(2).split(",")]
        shifted = [round(value - values[0] + mean, 3) for value in values]
        line = match.group(1) + ",".join(f"{value:g}" for value in shifted) + match.group(3)
        tables += 1
    if in_tree_path and re.match(r"\s*timing\(\)", line):
        in_tree_path = False
    out.append(line)

# Two arcs with a rise and a fall table each are expected.
if tables != 4:
    sys.exit(f"tree_view: {options.view}: found {tables} clock tree path tables, expected 4")
with open(options.out, "w") as handle:
    handle.write("\n".join(out))
print(f"tree_view: {options.out}: clock tree paths at {mean:.1f} ps for zero input slew")
