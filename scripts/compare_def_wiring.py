#!/usr/bin/env python3
"""Wiring changes between two DEFs of one layout, by net and by layer."""
import collections
import re
import sys

ROUTE_LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)")


# Routing statements of each net in a NETS or SPECIALNETS section
def wiring(path, section):
    nets = {}
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                nets[name] = []
            elif name is None:
                raise ValueError("%s: wiring before the first net in %s" % (path, section))
            if "ROUTED" in stripped or stripped.startswith("NEW") or "FIXED" in stripped or "COVER" in stripped:
                match = ROUTE_LAYER.search(stripped)
                if match:
                    nets[name].append((match.group(1), stripped.rstrip(";").strip()))
    if not inside:
        raise ValueError("%s: no %s section" % (path, section))
    return nets


# Layers whose statements differ between the two versions of a net
def changed_layers(before, after):
    counts_before = collections.Counter(before)
    counts_after = collections.Counter(after)
    layers = set()
    for statement, count in (counts_before - counts_after).items():
        layers.add(statement[0])
    for statement, count in (counts_after - counts_before).items():
        layers.add(statement[0])
    return layers


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_def_wiring.py START.def FINAL.def")
    start_path, final_path = sys.argv[1:]
    for section in ("NETS", "SPECIALNETS"):
        start = wiring(start_path, section)
        final = wiring(final_path, section)
        added = sorted(set(final) - set(start))
        removed = sorted(set(start) - set(final))
        by_layer = collections.Counter()
        changed = 0
        for name in sorted(set(start) & set(final)):
            layers = changed_layers(start[name], final[name])
            if layers:
                changed += 1
                by_layer.update(layers)
        for name in added:
            by_layer.update({layer for layer, _ in final[name]})
        print("%s: %d nets in the start, %d in the final, %d added, %d removed, %d with changed wiring"
              % (section.lower(), len(start), len(final), len(added), len(removed), changed))
        for layer, count in sorted(by_layer.items()):
            print("  %s: %d nets changed or added" % (layer, count))
        if not by_layer:
            print("  no layer changed")


if __name__ == "__main__":
    main()
