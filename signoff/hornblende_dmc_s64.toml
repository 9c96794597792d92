# Release 3.0: the derivative with six 64x64 SRAMs, a new implementation of release 1.4's function
# at 140 MHz in its own outline, judged against the derivative's limits
include = ["signoff/hornblende_dmc_s64.limits.toml", "signoff/hornblende_dmc_s64_feeds.toml", "signoff/hornblende_dmc_fixes_crossings.toml", "signoff/hornblende_dmc_common.toml", "signoff/hornblende_dmc_modes.toml"]
design = "build/s64/design.json"
patience = 3

[files]
synth = "build/s64/syn/hornblende_dmc.v"
def = "build/s64/pnr/final.def"
gds = "build/s64/pnr/final.gds"

# SRAM macro
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Release 3.0 targets: release 1.3's power target, and placed cells with release 1.2's spares
[[goal]]
figure = "power_mw"
max = 25.0

[[goal]]
figure = "placed_cells"
max = 38500
