#!/usr/bin/env python3
"""Port timing of the block's model against flat timing"""

import argparse
import math
import os
import re
import sys

FIELDS = ["direction", "setup", "hold", "late_rise", "late_fall", "early_rise", "early_fall", "setup_crpr", "hold_crpr"]


def group_of(name):
    if name.startswith("client"):
        return "client ports"
    if name.startswith("apb_"):
        return "APB"
    match = re.match(r"dram_dq_(?:out|in)\[(\d+)\]$", name)
    if match:
        return f"lane {int(match.group(1)) // 8}"
    match = re.match(r"dram_(?:dm_out|dqs_wr|dqs_rd|dq_oe|dqs_oe)\[(\d+)\]$", name)
    if match:
        return f"lane {match.group(1)}"
    if name.startswith("dram_"):
        return "DRAM command"
    if name in ("core_rst_n", "mem_rst_n", "presetn"):
        return "resets"
    if name.startswith("scan_") or name == "test_mode":
        return "scan"
    return "clocks"


GROUP_ORDER = ["client ports", "APB", "DRAM command"] + [f"lane {lane}" for lane in range(9)] + ["resets", "scan", "clocks"]


def number(text):
    return math.inf if text in ("INF", "inf") else (-math.inf if text in ("-INF", "-inf") else float(text))


def read_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) != len(FIELDS) + 1:
            continue
        record = {"direction": words[1]}
        for field, text in zip(FIELDS[1:], words[2:]):
            record[field] = number(text)
        figures[words[0]] = record
    return figures


def finite(value):
    return not math.isinf(value)


# Differences of one port in ps, model minus flat, positive where the model reads more slack:
# slack of the setup and hold checks, or at an output without checks (a forwarded clock) its arrival
def port_differences(flat, top, faults, label):
    differences = {}
    for kind, key in (("late", "setup"), ("early", "hold")):
        if finite(flat[key]) and finite(top[key]):
            differences[kind] = (top[key] - flat[key]) * 1000.0
        elif finite(flat[key]) != finite(top[key]):
            side = "flat timing" if finite(flat[key]) else "the model"
            faults.append(f"{label}: {key} is checked only in {side}")
    if flat["direction"] == "output" and not differences and not any(f"{label}:" in fault for fault in faults):
        shifts = {"late": [], "early": []}
        for edge in ("late_rise", "late_fall", "early_rise", "early_fall"):
            if finite(flat[edge]) and finite(top[edge]):
                shifts[edge.split("_")[0]].append(top[edge] - flat[edge])
            elif finite(flat[edge]) != finite(top[edge]):
                faults.append(f"{label}: the {edge.replace('_', ' ')} arrival is timed on one side only")
        if shifts["late"]:
            differences["late"] = -max(shifts["late"], key=abs) * 1000.0
        if shifts["early"]:
            differences["early"] = max(shifts["early"], key=abs) * 1000.0
    return differences


def worst(values):
    return max(values, key=abs) if values else None


def cell(value):
    return "" if value is None else f"{value:+.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--bound-ps", type=float, required=True)
    parser.add_argument("--netlist-bound-ps", type=float, default=1.0)
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()
    corners = arguments.corners.split()

    faults = []
    rows = {}
    compared = {}
    credits = {}
    worst_ports = {}
    for corner in corners:
        sides = {}
        for side in ("flat", "top"):
            path = os.path.join(arguments.folder, f"{side}_{corner}.txt")
            sides[side] = read_figures(path) if os.path.exists(path) else {}
            if not sides[side]:
                faults.append(f"{corner}: no port figures from the {side} session ({path})")
        if not sides["flat"] or not sides["top"]:
            continue
        for name in sorted(set(sides["flat"]) ^ set(sides["top"])):
            faults.append(f"{corner} {name}: a port of {'the layout' if name in sides['flat'] else 'the model'} only")
        for name in sorted(set(sides["flat"]) & set(sides["top"])):
            flat, top = sides["flat"][name], sides["top"][name]
            if flat["direction"] == "clock":
                continue
            label = f"{corner} {name}"
            differences = port_differences(flat, top, faults, label)
            group = group_of(name)
            compared.setdefault(group, set())
            if differences:
                compared[group].add(name)
            for kind, value in differences.items():
                rows.setdefault((group, corner, kind), []).append(value)
                if abs(value) > arguments.bound_ps:
                    key = "setup" if kind == "late" else "hold"
                    faults.append(f"{label}: {key} differs by {value:+.0f} ps, over the {arguments.bound_ps:.0f} ps bound")
                if corner not in worst_ports or abs(value) > abs(worst_ports[corner][1]):
                    worst_ports[corner] = (f"{name} ({kind})", value)
            for key in ("setup", "hold"):
                if finite(flat[key]) and finite(flat[f"{key}_crpr"]):
                    credits.setdefault(group, []).append((flat[f"{key}_crpr"] - flat[key]) * 1000.0)

    # The netlist and SPEF views must give the layout's own timing
    for corner in corners:
        flat_path, netlist_path = (os.path.join(arguments.folder, f"{side}_{corner}.txt") for side in ("flat", "netlist"))
        flat = read_figures(flat_path) if os.path.exists(flat_path) else {}
        netlist = read_figures(netlist_path) if os.path.exists(netlist_path) else {}
        if not netlist:
            faults.append(f"{corner}: no port figures from the netlist session ({netlist_path})")
            continue
        if not flat:
            continue
        if set(flat) != set(netlist):
            faults.append(f"{corner}: the netlist's ports differ from the layout's")
        largest = 0.0
        for name in sorted(set(flat) & set(netlist)):
            for key in ("setup", "hold", "late_rise", "late_fall", "early_rise", "early_fall"):
                if finite(flat[name][key]) != finite(netlist[name][key]):
                    faults.append(f"{corner} {name}: {key} is timed on one of the layout and the netlist only")
                elif finite(flat[name][key]):
                    largest = max(largest, abs(netlist[name][key] - flat[name][key]) * 1000.0)
        print(f"netlist and SPEF at {corner}: ports within {largest:.1f} ps of the layout")
        if largest > arguments.netlist_bound_ps:
            faults.append(f"{corner}: the netlist and SPEF differ from the layout by {largest:.1f} ps")

    # Table by port group, worst difference of each corner, late and early
    groups = [group for group in GROUP_ORDER if compared.get(group)]
    header = ["port group", "ports"] + [f"{corner} (ps)" for corner in corners] + ["clock path credit (ps)"]
    table = []
    for group in groups:
        line = [group, str(len(compared[group]))]
        for corner in corners:
            late, early = worst(rows.get((group, corner, "late"), [])), worst(rows.get((group, corner, "early"), []))
            line.append(f"{cell(late)} / {cell(early)}")
        line.append(f"{max(credits.get(group, [0.0])):.0f}")
        table.append(line)

    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    for row in [header] + table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    for corner in corners:
        if corner in worst_ports:
            print(f"worst at {corner}: {worst_ports[corner][0]} {worst_ports[corner][1]:+.1f} ps")

    with open(arguments.rst, "w") as rst:
        rst.write(".. list-table:: Port slack of the Liberty model in a top less that of the routed block, setup / hold, "
                  "worst of each group, and the largest credit for a clock path shared inside the block, "
                  "which the model does not take\n")
        rst.write("   :header-rows: 1\n\n")
        for row in [header] + table:
            rst.write("\n".join(("   * - " if column == 0 else "     - ") + text for column, text in enumerate(row)) + "\n")
    print(f"table written to {arguments.rst}")

    if faults:
        for fault in faults:
            print(f"FAIL views: {fault}")
        sys.exit(1)
    print(f"every port within {arguments.bound_ps:.0f} ps at {', '.join(corners)}")


if __name__ == "__main__":
    main()
