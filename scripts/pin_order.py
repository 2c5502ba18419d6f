#!/usr/bin/env python3
"""Pin order toward each neighbour, from a routed DEF."""

import argparse
import os
import re
import sys

# Each file lists the ports toward one neighbour, all on one edge. Every signal port of a level must match the
# patterns of exactly one file.
PIN_FILES = {
    "plinth_sre": [
        ("north_ingress", "north", "ingress pipes", ["ing*_valid", "ing*_ready", "ing*_data[*]"]),
        ("south_egress", "south", "egress pipes", ["egr_valid", "egr_ready", "egr_data[*]"]),
        ("west_host", "west", "AXI4-Lite host, clocks, resets and test",
         ["s_axi_*", "axi_clk", "axi_rst_n", "core_clk", "core_rst_n", "test_mode", "scan_en", "scan_in[*]",
          "scan_out[*]"]),
    ],
    "sre_lane": [
        ("north_band", "north", "top's north band",
         ["op_*", "rst_n", "core_clk", "bist_*", "scan_en", "test_mode", "scan_in[*]", "scan_out[*]"]),
        ("south_band", "south", "top's south band", ["fl_valid", "fl_data[*]", "fl_credit"]),
    ],
}

EDGE_ORDER = {"north": "west to east", "south": "west to east", "west": "south to north", "east": "south to north"}
HEADER = "pin,direction,edge,layer,position,width"

# Orientations as maps of a shape point relative to the pin's placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def tokens(text):
    return re.findall(r"[();]|[^\s();]+", text)


def read_header_and_pins(path):
    """Return the design name, units per micron, die box and the tokens of the PINS section."""
    design = units = die = None
    pins_count = None
    pin_text = []
    inside = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if inside:
                if words[:2] == ["END", "PINS"]:
                    break
                pin_text.append(line)
                continue
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise DefError(f"line {number}: die area is not a rectangle: {line.strip()}")
                die = values
            elif words[0] == "PINS":
                if len(words) != 3 or words[2] != ";":
                    raise DefError(f"line {number}: cannot read {line.strip()}")
                pins_count = int(words[1])
                inside = True
        else:
            raise DefError("no PINS section" if not inside else "PINS section has no END PINS")
    if design is None or units is None or die is None:
        raise DefError("DESIGN, UNITS or DIEAREA missing ahead of the PINS section")
    return design, units, die, pins_count, tokens("".join(pin_text))


def expect(words, index, value):
    if index >= len(words) or words[index] != value:
        found = words[index] if index < len(words) else "end of section"
        raise DefError(f"expected '{value}', found '{found}'")
    return index + 1


def parse_pins(words):
    """Parse the PINS entries into dictionaries with name, net, direction, use and a list of ports."""
    pins = []
    index = 0
    while index < len(words):
        index = expect(words, index, "-")
        pin = {"name": words[index], "net": None, "special": False, "direction": None, "use": "SIGNAL",
               "ports": []}
        index += 1
        port = None
        while index < len(words) and words[index] != ";":
            index = expect(words, index, "+")
            keyword = words[index]
            index += 1
            if keyword == "NET":
                pin["net"] = words[index]
                index += 1
            elif keyword == "SPECIAL":
                pin["special"] = True
            elif keyword == "DIRECTION":
                pin["direction"] = words[index]
                index += 1
            elif keyword == "USE":
                pin["use"] = words[index]
                index += 1
            elif keyword == "PORT":
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            elif keyword == "LAYER":
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                layer = words[index]
                index += 1
                if words[index] == "MASK":
                    index += 2
                if words[index] in ("SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                box = []
                for _ in range(2):
                    index = expect(words, index, "(")
                    box += [int(words[index]), int(words[index + 1])]
                    index = expect(words, index + 2, ")")
                port["shapes"].append((layer, box))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                if port is None:
                    raise DefError(f"pin {pin['name']}: {keyword} ahead of any shape")
                index = expect(words, index, "(")
                point = (int(words[index]), int(words[index + 1]))
                index = expect(words, index + 2, ")")
                orientation = words[index]
                if orientation not in ORIENTATIONS:
                    raise DefError(f"pin {pin['name']}: unknown orientation {orientation}")
                port["place"] = (point, orientation)
                index += 1
            else:
                raise DefError(f"pin {pin['name']}: cannot read '+ {keyword}'")
        index = expect(words, index, ";")
        pins.append(pin)
    return pins


def pin_box(pin):
    """Return the layer and absolute box of a signal pin with exactly one port of one shape."""
    if len(pin["ports"]) != 1 or len(pin["ports"][0]["shapes"]) != 1:
        shapes = sum(len(port["shapes"]) for port in pin["ports"])
        raise DefError(f"pin {pin['name']}: {len(pin['ports'])} ports with {shapes} shapes, expected one of one")
    port = pin["ports"][0]
    if port["place"] is None:
        raise DefError(f"pin {pin['name']}: not placed")
    (origin_x, origin_y), orientation = port["place"]
    layer, (x1, y1, x2, y2) = port["shapes"][0]
    corners = [ORIENTATIONS[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = sorted(origin_x + x for x, _ in corners)
    ys = sorted(origin_y + y for _, y in corners)
    return layer, (xs[0], ys[0], xs[1], ys[1])


def pin_edge(name, box, die):
    x1, y1, x2, y2 = box
    die_x1, die_y1, die_x2, die_y2 = die
    if x1 < die_x1 or y1 < die_y1 or x2 > die_x2 or y2 > die_y2:
        raise DefError(f"pin {name}: box {box} lies outside the die")
    edges = [edge for edge, touches in (("west", x1 == die_x1), ("east", x2 == die_x2),
                                        ("south", y1 == die_y1), ("north", y2 == die_y2)) if touches]
    if not edges:
        raise DefError(f"pin {name}: on no edge of the die, box {box}")
    if len(edges) > 1:
        raise DefError(f"pin {name}: on the corner of the {' and '.join(edges)} edges")
    return edges[0]


# Patterns take '*' as their only wildcard, so that bus brackets match as they are written.
def matches_pattern(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def microns(value, units):
    return f"{value / units:.3f}"


# A centre is kept as twice its value in database units, so that it stays whole.
def half_microns(value, units):
    return f"{value / 2 / units:.4f}" if value % 2 else microns(value // 2, units)


def pin_rows(def_path, expected_design):
    """Return the design and, for each file of the level, its rows in order along the edge."""
    design, units, die, count, words = read_header_and_pins(def_path)
    if design != expected_design:
        raise DefError(f"design is {design}, expected {expected_design}")
    pins = parse_pins(words)
    if len(pins) != count:
        raise DefError(f"PINS section announces {count} pins and holds {len(pins)}")

    # Sort the ports into their files
    files = PIN_FILES[design]
    rows = {name: [] for name, *_ in files}
    supplies = []
    seen = set()
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin["name"])
            continue
        if pin["use"] not in ("SIGNAL", "CLOCK", "RESET", "SCAN"):
            raise DefError(f"pin {pin['name']}: unexpected use {pin['use']}")
        if pin["name"] in seen:
            raise DefError(f"pin {pin['name']}: listed twice")
        seen.add(pin["name"])
        matches = [(name, edge) for name, edge, _, patterns in files
                   if any(matches_pattern(pin["name"], pattern) for pattern in patterns)]
        if len(matches) != 1:
            where = ", ".join(name for name, _ in matches) or "no file"
            raise DefError(f"pin {pin['name']}: belongs to {where}, expected exactly one file")
        file_name, file_edge = matches[0]
        layer, box = pin_box(pin)
        edge = pin_edge(pin["name"], box, die)
        if edge != file_edge:
            raise DefError(f"pin {pin['name']}: on the {edge} edge, but pins_{file_name} is on the {file_edge} edge")
        x1, y1, x2, y2 = box
        if edge in ("north", "south"):
            centre, width = x1 + x2, x2 - x1
        else:
            centre, width = y1 + y2, y2 - y1
        direction = (pin["direction"] or "").lower()
        if direction not in ("input", "output", "inout"):
            raise DefError(f"pin {pin['name']}: direction {pin['direction']}")
        rows[file_name].append((centre, pin["name"], direction, edge, layer, half_microns(centre, units),
                                microns(width, units)))

    # Order each file along its edge
    ordered = {}
    for name, edge, neighbour, _ in files:
        if not rows[name]:
            raise DefError(f"pins_{name}: no pins")
        rows[name].sort()
        ordered[name] = (edge, neighbour, [row[1:] for row in rows[name]])
        positions = [row[0] for row in rows[name]]
        if len(set(positions)) != len(positions):
            raise DefError(f"pins_{name}: two pins share one position")
    return design, ordered, supplies


def file_text(design, name, edge, neighbour, rows):
    lines = [f"# Pin order of {design} toward the {neighbour}, {edge} edge, {EDGE_ORDER[edge]}",
             "# Generated by scripts/pin_order.py from the routed DEF; position is the pin centre along the edge "
             "and width its extent along the edge, both in um",
             HEADER]
    lines += [",".join(row) for row in rows]
    return "\n".join(lines) + "\n"


def read_rows(path):
    rows = {}
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if not line.startswith("#")]
    if not lines or lines[0] != HEADER:
        raise DefError(f"{path}: header row is not '{HEADER}'")
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 6:
            raise DefError(f"{path}: cannot read row '{line}'")
        if fields[0] in rows:
            raise DefError(f"{path}: pin {fields[0]} listed twice")
        rows[fields[0]] = tuple(fields[1:])
    return rows


def group_summary(rows):
    """Group consecutive rows by bus name and give count, span, layer and pitch."""
    groups = []
    for pin, _, _, layer, position, _ in rows:
        bus = pin.split("[")[0]
        if groups and groups[-1]["bus"] == bus and groups[-1]["layer"] == layer:
            groups[-1]["positions"].append(float(position))
        else:
            groups.append({"bus": bus, "layer": layer, "positions": [float(position)]})
    lines = []
    for group in groups:
        positions = group["positions"]
        steps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
        pitch = "-" if not steps else f"{steps[0]:.3f}" if len(steps) == 1 else f"{steps[0]:.3f} to {steps[-1]:.3f}"
        lines.append(f"  {group['bus']:<16} {len(positions):>4}  {positions[0]:9.3f} {positions[-1]:9.3f}  "
                     f"{group['layer']}  {pitch}")
    return lines


def write(def_path, design, out, summary):
    _, ordered, supplies = pin_rows(def_path, design)
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(out):
        if name.startswith("pins_") and name.endswith(".csv"):
            os.remove(os.path.join(out, name))
    total = 0
    for name, (edge, neighbour, rows) in ordered.items():
        path = os.path.join(out, f"pins_{name}.csv")
        with open(path, "w") as stream:
            stream.write(file_text(design, name, edge, neighbour, rows))
        total += len(rows)
        print(f"pin_order: {path}: {len(rows)} pins, {edge} edge, {rows[0][4]} to {rows[-1][4]} um")
        if summary:
            print("\n".join(group_summary(rows)))
    print(f"pin_order: {design}: {total} signal pins in {len(ordered)} files, supply pins {' '.join(supplies)} "
          f"left to the power grid")


def check(def_path, design, committed):
    _, ordered, _ = pin_rows(def_path, design)
    differences = []
    expected_files = {f"pins_{name}.csv" for name in ordered}
    present = sorted(name for name in os.listdir(committed)
                     if name.startswith("pins_") and name.endswith(".csv")) if os.path.isdir(committed) else []
    for name in present:
        if name not in expected_files:
            differences.append(f"{name}: extra file, the layout has no such neighbour")
    for name, (edge, neighbour, rows) in ordered.items():
        file_name = f"pins_{name}.csv"
        path = os.path.join(committed, file_name)
        if not os.path.isfile(path):
            differences.append(f"{file_name}: missing file, the layout has {len(rows)} pins for it")
            continue
        old = read_rows(path)
        new = {row[0]: tuple(row[1:]) for row in rows}
        for pin in new:
            if pin not in old:
                differences.append(f"{file_name}: extra pin {pin} in the layout at {new[pin][3]} um on the "
                                   f"{new[pin][1]} edge")
            elif old[pin] != new[pin]:
                changes = [f"{field} {before} -> {after}" for field, before, after in
                           zip(("direction", "edge", "layer", "position", "width"), old[pin], new[pin])
                           if before != after]
                differences.append(f"{file_name}: moved pin {pin}: {', '.join(changes)}")
        for pin in old:
            if pin not in new:
                differences.append(f"{file_name}: missing pin {pin}, committed at {old[pin][3]} um on the "
                                   f"{old[pin][1]} edge")
        with open(path) as stream:
            if not any(difference.startswith(file_name) for difference in differences) and \
                    stream.read() != file_text(design, name, edge, neighbour, rows):
                differences.append(f"{file_name}: same pins, but the text differs from what the generator writes")
        print(f"pin_order: {design} {file_name}: {len(rows)} pins in the layout, {len(old)} committed")
    for difference in differences:
        print(f"pin_order: DIFFERENCE {design} {difference}")
    if differences:
        print(f"pin_order: FAIL {design}: {len(differences)} difference(s) between {committed} and the layout")
        return 1
    print(f"pin_order: PASS {design}: committed pin order matches the layout")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write or check the pin order of a routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--design", required=True, choices=sorted(PIN_FILES))
    parser.add_argument("--out", help="folder to write the pin files to")
    parser.add_argument("--check", help="folder of committed pin files to compare with the layout")
    parser.add_argument("--summary", action="store_true", help="print the groups of each file")
    arguments = parser.parse_args()
    if bool(arguments.out) == bool(arguments.check):
        parser.error("give exactly one of --out and --check")
    try:
        if arguments.out:
            write(arguments.def_path, arguments.design, arguments.out, arguments.summary)
            return 0
        return check(arguments.def_path, arguments.design, arguments.check)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"pin_order: ERROR {arguments.def_path}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
