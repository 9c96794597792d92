#!/usr/bin/env python3
"""Client whose response flag gate opens on a register without reset with each request"""

import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Join the register without reset to the accepted request, so that the enable stays known while the
# ports are idle and turns unknown only when a request is accepted
old = "    .enable  (flag_load),\n"
if text.count(old) != 1:
    sys.exit(f"no single flag gate enable in {source}")
new = "    .enable  (flag_load | (unreset_q & req_accept)),\n"
declaration = "  wire flag_clk;\n"
if text.count(declaration) != 1:
    sys.exit(f"no single flag clock in {source}")
if "wire req_accept = " not in text:
    sys.exit(f"no accepted request term in {source}")
unreset = declaration + "  reg unreset_q;\n\n  always @(posedge clk) begin\n    unreset_q <= unreset_q;\n  end\n"
text = text.replace(old, new).replace(declaration, unreset)
print(f"flag gate enable of {source} opened by a register without reset on each accepted request")
open(target, "w").write(text)
