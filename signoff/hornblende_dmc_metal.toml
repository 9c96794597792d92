# Release 1.3: the refused-write record as a metal-only ECO on the spare cells of release 1.2
include = ["signoff/hornblende_dmc.limits.toml", "signoff/hornblende_dmc_feeds.toml", "signoff/hornblende_dmc_common.toml", "signoff/hornblende_dmc_modes.toml"]
design = "build/metal/design.json"
patience = 3

[files]
synth = "build/metal/syn/hornblende_dmc.v"
def = "build/metal/pnr/final.def"
gds = "build/metal/pnr/final.gds"

# The start is release 1.2's final DEF as make rebuilds it, checked against run r11's whole digest
# before the ECO runs. The ECO adds, removes, resizes and moves no cell, fill included, and keeps
# the supply layers above the signal layers. Metal5 carries signals and the grid, so its signal
# wires may change; the grid on it is the supply nets' and is routed by no ECO step.
[frozen]
start = "build/eco/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["spare_32_flop0"]
reason = "spare_32_flop0 is the lock_refused register, a spare flop that the ECO rewires in metal as a new sink of the ungated pclk leaf that clocks commit_busy. The eight other spares that the ECO uses (spare_32_nand0, spare_32_inverter0, spare_32_nor0, spare_32_aoi0, spare_24_nand0, spare_24_nor0, spare_24_aoi0, spare_24_inverter0) keep their cells and places, and the check counts no change of theirs to list"

# Release 1.3 targets: as release 1.2, since the ECO adds no cell
[[goal]]
figure = "power_mw"
max = 25.0

[[goal]]
figure = "placed_cells"
max = 38500

# SRAM macro
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The planner's busy levels cross to the memory side directly in releases 1.1 to 1.3; release 1.4
# returns them through u_link.client_held (hornblende_dmc_fixes_crossings.toml)
[[crossing]]
scheme = "synchroniser"
from = ["u_planner.client_busy*"]
reason = "one busy level a client, read as a level by the commit's deferral check"
