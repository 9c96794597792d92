# Global placement

source flow/setup.tcl
open_stage 4_scan slow
read_constraints {constraints/hornblende_dmc_func.sdc}
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Take out the synthesis buffers, which were chosen before the cells had places
remove_buffers

# Build the lane launch structure and the read window over their pins
source flow/lanes.tcl
source flow/ties.tcl
source flow/fanout_trees.tcl
set launch_flops {}
set launch_clock_cells {}
for {set lane 0} {$lane < 9} {incr lane} {
    lassign [build_lane_launch $lane] flops clock_cells
    lappend launch_flops {*}$flops
    lappend launch_clock_cells {*}$clock_cells
}
build_read_window

# Place, then stitch the scan chains by the placement
global_placement -density $placement_density -pad_left 1 -pad_right 1
source flow/scan_stitch.tcl
finish_lane_launch $launch_flops $launch_clock_cells
build_fanout_trees

# Put a buffer at every port, then repair slew, capacitance and fanout on the placed wires. The test inputs are held by case
# analysis, so -case_ports is needed to buffer their nets.
estimate_parasitics -placement
buffer_ports -inputs -outputs
adopt_port_buffers
repair_design -case_ports
share_ties
if {[info exists tie_cells_into_regions]} { adopt_ties_into_regions }
check_constraints
report_slack "global placement"

save_stage 5_global_place
