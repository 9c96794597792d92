# Release 1.2: the configuration lock as a functional ECO on the routed layout of release 1.1
include = ["signoff/hornblende_dmc.limits.toml", "signoff/hornblende_dmc_feeds.toml", "signoff/hornblende_dmc_common.toml", "signoff/hornblende_dmc_modes.toml"]
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/syn/hornblende_dmc.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# The start is release 1.1's final DEF as the flow rebuilds it, checked against run r09's digest
# before the ECO runs. The ECO adds the lock register and its logic, spare clusters and, where the
# antenna check asks for them, diodes. It removes and moves no start cell.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_lock_*", "spare_*"]
reason = "eco_lock_* are the lock register, a new sink of the ungated pclk leaf that clocks commit_busy, and the gates of its refusal, permit and read terms; spare_* are the spare clusters and their tie cells on free sites"

# Release 1.2 targets: power as release 1.1, and placed cells with at most 500 spare cells and
# their ties on top of release 1.1's 38,000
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
