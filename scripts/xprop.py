#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
import re

from simcheck import ROOT, SRAM_MODELS, design_files, errors, finish, require, say, simulate

TAG = "xprop"

parser = argparse.ArgumentParser()
parser.add_argument("--rtl-simulate", required=True, help="four-state simulator command up to its source files")
parser.add_argument("--netlist-simulate", required=True, help="the same for gate netlists, without cell timing")
parser.add_argument("--cells", required=True, help="cell models of the kit")
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--lane-netlist", required=True)
parser.add_argument("--levels", default="rtl,netlist", help="rtl, netlist or both")
parser.add_argument("--replace", action="append", default=[], help="RTL=COPY: simulate COPY in place of RTL")
parser.add_argument("--out", required=True)
options = parser.parse_args()

bench = "tests/xcheck_tb.sv"
failures = []
levels = [level for level in options.levels.split(",") if level]

# Judge one run: the bench's verdict, and no simulator error after the resets
# were released. RTL assertions that fire while their reset is still unknown
# at power-on are listed but do not fail the check.
def judge(name, code, text):
    verdict = re.findall(r"^XCHECK (PASS|FAIL.*)$", text, re.M)
    release = re.search(r"resets released at cycle \d+ \((\d+) ps\)", text)
    for line in re.findall(r"^xcheck: .*$", text, re.M):
        say(TAG, f"{name}: {line[8:]}")
    if code is None:
        failures.append(f"{name}: simulation did not finish")
        return
    if not verdict:
        failures.append(f"{name}: no verdict from the bench (exit {code})")
        return
    if verdict[-1] != "PASS":
        failures.append(f"{name}: {verdict[-1]}")
    release_ps = int(release.group(1)) if release else 0
    early = [error for error in errors(text) if error[0] is not None and error[0] < release_ps]
    late = [error for error in errors(text) if error not in early]
    if early:
        say(TAG, f"{name}: {len(early)} assertion failures before the resets were released, first at {early[0][0]} ps "
                 f"({early[0][1]})")
    for moment, message in late[:10]:
        failures.append(f"{name}: at {moment} ps: {message}")
    if code != 0 and not late and not early:
        failures.append(f"{name}: simulator exit {code}")

# RTL, with any replaced files
if "rtl" in levels:
    replaced = dict(item.split("=", 1) for item in options.replace)
    sources = [replaced.get(path, path) for path in design_files()]
    for original, copy in replaced.items():
        say(TAG, f"rtl: {original} replaced by {copy}")
    if require([os.path.join(ROOT, path) for path in sources], TAG):
        code, text, seconds = simulate(options.rtl_simulate, SRAM_MODELS + sources + [bench], [],
                                       os.path.join(options.out, "rtl.log"), TAG)
        say(TAG, f"rtl: {seconds:.1f} s")
        judge("rtl", code, text)
    else:
        failures.append("rtl: sources missing")

# synthesized netlists of both levels, lanes as their own netlist
if "netlist" in levels:
    netlists = [options.cells, options.lane_netlist, options.top_netlist]
    if require(netlists, TAG):
        code, text, seconds = simulate(options.netlist_simulate,
                                       ["rtl/sre_pkg.sv"] + SRAM_MODELS + netlists + [bench], [],
                                       os.path.join(options.out, "netlist.log"), TAG)
        say(TAG, f"netlist: {seconds:.1f} s")
        judge("netlist", code, text)
    else:
        failures.append("netlist: a netlist or the cell models are missing")

if not levels:
    failures.append("no level selected")
finish(TAG, failures)
