# Detailed placement

source flow/setup.tcl
open_stage 5_global_place slow
read_constraints {constraints/hornblende_dmc_func.sdc}
set_parasitics

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_constraints
report_slack "detailed placement"
report_design_area

save_stage 6_detail_place 1
