#!/usr/bin/env python3
"""Parasitics of an extraction corner from the nominal SPEF"""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--capacitance", type=float, required=True, help="factor on every ground and coupling capacitance")
arguments = parser.parse_args()

# Scale the net totals and the last field of each line under *CAP; resistance stays nominal
nets = 0
with open(arguments.source) as source, open(arguments.target, "w") as target:
    in_capacitance = False
    for line in source:
        if line.startswith("*D_NET"):
            fields = line.split()
            fields[2] = f"{float(fields[2]) * arguments.capacitance:.6g}"
            line = " ".join(fields) + "\n"
            nets += 1
        elif line.startswith("*CAP"):
            in_capacitance = True
        elif line.startswith("*"):
            in_capacitance = False
        elif in_capacitance and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * arguments.capacitance:.6g}"
            line = " ".join(fields) + "\n"
        target.write(line)

if not nets:
    sys.exit(f"no nets in {arguments.source}")
print(f"{arguments.target}: {nets} nets, capacitance x {arguments.capacitance}")
