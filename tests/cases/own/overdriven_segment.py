#!/usr/bin/env python3
"""Grid current file with one overdriven segment"""

import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
rows = [line.split(",") for line in lines[1:] if line]
if not rows:
    sys.exit(f"{source} holds no segment")

# Raise the current of the most loaded via stack segment fifty times
index = max(range(len(rows)), key=lambda row: (rows[row][0] != rows[row][3], abs(float(rows[row][6]))))
rows[index][6] = f"{50 * float(rows[index][6]):.4e}"
print(f"segment {','.join(rows[index][:6])} now carries {rows[index][6]} A")
open(target, "w").write("\n".join([lines[0]] + [",".join(row) for row in rows]) + "\n")
