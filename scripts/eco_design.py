#!/usr/bin/env python3
import argparse
import json
import os
import sys

# The design description of a patched copy of the project, with every path of the copy prefixed by its folder, so
# that sign-off and the own checks read the copy from the repository root.
parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--copy", required=True, help="folder of the patched copy, relative to the repository root")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

design = json.load(open(arguments.design))
prefix = arguments.copy.rstrip("/") + "/"
design["files"] = [prefix + path for path in design["files"]]
design["model"] = prefix + design["model"]
design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
design["bench"]["data"] = [prefix + path for path in design["bench"]["data"]]
missing = [path for path in design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["model"]]
           if not os.path.exists(path)]
if missing:
    sys.exit("eco_design: missing in the copy: " + " ".join(missing))
with open(arguments.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
