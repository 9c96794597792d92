include = ["signoff/hornblende_dmc.limits.toml", "signoff/hornblende_dmc_feeds.toml", "signoff/hornblende_dmc_common.toml", "signoff/hornblende_dmc_modes.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/syn/hornblende_dmc.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Release 1.1 targets: power on the workload at the typical corner, and placed cells
[[goal]]
figure = "power_mw"
max = 25.0

[[goal]]
figure = "placed_cells"
max = 38000

# SRAM macro
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
