#!/usr/bin/env python3
"""Windows judged by sign-off DRC runs."""

# Each DRC run of the sign-off command cuts the die into windows and runs the deck on a sample of them, one
# window GDS each. This counts the distinct windows, by their centres, over the runs whose folders are given,
# and fails if a folder holds no window or a window GDS can't be read.

import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off output folders, each with a drc/ folder")
options = parser.parse_args()

seen = {}
for run in options.runs:
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not files:
        sys.exit(f"drc_windows: {run}: no window GDS")
    boxes = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        if top is None:
            sys.exit(f"drc_windows: {path}: no top cell")

        # Straps and the outline reach past the window, so the smallest extent of a layer with many shapes
        # stands for it, and its centre, to the micron, names it.
        smallest = None
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.count() < 100:
                continue
            box = region.bbox()
            if smallest is None or box.area() < smallest.area():
                smallest = box
        if smallest is None:
            sys.exit(f"drc_windows: {path}: no layer with shapes")
        centre = smallest.center()
        boxes.add((round(centre.x * layout.dbu), round(centre.y * layout.dbu)))
    for box in boxes:
        seen.setdefault(box, []).append(os.path.basename(os.path.normpath(run)))
    print(f"drc_windows: {run}: {len(files)} windows")
print(f"drc_windows: {len(seen)} distinct windows over {len(options.runs)} runs")
