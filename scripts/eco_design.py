#!/usr/bin/env python3
"""design.json of a patched copy, for sign-off run from the project's root: the copy's sources, bench, cases,
specification and model by their path from the root, and the bench told where its cases are."""

import json
import sys

path, root = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def moved(name):
    return f"{root}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(name) for name in bench.get(key, [])]
bench["plusargs"] = [f"{entry} +cases={root}/tests/cases" for entry in bench["plusargs"]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])
json.dump(design, sys.stdout, indent=2)
print()
