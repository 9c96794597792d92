#!/usr/bin/env python3
"""Design description of the patched copy, with paths from the project's root."""
import json
import sys

source, copy_root, output = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return f"{copy_root.rstrip('/')}/{path}"


# Point the RTL, the testbench and the model at the copy
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc") or []]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench.get(key) or []]
design["model"] = moved(design["model"])

json.dump(design, open(output, "w"), indent=2)
print(f"eco: {output} lists {len(design['files'])} RTL files and {len(bench['files'])} bench files "
      f"under {copy_root}, {len(bench['plusargs'])} runs")
