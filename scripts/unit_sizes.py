#!/usr/bin/env python3
# Cells and flops per unit

import argparse
import gzip
import re
import sys
from collections import defaultdict

# Synthesis flattens both levels and names only its registers and macros after the RTL, so the units below are
# found by the instance names of those. A combinational cell belongs to the unit whose registers, macros or
# ports it feeds, and a cell that feeds several units is shared among them in proportion to its loads.
UNITS = {
    "sre_lane": [
        (r"port_|u_queue\.", "port register and op queue (L1)"),
        (r"s[234]_|phase$", "issue, row read and forwarding (L2 to L4)"),
        (r"s5_", "popcounts, slot positions and overflow test (L5)"),
        (r"g_slot\[\d+\]\.u_add\.|s[6789]_|wd_", "gather, FP32 adders and write data (L6 to L9)"),
        (r"part_|u_flush\.|fl_", "partial hold, flush FIFO and BF16 rounding"),
        (r"u_bitmap_sram\.|g_sum\[\d+\]\.u_sum_sram\.", "macro inputs and BIST collars (L3)"),
        (r"u_bist\.|bist_", "BIST compare and command registers"),
        (r"rst_n_q$|op_credit$|op_idle$", "reset, credit and idle registers"),
        (r"scan_out$", "scan outputs"),
    ],
    "plinth_sre": [
        (r"g_ingress\[\d+\]\.|ing\d_ready$", "ingress ports and checks (x4)"),
        (r"u_job_table\.", "job table"),
        (r"u_steer\.", "steering"),
        (r"g_bank\[\d+\]\.u_bank\.(entries|write_slot|issue_slot|retire_slot|stored|waiting)$",
         "bank FIFOs (4 x 4 entries)"),
        (r"g_bank\[\d+\]\.u_bank\.", "directory banks and collars (x4)"),
        (r"g_bank\[\d+\]\.u_transport\.|u_lane\d\.op_|lane_rst_n$|u_lane\d\.rst_n$", "op transport and lane resets"),
        (r"u_egress\.g_flush\[\d+\]\.|u_egress\.fl_credit$|u_lane\d\.fl_credit$", "flush buffers (4 x 3 entries)"),
        (r"u_egress\.u_stage_", "egress 2:1 stages (x3)"),
        (r"u_egress\.|egr_", "egress port register and skid buffer"),
        (r"u_csr\.|s_axi_", "AXI4-Lite slave and registers"),
        (r"u_bist\.|lane_bist_|lane_fail_q$|u_lane\d\.bist_", "BIST controller and broadcast"),
        (r"u_engine\.", "drain control"),
        (r"u_\w+_reset_sync\.|rst_n_early$|rst_n$", "reset synchronizers and registers"),
        (r"scan_out$|u_lane\d\.(scan_in|scan_en|test_mode)$", "scan outputs and lane scan pins"),
        (r"u_lane\d\.core_clk$", "lane clock pins"),
    ],
}

# cells that layout adds, by name
LAYOUT_ADDED = [
    (r"hold\d+$", "hold buffers"),
    (r"(load_slew|rebuffer|max_length|split|wire)\d+$", "repair buffers"),
    (r"(input|output)\d+$", "port buffers"),
    (r"clkbuf_|clkload|\w+_clock_delay\d*$|axi_clk_delay\d+$|sram_clock_leaf_\d+$|delaybuf", "clock tree"),
    (r"scan_lockup", "scan lock-up latch"),
]

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=\#])
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            sys.exit(f"unit_sizes: cannot read {path} near {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    if position != len(text):
        sys.exit(f"unit_sizes: cannot read {path} near {text[position:position + 40]!r}")
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            sys.exit(f"unit_sizes: {self.path} ends early")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            sys.exit(f"unit_sizes: {self.path}: expected {expected!r}, found {value!r} at token {self.index}")
        self.index += 1
        return value

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def range_(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module["name"]] = module
        return found

    def module(self):
        module = {"name": self.take(), "ports": {}, "ranges": {}, "instances": [], "assigns": []}
        if self.peek() == "(":
            self.skip_group()
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                bits = self.range_()
                while True:
                    name = self.take()
                    if bits:
                        module["ranges"][name] = bits
                    if keyword != "wire":
                        module["ports"][name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module["assigns"].append((left, right))
            else:
                module["instances"].append(self.instance())

    def instance(self):
        master = self.take()
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = []
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            expression = [] if self.peek() == ")" else self.expression()
            self.take(")")
            pins.append((pin, expression))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return master, name, pins

    def expression(self):
        # Parts stay as written, since a bus can be used before its declaration.
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                parts.extend(self.expression())
                if self.take() == "}":
                    return parts
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind == "number":
            return [("const", value)]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return [("net", value, high, low)]
        return [("net", value, None, None)]


def expand(parts, ranges):
    bits = []
    for part in parts:
        if part[0] == "const":
            bits.append(None)
            continue
        _, name, high, low = part
        if high is None:
            if name not in ranges:
                bits.append(name)
                continue
            high, low = ranges[name]
        step = -1 if high >= low else 1
        bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
    return bits


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for number, start in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[start.end():end]
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                depth = 1
                for item in re.finditer(r"[{}]|\bdirection\s*:\s*(\w+)", body[pin.end():]):
                    if item.group() == "{":
                        depth += 1
                    elif item.group() == "}":
                        depth -= 1
                        if depth == 0:
                            break
                    elif depth == 1:
                        pins.setdefault(pin.group(1), item.group(1))
                        break
            sequential = re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body) is not None
            cells[start.group(1)] = {"pins": pins, "sequential": sequential}
    return cells


def unit_of(name, rules):
    # match the RTL name without register suffix and bit indices
    name = re.sub(r"(\[\d+\])+$", "", name.split("$")[0])
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return None


def layout_category(name):
    for pattern, category in LAYOUT_ADDED:
        if re.match(pattern, name):
            return category
    return None


def count(args):
    print(f"unit_sizes: reading {args.netlist}")
    modules = {}
    for path in [args.netlist] + args.modules:
        text = open(path).read()
        modules.update(Parser(tokenize(text, path), path).modules())
    if args.top not in modules:
        sys.exit(f"unit_sizes: no module {args.top} in {args.netlist}")
    top = modules[args.top]
    library = read_liberty(args.libs)
    rules = UNITS[args.top]
    print(f"unit_sizes: {len(top['instances'])} instances, {len(library)} library cells")

    # join nets that an assign ties
    alias = {}

    def root(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    for left, right in top["assigns"]:
        for a, b in zip(expand(left, top["ranges"]), expand(right, top["ranges"])):
            if a is not None and b is not None and root(a) != root(b):
                alias[root(a)] = root(b)

    # find drivers and loads of every bit
    drivers = defaultdict(list)
    loads = defaultdict(list)
    sinks = {}
    logic_cells = set()
    added_cells = set()
    flop_cells = set()
    masters = {}
    inputs = defaultdict(list)
    flops = defaultdict(int)
    added = defaultdict(int)
    macros = defaultdict(int)
    for master, name, pins in top["instances"]:
        if PHYSICAL_ONLY.match(master):
            continue
        if master in library:
            directions = library[master]["pins"]
            kind = "sequential" if library[master]["sequential"] else "logic"
            # A clock gate belongs to the units of the flops that it clocks, as logic does to its loads.
            if master.startswith("ICG"):
                kind = "logic"
        elif master in modules:
            directions = modules[master]["ports"]
            kind = "partition"
        else:
            sys.exit(f"unit_sizes: no pin directions for {master} ({name})")
        if "_ASAP7_75t_" not in master and kind != "partition":
            kind = "macro"
        for pin, expression in pins:
            if pin not in directions:
                sys.exit(f"unit_sizes: {master} has no pin {pin} ({name})")
            for bit in expand(expression, top["ranges"]):
                if bit is None:
                    continue
                bit = root(bit)
                if directions[pin] == "output":
                    drivers[bit].append(name)
                else:
                    loads[bit].append((name, pin))
                    inputs[name].append(bit)
        if kind == "logic":
            category = layout_category(name)
            # Buffers that layout added pass their share on but are counted apart.
            if category:
                added[category] += 1
                added_cells.add(name)
            logic_cells.add(name)
            masters[name] = master
            continue
        if kind == "partition":
            for pin, expression in pins:
                if modules[master]["ports"][pin] == "input":
                    sinks[(name, pin)] = unit_of(f"{name}.{pin}", rules)
            continue
        unit = unit_of(name, rules)
        if unit is None and kind == "sequential" and layout_category(name):
            added[layout_category(name)] += 1
            for pin in directions:
                sinks[(name, pin)] = "layout"
            continue
        if unit is None:
            sys.exit(f"unit_sizes: no unit for {kind} {name}")
        if kind == "sequential":
            flops[unit] += 1
            flop_cells.add(name)
        else:
            macros[unit] += 1
        for pin in directions:
            sinks[(name, pin)] = unit
    for port, direction in top["ports"].items():
        if direction != "output":
            continue
        unit = unit_of(port, rules)
        if unit is None:
            sys.exit(f"unit_sizes: no unit for output port {port}")
        for bit in expand([("net", port, None, None)], top["ranges"]):
            loads[root(bit)].append(("<port>", port))
            sinks[("<port>", port)] = unit

    # count inverters right behind a register
    sequential_outputs = set()
    for bit, names in drivers.items():
        if any(name in flop_cells for name in names):
            sequential_outputs.add(bit)
    inverters = sum(1 for name, master in masters.items()
                    if master.startswith("INV") and name not in added_cells
                    and any(bit in sequential_outputs for bit in inputs[name]))

    # order logic cells from the registers back
    outputs = defaultdict(list)
    for bit, names in drivers.items():
        for name in names:
            if name in logic_cells:
                outputs[name].append(bit)
    shares = {}
    unloaded = []
    state = {}
    order = []
    for start in sorted(logic_cells):
        if start in state:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if state.get(name) == "done":
                stack.pop()
                continue
            if state.get(name) == "open":
                state[name] = "done"
                order.append(name)
                stack.pop()
                continue
            state[name] = "open"
            for bit in outputs[name]:
                for load, _ in loads[bit]:
                    if load in logic_cells:
                        if state.get(load) == "open":
                            sys.exit(f"unit_sizes: combinational loop through {load}")
                        if state.get(load) is None:
                            stack.append(load)

    # share each cell among the units that its loads reach
    for name in order:
        share = defaultdict(float)
        count_loads = 0
        for bit in outputs[name]:
            for load, pin in loads[bit]:
                count_loads += 1
                if load in logic_cells:
                    for unit, part in shares[load].items():
                        share[unit] += part
                elif sinks.get((load, pin)):
                    share[sinks[(load, pin)]] += 1.0
                else:
                    sys.exit(f"unit_sizes: load {load}/{pin} of {name} has no unit")
        if count_loads == 0:
            print(f"unit_sizes: {name} ({masters[name]}) drives no load")
            unloaded.append(name)
            share["unloaded"] = 1.0
            count_loads = 1
        total = sum(share.values())
        shares[name] = {unit: part / total for unit, part in share.items()}

    # round the shares to whole cells that add up exactly
    logic = defaultdict(float)
    single = 0
    for name, share in shares.items():
        if name in added_cells:
            continue
        if len(share) == 1:
            single += 1
        for unit, part in share.items():
            logic[unit] += part
    for unit, number in flops.items():
        logic[unit] += number
    whole = {unit: int(value + 1e-6) for unit, value in logic.items()}
    left = round(sum(logic.values())) - sum(whole.values())
    for unit in sorted(logic, key=lambda u: (whole[u] - logic[u], u))[:left]:
        whole[unit] += 1
    standard = len(logic_cells) - len(added_cells) + sum(flops.values())
    return {
        "units": [unit for _, unit in rules] + ["layout", "unloaded"],
        "cells": whole,
        "flops": flops,
        "macros": macros,
        "added": added,
        "standard": standard,
        "single": single,
        "shared": len(shares) - len(added_cells) - single,
        "inverters": inverters,
        "unloaded": unloaded,
        "partitions": sum(1 for master, _, _ in top["instances"] if master in modules),
    }


def read_report(path):
    figures = {}
    for line in open(path):
        match = re.match(r"^(cells|registers)\s+(\d+)\s*$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    for key in ("cells", "registers"):
        if key not in figures:
            sys.exit(f"unit_sizes: no '{key}' line in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, choices=sorted(UNITS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--modules", nargs="*", default=[], help="netlists that define the partitions")
    parser.add_argument("--libs", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--report", help="synthesis result with 'cells' and 'registers' lines to agree with")
    parser.add_argument("--run", required=True, help="run that made the netlist, for the table's header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.libs = args.libs.split()

    result = count(args)
    cells, flops = result["cells"], result["flops"]
    total_cells = sum(cells.values())
    total_flops = sum(flops.values())
    total_macros = sum(result["macros"].values())
    total_added = sum(result["added"].values())
    print(f"unit_sizes: {result['standard']} standard cells before layout additions, {total_flops} flops, "
          f"{total_macros} macros, {result['partitions']} partitions, {total_added} added by layout")
    print(f"unit_sizes: {result['single']} logic cells feed one unit, {result['shared']} are shared")
    print(f"unit_sizes: {result['inverters']} inverters stand right behind a flop output")

    # hold the table to the synthesis result
    failed = False
    if result["unloaded"]:
        print(f"unit_sizes: FAIL {len(result['unloaded'])} cells drive no load")
        failed = True
    if total_cells != result["standard"]:
        print(f"unit_sizes: FAIL units hold {total_cells} cells, the netlist {result['standard']}")
        failed = True
    if args.report:
        report = read_report(args.report)
        expected = result["standard"] + total_macros + result["partitions"]
        if report["cells"] != expected or report["registers"] != total_flops:
            print(f"unit_sizes: FAIL {args.report} gives {report['cells']} cells and {report['registers']} "
                  f"registers, the netlist {expected} cells (macros and partitions included) and "
                  f"{total_flops} flops")
            failed = True
        else:
            print(f"unit_sizes: agrees with {args.report}: {report['cells']} cells, {report['registers']} registers")

    with open(args.out, "w") as out:
        out.write(f"# generated-by: scripts/unit_sizes.py from {args.netlist} ({args.run})\n")
        out.write("unit,cells,flops,macros\n")
        for unit in result["units"]:
            if cells.get(unit) or result["macros"].get(unit):
                out.write(f"{unit},{cells.get(unit, 0)},{flops.get(unit, 0)},{result['macros'].get(unit, 0)}\n")
        for category, number in sorted(result["added"].items()):
            out.write(f"added by layout: {category},{number},0,0\n")
        out.write(f"total,{total_cells + total_added},{total_flops},{total_macros}\n")
        out.write(f"inverters behind flops,{result['inverters']},0,0\n")
    for unit in result["units"]:
        if cells.get(unit):
            print(f"unit_sizes:   {cells[unit]:7d} cells {flops.get(unit, 0):6d} flops  {unit}")
    for category, number in sorted(result["added"].items()):
        print(f"unit_sizes:   {number:7d} cells {0:6d} flops  added by layout: {category}")
    print(f"unit_sizes: wrote {args.out}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
