"""Splice routed nets into a DEF"""

import re
import sys

# Usage: def_splice.py TARGET.def ROUTED.def NETS.txt OUT.def


def net_entries(text):
    """Return the NETS section's span and its entries by net name."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise SystemExit("def_splice: no NETS section")
    entries = {}
    for match in re.finditer(r"^    - (\S+)(?:.|\n)*?;\n", text[start.end():end.start()], re.M):
        entries[match.group(1)] = match.group(0)
    return start, end, entries


target_path, routed_path, names_path, out_path = sys.argv[1:]
target = open(target_path).read()
routed = open(routed_path).read()
names = [line.strip() for line in open(names_path) if line.strip()]

# Take each changed net's entry from the routed file
start, end, target_entries = net_entries(target)
_, _, routed_entries = net_entries(routed)
body = target[start.end():end.start()]
for name in names:
    escaped = re.sub(r"([\[\]])", r"\\\1", name)
    key = escaped if escaped in target_entries else name
    if key not in target_entries or key not in routed_entries:
        raise SystemExit(f"def_splice: net {name} missing from {'the target' if key not in target_entries else 'the routed file'}")
    if "+ ROUTED" not in routed_entries[key]:
        raise SystemExit(f"def_splice: net {name} has no wiring in {routed_path}")
    body = body.replace(target_entries[key], routed_entries[key], 1)
    print(f"def_splice: {name} spliced")
with open(out_path, "w") as handle:
    handle.write(target[:start.end()] + body + target[end.start():])
print(f"def_splice: {len(names)} nets spliced into {out_path}")
