"""Write the design file of a patched copy of the sources.

Usage: python3 eco/design_json.py DESIGN_JSON SOURCE_DIR > OUT_JSON
"""
import json
import os
import sys

design_path, source_dir = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(source_dir, os.path.basename(design_path))))


def moved(paths):
    return [os.path.join(source_dir, path) for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design.get("inc") or [])
bench = design.get("bench")
if bench:
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench.get("inc") or [])
    bench["data"] = moved(bench.get("data") or [])
for path in design["files"] + (bench["files"] if bench else []):
    if not os.path.isfile(path):
        sys.exit("missing %s" % path)
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
