# Global route

source flow/setup.tcl
open_stage 7_cts {slow fast}
set ::clock_tree_built 1
read_constraints {constraints/hornblende_dmc_func.sdc}
set_propagated_clock [all_clocks]
set_parasitics

# A speed grade that sets spare_cells_before_route places the spare clusters of release 1.2 on the
# free sites of the clocked placement, so that they are routed with the rest and serve later
# metal-only fixes of the grade
if {[info exists spare_cells_before_route]} {
    source flow/spares.tcl
    insert_spare_cells $flow_dir/spares.csv
}

# Route on Metal1 to Metal5, with Metal2 kept freer for pin access
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal2-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $flow_dir/logs/congestion.rpt

# Repair on the routed estimates
estimate_parasitics -global_routing
# A speed grade that sets global_route_setup_tolerance repairs setup here only if some path misses
# by more than it, and leaves smaller misses to the repair on the routed wires (flow/eco.tcl). In
# run r14, 16 endpoints within 0.035 ns of the margin started a repair that resized and buffered
# across the whole design (682 buffers), and the routed setup came out worse than without it.
if {![info exists global_route_setup_tolerance] || [worst_slack -max] < -$global_route_setup_tolerance} {
    repair_timing -setup -setup_margin $setup_margin
} else {
    puts [format "global route: setup WNS %.3f ns within the tolerance of %.3f ns, left to the routed repair" [worst_slack -max] $global_route_setup_tolerance]
}
repair_hold
adopt_into_fences
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_slack "global route"
save_stage 8_global_route
