#!/usr/bin/env python3
# Design file of the patched copy

import json
import sys

source, target, prefix = sys.argv[1:4]
copied = ("rtl/", "tb/", "model/")


def moved(path):
    if isinstance(path, str) and path.startswith(copied):
        return prefix + "/" + path
    return path


with open(source) as handle:
    design = json.load(handle)

# point the sources, the bench and the model into the copy
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["model"] = moved(design["model"])

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

count = sum(1 for path in design["files"] + design["bench"]["files"] if path.startswith(prefix))
print("eco_source: design.json names %d sources in %s" % (count, prefix))
