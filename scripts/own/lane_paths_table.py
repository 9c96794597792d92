#!/usr/bin/env python3
"""Per-lane spread of the write launch paths, by part"""

import sys

rows = [line.split() for line in open(sys.argv[1]) if line.startswith("dram_")]
if not rows:
    sys.exit(f"FAIL lane paths: {sys.argv[1]} holds no path")

# Group by lane and corner: data outputs apart from the strobe
lanes = {}
for name, corner, register, clock, clk_to_q, cells, wires, total, *path in rows:
    index = int(name[name.index("[") + 1:name.index("]")])
    lane = index // 8 if name.startswith("dram_dq_out") else index
    kind = "strobe" if name.startswith("dram_dqs_wr") else "data"
    parts = dict(clock=float(clock), clk_to_q=float(clk_to_q), cells=float(cells), wires=float(wires), total=float(total))
    lanes.setdefault((lane, corner), {}).setdefault(kind, []).append((parts, path[0] if path else ""))

print(f"{'lane':>4} {'corner':>6}  {'data clock':>13} {'clk to Q':>13} {'cells':>13} {'total':>13}  "
      f"{'strobe clock':>12} {'total':>6}  cells per data path")
for (lane, corner), kinds in sorted(lanes.items(), key=lambda item: (item[0][1] != "slow", item[0][0])):
    data = kinds.get("data", [])
    strobe = kinds.get("strobe", [])
    if len(data) != 9 or len(strobe) != 1:
        sys.exit(f"FAIL lane paths: lane {lane} at {corner} has {len(data)} data and {len(strobe)} strobe paths")
    spread = {part: (min(p[part] for p, _ in data), max(p[part] for p, _ in data)) for part in ("clock", "clk_to_q", "cells", "total")}
    counts = sorted({len(path.split(",")) if path else 0 for _, path in data})
    print(f"{lane:>4} {corner:>6}  " + " ".join(f"{low:6.3f}-{high:6.3f}" for low, high in spread.values())
          + f"  {strobe[0][0]['clock']:12.3f} {strobe[0][0]['total']:6.3f}  {counts[0]}" + (f" to {counts[-1]}" if len(counts) > 1 else ""))
