# Antenna repair

source flow/setup.tcl
open_stage 9_detail_route slow
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Insert diodes where the check finds a fault, then route the touched nets again
check_antennas -report_file $flow_dir/logs/antenna_before.rpt
repair_antennas -ratio_margin 30
detailed_placement
global_connect
detailed_route -output_drc $flow_dir/logs/antenna_route_drc.rpt -verbose 0
check_antennas -report_file $flow_dir/logs/antenna_after.rpt

save_stage 10_antenna
