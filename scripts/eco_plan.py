"""Plan of ECO 1 on the routed top's netlist

For each ingress stream, finds by query the logic that reads only the 32 bitmap bits of the head register (the
popcount and the weight check, whatever synthesis and repair made of them), evaluates it on random flits of every
weight, and searches for edits of at most five spare gates that drive one of its nets anew so that every net that
leaves this logic behaves, for an empty bitmap, as for one flit of more than four bits, and as before otherwise.
The readers of the weight check then drop empty flits exactly as they drop heavy ones. Writes the candidate edits
of each stream, cheapest first, as JSON and as a Tcl dict for the edit stage, which times them on the placed
spares and keeps the best.

Usage: eco_plan.py NETLIST PLAN.json LIB...
"""

import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from eco_netlist import Netlist, read_functions  # noqa: E402

WEIGHTS = 33
SAMPLES_PER_WEIGHT = 48
LIMIT = 4
CANDIDATES = 8
MAX_GATES = 5

# spare gates on up to two nets: function and the input pins used (the others stay on the tie net)
GATES = {
    "xor2": (lambda x, y, m: x ^ y, ["A", "B"]),
    "nand2": (lambda x, y, m: ~(x & y) & m, ["A", "B"]),
    "nor2": (lambda x, y, m: ~(x | y) & m, ["A", "B"]),
    "ao22": (lambda x, y, m: x & y, ["A1", "A2"]),   # B1 and B2 tied low: an AND2
    "inv1": (lambda x, y, m: ~x & m, ["A"]),
}

def plan_stream(netlist, stream, rng):
    prefix = f"g_ingress[{stream}].u_ingress."

    # bitmap bits: the scan flops' QN of head_data[31:0]
    bits = {}
    for instance, pins in netlist.pins.items():
        match = re.fullmatch(re.escape(prefix) + r"head_data\[(\d+)\]\$\w+", instance)
        if match and int(match.group(1)) < 32:
            bits[pins["QN"]] = int(match.group(1))
    if sorted(bits.values()) != list(range(32)):
        raise SystemExit(f"eco_plan: stream {stream}: bitmap registers {sorted(bits.values())}")

    # the logic that reads the bitmap bits alone, in evaluation order
    constants = {net for net, (instance, pin) in netlist.driver.items() if netlist.cells[instance].startswith("TIE")}
    known = set(bits) | constants
    order = []
    pending = list(bits)
    seen = set()
    while pending:
        net = pending.pop()
        for instance, _pin in netlist.loads.get(net, []):
            if instance in seen or netlist.is_register(instance) or netlist.cells[instance] not in netlist.functions:
                continue
            outputs = netlist.functions[netlist.cells[instance]]
            inputs = [n for pin, n in netlist.pins[instance].items() if pin not in outputs]
            if all(n in known for n in inputs):
                seen.add(instance)
                order.append(instance)
                for pin, n in netlist.pins[instance].items():
                    if pin in outputs:
                        known.add(n)
                        pending.append(n)
    inside = set(order)
    outputs_of = {instance: [n for pin, n in netlist.pins[instance].items()
                             if pin in netlist.functions[netlist.cells[instance]]] for instance in order}
    nets = [n for instance in order for n in outputs_of[instance]]
    boundary = [n for n in nets if any(load not in inside for load, _pin in netlist.loads.get(n, []))]
    if not boundary:
        raise SystemExit(f"eco_plan: stream {stream}: nothing reads the bitmap logic")

    # random flits of each weight; bit-parallel words, one bit a sample
    samples = WEIGHTS * SAMPLES_PER_WEIGHT
    mask = (1 << samples) - 1
    flits = [set(rng.sample(range(32), weight)) for weight in range(WEIGHTS) for _ in range(SAMPLES_PER_WEIGHT)]
    values = {net: 0 for net in constants}
    for net, bit in bits.items():
        values[net] = sum(1 << index for index, flit in enumerate(flits) if bit not in flit)
    values = netlist.evaluate(order, values, mask)
    weight_masks = [((1 << SAMPLES_PER_WEIGHT) - 1) << (weight * SAMPLES_PER_WEIGHT) for weight in range(WEIGHTS)]
    empty = weight_masks[0]
    rest = mask & ~empty

    def table(word):
        result = []
        for weight_mask in weight_masks:
            part = word & weight_mask
            if part == 0:
                result.append(0)
            elif part == weight_mask:
                result.append(1)
            else:
                return None
        return tuple(result)

    # the logic that reads what leaves, up to registers, macros and ports, with its other inputs random
    consumer_order = []
    found = set()
    pending = list(boundary)
    while pending:
        net = pending.pop()
        for instance, _pin in netlist.loads.get(net, []):
            if instance in inside or instance in found or netlist.is_register(instance) \
                    or netlist.cells[instance] not in netlist.functions:
                continue
            found.add(instance)
            for pin, n in netlist.pins[instance].items():
                if pin in netlist.functions[netlist.cells[instance]]:
                    pending.append(n)
    # order them so that each gate follows the gates that drive it
    ordered = set()
    for instance in sorted(found):
        stack = [(instance, False)]
        while stack:
            current, done = stack.pop()
            if done:
                if current not in ordered:
                    ordered.add(current)
                    consumer_order.append(current)
                continue
            if current in ordered:
                continue
            stack.append((current, True))
            functions = netlist.functions[netlist.cells[current]]
            for pin, n in netlist.pins[current].items():
                if pin not in functions and n in netlist.driver and netlist.driver[n][0] in found \
                        and netlist.driver[n][0] not in ordered:
                    stack.append((netlist.driver[n][0], False))
    consumer_nets = [n for instance in consumer_order for pin, n in netlist.pins[instance].items()
                     if pin in netlist.functions[netlist.cells[instance]]]
    endpoints = [n for n in boundary + consumer_nets
                 if any(load not in inside and load not in found for load, _pin in netlist.loads.get(n, []))]
    for instance in consumer_order:
        functions = netlist.functions[netlist.cells[instance]]
        for pin, n in netlist.pins[instance].items():
            if pin not in functions and n not in values:
                values[n] = rng.getrandbits(samples)
    values = netlist.evaluate(consumer_order, values, mask)

    # Reference behaviour for an empty bitmap: the readers see every net that leaves the logic as for one flit
    # above the limit, except single-bit copies of the bitmap, which carry the flit's data.
    support = {}
    for instance in order:
        functions = netlist.functions[netlist.cells[instance]]
        reach = set()
        for pin, n in netlist.pins[instance].items():
            if pin not in functions:
                reach |= support.get(n, {bits[n]} if n in bits else set())
        for n in outputs_of[instance]:
            support[n] = reach
    weighted = [n for n in boundary if len(support[n]) > 1]
    references = []
    for weight in range(LIMIT + 1, WEIGHTS):
        flit = flits[weight * SAMPLES_PER_WEIGHT]
        swapped = {net: 0 for net in constants}
        for net, bit in bits.items():
            swapped[net] = (values[net] & rest) | (0 if bit in flit else empty)
        swapped = netlist.evaluate(order, swapped, mask)
        start = dict(values)
        for net in weighted:
            start[net] = swapped[net]
        result = netlist.evaluate(consumer_order, start, mask)
        references.append((weight, {net: result[net] for net in endpoints}))

    tables = {}
    for net in nets:
        result = table(values[net])
        if result is not None and len(set(result)) > 1:
            tables[net] = result
    position = {instance: index for index, instance in enumerate(order)}
    failing = range(LIMIT + 1, WEIGHTS)

    # An edit is right when every register, block and port input that reads the logic keeps its value for weights
    # 1 to 32, and takes for an empty bitmap the value that it has when the logic sees one reference flit above the
    # limit. A net that leaves the logic may change for heavy flits, since its readers then drop them anyway.
    passing = 0
    for weight in range(1, LIMIT + 1):
        passing |= weight_masks[weight]
    consumer_inputs = {instance: [n for pin, n in netlist.pins[instance].items()
                                  if pin not in netlist.functions[netlist.cells[instance]]] for instance in consumer_order}

    def right(new_values, part):
        changed = set()
        for net in boundary:
            difference = values[net] ^ new_values[net]
            if difference & passing:
                return False
            if difference:
                changed.add(net)
        tainted = set(changed)
        touched = []
        for instance in consumer_order:
            if any(n in tainted for n in consumer_inputs[instance]):
                touched.append(instance)
                tainted.update(n for pin, n in netlist.pins[instance].items()
                               if pin in netlist.functions[netlist.cells[instance]])
        new_values = netlist.evaluate(touched, new_values, mask)
        for net in endpoints:
            if (values[net] ^ new_values[net]) & rest:
                return False
        for weight, reference in references:
            if all((new_values[net] ^ reference[net]) & empty == 0 for net in endpoints):
                return weight
        return False

    def behind(net):
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in netlist.driver:
                continue
            instance, _pin = netlist.driver[current]
            if instance not in inside:
                continue
            for pin, n in netlist.pins[instance].items():
                if pin not in netlist.functions[netlist.cells[instance]] and n not in found:
                    found.add(n)
                    stack.append(n)
        return found

    def downstream(net):
        tainted = {net}
        part = []
        for instance in order:
            pins = netlist.pins[instance]
            functions = netlist.functions[netlist.cells[instance]]
            if any(n in tainted for pin, n in pins.items() if pin not in functions):
                part.append(instance)
                tainted.update(outputs_of[instance])
        return part

    # nets that an edit may drive: any of the logic's own, but the single-bit copies of the bitmap
    replaceable = [n for n in nets if len(support[n]) > 1]

    # Sources are trees of spare gates: the weight nets, the replaced net's old value (its old driver then
    # drives a net of its own), one gate on any two nets of the logic, and two XOR2 in a row, which rebuild a
    # popcount bit from the adder's partial sums. Each function keeps its cheapest tree, with the fewest inputs off
    # the weight nets.
    def add(sources, key, cost, off, tree, word):
        if key is None or len(set(key)) == 1:
            return
        if key not in sources or (cost, off) < sources[key][:2]:
            sources[key] = (cost, off, tree, word)

    def leaf(net):
        return {"net": net}

    def gate(kind, *inputs):
        return {"kind": kind, "pins": dict(zip(GATES[kind][1], inputs))}

    def source_list(replaced, inputs):
        sources = {}
        for net in inputs:
            if net in tables:
                add(sources, tables[net], 0, 0, leaf(net), values[net])
        sources[("old",)] = (0, 0, leaf("@old"), values[replaced])
        quick = weight_masks[0] | weight_masks[LIMIT] | weight_masks[LIMIT + 1]
        for kind in ("xor2", "nand2", "nor2", "ao22"):
            function = GATES[kind][0]
            for i, x in enumerate(inputs):
                for y in inputs[i + 1:]:
                    word = function(values[x], values[y], mask)
                    add(sources, table(word), 1, sum(n not in tables for n in (x, y)), gate(kind, leaf(x), leaf(y)), word)
        for i, x in enumerate(inputs):
            for y in inputs[i + 1:]:
                partial = values[x] ^ values[y]
                for z in inputs:
                    if z in (x, y):
                        continue
                    word = partial ^ values[z]
                    if table(word & quick) is None:
                        continue
                    add(sources, table(word), 2, sum(n not in tables for n in (x, y, z)),
                        gate("xor2", gate("xor2", leaf(x), leaf(y)), leaf(z)), word)
        for key, (cost, off, tree, word) in list(sources.items()):
            if key != ("old",):
                add(sources, table(~word & mask), cost + 1, off, gate("inv1", tree), ~word & mask)
        return sources

    # For each net, the cheapest tree that makes the edit right: one source, two sources on an XOR2, NAND2, NOR2 or
    # an AO22 used as AND2, or an AO22 as AND-OR of two sources and a weight net or the old value.
    candidates = []
    for replaced in sorted(replaceable, key=lambda n: -position[netlist.driver[n][0]]):
        upstream = behind(replaced)
        inputs = [n for n in nets if n in upstream]
        part = downstream(replaced)
        sources = source_list(replaced, inputs)
        listed = sorted(sources.values(), key=lambda item: item[:2])
        plain = [item for item in listed if item[0] == 0]
        tries = [(cost, off, tree, word) for cost, off, tree, word in listed if cost]
        for i, a in enumerate(listed):
            for b in listed[i + 1:]:
                cost = a[0] + b[0] + 1
                if cost > MAX_GATES:
                    continue
                for kind in ("xor2", "nand2", "nor2", "ao22"):
                    tries.append((cost, a[1] + b[1], (kind, a, b), None))
                for c in plain:
                    if c[2] is not a[2] and c[2] is not b[2]:
                        tries.append((cost, a[1] + b[1], ("ao21", a, b, c), None))
        tries.sort(key=lambda item: item[:2])
        for cost, off, tree, word in tries:
            if isinstance(tree, tuple):
                if tree[0] == "ao21":
                    _, a, b, c = tree
                    word = (a[3] & b[3]) | c[3]
                    tree = {"kind": "ao22", "pins": {"A1": a[2], "A2": b[2], "B1": c[2], "B2": c[2]}}
                else:
                    kind, a, b = tree
                    word = GATES[kind][0](a[3], b[3], mask)
                    tree = gate(kind, a[2], b[2])
            if word == values[replaced]:
                continue
            reference = right(netlist.evaluate(part, {**values, replaced: word}, mask), part)
            if reference:
                candidates.append({"replaced": replaced, "tree": tree, "reference_weight": reference,
                                   "rank": (cost, off, -position[netlist.driver[replaced][0]])})
                break

    if not candidates:
        raise SystemExit(f"eco_plan: stream {stream}: no edit of at most {MAX_GATES} spare gates drops empty bitmaps")
    candidates.sort(key=lambda candidate: candidate["rank"])

    # Flatten each tree into gates, inputs first, with the nets between them named @1, @2 and on
    def flatten(tree, output, gates, labels):
        pins = {}
        for pin, child in tree["pins"].items():
            if "net" in child:
                pins[pin] = child["net"]
            else:
                labels[0] += 1
                label = f"@{labels[0]}"
                flatten(child, label, gates, labels)
                pins[pin] = label
        gates.append({"kind": tree["kind"], "pins": pins, "output": output})

    listed = []
    for candidate in candidates[:CANDIDATES]:
        gates = []
        flatten(candidate["tree"], candidate["replaced"], gates, [0])
        instance, pin = netlist.driver[candidate["replaced"]]
        inputs = {n for entry in gates for n in entry["pins"].values() if not n.startswith("@")}
        listed.append({
            "replaced_net": candidate["replaced"],
            "replaced_driver": f"{instance}/{pin}",
            "replaced_loads": [f"{load}/{load_pin}" for load, load_pin in netlist.loads.get(candidate["replaced"], [])],
            "gates": gates,
            "old_value_used": any(n == "@old" for entry in gates for n in entry["pins"].values()),
            "acts_as_weight": candidate["reference_weight"],
            "off_weight_inputs": sorted(n for n in inputs if n not in tables),
            "tables": {n: "".join(map(str, tables[n])) for n in sorted(inputs) if n in tables},
        })
    return {
        "stream": stream,
        "bitmap_logic_gates": len(order),
        "leaving_nets": sorted(boundary),
        "reading_gates": len(consumer_order),
        "endpoints": len(endpoints),
        "leaving_tables": {n: "".join(map(str, tables[n])) for n in sorted(boundary) if n in tables},
        "candidates": listed,
    }


def tcl(value):
    """Write a value as a Tcl word: dicts and lists as braced lists, the rest as braced strings."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(str(key))} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if any(character in text for character in "{}\\"):
        raise SystemExit(f"eco_plan: cannot write {text!r} for Tcl")
    return "{" + text + "}"


def main():
    netlist_path, plan_path, *libs = sys.argv[1:]
    netlist = Netlist(netlist_path, read_functions(libs))
    rng = random.Random(1)
    plan = {"netlist": netlist_path, "limit": LIMIT, "streams": []}
    streams = [int(value) for value in os.environ.get("ECO_PLAN_STREAMS", "0 1 2 3").split()]
    for stream in streams:
        step = plan_stream(netlist, stream, rng)
        plan["streams"].append(step)
        print(f"eco_plan: stream {stream}: {step['bitmap_logic_gates']} gates read the bitmap alone, "
              f"{len(step['leaving_nets'])} nets leave them for {step['reading_gates']} gates and "
              f"{step['endpoints']} nets to registers, blocks and ports")
        for candidate in step["candidates"]:
            gates = ", then ".join(f"{entry['kind']} on {sorted(entry['pins'].values())}" for entry in candidate["gates"])
            print(f"eco_plan: stream {stream}: {gates} takes over {candidate['replaced_net']} "
                  f"(driven by {candidate['replaced_driver']}, {len(candidate['replaced_loads'])} loads)")
    with open(plan_path, "w") as handle:
        json.dump(plan, handle, indent=1)
        handle.write("\n")
    with open(plan_path.rsplit(".", 1)[0] + ".tcl", "w") as handle:
        handle.write("# ECO plan, written by scripts/eco_plan.py\n")
        handle.write(f"set plan {tcl(plan)}\n")


if __name__ == "__main__":
    main()
