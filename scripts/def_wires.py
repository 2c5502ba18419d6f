"""Write the routed wiring of named nets of a DEF as plain path lines

Usage: def_wires.py ROUTED.def NETS.txt OUT.txt

The ECO's final session reads OUT.txt and encodes each net's wiring into the edited database, so that the
database keeps the base's object order. Each net gives the lines

    net NAME
    path LAYER            (a ROUTED or NEW path on LAYER)
    point X Y [EXT]       (a point; '*' in the DEF repeats the previous coordinate)
    via NAME              (a via at the last point)
    rect DX1 DY1 DX2 DY2  (a patch at the last point)
    end

in the DEF's database units, which the first line gives as 'units N'. Any other token in a wiring statement
stops the script, so that no wire is silently lost.
"""

import re
import sys


def net_entries(text):
    """Return the NETS section's entries by net name."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise SystemExit("def_wires: no NETS section")
    entries = {}
    for match in re.finditer(r"^    - (\S+)(?:.|\n)*?;\n", text[start.end():end.start()], re.M):
        entries[match.group(1)] = match.group(0)
    return entries


def tokens(entry):
    """Split an entry into DEF tokens, parentheses apart."""
    return entry.replace("(", " ( ").replace(")", " ) ").split()


def wiring(name, entry, layers):
    """Return the path lines of one net's ROUTED statement."""
    words = tokens(entry)
    if "ROUTED" not in words:
        raise SystemExit(f"def_wires: net {name} has no wiring")
    start = words.index("ROUTED")
    if words.count("ROUTED") != 1 or "FIXED" in words or "COVER" in words or "SHIELD" in words:
        raise SystemExit(f"def_wires: net {name} has a wiring statement other than one ROUTED")
    lines = []
    i = start + 1
    last = None
    expect_layer = True
    while i < len(words):
        word = words[i]
        if word in ("+", ";"):
            # The next property or the end of the entry closes the wiring.
            if word == "+" and words[i + 1] == "ROUTED":
                raise SystemExit(f"def_wires: net {name} has a second ROUTED statement")
            break
        if expect_layer:
            if word not in layers:
                raise SystemExit(f"def_wires: net {name}: '{word}' is not a routing layer")
            lines.append(f"path {word}")
            expect_layer = False
            last = None
            i += 1
            continue
        if word == "NEW":
            expect_layer = True
            i += 1
            continue
        if word == "(":
            close = words.index(")", i)
            values = words[i + 1:close]
            if len(values) not in (2, 3):
                raise SystemExit(f"def_wires: net {name}: point {' '.join(values)} not understood")
            x = values[0] if values[0] != "*" else last[0]
            y = values[1] if values[1] != "*" else last[1]
            if x is None or y is None or not re.fullmatch(r"-?\d+", x) or not re.fullmatch(r"-?\d+", y):
                raise SystemExit(f"def_wires: net {name}: point {' '.join(values)} not understood")
            last = (x, y)
            lines.append(" ".join(["point", x, y] + values[2:]))
            i = close + 1
            continue
        if word == "RECT":
            if words[i + 1] != "(" or words[i + 6] != ")":
                raise SystemExit(f"def_wires: net {name}: RECT not understood")
            values = words[i + 2:i + 6]
            if not all(re.fullmatch(r"-?\d+", value) for value in values):
                raise SystemExit(f"def_wires: net {name}: RECT {' '.join(values)} not understood")
            lines.append("rect " + " ".join(values))
            i += 7
            continue
        if re.fullmatch(r"VIA\w+", word) and last is not None:
            lines.append(f"via {word}")
            i += 1
            continue
        raise SystemExit(f"def_wires: net {name}: token '{word}' not understood")
    return lines


def main():
    routed_path, names_path, out_path = sys.argv[1:]
    text = open(routed_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SystemExit("def_wires: no UNITS line")
    # Routing layers are those that the DEF's tracks name.
    layers = set(re.findall(r"^TRACKS [XY] .* LAYER (\S+) ;", text, re.M))
    if not layers:
        raise SystemExit("def_wires: no TRACKS lines")
    entries = net_entries(text)
    names = [line.strip() for line in open(names_path) if line.strip()]
    out = [f"units {units.group(1)}"]
    for name in names:
        key = re.sub(r"([\[\]])", r"\\\1", name)
        key = key if key in entries else name
        if key not in entries:
            raise SystemExit(f"def_wires: net {name} missing from {routed_path}")
        paths = wiring(name, entries[key], layers)
        out += [f"net {name}"] + paths + ["end"]
        used = sorted({line.split()[1] for line in paths if line.startswith("path")})
        print(f"def_wires: {name}: {sum(line.startswith('path') for line in paths)} paths on {','.join(used)}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"def_wires: wiring of {len(names)} nets written to {out_path}")


main()
