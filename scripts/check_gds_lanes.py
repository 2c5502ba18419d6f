"""Lane layouts in the top's GDS (run by klayout -zz -r)"""

import sys

import pya

top_gds = globals()["top_gds"]
lane_gds = globals()["lane_gds"]
lane_name = globals()["lane"]
placements = int(globals()["placements"])


def lane_figures(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(lane_name)
    if cell is None:
        return layout, None, None
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return layout, cell, (str(cell.dbbox()), cell.child_instances(), shapes)


# Read the lane's own layout and the top's
_, _, own = lane_figures(lane_gds)
top_layout, top_lane, merged = lane_figures(top_gds)
print(f"check_gds_lanes: {lane_name} in {lane_gds}: box {own[0]}, {own[1]} instances, {own[2]} shapes")
failures = []
if top_lane is None:
    failures.append(f"{top_gds} has no cell {lane_name}")
else:
    print(f"check_gds_lanes: {lane_name} in {top_gds}: box {merged[0]}, {merged[1]} instances, {merged[2]} shapes")

    # Compare the merged lane with its own layout
    if top_lane.is_empty():
        failures.append(f"{lane_name} is an empty cell in {top_gds}")
    elif merged != own:
        failures.append(f"{lane_name} in {top_gds} differs from {lane_gds}")

    # Count the lane's placements in the top cell
    top = top_layout.top_cells()[0]
    placed = sum(1 for inst in top.each_inst() if inst.cell.name == lane_name)
    print(f"check_gds_lanes: {placed} placements of {lane_name} in {top.name}")
    if placed != placements:
        failures.append(f"{placed} placements of {lane_name}, not {placements}")

for failure in failures:
    print(f"check_gds_lanes: FAIL {failure}")
if failures:
    sys.exit(1)
print("check_gds_lanes: ok")
