#!/usr/bin/env python3
# Flat timing of both levels in every mode

import argparse
import os
import re
import shlex
import subprocess
import time
from concurrent.futures import ThreadPoolExecutor

from simcheck import ROOT, finish, say

TAG = "flat"
MODES = ["func", "bist", "shift"]
CORNERS = ["slow", "fast"]

parser = argparse.ArgumentParser()
parser.add_argument("--session", required=True, help="layout session command that runs a script, with its log file last")
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--lane-netlist", required=True)
parser.add_argument("--top-spef", required=True, help="path with CORNER for the corner name")
parser.add_argument("--lane-spef", required=True, help="path with CORNER for the corner name")
parser.add_argument("--libs-slow", required=True)
parser.add_argument("--libs-fast", required=True)
parser.add_argument("--corner-files", default="slow=slow,fast=fast",
                    help="name that stands for CORNER in the parasitics paths, by corner, such as slow=SS,fast=FF")
parser.add_argument("--sdc", default="constraints/plinth_sre/MODE.sdc", help="path with MODE for the mode name")
parser.add_argument("--note", default="", help="said beside the verdict, such as the source of the parasitics")
parser.add_argument("--out", required=True)
options = parser.parse_args()

os.makedirs(options.out, exist_ok=True)
failures = []

# every input must be there before any session starts
inputs = {"FLAT_TOP_NETLIST": options.top_netlist, "FLAT_LANE_NETLIST": options.lane_netlist}
corner_files = dict(item.split("=", 1) for item in options.corner_files.split(","))
if sorted(corner_files) != sorted(CORNERS):
    finish(TAG, [f"--corner-files names {sorted(corner_files)}, not {CORNERS}"])
for corner in CORNERS:
    inputs[f"FLAT_TOP_SPEF_{corner.upper()}"] = options.top_spef.replace("CORNER", corner_files[corner])
    inputs[f"FLAT_LANE_SPEF_{corner.upper()}"] = options.lane_spef.replace("CORNER", corner_files[corner])
for mode in MODES:
    inputs[f"sdc {mode}"] = options.sdc.replace("MODE", mode)
absent = [path for path in inputs.values() if not os.path.isfile(os.path.join(ROOT, path))]
if absent:
    finish(TAG, [f"missing {path}" for path in absent])
for name, path in inputs.items():
    say(TAG, f"{name.lower()}: {path}")


# Time one mode in its own session.
def run(mode):
    report = os.path.join(options.out, mode)
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_SDC=options.sdc.replace("MODE", mode), FLAT_REPORT=report,
                       FLAT_LIBS_SLOW=options.libs_slow, FLAT_LIBS_FAST=options.libs_fast)
    environment.update({key: value for key, value in inputs.items() if key.startswith("FLAT_")})
    words = shlex.split(options.session) + [f"{report}.log", "scripts/flat_timing.tcl"]
    say(TAG, f"{mode}: session started, log {os.path.relpath(report, ROOT)}.log")
    start = time.time()
    with open(f"{report}.out", "w") as handle:
        code = subprocess.run(words, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    return mode, code, time.time() - start


with ThreadPoolExecutor(max_workers=len(MODES)) as pool:
    runs = list(pool.map(run, MODES))

rows = []
for mode, code, seconds in runs:
    report = os.path.join(options.out, mode)
    text = open(f"{report}.out", errors="replace").read()
    say(TAG, f"{mode}: {seconds:.0f} s, exit {code}")
    if code != 0 or "flat: done" not in text:
        failures.append(f"{mode}: session failed (exit {code}), see {report}.out")
        for line in text.splitlines()[-3:]:
            say(TAG, f"{mode}: {line}")

    # annotation of every loaded driver
    found = re.search(r"^flat annotation loaded_without_parasitics (\d+) unloaded_without_parasitics (\d+)$", text, re.M)
    unannotated = int(found.group(1)) if found else None
    if not found:
        failures.append(f"{mode}: no parasitic annotation count, see {report}.out")
    else:
        say(TAG, f"{mode}: {found.group(2)} drivers without loads and without parasitics, not timed")
        if int(found.group(1)):
            failures.append(f"{mode}: {found.group(1)} loaded drivers without parasitics, "
                            f"see {report}.unannotated_loaded.rpt")

    # unconstrained endpoints, for the record
    try:
        found = re.search(r"There are (\d+) unconstrained endpoints", open(f"{report}.unconstrained.rpt").read())
        say(TAG, f"{mode}: {found.group(1) if found else 0} unconstrained endpoints")
    except OSError:
        pass

    # slack per corner
    for corner in CORNERS:
        found = re.search(rf"^flat result {mode} {corner} setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)$",
                          text, re.M)
        if not found:
            failures.append(f"{mode} {corner}: no result")
            rows.append((mode, corner, "-", "-", "-", "-", "-", "FAIL"))
            continue
        setup_wns, setup_tns, hold_wns, hold_tns = (float(value) for value in found.groups())
        good = setup_wns >= 0 and hold_wns >= 0
        rows.append((mode, corner, f"{setup_wns:.1f}", f"{setup_tns:.1f}", f"{hold_wns:.1f}", f"{hold_tns:.1f}",
                     "-" if unannotated is None else str(unannotated), "ok" if good and unannotated == 0 else "FAIL"))
        if not good:
            failures.append(f"{mode} {corner}: setup WNS {setup_wns:.1f} ps, hold WNS {hold_wns:.1f} ps")

print(f"{'mode':<6} {'corner':<6} {'setup WNS ps':>13} {'setup TNS ps':>14} {'hold WNS ps':>12} {'hold TNS ps':>14} "
      f"{'unannotated':>11}  result", flush=True)
for row in rows:
    print(f"{row[0]:<6} {row[1]:<6} {row[2]:>13} {row[3]:>14} {row[4]:>12} {row[5]:>14} {row[6]:>11}  {row[7]}",
          flush=True)
if options.note:
    say(TAG, options.note)
finish(TAG, failures)
