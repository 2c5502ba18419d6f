#!/usr/bin/env python3
# SRAM read paths to their first registers

import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor

from simcheck import ROOT, finish, say

TAG = "read_path"

# Only the kit's buffers and inverters may stand between rd_out and the first flop: masters named BUFx* or
# INVx* in any threshold voltage (BUFx2_ASAP7_75t_R, INVxp67_ASAP7_75t_SL and the like). Each must also be a
# one-input cell whose Liberty function is that input or its inverse. Clock cells (CKINVDC*), hold buffers
# (HB*) and every other master fail the path.
PASSING_MASTER = re.compile(r"(BUF|INV)x\w*_ASAP7_75t_(R|L|SL)$")

# A path ends at a flop's D pin. Reaching SI, SE, a clock or a reset pin is a fault, because the register
# would then not capture the read data in functional operation.
DATA_PIN = "D"

LANE = "sre_lane"
TOP = "plinth_sre"
LANE_MACROS = {"fakeram_256x64": 4, "fakeram7_256x32": 1}
TOP_MACROS = {"fakeram7_256x34": 4}
LANE_COUNT = 4
MACRO_TOTAL = 24
MACRO_MASTERS = list(LANE_MACROS) + list(TOP_MACROS)
READ_PIN = "rd_out"

# gate put into one read path to show the check failing
DEMO_MACRO = "g_sum[2].u_sum_sram.g_macro.u_macro"
DEMO_BIT = 17
DEMO_GATE = "read_path_demo_gate"
DEMO_MASTER = "AND2x2_ASAP7_75t_R"


class Unparsed(Exception):
    pass


# Liberty cells

LIBERTY_ITEM = re.compile(
    rb'^[ \t]*(?:(cell|pin|bus|type|ff|latch|statetable)[ \t]*\(([^)]*)\)'
    rb'|(direction|function|bit_width|bus_type|bit_from|bit_to)[ \t]*:[ \t]*"?([^";\n]*))', re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.bus_types = {}
        self.sequential = None


def read_liberty(paths):
    cells = {}
    types = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rb") as handle:
            data = handle.read()
        cell = None
        pin = None
        group_type = None
        for match in LIBERTY_ITEM.finditer(data):
            group, argument, attribute, value = (item.decode().strip() if item else None for item in match.groups())
            if group == "cell":
                cell = cells.setdefault(argument, Cell(argument))
                pin = None
                group_type = None
            elif group == "type":
                group_type = types.setdefault(argument, {})
                pin = None
            elif group in ("pin", "bus"):
                group_type = None
                if cell is None or "[" in argument:
                    pin = None
                    continue
                pin = argument
                cell.pins.setdefault(pin, [None, None, None])
            elif group in ("ff", "latch", "statetable"):
                if cell is not None:
                    cell.sequential = group
                pin = None
            elif group_type is not None and attribute in ("bit_width", "bit_from", "bit_to"):
                group_type[attribute] = int(value)
            elif pin is not None and attribute == "direction":
                cell.pins[pin][0] = value
            elif pin is not None and attribute == "function":
                cell.functions[pin] = value.replace(" ", "")
            elif pin is not None and attribute == "bus_type":
                cell.bus_types[pin] = value

    # bus widths from their types
    for cell in cells.values():
        for pin, type_name in cell.bus_types.items():
            bus = types.get(type_name)
            if bus is None or "bit_width" not in bus:
                raise Unparsed(f"Liberty cell {cell.name}: bus {pin} has no type {type_name}")
            msb = bus.get("bit_from", bus["bit_width"] - 1)
            lsb = bus.get("bit_to", 0)
            cell.pins[pin][1:] = [msb, lsb]
        for pin, (direction, *_rest) in cell.pins.items():
            if direction not in ("input", "output", "inout", "internal"):
                raise Unparsed(f"Liberty cell {cell.name}: pin {pin} has no direction")
    return cells


def pin_bits(cell, pin):
    """Bit names of a pin, most significant first."""
    _direction, msb, lsb = cell.pins[pin]
    if msb is None:
        return [pin]
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]


def passing(cell):
    if not PASSING_MASTER.match(cell.name) or cell.sequential:
        return False
    inputs = [pin for pin, (direction, *_rest) in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, (direction, *_rest) in cell.pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = cell.functions.get(outputs[0], "")
    return function.strip("()") in (inputs[0], f"!{inputs[0]}")


# structural Verilog

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(?P<number>\d+)|(?P<mark>[()\[\]{},;.:=])|(?P<other>.)",
    re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(text, path):
    line = 1
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise Unparsed(f"{path}:{line}: unexpected character {value!r}")
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")


def statements(text, path):
    """Statements as lists of (kind, value, line), split at ';' and after endmodule."""
    current = []
    for token in tokens(text, path):
        if token[1] == "endmodule" and token[0] == "name":
            if current:
                raise Unparsed(f"{path}:{current[0][2]}: statement without ';' before endmodule")
            yield [token]
            continue
        if token[1] == ";":
            if not current:
                raise Unparsed(f"{path}:{token[2]}: empty statement")
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise Unparsed(f"{path}:{current[0][2]}: text after the last statement")


class Cursor:
    def __init__(self, statement, path):
        self.items = statement
        self.index = 0
        self.path = path

    def fail(self, message):
        line = self.items[min(self.index, len(self.items) - 1)][2]
        raise Unparsed(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, *expected):
        if self.index >= len(self.items):
            self.fail(f"statement ends where {expected or 'a token'} was expected")
        kind, value, _line = self.items[self.index]
        if expected and value not in expected:
            self.fail(f"found {value!r} where {' or '.join(expected)} was expected")
        self.index += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            self.index -= 1
            self.fail(f"found {value!r} where a name was expected")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number":
            self.index -= 1
            self.fail(f"found {value!r} where a number was expected")
        return int(value)

    def done(self):
        if self.index != len(self.items):
            self.fail(f"unparsed {self.items[self.index][1]!r}")


def parse_range(cursor):
    if cursor.peek() != "[":
        return None
    cursor.take("[")
    msb = cursor.number()
    cursor.take(":")
    lsb = cursor.number()
    cursor.take("]")
    return msb, lsb


def parse_expression(cursor):
    """A connection expression as a list of terms (name, range or bit or None) or ('const', None)."""
    if cursor.peek() == "{":
        cursor.take("{")
        terms = parse_expression(cursor)
        while cursor.peek() == ",":
            cursor.take(",")
            terms += parse_expression(cursor)
        cursor.take("}")
        return terms
    kind, value = cursor.take()
    if kind in ("constant", "number"):
        width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
        return [("const", None)] * width
    if kind not in ("name", "escaped"):
        cursor.index -= 1
        cursor.fail(f"found {value!r} in a connection")
    select = None
    if cursor.peek() == "[":
        cursor.take("[")
        high = cursor.number()
        if cursor.peek() == ":":
            cursor.take(":")
            select = (high, cursor.number())
        else:
            select = high
        cursor.take("]")
    return [(value, select)]


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    count = 0
    for statement in statements(text, path):
        count += 1
        cursor = Cursor(statement, path)
        keyword = cursor.peek()
        if keyword == "module":
            if module is not None:
                cursor.fail("module inside a module")
            cursor.take("module")
            module = Module(cursor.identifier())
            if cursor.peek() == "(":
                cursor.take("(")
                while cursor.peek() != ")":
                    module.port_order.append(cursor.identifier())
                    if cursor.peek() == ",":
                        cursor.take(",")
                cursor.take(")")
            cursor.done()
            modules[module.name] = module
            continue
        if module is None:
            cursor.fail(f"{keyword!r} outside a module")
        if keyword == "endmodule":
            undeclared = [port for port in module.port_order if port not in module.ports]
            if undeclared:
                cursor.fail(f"module {module.name} ports without a direction: {', '.join(undeclared[:5])}")
            module = None
            continue
        if keyword in ("input", "output", "inout", "wire"):
            cursor.take()
            bus = parse_range(cursor)
            while True:
                name = cursor.identifier()
                if keyword != "wire":
                    module.ports[name] = keyword
                if bus:
                    module.ranges[name] = bus
                if cursor.peek() != ",":
                    break
                cursor.take(",")
            cursor.done()
        elif keyword == "assign":
            cursor.take("assign")
            left = parse_expression(cursor)
            cursor.take("=")
            right = parse_expression(cursor)
            cursor.done()
            module.assigns.append((left, right, statement[0][2]))
        else:
            master = cursor.identifier()
            name = cursor.identifier()
            connections = {}
            cursor.take("(")
            while cursor.peek() != ")":
                cursor.take(".")
                pin = cursor.identifier()
                cursor.take("(")
                connections[pin] = parse_expression(cursor) if cursor.peek() != ")" else []
                cursor.take(")")
                if cursor.peek() == ",":
                    cursor.take(",")
            cursor.take(")")
            cursor.done()
            module.instances.append((master, name, connections, statement[0][2]))
    if module is not None:
        raise Unparsed(f"{path}: module {module.name} has no endmodule")
    return modules, count


def expand(module, terms):
    bits = []
    for name, select in terms:
        if name == "const":
            bits.append(None)
        elif select is None and name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            bits += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        elif isinstance(select, tuple):
            step = -1 if select[0] >= select[1] else 1
            bits += [f"{name}[{bit}]" for bit in range(select[0], select[1] + step, step)]
        elif select is not None:
            bits.append(f"{name}[{select}]")
        else:
            bits.append(name)
    return bits


def display(name):
    return name[1:] if name.startswith("\\") else name


def module_as_cell(module):
    cell = Cell(module.name)
    for port, direction in module.ports.items():
        msb, lsb = module.ranges.get(port, (None, None))
        cell.pins[port] = [direction, msb, lsb]
    return cell


# connectivity of one module

class Netlist:
    def __init__(self, module, cells, path):
        self.alias = {}
        self.loads = defaultdict(list)
        self.outputs = {}
        self.instances = {}

        # nets joined by assign
        for left, right, line in module.assigns:
            left_bits = expand(module, left)
            right_bits = expand(module, right)
            if len(left_bits) != len(right_bits):
                raise Unparsed(f"{path}:{line}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                if target is not None and source is not None:
                    self.join(target, source)

        # pins of every instance
        for master, name, connections, line in module.instances:
            cell = cells.get(master)
            if cell is None:
                raise Unparsed(f"{path}:{line}: instance {display(name)} of unknown master {master}")
            if name in self.instances:
                raise Unparsed(f"{path}:{line}: instance {display(name)} is declared twice")
            self.instances[name] = (cell, {})
            for pin, terms in connections.items():
                if pin not in cell.pins:
                    raise Unparsed(f"{path}:{line}: {master} has no pin {pin}")
                bits = expand(module, terms)
                names = pin_bits(cell, pin)
                if bits and len(bits) != len(names):
                    raise Unparsed(f"{path}:{line}: {display(name)}.{pin} takes {len(names)} bits, given {len(bits)}")
                direction = cell.pins[pin][0]
                for pin_bit, net in zip(names, bits):
                    if net is None:
                        continue
                    net = self.find(net)
                    self.instances[name][1][pin_bit] = net
                    if direction == "input":
                        self.loads[net].append((name, pin_bit))
                    elif direction == "output":
                        self.outputs.setdefault(name, []).append(net)

        # module output ports
        self.output_ports = {}
        for port, direction in module.ports.items():
            if direction != "input":
                for bit in expand(module, [(port, None)]):
                    self.output_ports[self.find(bit)] = bit

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[first] = second

    def macros(self, masters):
        found = defaultdict(list)
        for name, (cell, _pins) in self.instances.items():
            if cell.name in masters:
                found[cell.name].append(name)
        return found


def trace(netlist, net):
    """Follow one read bit to its flops: (flop names, worst depth, masters on the way, faults)."""
    flops = {}
    masters = Counter()
    faults = []
    worst = 0
    visited = set()
    frontier = [(net, 0)]
    while frontier:
        net, depth = frontier.pop()
        if net in visited:
            continue
        visited.add(net)
        loads = netlist.loads.get(net, [])
        if net in netlist.output_ports:
            faults.append(f"reaches output port {netlist.output_ports[net]} after {depth} buffers or inverters")
        elif not loads:
            faults.append(f"net {display(net)} ends without a load after {depth} buffers or inverters")
        for name, pin in loads:
            cell = netlist.instances[name][0]
            if cell.sequential == "ff" and pin == DATA_PIN:
                flops[name] = cell.name
                worst = max(worst, depth)
            elif cell.sequential:
                faults.append(f"reaches {cell.sequential} {display(name)} ({cell.name}) on pin {pin}")
            elif passing(cell):
                masters[cell.name] += 1
                for output in netlist.outputs.get(name, []):
                    frontier.append((output, depth + 1))
                if not netlist.outputs.get(name):
                    faults.append(f"{cell.name} {display(name)} drives nothing")
            else:
                faults.append(f"passes {cell.name} {display(name)} (pin {pin}) after {depth} buffers or inverters")
    if not flops and not faults:
        faults.append("reaches no flop")
    return flops, worst, masters, faults


def check_level(netlist, level, expected):
    """Trace every read bit of a level's macros: (summary rows, faults, macro count)."""
    rows = []
    faults = []
    found = netlist.macros(set(expected))
    for master, count in expected.items():
        names = sorted(found.get(master, []))
        if len(names) != count:
            faults.append(f"{level}: {len(names)} {master} macros, expected {count}")
        for name in names:
            cell, pins = netlist.instances[name]
            bits = pin_bits(cell, READ_PIN)
            flops = {}
            masters = Counter()
            worst = 0
            bad_bits = 0
            for bit in bits:
                net = pins.get(bit)
                if net is None:
                    faults.append(f"{level} {display(name)}.{bit}: not connected")
                    bad_bits += 1
                    continue
                bit_flops, depth, bit_masters, bit_faults = trace(netlist, net)
                flops.update(bit_flops)
                masters += bit_masters
                worst = max(worst, depth)
                if bit_faults:
                    bad_bits += 1
                    faults += [f"{level} {display(name)}.{bit}: {fault}" for fault in bit_faults]
            cells = ", ".join(f"{count} {master_name}" for master_name, count in sorted(masters.items()))
            registers = ", ".join(f"{count} {master_name}"
                                  for master_name, count in sorted(Counter(flops.values()).items()))
            rows.append((level, display(name), master, len(bits), bad_bits, len(flops), worst, cells, registers))
            say(TAG, f"{level} {display(name)} ({master}): {len(bits)} bits, {bad_bits} failing, "
                     f"worst depth {worst}, cells on the way: {cells or 'none'}, "
                     f"{len(flops)} flops: {registers or 'none'}")
    return rows, faults, sum(len(found.get(master, [])) for master in expected)


def read_cells(options):
    missing = [path for path in options.libs.split() if not os.path.isfile(path)]
    if missing:
        finish(TAG, [f"missing {path}" for path in missing])
    start = time.time()
    say(TAG, f"reading {len(options.libs.split())} Liberty files")
    try:
        cells = read_liberty(options.libs.split())
    except (Unparsed, OSError) as error:
        finish(TAG, [f"Liberty: {error}"])
    passing_masters = sorted(name for name, cell in cells.items() if passing(cell))
    say(TAG, f"{len(cells)} cells, {len(passing_masters)} of them buffers or inverters, {time.time() - start:.0f} s")
    missing = [master for master in MACRO_MASTERS if master not in cells or READ_PIN not in cells[master].pins]
    if missing:
        finish(TAG, [f"no Liberty view with pin {READ_PIN} for {master}" for master in missing])
    return cells


def netlist_check(options, cells):
    """Trace both levels: (summary rows, failures)."""
    failures = [f"missing {path}" for path in (options.lane_netlist, options.top_netlist) if not os.path.isfile(path)]
    if failures:
        return [], failures

    rows = []
    counts = {LANE: 0, TOP: 0}
    levels = ((LANE, options.lane_netlist, LANE_MACROS), (TOP, options.top_netlist, TOP_MACROS))
    lane_cell = None
    lane_copies = 0
    for level, path, expected in levels:
        say(TAG, f"{level}: reading {path}")
        try:
            modules, count = read_verilog(path)
        except (Unparsed, OSError, UnicodeDecodeError) as error:
            failures.append(f"{level}: {error}")
            continue
        if level not in modules:
            failures.append(f"{level}: {path} holds no module {level} ({', '.join(modules) or 'none'})")
            continue
        if len(modules) != 1:
            failures.append(f"{level}: {path} holds {len(modules)} modules, expected {level} alone")
        module = modules[level]
        level_cells = dict(cells)
        if level == TOP:
            if lane_cell is None:
                failures.append(f"{level}: the lane netlist was not read, so lane instances have no pins")
                continue
            level_cells[LANE] = lane_cell
        try:
            netlist = Netlist(module, level_cells, path)
        except Unparsed as error:
            failures.append(f"{level}: {error}")
            continue
        say(TAG, f"{level}: {count} statements parsed, {len(netlist.instances)} instances, "
                 f"{sum(len(loads) for loads in netlist.loads.values())} loads")
        if level == LANE:
            lane_cell = module_as_cell(module)
        else:
            lane_copies = len(netlist.macros({LANE}).get(LANE, []))
            if lane_copies != LANE_COUNT:
                failures.append(f"{level}: {lane_copies} {LANE} instances, expected {LANE_COUNT}")
        level_rows, level_faults, counts[level] = check_level(netlist, level, expected)
        rows += level_rows
        failures += level_faults
        other = netlist.macros(set(MACRO_MASTERS) - set(expected))
        for master, names in sorted(other.items()):
            failures.append(f"{level}: unexpected {master} macros {', '.join(display(name) for name in names)}")

    # macro count of the engine
    # The lane netlist is traced once and counts for every lane instance in the top.
    lane_total = counts[LANE] * lane_copies
    top_total = counts[TOP]
    lane_expected = sum(LANE_MACROS.values()) * LANE_COUNT
    top_expected = sum(TOP_MACROS.values())
    say(TAG, f"macros: {counts[LANE]} per lane x {lane_copies} lanes, {top_total} in the top, "
             f"{lane_total + top_total} in all")
    if lane_total != lane_expected or top_total != top_expected or lane_total + top_total != MACRO_TOTAL:
        failures.append(f"macro count {lane_total} in the lanes + {top_total} in the top, expected "
                        f"{lane_expected} + {top_expected} = {MACRO_TOTAL}")

    # summary table
    os.makedirs(options.out, exist_ok=True)
    summary = os.path.join(options.out, "summary.tsv")
    with open(summary, "w") as handle:
        handle.write("level\tmacro\tmaster\tbits\tfailing_bits\tflops\tworst_depth\tpath_cells\tregisters\n")
        for row in rows:
            handle.write("\t".join(str(item) for item in row) + "\n")
    say(TAG, f"summary in {summary}")
    return rows, failures


def run_check(options):
    _rows, failures = netlist_check(options, read_cells(options))
    shown = failures[:40]
    if len(failures) > len(shown):
        shown.append(f"{len(failures) - len(shown)} more faults, see the lines above")
    finish(TAG, shown)


# failing case

def gate_one_bit(source, target):
    """Copy the lane netlist with an AND gate between one rd_out bit and its loads."""
    with open(source) as handle:
        text = handle.read()
    escaped = "\\" + DEMO_MACRO
    start = text.find(f" {escaped} ")
    if start < 0:
        raise Unparsed(f"no macro {DEMO_MACRO} in {source}")
    read = re.compile(r"\.rd_out\(\{([^}]*)\}\)").search(text, start)
    if read is None or text.find(";", start) < read.start():
        raise Unparsed(f"no rd_out concatenation on {DEMO_MACRO}")
    elements = read.group(1).split(",")
    index = len(elements) - 1 - DEMO_BIT
    original = elements[index].strip()
    elements[index] = elements[index].replace(original, "read_path_demo_raw")
    connection = ".rd_out({" + ",".join(elements) + "})"
    statement_start = text.rfind("\n", 0, start) + 1
    gate = (f" wire read_path_demo_raw;\n"
            f" {DEMO_MASTER} {DEMO_GATE} (.A(read_path_demo_raw),\n    .B(bist_en),\n    .Y({original}));\n")
    text = text[:statement_start] + gate + text[statement_start:read.start()] + connection + text[read.end():]
    with open(target, "w") as handle:
        handle.write(text)
    return original


def run_demo(options):
    os.makedirs(options.out, exist_ok=True)
    gated = os.path.join(options.out, "sre_lane_gated.v")
    try:
        net = gate_one_bit(options.lane_netlist, gated)
    except (Unparsed, OSError) as error:
        finish(f"{TAG}_demo", [str(error)])
    say(f"{TAG}_demo", f"{DEMO_MASTER} {DEMO_GATE} put between {DEMO_MACRO}.rd_out[{DEMO_BIT}] and net {net}, "
                       f"B from bist_en, in {gated}")
    words = [sys.executable, os.path.abspath(__file__), "--lane-netlist", gated, "--top-netlist", options.top_netlist,
             "--libs", options.libs, "--out", os.path.join(options.out, "check")]
    say(f"{TAG}_demo", "running the check on the gated copy")
    result = subprocess.run(words, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        print(f"  | {line}", flush=True)
    gated_bit = f"{DEMO_MACRO}.rd_out[{DEMO_BIT}]:"
    expected = f"{gated_bit} passes {DEMO_MASTER} {DEMO_GATE}"
    faults = [line for line in result.stdout.splitlines() if "failed:" in line]
    if result.returncode != 1:
        finish(f"{TAG}_demo", [f"the check exited {result.returncode} on the gated copy, expected 1"])
    if not any(expected in line for line in faults):
        finish(f"{TAG}_demo", [f"the check failed without naming the gate ({expected})"])
    others = [line for line in faults if gated_bit not in line]
    if others:
        finish(f"{TAG}_demo", [f"the check also failed for another reason: {others[0]}"])
    say(f"{TAG}_demo", "the check failed on the gate as expected")
    print(f"{TAG.upper()}_DEMO PASS", flush=True)
    sys.exit(0)


# timing excerpts

REPORT_LEVELS = {LANE: list(LANE_MACROS), TOP: list(TOP_MACROS)}
REPORT_MODES = ["func", "bist"]


def run_session(options, level, mode):
    folder = os.path.join(options.out, "timing")
    os.makedirs(folder, exist_ok=True)
    report = os.path.join(folder, f"{level}_{mode}")
    netlist = options.lane_netlist if level == LANE else options.top_netlist
    spef = options.lane_spef if level == LANE else options.top_spef
    libs = options.libs if level == LANE else f"{options.libs} {options.lane_lib}"
    environment = dict(os.environ, READ_PATH_LIBS=libs, READ_PATH_NETLIST=netlist, READ_PATH_DESIGN=level,
                       READ_PATH_SPEF=spef, READ_PATH_SDC=f"constraints/{level}/{mode}.sdc",
                       READ_PATH_MACROS=" ".join(REPORT_LEVELS[level]), READ_PATH_REPORT=report)
    words = shlex.split(options.session) + ["scripts/read_path_reports.tcl"]
    say(TAG, f"{level} {mode}: timing session started, log {report}.log")
    start = time.time()
    with open(f"{report}.log", "w") as handle:
        try:
            code = subprocess.run(words, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    return level, mode, report, code, time.time() - start


def excerpt(path, master, cells):
    """Path lines of one report: (excerpt lines, start, end, slack, masters on the way) or an error string."""
    if not os.path.isfile(path):
        return f"no report {path}"
    lines = open(path).read().splitlines()
    start = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Startpoint:")), None)
    end = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Endpoint:")), None)
    slack = next((line for line in lines if re.search(r"\bslack\b", line)), None)
    if start is None or end is None or slack is None:
        return f"{path}: no path with start, end and slack"
    first = next((index for index, line in enumerate(lines) if f"({master})" in line), None)
    arrival = next((index for index, line in enumerate(lines) if "data arrival time" in line), None)
    required = next((line for line in lines if "data required time" in line), None)
    if first is None or arrival is None or first > arrival or required is None:
        return f"{path}: no data path from a {master} pin"
    path_lines = lines[first:arrival + 1]
    masters = [re.search(r"\((\S+)\)\s*$", line) for line in path_lines]
    masters = [match.group(1) for match in masters if match]
    if not masters or masters[0] != master or READ_PIN not in " ".join(path_lines):
        return f"{path}: the path does not leave a {master} through {READ_PIN}"
    between = [name for name in masters[1:-1] if name != master]
    bad = [name for name in between if not (name in cells and passing(cells[name]))]
    last = cells.get(masters[-1])
    if bad:
        return f"{path}: {', '.join(sorted(set(bad)))} on the path"
    if last is None or last.sequential != "ff" or not re.search(rf"/{DATA_PIN} \(", path_lines[-2]):
        return f"{path}: the path ends at {masters[-1]}, not at a flop's {DATA_PIN} pin"
    keep = [line for line in lines if line.startswith(("Startpoint:", "Endpoint:"))]
    keep += [""] + path_lines + [required, "", slack.rstrip()]
    return keep, start, end, slack.split()[0], between


def run_reports(options):
    missing = [path for path in (options.lane_spef, options.top_spef, options.lane_lib) if not os.path.isfile(path)]
    if missing:
        finish(TAG, [f"missing {path}" for path in missing])
    cells = read_cells(options)

    # netlist trace first, since the record shows its table
    rows, failures = netlist_check(options, cells)
    if failures:
        finish(TAG, failures[:40])

    # sessions, two at a time
    jobs = [(level, mode) for level in REPORT_LEVELS for mode in REPORT_MODES]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        runs = list(pool.map(lambda job: run_session(options, *job), jobs))
    excerpts = {}
    for level, mode, report, code, seconds in runs:
        say(TAG, f"{level} {mode}: {seconds:.0f} s, exit {code}")
        log = open(f"{report}.log", errors="replace").read()
        if code != 0 or "read_path: done" not in log:
            failures.append(f"{level} {mode}: timing session failed (exit {code}), see {report}.log")
            continue

        # read pins without parasitics
        annotation = f"{report}.annotation.rpt"
        if not os.path.isfile(annotation):
            failures.append(f"{level} {mode}: no annotation report {annotation}")
            continue
        unannotated = open(annotation).read().split()
        bare = [name for name in unannotated if f"/{READ_PIN}[" in name]
        if bare:
            failures.append(f"{level} {mode}: {len(bare)} read pins without parasitics, such as {bare[0]}")
        for master in REPORT_LEVELS[level]:
            result = excerpt(f"{report}_{master}.rpt", master, cells)
            if isinstance(result, str):
                failures.append(f"{level} {mode} {master}: {result}")
                continue
            excerpts[(master, mode)] = result
            say(TAG, f"{level} {mode} {master}: slack {result[3]} ps, end {result[2]}, "
                     f"{len(result[4])} cells between")
    if failures:
        finish(TAG, failures)
    write_record(options, rows, excerpts)
    finish(TAG, [])


def write_record(options, rows, excerpts):
    def shown(path):
        path = os.path.abspath(path)
        return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path

    by_master = defaultdict(list)
    for level, _name, master, bits, failing, flops, depth, path_cells, registers in rows:
        by_master[master].append((level, int(bits), int(failing), int(flops), int(depth), path_cells, registers))

    def total(parts):
        counts = Counter()
        for part in ", ".join(parts).split(", "):
            if part:
                count, name = part.split(" ", 1)
                counts[name] += int(count)
        return ", ".join(f"{name} ({count})" for name, count in sorted(counts.items())) or "none"

    title = "SRAM read paths"
    text = [".. Generated by make read-path-reports (scripts/read_path.py). Edit the script, not this file.", "",
            "=" * len(title), title, "=" * len(title), "",
            "Read data leaves every SRAM macro on ``rd_out`` and must reach its first functional register with",
            "no BIST gate on the way. The BIST collar muxes sit on the address, data-in and enable pins only, so",
            "between ``rd_out`` and the register D pin you should find nothing but buffers and inverters.",
            "",
            f"This record was made from the signed-off netlists and SS parasitics of {options.run}:",
            "",
            f"* lane netlist ``{shown(options.lane_netlist)}``",
            f"* lane parasitics ``{shown(options.lane_spef)}``",
            f"* top netlist ``{shown(options.top_netlist)}``",
            f"* top parasitics ``{shown(options.top_spef)}``",
            f"* lane timing view ``{shown(options.lane_lib)}``, for the lanes inside the top",
            "",
            "Run ``make read-path-reports`` again after each sign-off run to refresh it.",
            "",
            "Netlist check",
            "-------------",
            "",
            "``make check-read-path`` follows every ``rd_out`` bit of the 24 macros through the netlists to",
            "its first flops. It fails on any cell other than a buffer or inverter (``BUFx*`` and ``INVx*``),",
            "on a bit that reaches no flop D pin, on a macro count other than 20 in the lanes and 4 in the",
            "top, and on a netlist line that it can't parse. The lane netlist holds one lane, so its figures",
            "stand for all four lanes. The figures below are per macro type, over all its macros. A depth of",
            "0 means that ``rd_out`` drives the register D pin directly.",
            "",
            ".. list-table::",
            "   :header-rows: 1",
            "",
            "   * - macro",
            "     - level",
            "     - macros",
            "     - bits each",
            "     - failing bits",
            "     - worst depth",
            "     - buffers and inverters",
            "     - first registers (in one lane, or in the top)"]
    for master, items in by_master.items():
        level = items[0][0]
        copies = LANE_COUNT if level == LANE else 1
        text += [f"   * - ``{master}``", f"     - {level}", f"     - {len(items) * copies}",
                 f"     - {items[0][1]}", f"     - {sum(item[2] for item in items)}",
                 f"     - {max(item[4] for item in items)}", f"     - {total(item[5] for item in items)}",
                 f"     - {total(item[6] for item in items)}"]
    text += ["", "Timing excerpts", "---------------", "",
             "Each excerpt below is the worst setup path through the ``rd_out`` pins of one macro type at the",
             "SS corner. The level's netlist was read with the kit's slow Liberty, the macros' own Liberty, the",
             "parasitics above and the level's constraints for the mode. The excerpt keeps the data path from",
             "the macro's clock pin to the register and leaves out the clock network lines and the steps of the",
             "required time. Times are in ps.", ""]
    for master in MACRO_MASTERS:
        level = LANE if master in LANE_MACROS else TOP
        heading = f"``{master}`` ({level})"
        text += [heading, "~" * len(heading), ""]
        if [excerpts[(master, mode)][0] for mode in REPORT_MODES].count(excerpts[(master, "func")][0]) == 2:
            text += ["Modes func and bist give the same path and slack.", ""]
        for mode in REPORT_MODES:
            lines, _start, _end, slack, between = excerpts[(master, mode)]
            cells = ", ".join(sorted(set(between))) or "no cell"
            text += [f"Mode {mode}, slack {slack} ps, with {cells} between the macro and the register::", ""]
            text += [f"   {line}".rstrip() for line in lines] + [""]
    text += ["What was not run", "----------------", "",
             "Hold, the FF corner and mode shift are not excerpted here, since sign-off times them in full. The",
             "SRAM views are typical only, so the macro delays in these excerpts are estimates and carry the 10%",
             "derate of the constraints."]
    with open(options.record, "w") as handle:
        handle.write("\n".join(text) + "\n")
    say(TAG, f"wrote {options.record}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--libs", required=True, help="cell and macro Liberty files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--demo", action="store_true", help="gate one read bit in a copy and expect the check to fail")
    parser.add_argument("--reports", action="store_true", help="time the read paths and write the record")
    parser.add_argument("--lane-spef")
    parser.add_argument("--top-spef")
    parser.add_argument("--lane-lib", help="lane timing view, for the top")
    parser.add_argument("--session", default="sta -no_init -no_splash -threads 1 -exit")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--run", default="the sign-off run", help="name of the run that made the inputs")
    parser.add_argument("--record", default="runs/read_path.rst")
    options = parser.parse_args()
    if options.demo:
        run_demo(options)
    elif options.reports:
        for name in ("lane_spef", "top_spef", "lane_lib"):
            if not getattr(options, name):
                finish(TAG, [f"--{name.replace('_', '-')} is needed for the reports"])
        run_reports(options)
    else:
        run_check(options)


if __name__ == "__main__":
    main()
