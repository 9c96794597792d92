#!/usr/bin/env python3
"""Scan chain with one connection cut"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Tie the scan input of one flop deep inside a chain to 0, as a lost stitch would leave it
connections = [match for match in re.finditer(r"\.SCD\(([^()]+)\)", text) if not match.group(1).strip().startswith("scan_in")]
if len(connections) < 1000:
    sys.exit(f"only {len(connections)} stitched scan inputs in {source}")
cut = connections[len(connections) // 2]
print(f"cut the scan input fed by {cut.group(1).strip()}")
open(target, "w").write(text[:cut.start()] + ".SCD(1'b0)" + text[cut.end():])
