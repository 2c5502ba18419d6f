#!/usr/bin/env python3
# Scan shift simulation of both levels

import argparse
import os
import re
from concurrent.futures import ThreadPoolExecutor

import scan_chains
from simcheck import SRAM_MODELS, finish, say, simulate

TAG = "scan"
LANE_CHAINS = 4
LANES = 4

parser = argparse.ArgumentParser()
parser.add_argument("--simulate-lane", required=True, help="netlist simulator command for the lane bench")
parser.add_argument("--simulate-top", required=True, help="netlist simulator command for the top bench")
parser.add_argument("--cells", required=True)
parser.add_argument("--lane-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--lane-record", required=True, help="flow log that records the lane's chains")
parser.add_argument("--top-record", required=True, help="flow log that records the top's own chains")
parser.add_argument("--out", required=True)
options = parser.parse_args()

failures = []
os.makedirs(options.out, exist_ok=True)
bench = "tests/scan_shift_tb.sv"


# Trace a level's chains, hold them to the flow's record and write the list for the bench.
def prepare(level, top, netlists, records):
    missing = [path for path in netlists if not os.path.isfile(path)]
    if missing:
        failures.append(f"{level}: netlist missing: {' '.join(missing)}")
        return None
    say(TAG, f"{level}: tracing chains in {' '.join(netlists)}")
    try:
        modules, chains = scan_chains.chains(netlists, top)
    except (ValueError, KeyError, IndexError) as error:
        failures.append(f"{level}: chains cannot be traced: {error}")
        return None
    for index, length, inversions, flops in chains:
        say(TAG, f"{level}: chain {index}: {length} flops, {inversions} inversions")
    unchained = scan_chains.unchained(modules, top, chains)
    say(TAG, f"{level}: {len(unchained)} flops on no chain")
    if unchained:
        failures.append(f"{level}: {len(unchained)} flops on no chain, first {unchained[0]}")

    # chain lengths against the flow's record
    for path, first in records:
        recorded = scan_chains.record(path)
        if recorded is None:
            failures.append(f"{level}: no chain record in {path}")
            continue
        traced = [chain[1] for chain in chains[first:first + len(recorded)]]
        say(TAG, f"{level}: record in {path}: {recorded}")
        if traced != recorded:
            failures.append(f"{level}: traced lengths {traced} differ from the record {recorded}")

    # spread of the lengths
    lengths = [chain[1] for chain in chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    say(TAG, f"{level}: lengths {min(lengths)} to {max(lengths)}, spread {spread:.1f}% of the longest")

    listing = os.path.join(options.out, f"{level}.chains")
    with open(listing, "w") as handle:
        for index, length, inversions, flops in chains:
            handle.write(f"{index} {length} {inversions}\n")
    return listing


lane = prepare("lane", "sre_lane", [options.lane_netlist], [(options.lane_record, 0)])
top = prepare("top", "plinth_sre", [options.top_netlist, options.lane_netlist],
              [(options.lane_record, lane * LANE_CHAINS) for lane in range(LANES)]
              + [(options.top_record, LANES * LANE_CHAINS)])

runs = {}
if lane:
    runs["lane"] = (options.simulate_lane,
                    ["rtl/sre_pkg.sv", options.cells] + SRAM_MODELS + [options.lane_netlist, bench], lane)
if top:
    runs["top"] = (options.simulate_top,
                   ["rtl/sre_pkg.sv", options.cells] + SRAM_MODELS + [options.lane_netlist, options.top_netlist, bench],
                   top)


def run(level):
    command, files, listing = runs[level]
    return level, simulate(command, files, [f"+chains={listing}"], os.path.join(options.out, f"{level}.log"),
                           f"{TAG} {level}")


with ThreadPoolExecutor(max_workers=2) as pool:
    results = dict(pool.map(run, runs))

for level, (code, text, seconds) in results.items():
    say(TAG, f"{level}: simulated in {seconds:.0f} s")
    for line in re.findall(r"^scan: .*$", text, re.M):
        print(f"{TAG} {level}: {line[6:]}", flush=True)
    verdict = re.findall(r"^SCAN (PASS|FAIL.*)$", text, re.M)
    if code is None or not verdict:
        failures.append(f"{level}: no verdict from the bench (exit {code})")
    elif verdict[-1] != "PASS":
        failures.append(f"{level}: {verdict[-1]}")
    elif code != 0:
        failures.append(f"{level}: simulator exit {code}")

finish(TAG, failures)
