#!/usr/bin/env python3
"""Hand-off view with its header"""

import argparse
import re
import socket
import sys
from pathlib import Path

COMMENTS = {".lef": ("# ", ""), ".lib": ("/* ", " */"), ".sdc": ("# ", "")}

# The timing tool's own header lines carry its build and the paths of the libraries it had read.
TOOL_HEADER = re.compile(r"^\s*(#|/\*)\s*(generated-by:|libraries:)")

# A set_driving_cell that names its library holds only at that library's corner.
DRIVER_LIBRARY = re.compile(r"(^set_driving_cell\b.*?)\s+-library\s+(\{[^}]*\}|\S+)")

ABSOLUTE_PATH = re.compile(r"(?<![\w.\]])/(opt|usr|home|work|var|tmp|root|mnt|etc|srv|scratch)/")
DATE = re.compile(r"\b(19|20)\d\d-[01]\d-[0-3]\d\b|\b\d\d:\d\d:\d\d\b|"
                  r"\b(Mon|Tue|Wed|Thu|Fri|Sat|Sun)\s+(Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)\b")


def faults(lines, suffix):
    """Lines that would make the view differ between builds or machines, or tie it to this one."""
    host = socket.gethostname().split(".")[0]
    found = []
    for number, line in enumerate(lines, 1):
        if ABSOLUTE_PATH.search(line):
            found.append((number, "absolute path", line))
        if DATE.search(line):
            found.append((number, "date or time", line))
        if len(host) > 3 and host in line:
            found.append((number, "host name", line))
        if suffix == ".sdc" and re.match(r"\s*source\b", line):
            found.append((number, "sourced file", line))
        if suffix == ".sdc" and DRIVER_LIBRARY.match(line):
            found.append((number, "driver tied to one library", line))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--header", required=True, help="first comment line, naming the generator")
    parser.add_argument("source", type=Path)
    parser.add_argument("view", type=Path)
    args = parser.parse_args()

    suffix = args.view.suffix
    if suffix not in COMMENTS:
        sys.exit(f"handoff_view: no comment style for {suffix} files")
    if not args.source.is_file() or args.source.stat().st_size == 0:
        sys.exit(f"handoff_view: {args.source} is missing or empty")
    lines = args.source.read_text().splitlines()

    # Drop the tool's header and free each driver of its library
    while lines and TOOL_HEADER.match(lines[0]):
        lines.pop(0)
    freed = 0
    if suffix == ".sdc":
        for index, line in enumerate(lines):
            changed = DRIVER_LIBRARY.sub(r"\1", line)
            if changed != line:
                lines[index] = changed
                freed += 1

    # Refuse anything that differs from build to build
    opening, closing = COMMENTS[suffix]
    lines.insert(0, f"{opening}{args.header}{closing}")
    found = faults(lines, suffix)
    for number, kind, line in found[:10]:
        print(f"handoff_view: {args.view.name} line {number}: {kind}: {line.strip()[:160]}")
    if found:
        sys.exit(f"handoff_view: {len(found)} lines of {args.source} can't go into a view")

    args.view.parent.mkdir(parents=True, exist_ok=True)
    args.view.write_text("\n".join(lines) + "\n")
    note = f", {freed} drivers freed of their library" if freed else ""
    print(f"handoff_view: wrote {args.view} ({len(lines)} lines{note})")


if __name__ == "__main__":
    main()
