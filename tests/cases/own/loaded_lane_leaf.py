#!/usr/bin/env python3
"""Lane strobe net with a heavy load"""

import re
import sys

source, target, lane = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
names = dict(re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS")[0].split("*D_NET")[0], re.M))

# Find the strobe net that clocks most of the lane's registers, and hang 0.5 pF on its first node
best, best_count = None, 0
for match in re.finditer(r"^\*D_NET \*(\d+) ([0-9.eE+-]+)\n(.*?)^\*END", text, re.M | re.S):
    pins = re.findall(r"^\*I \*(\d+):CLK I", match.group(3), re.M)
    count = sum(1 for pin in pins if names.get(pin, "").replace("\\", "").startswith(f"u_rd_lane{lane}."))
    if count > best_count:
        best, best_count = match, count
if not best or best_count < 4:
    sys.exit(f"no net clocks four registers of lane {lane}")
block = best.group(0)
node = re.search(r"^\*CAP\n1 (\S+) ", block, re.M).group(1)
heavy = block.replace("*CAP\n", f"*CAP\n9999 {node} 0.5\n", 1)
heavy = heavy.replace(f"*D_NET *{best.group(1)} {best.group(2)}", f"*D_NET *{best.group(1)} {float(best.group(2)) + 0.5:g}", 1)
print(f"net {names.get(best.group(1), best.group(1))} clocks {best_count} registers of lane {lane}; 0.5 pF added")
open(target, "w").write(text[:best.start()] + heavy + text[best.end():])
