"""Design file of the patched copy"""

import json
import sys

# Point every source, bench and model file of the design file into the patched copy.
source, folder, target = sys.argv[1:]
design = json.load(open(source))


def moved(path):
    return f"{folder}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
with open(target, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
print(f"eco: design file {target} points into {folder}")
