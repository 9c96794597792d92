#!/usr/bin/env python3
"""Bad input for the views read-back: a copy of a SPEF with one net's parasitics taken out."""
import sys

source, output, net = sys.argv[1:4]

# Find the net's index in the name map, if the SPEF has one
with open(source) as infile:
    keys = {net}
    for line in infile:
        if line.startswith("*D_NET"):
            break
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[1] == net:
            keys.add(words[0])

# Copy every line but those of the net's D_NET section
dropped = False
skipping = False
with open(source) as infile, open(output, "w") as outfile:
    for line in infile:
        if line.startswith("*D_NET ") and line.split()[1] in keys:
            skipping = dropped = True
        if not skipping:
            outfile.write(line)
        elif line.startswith("*END"):
            skipping = False
if not dropped:
    sys.exit(f"no *D_NET for {net} in {source}")
print(f"dropped the parasitics of {net} from {output}")
