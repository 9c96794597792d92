#!/usr/bin/env python3
"""Abstract with one pin moved along its edge and an obstruction on TopMetal2"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", required=True)
parser.add_argument("--microns", type=float, default=2.4)
arguments = parser.parse_args()

text = open(arguments.source).read()
start = text.find(f"  PIN {arguments.pin}\n")
if start < 0:
    sys.exit(f"no pin {arguments.pin} in {arguments.source}")
end = text.find(f"  END {arguments.pin}\n", start)


# Move the pin's shapes in x, which keeps a bottom or top edge pin on its edge
def move(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
    return f"RECT {x0 + arguments.microns:.3f} {y0:.3f} {x1 + arguments.microns:.3f} {y1:.3f} ;"


moved, count = re.subn(r"RECT\s+([-\d. ]+?)\s*;", move, text[start:end])
if not count:
    sys.exit(f"pin {arguments.pin} has no shapes")
text = text[:start] + moved + text[end:]

# Obstruct a corner of TopMetal2
text = text.replace("  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n      RECT 0 0 50 50 ;\n", 1)
open(arguments.target, "w").write(text)
print(f"{arguments.target}: {count} shapes of {arguments.pin} moved by {arguments.microns} um, TopMetal2 obstructed")
