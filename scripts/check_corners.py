#!/usr/bin/env python3
"""Corner order of a level's timing models"""

import argparse
import re
import statistics
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
TIMING = re.compile(r"^\s*timing\s*\(\s*\)")
EDGE = re.compile(r"timing_type\s*:\s*(rising|falling)_edge\s*;")
TABLE = re.compile(r"^\s*cell_(rise|fall)\s*\(")
FIRST_VALUE = re.compile(r'values\s*\(\s*"\s*([-0-9.eE+]+)')


def clock_to_output(path):
    """{pin: late clock-to-output at the smallest slew and load}. Groups with an sdf_cond hold the early times."""
    delays = {}
    pin = None
    group = None
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines):
        found = PIN.match(line)
        if found:
            pin = found.group(1)
            continue
        if TIMING.match(line):
            group = {"edge": False, "early": False, "values": []}
            continue
        if group is None:
            continue
        if EDGE.search(line):
            group["edge"] = True
        elif "sdf_cond" in line:
            group["early"] = True
        elif TABLE.match(line):
            value = FIRST_VALUE.search(" ".join(lines[index:index + 2]))
            if value:
                group["values"].append(float(value.group(1)))
        if group["edge"] and not group["early"] and len(group["values"]) == 2:
            delays[pin] = max(delays.get(pin, 0.0), *group["values"])
            group = None
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", type=Path, required=True)
    parser.add_argument("--typical", type=Path, required=True)
    parser.add_argument("--fast", type=Path, required=True)
    args = parser.parse_args()

    # Read each corner's clock-to-output arcs
    corners = {}
    for corner in ("fast", "typical", "slow"):
        path = getattr(args, corner)
        if not path.is_file():
            sys.exit(f"check_corners: no {path}")
        corners[corner] = clock_to_output(path)
        if not corners[corner]:
            sys.exit(f"check_corners: no clock-to-output arc read from {path}")
        values = sorted(corners[corner].values())
        print(f"check_corners: {path.name}: {len(values)} outputs, clock to output {values[0]:.1f} to "
              f"{values[-1]:.1f} ps, median {statistics.median(values):.1f} ps")

    # Hold every output to fast below typical below slow
    failures = []
    pins = set(corners["slow"])
    for corner in ("fast", "typical"):
        if set(corners[corner]) != pins:
            failures.append(f"{corner} and slow models have different clocked outputs")
    for pin in sorted(pins & set(corners["fast"]) & set(corners["typical"])):
        fast, typical, slow = (corners[corner][pin] for corner in ("fast", "typical", "slow"))
        if not fast < typical < slow:
            failures.append(f"{pin}: fast {fast:.1f}, typical {typical:.1f}, slow {slow:.1f} ps")
    for failure in failures[:10]:
        print(f"check_corners: FAIL {failure}")
    if failures:
        sys.exit(f"check_corners: {len(failures)} outputs out of corner order; a model may carry another corner's delays")
    print(f"check_corners: ok, {len(pins)} outputs in corner order")


if __name__ == "__main__":
    main()
