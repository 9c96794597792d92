# Timing ECO on the routed database

source flow/setup.tcl
open_stage 11_fill {slow fast}
set ::clock_tree_built 1
read_constraints {constraints/hornblende_dmc_func.sdc}
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Time the routed wires
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
report_slack "routed"

# Repair on the routed design and route only what changed. Edits in eco/, if any, run first.
remove_fillers
global_route -start_incremental
foreach edit [lsort [glob -nocomplain eco/*.tcl]] {
    puts "eco: applying $edit"
    source $edit
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
adopt_into_fences
detailed_placement

# Repair again the nets that legalization stretched, since hold buffers beside the SRAM pins
# can find room only far away
estimate_parasitics -global_routing
repair_design
adopt_into_fences
detailed_placement
global_route -end_incremental
detailed_route -output_drc $flow_dir/logs/eco_route_drc.rpt -verbose 0
filler_placement $fill_cells
global_connect

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
report_slack "after the ECO"
save_stage 12_eco
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
