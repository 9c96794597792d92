#!/usr/bin/env python3
"""Put the environment-reading lines of the flow's constraints back into delivered constraints."""
import re
import sys

flow_sdc, delivered_sdc, output = sys.argv[1:4]
pattern = re.compile(r"^set (\w+) \[expr \{.*::env\(.*\}\]$")
environment_lines = {}
for line in open(flow_sdc).read().splitlines():
    match = pattern.match(line)
    if match:
        environment_lines[match.group(1)] = line

replaced = 0
lines = []
for line in open(delivered_sdc).read().splitlines():
    match = re.match(r"^set (\w+) \S+$", line)
    if match and match.group(1) in environment_lines:
        line = environment_lines[match.group(1)]
        replaced += 1
    lines.append(line)

if replaced == 0:
    sys.exit(f"unresolve_sdc: no resolved line of {flow_sdc} found in {delivered_sdc}")
open(output, "w").write("\n".join(lines) + "\n")
print(f"unresolve_sdc: {replaced} lines of {output} read the environment again")
