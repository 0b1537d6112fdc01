#!/usr/bin/env python3
# ============================================================================
# copy_design.py : point a copied design file at its own sources
# ============================================================================
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)


def moved(path):
    copied = os.path.join(args.prefix, path)
    if not os.path.exists(copied):
        sys.exit(f"copy_design: {path} of {args.design} is not in {args.prefix}")
    return copied


# The specification stays the committed one, since it describes both levels
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench.get(key, [])]
design["model"] = moved(design["model"])

with open(args.design, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
