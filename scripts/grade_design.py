#!/usr/bin/env python3
"""Design description of a speed grade: the patched copy's description with the core clock's
period and target set to the grade's. The sign-off command adds +period_ns of the first clock to
every run of the bench, so the twelve runs then run at the grade's period."""
import json
import sys

source, output, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
design = json.load(open(source))
core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(core) != 1 or design["clocks"][0] is not core[0]:
    sys.exit(f"grade: {source} does not list clk_core first")
core[0]["period_ns"] = period
core[0]["target_ns"] = period
json.dump(design, open(output, "w"), indent=2)
print(f"grade: {output} sets clk_core to {period} ns for {len(design['bench']['plusargs'])} runs")
