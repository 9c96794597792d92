#!/usr/bin/env python3
"""Timing model with the clock-to-output arcs of one pin scaled"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", required=True)
parser.add_argument("--factor", type=float, required=True)
arguments = parser.parse_args()

text = open(arguments.source).read()
start = text.find(f'pin("{arguments.pin}")')
if start < 0:
    sys.exit(f"no pin {arguments.pin} in {arguments.source}")
end = text.find("\n    pin(", start + 1)
end = len(text) if end < 0 else end
block = text[start:end]


# Scale every value of the delay tables, leaving the transition tables as they are
def scale_table(match):
    values = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) * arguments.factor:.5f}", match.group(2))
    return match.group(1) + values


scaled, count = re.subn(r"(cell_(?:rise|fall)\([^)]*\) \{\s*values\()([^)]*)", scale_table, block)
if not count:
    sys.exit(f"pin {arguments.pin} has no delay tables")
open(arguments.target, "w").write(text[:start] + scaled + text[end:])
print(f"{arguments.target}: {count} delay tables of {arguments.pin} scaled by {arguments.factor}")
