#!/usr/bin/env python3
# Scan chains of gate netlists

import re
import sys

# cells that a chain may pass between two scan flops: input, output, inverting
PASS_CELLS = [
    (re.compile(r"^BUFx"), "A", "Y", False),
    (re.compile(r"^HB\dx"), "A", "Y", False),
    (re.compile(r"^INVx"), "A", "Y", True),
    (re.compile(r"^DHLx"), "D", "Q", False),
    (re.compile(r"^DLLx"), "D", "Q", False),
]
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.alias = {}

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].strip()
    return expression


def bits(expression):
    """Single-bit nets of a connection, highest bit first as written."""
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in split_top(expression[1:-1]):
            result.extend(bits(part))
        return result
    expression = net_name(expression)
    part = re.match(r"^(.+)\[(\d+):(\d+)\]$", expression)
    if part:
        high, low = int(part.group(2)), int(part.group(3))
        step = 1 if high >= low else -1
        return [f"{part.group(1)}[{index}]" for index in range(high, low - step, -step)]
    return [expression]


def parse(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        body = match.group(2)
        # escaped names end at white space and may hold ';', so protect them first
        escaped = {}

        def protect(found):
            key = f"__escaped{len(escaped)}__"
            escaped[key] = found.group(1)
            return key + " "

        body = re.sub(r"\\(\S+)\s", protect, body)
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            if "__escaped" in statement:
                statement = re.sub(r"__escaped\d+__", lambda found: escaped[found.group(0)], statement)
            declaration = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement)
            if declaration:
                for name in split_top(declaration.group(5)):
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        step = 1 if high >= low else -1
                        width = [f"{name}[{index}]" for index in range(high, low - step, -step)]
                    else:
                        width = [name]
                    for bit in width:
                        module.ports[bit] = declaration.group(1)
                    module.buses[name] = width
                continue
            assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement)
            if assign:
                left, right = bits(assign.group(1)), bits(assign.group(2))
                for target, source in zip(left, right):
                    module.alias[target] = source
                continue
            instance = re.match(r"^(\S+)\s+(\S+)\s*\((.*)\)$", statement)
            if instance and instance.group(1) not in ("wire", "reg", "supply0", "supply1"):
                pins = {}
                for connection in split_top(instance.group(3)):
                    pin = re.match(r"^\.(\S+?)\s*\((.*)\)$", connection)
                    if pin:
                        pins[pin.group(1)] = bits(pin.group(2)) if pin.group(2).strip() else []
                module.instances[instance.group(2)] = (instance.group(1), pins)
        modules[module.name] = module
    return modules


def port_bits(module, name):
    """Bits of a bus port, lowest index first."""
    if name not in module.buses:
        raise ValueError(f"{module.name} has no port {name}")
    return list(reversed(module.buses[name]))


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.sinks = {}
        for module in modules.values():
            table = {}
            for name, (master, pins) in module.instances.items():
                for pin, nets in pins.items():
                    for position, net in enumerate(nets):
                        table.setdefault(module.find(net), []).append((name, pin, position, len(nets)))
            self.sinks[module.name] = table

    def endpoints(self, module, net):
        """Scan endpoints reached from a net through buffers, inverters and latches, with their inversion."""
        found = []
        seen = set()
        stack = [(module.find(net), False)]
        outputs = {module.find(bit): bit for bit in module.buses.get("scan_out", [])}
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", outputs[current], inverted))
            for name, pin, position, width in self.sinks[module.name].get(current, []):
                master, pins = module.instances[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif master in self.modules and pin == "scan_in":
                    found.append(("block", (name, width - 1 - position), inverted))
                else:
                    for pattern, input_pin, output_pin, inverting in PASS_CELLS:
                        if pattern.match(master) and pin == input_pin and pins.get(output_pin):
                            stack.append((module.find(pins[output_pin][0]), inverted ^ inverting))
        return found

    def trace(self, module, start_net, limit=100000):
        """Follow one chain from a net; returns (flops in order, inversions, end port) or raises."""
        flops = []
        inversions = 0
        net = start_net
        while len(flops) < limit:
            ends = self.endpoints(module, net)
            if len(ends) != 1:
                names = ", ".join(str(end[1]) for end in ends[:5]) or "nothing"
                raise ValueError(f"after {len(flops)} flops from {start_net}, the chain reaches {names}")
            kind, name, inverted = ends[0]
            inversions += inverted
            if kind == "port":
                return flops, inversions, name
            if kind == "block":
                instance, index = name
                master, pins = module.instances[instance]
                inner = self.modules[master]
                inner_flops, inner_inversions, inner_end = self.trace(inner, port_bits(inner, "scan_in")[index])
                outer = port_bits(inner, "scan_out").index(inner_end)
                flops.extend(f"{instance}/{flop}" for flop in inner_flops)
                inversions += inner_inversions
                scan_out = pins["scan_out"]
                net = scan_out[len(scan_out) - 1 - outer]
                continue
            flops.append(name)
            inversions += 1
            net = module.instances[name][1]["QN"][0]
        raise ValueError(f"chain from {start_net} runs past {limit} flops")


def chains(paths, top):
    """Trace every chain of the top module of the netlists; returns the tracer, module and chains."""
    modules = {}
    for path in paths:
        modules.update(parse(path))
    if top not in modules:
        raise ValueError(f"no module {top} in {' '.join(paths)}")
    module = modules[top]
    tracer = Tracer(modules)
    result = []
    outputs = port_bits(module, "scan_out")
    for index, start in enumerate(port_bits(module, "scan_in")):
        flops, inversions, end = tracer.trace(module, start)
        if end != outputs[index]:
            raise ValueError(f"chain from {start} ends at {end}, not at {outputs[index]}")
        result.append((index, len(flops), inversions, flops))
    return modules, result


def unchained(modules, top, result):
    """Flops of the top and of every block instance that no chain passes."""
    on_chain = {flop for chain in result for flop in chain[3]}
    missing = []

    def walk(module, prefix):
        for name, (master, pins) in module.instances.items():
            if master in modules:
                walk(modules[master], f"{prefix}{name}/")
            elif PLAIN_FLOP.match(master) and f"{prefix}{name}" not in on_chain:
                missing.append(f"{prefix}{name}")

    walk(modules[top], "")
    return missing


def record(path):
    """Chain lengths that the flow's log records, or None."""
    try:
        text = open(path).read()
    except OSError:
        return None
    found = re.findall(r"scan: \d+ chains stitched, lengths ([\d ]+)", text)
    return [int(value) for value in found[-1].split()] if found else None


if __name__ == "__main__":
    modules, result = chains(sys.argv[2:], sys.argv[1])
    for index, length, inversions, flops in result:
        print(f"chain {index}: {length} flops, {inversions} inversions")
    missing = unchained(modules, sys.argv[1], result)
    print(f"{len(missing)} flops on no chain")
