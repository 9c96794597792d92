#!/usr/bin/env python3
"""Per-lane table of write offsets and read strobe insertion"""

import sys

figures_path, table_path = sys.argv[1:3]
values = {}
for line in open(figures_path):
    words = line.split()
    if len(words) < 5:
        continue
    _, corner, subject = words[:3]
    values[(corner, subject)] = dict(zip(words[3::2], map(float, words[4::2])))

# Check that both corners gave every lane
missing = [f"{corner} lane {lane}" for corner in ("slow", "fast") for lane in range(9)
           if (corner, f"lane{lane}") not in values or (corner, f"dqs_rd{lane}") not in values]
if missing:
    sys.exit(f"FAIL lane table: no figures for {', '.join(missing)}")

rows = [
    ".. list-table:: Write offset of DQ and DM against DQS at the pins from the nominal 5 ns, with the duty model and 5% OCV, and read strobe insertion",
    "   :header-rows: 1",
    "",
    "   * - lane",
    "     - write offset, slow (ns)",
    "     - write offset, fast (ns)",
    "     - read insertion, slow (ns)",
    "     - read insertion, fast (ns)",
]
for lane in range(9):
    rows.append(f"   * - {lane}")
    for corner in ("slow", "fast"):
        write = values[(corner, f"lane{lane}")]
        rows.append(f"     - {write['offset_low']:+.2f} to {write['offset_high']:+.2f}")
    for corner in ("slow", "fast"):
        read = values[(corner, f"dqs_rd{lane}")]
        rows.append(f"     - {read['insertion']:.2f} (skew {read['skew']:.2f})")
open(table_path, "w").write("\n".join(rows) + "\n")
print(f"lane table written to {table_path}")
