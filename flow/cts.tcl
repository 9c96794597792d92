# Clock tree

source flow/setup.tcl
open_stage 6_detail_place {slow fast}
read_constraints {constraints/hornblende_dmc_func.sdc}
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Build every tree, with the skew bounded so that the builder does not trade it for slack
clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port budgets count from the mean arrival of the tree
set ::clock_tree_built 1
read_constraints {constraints/hornblende_dmc_func.sdc}
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners, and legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
adopt_into_fences
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constraints
report_slack "clock tree"
report_clock_skew

save_stage 7_cts
