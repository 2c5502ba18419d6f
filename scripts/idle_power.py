#!/usr/bin/env python3
# Idle power on the final netlists of a build

import argparse
import os
import re
import shlex
import subprocess
import time
import tomllib

from simcheck import ROOT, SRAM_MODELS, errors, finish, require, say, simulate

TAG = "idle_power"
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
LEVELS = ["strip", "top"] + LANES
KEYS = ["total", "internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]
MIN_ANNOTATED_PCT = 95.0

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True, help="build folder whose final netlists are measured")
parser.add_argument("--simulate", required=True, help="four-state netlist simulator command up to its source files")
parser.add_argument("--cells", required=True, help="cell models of the kit")
parser.add_argument("--lane-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--lane-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--lane-spef", help="lane parasitics, extracted from --lane-def when not given")
parser.add_argument("--top-spef", help="top parasitics, extracted from --top-def when not given")
parser.add_argument("--lefs", required=True, help="technology, cell and SRAM abstracts")
parser.add_argument("--lane-lef", required=True, help="lane abstract that the top was laid out with")
parser.add_argument("--extract-session", required=True, help="layout session command that runs an extraction script")
parser.add_argument("--power-session", required=True, help="timer command that runs a script")
parser.add_argument("--cell-libs", required=True, help="typical cell libraries")
parser.add_argument("--macro-libs", required=True, help="SRAM libraries of both levels")
parser.add_argument("--limits", default="signoff/sre_lane.limits.toml signoff/plinth_sre.limits.toml")
parser.add_argument("--cycles", type=int, default=2000, help="core cycles of the idle window")
parser.add_argument("--fixed-period", action="store_true",
                    help="leave the testbench at its own period, to show the window check failing")
parser.add_argument("--out", required=True)
options = parser.parse_args()

os.makedirs(options.out, exist_ok=True)
failures = []


def shown(path):
    path = os.path.abspath(os.path.join(ROOT, path))
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


# every input must be there before any run starts
lane_spef = options.lane_spef or os.path.join(options.out, "sre_lane.spef")
top_spef = options.top_spef or os.path.join(options.out, "plinth_sre.spef")
inputs = [options.cells, options.lane_netlist, options.top_netlist, options.lane_lef, "tests/idle_tb.sv"]
inputs += [options.lane_spef or options.lane_def, options.top_spef or options.top_def]
inputs += options.lefs.split() + options.cell_libs.split() + options.macro_libs.split() + options.limits.split()
if not require([os.path.join(ROOT, path) for path in inputs], TAG):
    finish(TAG, ["an input is missing"])
say(TAG, f"build {options.build}: lane {shown(options.lane_netlist)}, top {shown(options.top_netlist)}")

# SRAM power and clock periods from the specification's limits
macro_mw = {}
periods_ps = {}
for path in options.limits.split():
    with open(os.path.join(ROOT, path), "rb") as handle:
        limits = tomllib.load(handle)
    macro_mw.update(limits.get("power", {}).get("macro_mw", {}))
    for clock in limits.get("timing", {}).get("clock", []):
        if "func" in clock.get("modes", []):
            periods_ps[clock["name"]] = round(1000 * clock["period_ns"])
if sorted(periods_ps) != ["axi_clk", "core_clk"]:
    finish(TAG, [f"the limits give mode func the clocks {sorted(periods_ps)}, not axi_clk and core_clk"])

# idle window on the netlists
vcd = os.path.join(options.out, "idle.vcd")
if os.path.exists(vcd):
    os.remove(vcd)
sources = ["rtl/sre_pkg.sv"] + SRAM_MODELS + [options.cells, options.lane_netlist, options.top_netlist,
                                               "tests/idle_tb.sv"]
plusargs = [f"+activity={vcd}", f"+idle_cycles={options.cycles}"]
if not options.fixed_period:
    plusargs.append(f"+core_period_ps={periods_ps['core_clk']}")
code, text, seconds = simulate(options.simulate, sources, plusargs, os.path.join(options.out, "simulation.log"),
                               f"{TAG} simulation")
window = re.search(r"^idle: window ([\d.]+) to ([\d.]+) ns, (\d+) cycles$", text, re.M)
if code != 0:
    failures.append(f"simulation exit {code}")
if not re.search(r"^IDLE PASS$", text, re.M):
    failures.append("the testbench gave no IDLE PASS")
for moment, message in errors(text)[:10]:
    failures.append(f"simulation: {message}")
if not window:
    failures.append("no idle window in the simulation log")
elif int(window.group(3)) != options.cycles:
    failures.append(f"the window held {window.group(3)} cycles, not {options.cycles}")
else:
    # The activity counts toggles over simulated time, so the window must last its cycles at the grade's period.
    window_ps = round(1000 * (float(window.group(2)) - float(window.group(1))))
    expected_ps = options.cycles * periods_ps["core_clk"]
    if abs(window_ps - expected_ps) > options.cycles:
        failures.append(f"the window lasted {window_ps} ps, not {options.cycles} cycles of {periods_ps['core_clk']} ps")
if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
    failures.append(f"no activity file {shown(vcd)}")
if failures:
    finish(TAG, failures)
say(TAG, f"simulation: {seconds:.0f} s, window {window.group(1)} to {window.group(2)} ns, "
         f"{os.path.getsize(vcd) / 1e6:.0f} MB of activity")


# Extract one level's parasitics from its routed layout, unless they are newer than the layout.
def extract(level, layout, lefs, spef):
    if os.path.isfile(spef) and os.path.getmtime(spef) > os.path.getmtime(layout):
        say(TAG, f"{level}: parasitics {shown(spef)} kept, newer than {shown(layout)}")
        return
    log = os.path.join(options.out, f"{level}.spef.log")
    environment = dict(os.environ, SPEF_DEF=layout, SPEF_LEFS=lefs, SPEF_OUT=spef)
    words = shlex.split(options.extract_session) + ["scripts/extract_spef.tcl"]
    say(TAG, f"{level}: extracting {shown(layout)}, log {shown(log)}")
    with open(log, "w") as handle:
        code = subprocess.run(words, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    if code != 0 or not os.path.isfile(spef):
        finish(TAG, [f"{level}: extraction failed (exit {code}), see {shown(log)}"])


if not options.lane_spef:
    extract("sre_lane", options.lane_def, options.lefs, lane_spef)
if not options.top_spef:
    extract("plinth_sre", options.top_def, f"{options.lefs} {options.lane_lef}", top_spef)

# power session
log = os.path.join(options.out, "power.log")
environment = dict(os.environ, IDLE_OUT=options.out, IDLE_CELL_LIBS=options.cell_libs,
                   IDLE_MACRO_LIBS=options.macro_libs, IDLE_LANE_NETLIST=options.lane_netlist,
                   IDLE_TOP_NETLIST=options.top_netlist, IDLE_LANE_SPEF=lane_spef, IDLE_TOP_SPEF=top_spef,
                   IDLE_SCOPE="idle_tb/dut", IDLE_VCD=vcd,
                   IDLE_CLOCKS=" ".join(f"{name} {period}" for name, period in sorted(periods_ps.items())))
words = shlex.split(options.power_session) + ["scripts/idle_power.tcl"]
say(TAG, f"power session started, log {shown(log)}")
start = time.time()
with open(log, "w") as handle:
    code = subprocess.run(words, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
text = open(log, errors="replace").read()
say(TAG, f"power session: {time.time() - start:.0f} s, exit {code}")
if code != 0 or not re.search(r"^idle_power: done", text, re.M):
    session_errors = re.findall(r"^Error.*$", text, re.M)
    finish(TAG, [f"power session failed (exit {code}): {session_errors[-1] if session_errors else 'no end line'}"])

# Read every figure that the report needs, and fail on any that is missing.
number = r"(\d+(?:\.\d+)?)"
parasitics = re.search(rf"^idle_power: parasitics unannotated_drivers (\d+) with_load (\d+) partially_annotated (\d+)",
                       text, re.M)
pins = re.search(r"^idle_power: pins (\d+) annotated (\d+) register_clock_pins (\d+) annotated (\d+)$", text, re.M)
levels = {}
pattern = r"^idle_power: level (\S+) " + " ".join(f"{key}_mw {number}" for key in KEYS) + r" macros (\S*)$"
for found in re.finditer(pattern, text, re.M):
    figures = dict(zip(KEYS, (float(value) for value in found.groups()[1:-1])))
    figures["macros"] = dict((cell, int(count)) for cell, count in
                             (item.split("=") for item in found.group(10).split(",") if item))
    levels[found.group(1)] = figures
if not parasitics:
    failures.append("no parasitics line in the power log")
if not pins:
    failures.append("no pin activity line in the power log")
absent = [level for level in LEVELS if level not in levels]
if absent:
    failures.append(f"no power figures for {', '.join(absent)}")
if failures:
    finish(TAG, failures)

# judge the inputs of the figures
pin_count, pin_annotated, clock_count, clock_annotated = (int(value) for value in pins.groups())
pin_pct = 100.0 * pin_annotated / pin_count if pin_count else 0.0
clock_pct = 100.0 * clock_annotated / clock_count if clock_count else 0.0
if pin_pct < MIN_ANNOTATED_PCT:
    failures.append(f"activity on {pin_pct:.2f}% of the pins, below {MIN_ANNOTATED_PCT}%")
if clock_pct < MIN_ANNOTATED_PCT:
    failures.append(f"activity on {clock_pct:.2f}% of the register clock pins, below {MIN_ANNOTATED_PCT}%")
unannotated, loaded, partial = (int(value) for value in parasitics.groups())
if loaded:
    failures.append(f"{loaded} drivers with a load have no parasitics")
for level in LEVELS:
    for cell in levels[level]["macros"]:
        if cell not in macro_mw:
            failures.append(f"the limits give no power for the SRAM {cell}")
if failures:
    finish(TAG, failures)

# report
rows = []
for level in ["u_lane0", "strip"] + [level for level in LEVELS if level not in ("u_lane0", "strip")]:
    figures = levels[level]
    added = sum(macro_mw[cell] * count for cell, count in figures["macros"].items())
    total = figures["total"] + added
    macros = figures["macro"] + added
    shares = [100.0 * value / total for value in (figures["clock"], figures["sequential"], figures["combinational"],
                                                   macros)]
    rows.append([level, f"{figures['total']:.3f}", f"{added:.1f}", f"{total:.3f}", f"{figures['clock']:.3f}",
                 f"{figures['sequential']:.3f}", f"{figures['combinational']:.3f}", f"{figures['macro']:.3f}"]
                + [f"{share:.1f}" for share in shares])
heads = ["level", "liberty_mw", "macro_add_mw", "total_mw", "clock_mw", "sequential_mw", "combinational_mw",
         "macro_liberty_mw", "clock_pct", "sequential_pct", "combinational_pct", "macro_pct"]
widths = [max(len(row[column]) for row in rows + [heads]) for column in range(len(heads))]
table = ["  ".join(cell.rjust(width) if column else cell.ljust(width)
                   for column, (cell, width) in enumerate(zip(row, widths))) for row in [heads] + rows]
lines = [
    f"idle power of {options.build}",
    f"lane netlist {shown(options.lane_netlist)}",
    f"top netlist {shown(options.top_netlist)}",
    f"lane parasitics {shown(lane_spef)}",
    f"top parasitics {shown(top_spef)}",
    f"window {options.cycles} core cycles, {window.group(1)} to {window.group(2)} ns",
    f"activity {pin_annotated} of {pin_count} pins ({pin_pct:.2f}%), register clock pins {clock_annotated} of "
    f"{clock_count} ({clock_pct:.2f}%)",
    f"parasitics {unannotated} drivers without, none with a load, {partial} partially annotated",
    "macro_add_mw is the specification's SRAM power, which total_mw adds to Liberty's; macro_pct counts both",
    "",
] + table
with open(os.path.join(options.out, "report.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
for line in table:
    say(TAG, line)
say(TAG, f"wrote {shown(os.path.join(options.out, 'report.txt'))}")
finish(TAG, failures)
