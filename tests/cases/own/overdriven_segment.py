#!/usr/bin/env python3
"""Grid current file with one overdriven segment"""

import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
rows = [line.split(",") for line in lines[1:] if line]
if not rows:
    sys.exit(f"{source} holds no segment")

# Raise the current of the most loaded via segment a hundred times
index = max(range(len(rows)), key=lambda row: (rows[row][0] != rows[row][3], abs(float(rows[row][6]))))
if rows[index][0] == rows[index][3]:
    sys.exit(f"{source} holds no via segment")
before = rows[index][6]
rows[index][6] = f"{100 * float(before):.4e}"
open(target, "w").write("\n".join([lines[0]] + [",".join(row) for row in rows]) + "\n")

# Name the planted row by its line in the file, as the check reports it
print(f"line {index + 2} over its limit: {','.join(rows[index][:6])} raised from {before} to {rows[index][6]} A")
