#!/usr/bin/env python3
"""Extraction corners of the hand-off SPEF against the nominal one"""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("nominal")
parser.add_argument("corner", nargs="+", help="FILE:FACTOR, the factor on the nominal capacitance")
arguments = parser.parse_args()


def net_totals(path):
    totals = []
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                fields = line.split()
                totals.append((fields[1], float(fields[2])))
    return totals


nominal = net_totals(arguments.nominal)
if not nominal:
    print(f"FAIL views: no nets in {arguments.nominal}")
    sys.exit(1)
nominal_sum = sum(total for _, total in nominal)
print(f"spef: {len(nominal)} nets, {nominal_sum:.3f} pF at nominal RC")

faults = 0
for entry in arguments.corner:
    path, factor = entry.rsplit(":", 1)
    factor = float(factor)
    totals = net_totals(path)
    if [name for name, _ in totals] != [name for name, _ in nominal]:
        print(f"FAIL views: {path} does not hold the nets of {arguments.nominal} in the same order")
        faults += 1
        continue
    off = [name for (name, total), (_, base) in zip(totals, nominal) if abs(total - base * factor) > 1e-5 * base + 1e-9]
    corner_sum = sum(total for _, total in totals)
    print(f"spef: {path}: {corner_sum:.3f} pF, {corner_sum / nominal_sum:.4f} of nominal")
    if off:
        print(f"FAIL views: {len(off)} nets of {path} are not {factor} times nominal, first {off[0]}")
        faults += 1
sys.exit(1 if faults else 0)
