include = "signoff/hornblende_dmc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/syn/hornblende_dmc.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hornblende_dmc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hornblende_dmc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after the first global placement"

# Scan ports in the functional mode, where scan_en is held low: the last register of each chain
# still drives its scan output, so both ports keep a budget against the chain's clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
