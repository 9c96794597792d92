# Detailed route

source flow/setup.tcl
open_stage 8_global_route slow
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -output_drc $flow_dir/logs/detail_route_drc.rpt -verbose 0
save_stage 9_detail_route
