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

# The planner's busy levels cross to the memory side directly in releases 1.1 to 1.3; release 1.4
# returns them through u_link.client_held (hornblende_dmc_fixes_crossings.toml)
[[crossing]]
scheme = "synchroniser"
from = ["u_planner.client_busy*"]
reason = "one busy level a client, read as a level by the commit's deferral check"
