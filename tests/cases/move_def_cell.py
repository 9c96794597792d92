#!/usr/bin/env python3
"""Bad input for the ECO start check: a copy of a DEF with one placed cell moved by a site."""
import re
import sys

source, output = sys.argv[1:3]
moved = None
with open(source) as infile, open(output, "w") as outfile:
    in_components = False
    for line in infile:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        match = re.search(r"\+ PLACED \( (\d+) (\d+) \)", line) if in_components and moved is None else None
        if match and "FILLER" not in line:
            x = int(match.group(1)) + 480
            line = line[:match.start(1)] + str(x) + line[match.end(1):]
            moved = line.split()[1] if line.split()[0] == "-" else line.strip()
        outfile.write(line)
if moved is None:
    sys.exit("no placed cell found in " + source)
print(f"moved {moved} by one site in {output}")
