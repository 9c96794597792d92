#!/usr/bin/env python3
"""Parasitics with a heavy load on one net"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--net", help="net by name")
parser.add_argument("--lane-strobe", type=int, help="the strobe net that clocks most registers of this read lane")
parser.add_argument("--picofarads", type=float, default=0.5)
arguments = parser.parse_args()

text = open(arguments.source).read()
names = {index: name.replace("\\", "") for index, name in re.findall(r"^\*(\d+) (\S+)$", text.split("*D_NET")[0], re.M)}

# Pick the net
best, best_count = None, 0
for match in re.finditer(r"^\*D_NET \*(\d+) ([0-9.eE+-]+)\n(.*?)^\*END", text, re.M | re.S):
    if arguments.net is not None:
        count = int(names.get(match.group(1)) == arguments.net)
    else:
        pins = re.findall(r"^\*I \*(\d+):CLK I", match.group(3), re.M)
        count = sum(1 for pin in pins if names.get(pin, "").startswith(f"u_rd_lane{arguments.lane_strobe}."))
    if count > best_count:
        best, best_count = match, count
if not best or (arguments.net is None and best_count < 4):
    sys.exit(f"no such net in {arguments.source}")

# Hang the load on its first node and raise its total
block = best.group(0)
node = re.search(r"^\*CAP\n1 (\S+) ", block, re.M).group(1)
heavy = block.replace("*CAP\n", f"*CAP\n9999 {node} {arguments.picofarads}\n", 1)
heavy = heavy.replace(f"*D_NET *{best.group(1)} {best.group(2)}", f"*D_NET *{best.group(1)} {float(best.group(2)) + arguments.picofarads:g}", 1)
print(f"net {names.get(best.group(1))}: {arguments.picofarads} pF added")
open(arguments.target, "w").write(text[:best.start()] + heavy + text[best.end():])
