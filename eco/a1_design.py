#!/usr/bin/env python3
import json
import sys

source, root, target = sys.argv[1:4]
bench_defines = dict(define.split("=", 1) for define in sys.argv[4:])


def moved(path):
    return f"{root}/{path}"


design = json.load(open(source))
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])

# every run of A0 again, judged by the A1 rules
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{arguments} +a1" for arguments in bench["plusargs"]]
if bench_defines:
    bench["defines"] = bench_defines

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
