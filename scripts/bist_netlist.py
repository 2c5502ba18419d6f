#!/usr/bin/env python3
# BIST result per macro on the netlists

import argparse
import os
import re
from concurrent.futures import ThreadPoolExecutor

from simcheck import ROOT, SRAM_MODELS, design_files, errors, finish, require, say, simulate

TAG = "bist"

parser = argparse.ArgumentParser()
parser.add_argument("--simulate", required=True, help="four-state simulator command up to its source files")
parser.add_argument("--cells", help="cell models of the kit (netlist runs)")
parser.add_argument("--top-netlist")
parser.add_argument("--lane-netlist")
parser.add_argument("--rtl", action="store_true", help="simulate the RTL in place of the netlists")
parser.add_argument("--fault", type=int, default=13, help="BIST_FAIL bit of the macro made faulty")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--out", required=True)
options = parser.parse_args()

failures = []
bench = "tests/bist_tb.sv"
if options.rtl:
    sources = SRAM_MODELS + design_files() + [bench]
    level = "rtl"
else:
    netlists = [options.cells, options.lane_netlist, options.top_netlist]
    if not require(netlists, TAG):
        finish(TAG, ["a netlist or the cell models are missing"])
    sources = ["rtl/sre_pkg.sv"] + SRAM_MODELS + netlists + [bench]
    level = "netlist"
    say(TAG, f"top {options.top_netlist}, lanes {options.lane_netlist}")

runs = {"clean": [], "faulty": [f"+fault={options.fault}"]}


def run(name):
    log = os.path.join(options.out, f"{level}_{name}.log")
    return name, simulate(options.simulate, sources, runs[name], log, f"{TAG} {name}")


# Run both cases side by side, each on one thread.
with ThreadPoolExecutor(max_workers=options.jobs) as pool:
    results = dict(pool.map(run, runs))

for name in runs:
    code, text, seconds = results[name]
    say(TAG, f"{level} {name}: {seconds:.0f} s")
    for line in re.findall(r"^bist: .*$", text, re.M):
        print(f"{TAG} {name}: {line[6:]}", flush=True)
    verdict = re.findall(r"^BIST (PASS|FAIL.*)$", text, re.M)
    if code is None:
        failures.append(f"{name}: simulation did not finish")
    elif not verdict:
        failures.append(f"{name}: no verdict from the bench (exit {code})")
    elif verdict[-1] != "PASS":
        failures.append(f"{name}: {verdict[-1]}")

    # RTL assertions fire while their reset is still unknown at power-on, so
    # only errors after the release count.
    release = re.search(r"resets released at cycle \d+ \((\d+) ps\)", text)
    release_ps = int(release.group(1)) if release else 0
    late = [error for error in errors(text) if error[0] is None or error[0] >= release_ps]
    for moment, message in late[:10]:
        failures.append(f"{name}: at {moment} ps: {message}")

finish(TAG, failures)
