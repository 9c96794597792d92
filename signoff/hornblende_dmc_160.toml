# Release 2.1: the 160 MHz speed grade, a new implementation of release 1.4's function with the
# core clock at 6.25 ns, judged against the grade's limits
include = ["signoff/hornblende_dmc_160.limits.toml", "signoff/hornblende_dmc_feeds.toml", "signoff/hornblende_dmc_fixes_crossings.toml", "signoff/hornblende_dmc_common.toml"]
design = "build/g160/design.json"
patience = 3

[files]
synth = "build/g160/syn/hornblende_dmc.v"
def = "build/g160/pnr/final.def"
gds = "build/g160/pnr/final.gds"

# The grade's modes: the functional mode's constraints with the core period and setup
# uncertainty of the grade, and scan shift as in every release
[[mode]]
name = "func"
sdc = ["constraints/hornblende_dmc_func.sdc"]
vars = { CORE_PERIOD = "6.25", CORE_SETUP_UNCERTAINTY = "0.1875" }

[[mode]]
name = "shift"
sdc = ["constraints/hornblende_dmc_shift.sdc"]

# Release 2.0 targets: release 1.3's power target at 160 MHz, and placed cells with the spares
[[goal]]
figure = "power_mw"
max = 25.0

[[goal]]
figure = "placed_cells"
max = 38500

# SRAM macro
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
