# Shared steps of the simulation checks

import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

SRAM_MODELS = [
    "model/sram/sre_sram_fault_pkg.sv",
    "model/sram/fakeram7_256x34.v",
    "model/sram/fakeram7_256x32.v",
    "model/sram/fakeram_256x64.v",
]


def say(tag, message):
    print(f"{tag}: {message}", flush=True)


def design_files(level="plinth_sre"):
    with open(os.path.join(ROOT, "designs", f"{level}.json")) as handle:
        return json.load(handle)["files"]


def require(paths, tag):
    missing = [path for path in paths if not os.path.isfile(path)]
    for path in missing:
        say(tag, f"missing {path}")
    return not missing


def simulate(command, files, plusargs, log, tag, timeout=3600):
    """Run one simulation, write its log and return (exit code, text, seconds)."""
    words = shlex.split(command) + list(files) + list(plusargs)
    os.makedirs(os.path.dirname(log), exist_ok=True)
    say(tag, f"simulating, log {os.path.relpath(log, ROOT)}")
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(words, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
        say(tag, f"simulation stopped after {timeout} s")
    except OSError as error:
        code = None
        say(tag, f"simulator did not start: {error}")
    seconds = time.time() - start
    text = open(log, errors="replace").read() if os.path.exists(log) else ""
    return code, text, seconds


def errors(text):
    """Errors reported by the simulator, as (time in ps or None, message)."""
    found = []
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.startswith("ERROR:") or line.startswith("FATAL"):
            moment = None
            if index + 1 < len(lines):
                match = re.search(r"Time:\s*(\d+)", lines[index + 1])
                if match:
                    moment = int(match.group(1))
            found.append((moment, line.strip()))
    return found


def finish(tag, failures):
    if failures:
        for failure in failures:
            say(tag, f"failed: {failure}")
        print(f"{tag.upper()} FAIL", flush=True)
        sys.exit(1)
    print(f"{tag.upper()} PASS", flush=True)
    sys.exit(0)
