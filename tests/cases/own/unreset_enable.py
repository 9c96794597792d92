#!/usr/bin/env python3
"""Client whose response flag gate takes its enable from a register without reset"""

import sys

source, target = sys.argv[1:3]
text = open(source).read()

# The flag group (rsp_last, rsp_error) has a reset. A register without reset in its enable leaves
# the gate's latch unknown after reset, which the design review's case 9 forbids.
old = "    .enable  (flag_load),\n"
if text.count(old) != 1:
    sys.exit(f"no single flag gate enable in {source}")
new = "    .enable  (flag_load | unreset_q),\n"
declaration = "  wire flag_clk;\n"
if text.count(declaration) != 1:
    sys.exit(f"no single flag clock in {source}")
unreset = declaration + "  reg unreset_q;\n\n  always @(posedge clk) begin\n    unreset_q <= unreset_q;\n  end\n"
text = text.replace(old, new).replace(declaration, unreset)
print(f"flag gate enable of {source} taken through a register without reset")
open(target, "w").write(text)
