#!/usr/bin/env python3
import json
import sys

# the patched design description with its paths from the project's root; the bench runs at the root and
# reads the patched copy of its cases, which +cases names
source, prefix, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["bench"]["plusargs"] = [f"{args} +cases={prefix}/tests/cases" for args in design["bench"]["plusargs"]]
design["model"] = moved(design["model"])
design["flow"]["config"] = "eco/Makefile"
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
