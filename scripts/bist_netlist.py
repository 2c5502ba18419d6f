#!/usr/bin/env python3
# BIST result per macro on the netlists

import argparse
import os
import re
import sys
import textwrap
import threading
import time
from concurrent.futures import ThreadPoolExecutor, as_completed

import simcheck
from revision import revision
from simcheck import ROOT, SRAM_MODELS, design_files, errors, finish, require, simulate

lock = threading.Lock()


# Print whole lines, because the runs report from several threads at once.
def say(tag, message):
    with lock:
        sys.stdout.write(f"{tag}: {message}\n")
        sys.stdout.flush()


simcheck.say = say

TAG = "bist"
MACROS = 24
BIST_LIMIT = 20000
FAULT_BIT = 5

parser = argparse.ArgumentParser()
parser.add_argument("--simulate", required=True, help="four-state simulator command up to its source files")
parser.add_argument("--cells", help="cell models of the kit (netlist runs)")
parser.add_argument("--top-netlist")
parser.add_argument("--lane-netlist")
parser.add_argument("--rtl", action="store_true", help="simulate the RTL in place of the netlists")
parser.add_argument("--faults", default="all", help="BIST_FAIL bits of the macros made faulty in turn, or all")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--record", help="reStructuredText record to write")
parser.add_argument("--run", default="", help="name of the run that made the netlists, for the record")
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

if options.faults == "all":
    faults = list(range(MACROS))
else:
    faults = [int(word) for word in options.faults.split(",")]
    if any(fault < 0 or fault >= MACROS for fault in faults):
        finish(TAG, [f"--faults {options.faults} names a bit outside 0 to {MACROS - 1}"])

runs = {"clean": []}
runs.update({f"fault{fault}": [f"+fault={fault}", f"+fault_bit={FAULT_BIT}"] for fault in faults})
expected = {"clean": 0}
expected.update({f"fault{fault}": 1 << fault for fault in faults})


def run(name):
    log = os.path.join(options.out, f"{level}_{name}.log")
    return name, simulate(options.simulate, sources, runs[name], log, f"{TAG} {name}")


# Read one run's verdict, registers and macro table.
def judge(name, code, text, seconds):
    verdict = re.findall(r"^BIST (PASS|FAIL.*)$", text, re.M)
    if code is None:
        failures.append(f"{name}: simulation did not finish")
    elif not verdict:
        failures.append(f"{name}: no verdict from the bench (exit {code})")
    elif verdict[-1] != "PASS":
        failures.append(f"{name}: {verdict[-1]}")

    # registers read over AXI4-Lite
    found = re.search(r"^bist: BIST_FAIL ([0-9a-fA-F]{8}), BIST_CYCLES (\d+),", text, re.M)
    if found:
        bits = int(found.group(1), 16)
        cycles = int(found.group(2))
        outcome[name] = (bits, cycles)
        seen = " ".join(str(index) for index in range(32) if bits >> index & 1) or "none"
        say(TAG, f"{name}: {seconds:.0f} s, BIST_FAIL bits {seen}, {cycles} cycles")
        if bits != expected[name]:
            failures.append(f"{name}: BIST_FAIL {bits:08x}, expected {expected[name]:08x}")
        if not 0 < cycles < BIST_LIMIT:
            failures.append(f"{name}: BIST_CYCLES {cycles}, limit {BIST_LIMIT}")
    else:
        say(TAG, f"{name}: {seconds:.0f} s, no BIST_FAIL read")
        failures.append(f"{name}: no BIST_FAIL read over AXI4-Lite")

    # macro table of the bench
    for bit, macro, path in re.findall(r"^bist: (\d+)\s+(.+?)\s+(?:pass|fail|\?)\s+(?:pass|fail)\s+(\S+)$", text, re.M):
        table[int(bit)] = (macro, path)

    # RTL assertions fire while their reset is still unknown at power-on, so
    # only errors after the release count.
    release = re.search(r"resets released at cycle \d+ \((\d+) ps\)", text)
    release_ps = int(release.group(1)) if release else 0
    late = [error for error in errors(text) if error[0] is None or error[0] >= release_ps]
    for moment, message in late[:10]:
        failures.append(f"{name}: at {moment} ps: {message}")


# Run the clean case and every faulty one, each on one thread.
say(TAG, f"{len(runs)} runs on {options.jobs} threads")
outcome = {}
table = {}
start = time.time()
with ThreadPoolExecutor(max_workers=options.jobs) as pool:
    for future in as_completed([pool.submit(run, name) for name in runs]):
        name, (code, text, seconds) = future.result()
        judge(name, code, text, seconds)
wall = time.time() - start

if sorted(table) != list(range(MACROS)):
    failures.append(f"the bench listed macros {sorted(table)}, not 0 to {MACROS - 1}")


# Reduce a path to the form that the SRAM models match a fault against: no escapes, levels joined by dots, and
# no leading "u_" on any level.
def plain(path):
    levels = path.replace("\\", "").replace(" ", "").replace("/", ".").split(".")
    return ".".join(level[2:] if level.startswith("u_") else level for level in levels)


def selects(path, tail):
    path = plain(path)
    tail = plain(tail)
    return path == tail or path.endswith("." + tail)


# Find the macro instances of both netlists.
def instances(netlist, cells):
    text = open(os.path.join(ROOT, netlist), errors="replace").read()
    pattern = rf"^\s*({'|'.join(cells)})\s+(\\\S+|\w+)\s*\("
    return [(cell, name.lstrip("\\")) for cell, name in re.findall(pattern, text, re.M)]


paths = {}
if level == "netlist":
    top = instances(options.top_netlist, ["fakeram\\w+", "sre_lane"])
    lane = instances(options.lane_netlist, ["fakeram\\w+"])
    found = [name for cell, name in top if cell != "sre_lane"]
    found += [f"{lanes}/{name}" for cell, lanes in top if cell == "sre_lane" for _, name in lane]
    say(TAG, f"{len(found)} macro instances in the netlists")
    for bit, (macro, tail) in sorted(table.items()):
        matches = [path for path in found if selects(path, tail)]
        if len(matches) != 1:
            failures.append(f"bit {bit} ({macro}): {len(matches)} netlist instances match {tail}")
        else:
            paths[bit] = matches[0]
    if len(found) != MACROS or len(set(paths.values())) != len(paths):
        failures.append(f"{len(found)} macro instances in the netlists, {len(set(paths.values()))} matched")
else:
    paths = {bit: tail for bit, (macro, tail) in table.items()}


def shown(path):
    path = os.path.abspath(os.path.join(ROOT, path))
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def in_order(failure):
    return [int(word) if word.isdigit() else word for word in re.split(r"(\d+)", failure)]


def paragraph(text):
    return textwrap.fill(text, width=100, break_long_words=False, break_on_hyphens=False).split("\n") + [""]


# Write the record.
def write_record(path):
    commit = revision()
    if commit is None:
        failures.append("no git revision for the record")
        commit = "unknown"
    source = f"{options.run} netlists" if options.run else "netlists"
    if level == "netlist":
        inputs = (f"The top's netlist ``{shown(options.top_netlist)}`` ran with four copies of the lane's netlist "
                  f"``{shown(options.lane_netlist)}``")
    else:
        inputs = "The RTL ran"
    clean = outcome.get("clean")
    title = "BIST on the netlists"
    lines = [
        f".. Generated by ``make check-bist`` (scripts/bist_netlist.py) at commit {commit}.",
        ".. Do not edit: make writes it again.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]
    lines += paragraph(
        f"The BIST controller tested all {MACROS} macros at speed on the {source}, started and read through "
        f"AXI4-Lite. {inputs} in the simulator in four states, with the kit's cell models, no cell timing and "
        f"behavioural SRAM models. One run has every macro clean. In each further run one macro has bit "
        f"{FAULT_BIT} of every row stuck at 0, and only that macro's BIST_FAIL bit must read 1.")

    # table of the macros
    rows = []
    for bit in sorted(table):
        macro = table[bit][0]
        instance = f"``{paths.get(bit, '?')}``"
        result = "?"
        if clean:
            result = "fail" if clean[0] >> bit & 1 else "pass"
        alone, cycles = "no result", "-"
        if f"fault{bit}" in outcome:
            bits, count = outcome[f"fault{bit}"]
            others = [str(index) for index in range(32) if bits >> index & 1 and index != bit]
            named = ("bit " if len(others) == 1 else "bits ") + " ".join(others)
            if not bits >> bit & 1:
                alone = f"no, {named} {'fails' if len(others) == 1 else 'fail'}" if others else "no, passes"
            elif others:
                alone = f"no, also {named}"
            else:
                alone = "yes"
            cycles = f"{count:,}"
        rows.append((str(bit), macro, instance, result, alone, cycles))
    heads = ("bit", "macro", "instance in the netlist", "clean", "fails alone when faulty", "cycles")
    widths = [max(len(row[column]) for row in rows + [heads]) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]

    # verdict and limits
    text = ("The instance column gives the netlist's names, with a slash between the top's lane instance and "
            "the lane's macro. Cycles are the faulty run's BIST_CYCLES.")
    if clean:
        text += f" The clean run took {clean[1]:,} cycles, against the limit of {BIST_LIMIT:,}."
    lines += paragraph(text)
    if failures:
        lines += paragraph(f"The {len(runs)} runs took {wall:.0f} s on {options.jobs} threads. The check failed:")
        lines += [f"- {failure}" for failure in sorted(failures, key=in_order)] + [""]
    else:
        lines += paragraph(f"Every macro passed clean, and each of the {len(faults)} faulty macros failed alone. "
                           f"The {len(runs)} runs took {wall:.0f} s on {options.jobs} threads.")
    lines += paragraph("The runs do not cover cell and wire delays, which the sign-off timing of mode bist "
                       "covers, nor faults other than one stuck bit in each macro.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines[:-1]) + "\n")
    say(TAG, f"wrote {shown(path)}")


# A record needs every macro made faulty once.
if options.record and len(faults) < MACROS:
    say(TAG, f"no record written, since only faults {options.faults} ran")
elif options.record:
    write_record(options.record)
say(TAG, f"{len(runs)} runs in {wall:.0f} s")
finish(TAG, failures)
