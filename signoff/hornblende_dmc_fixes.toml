# Release 1.4: release 1.3's function with its port defects mended, a new implementation at 140 MHz
include = ["signoff/hornblende_dmc.limits.toml", "signoff/hornblende_dmc_feeds.toml", "signoff/hornblende_dmc_fixes_crossings.toml", "signoff/hornblende_dmc_common.toml", "signoff/hornblende_dmc_modes.toml"]
design = "build/fixes/design.json"
patience = 3

[files]
synth = "build/fixes/syn/hornblende_dmc.v"
def = "build/fixes/pnr/final.def"
gds = "build/fixes/pnr/final.gds"

# Release 1.4 targets: power on the workload at the typical corner, and placed cells with the spares
[[goal]]
figure = "power_mw"
max = 25.0

[[goal]]
figure = "placed_cells"
max = 38500

# SRAM macro
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
