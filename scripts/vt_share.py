#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or DEF."""

import re
import sys


def count_cells(path):
    text = open(path).read()
    if path.endswith(".def"):
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
    else:
        masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)
    cells = [m for m in masters if "_ASAP7_75t_" in m and not m.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = [m for m in cells if m.endswith("_SL")]
    return len(cells), len(slvt)


def main():
    path, limit = sys.argv[1], float(sys.argv[2])
    cells, slvt = count_cells(path)
    if cells == 0:
        sys.exit(f"vt_share: no standard cells found in {path}")
    share = 100.0 * slvt / cells
    print(f"vt_share: {slvt} of {cells} cells are SLVT ({share:.1f}%, limit {limit:.0f}%)")
    if share > limit:
        sys.exit(1)


if __name__ == "__main__":
    main()
