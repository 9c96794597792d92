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

# Each register's clock and phase as the builder left them, held to the end of the stage
source flow/clock_sides.tcl
set built_phases [register_clock_phases]

# One level of equal leaves for the ck divider and the command registers
source flow/command_clock.tcl
build_command_clock

# No clock net across an SRAM row: the way round it is longer than the builder assumed. A speed
# grade that sets clock_root_spine first moves the roots of those clocks into the spine.
source flow/clock_sides.tcl
if {[info exists clock_root_spine]} {
    source flow/clock_root.tcl
    move_clock_roots_to_spine $clock_root_spine
}
split_clock_sides

# Bring the heads of the tree whose registers stray from the median into a window, before the
# SRAMs take their early clock
source flow/clock_balance.tcl
# A speed grade that sets clock_tree_long_net sizes the tree buffers on long nets up first
if {[info exists clock_tree_long_net]} { size_long_tree_nets $clock_tree_long_net $clock_tree_long_net_buffer $clock_tree_long_net_clocks }
for {set pass 0} {$pass < $clock_balance_passes} {incr pass} { balance_clock clk_core }

# A speed grade that sets clock_balance_core_late then brings the heads whose registers lie more
# than that above the median down below it, leaving the earlier heads where they are: the latest
# register bounds the skew against the SRAMs' early clocks, which follow it
if {[info exists clock_balance_core_late]} {
    set core_upper [expr {[clock_register_median clk_core] + $clock_balance_core_late}]
    pull_gate_roots clk_core $core_upper
    for {set pass 0} {$pass < $clock_balance_passes} {incr pass} { balance_clock clk_core "" "" $core_upper }
}

# A speed grade that sets clock_balance_mem_heads brings the clk_mem clock gates of the cells that
# match it into a window of clock_balance_mem_window about clk_mem's median
if {[info exists clock_balance_mem_heads]} {
    set mem_heads [lmap inst [[ord::get_db_block] getInsts] {
        if {![string match $clock_balance_mem_heads [$inst getName]] || ![is_clock_gate $inst]} continue
        set inst
    }]
    if {![llength $mem_heads]} { error "clock balance: no clock gate matches $clock_balance_mem_heads" }
    # A release that sets clock_gate_leaf_buffer first sizes the tree buffers below those gates
    if {[info exists clock_gate_leaf_buffer]} { size_gate_leaves $clock_balance_mem_heads $clock_gate_leaf_buffer }
    # A release that sets clock_balance_mem_centre_fixed holds the window's centre at the median
    # before the first pass: the gates hold many of clk_mem's registers, so each pass that moved
    # them down took the median down with it (1.531 to 1.293 ns over three passes in run r20,
    # whose earliest gate then hung on the tree's second level)
    set mem_centre [expr {[info exists clock_balance_mem_centre_fixed] ? [clock_register_median clk_mem] : ""}]
    # A release that sets lane_launch_balance_window first brings each write lane's launch clock
    # buffer into that window about the same centre. Each buffer is dont_touch and drives its
    # lane's strobe launch registers, and the inverters of its data launch registers, so the lane
    # moves whole and keeps its offsets. In trial f11 the lanes' launch registers spread from
    # 1.14 ns (lanes 0 and 1) to 1.65 ns (lanes 5 to 7), a clk_mem skew of 0.505 ns by themselves.
    if {[info exists lane_launch_balance_window]} {
        set launch_heads [lmap lane {0 1 2 3 4 5 6 7 8} { [ord::get_db_block] findInst lane${lane}_launch_clock }]
        if {"NULL" in $launch_heads} { error "clock balance: a write lane's launch clock buffer is missing" }
        foreach head $launch_heads { $head setDoNotTouch 0 }
        for {set pass 0} {$pass < $clock_balance_passes} {incr pass} { balance_clock clk_mem $lane_launch_balance_window $launch_heads "" $mem_centre }
        foreach head $launch_heads { $head setDoNotTouch 1 }
    }
    for {set pass 0} {$pass < $clock_balance_passes} {incr pass} { balance_clock clk_mem $clock_balance_mem_window $mem_heads "" $mem_centre }
}

# A speed grade that sets command_clock_lead hangs the command leaves from the clk_mem level that
# brings the command registers that far after the write lanes' launch registers, and brings every
# head of clk_mem whose registers lie more than clock_mem_late_bound after those down below it
if {[info exists command_clock_lead]} {
    set launch_arrival [earliest_launch_arrival]
    retarget_command_clock [expr {$launch_arrival + $command_clock_lead}]
    set mem_upper [expr {$launch_arrival + $clock_mem_late_bound}]
    pull_gate_roots clk_mem $mem_upper
    for {set pass 0} {$pass < $clock_balance_passes} {incr pass} { balance_clock clk_mem "" "" $mem_upper }
}

# The trees behind the read lanes' clock muxes are built as part of clk_mem's tree, which reaches
# the lane registers through the muxes in shift, so the builder balances them against clk_mem and
# not against each lane's strobe. With a window set, each strobe's registers are brought into a
# narrower window of their own (trial r10 t1; off in release 1.1).
# A speed grade that sets lane_tree_buffer and lane_tree_inverter first sizes each strobe tree's
# buffers and clock inverters up to them (flow/lane_shift_clock.tcl)
if {[info exists lane_tree_buffer]} {
    source flow/lane_shift_clock.tcl
    size_lane_trees $lane_tree_buffer $lane_tree_inverter [expr {[info exists lane_tree_mux] ? $lane_tree_mux : ""}]
}
if {$lane_strobe_balance_window ne ""} {
    for {set lane 0} {$lane < 9} {incr lane} {
        for {set pass 0} {$pass < $clock_balance_passes} {incr pass} { balance_clock dqs_rd$lane $lane_strobe_balance_window }
        set lane_upper($lane) [expr {[clock_register_median dqs_rd$lane] + $lane_strobe_balance_window}]
    }
}

# Clock each SRAM early from an upper level of its tree, up to its skew budget against the latest
# register
estimate_parasitics -placement
set block [ord::get_db_block]
set latest_register 0.0
# A register on the falling edge reads its arrival half a period later (release 1.4's confirm
# sample in u_rd_align gave 5.316 ns in trial f10, and every SRAM took the longest clock chain)
set core_half_period [expr {[get_property [get_clocks clk_core] period] / 2.0}]
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $core_half_period} { set arrival [expr {$arrival - $core_half_period}] }
    set latest_register [expr {max($latest_register, $arrival)}]
}
source flow/sram_clock.tcl
clock_srams_early $latest_register
# A release that sets clock_cells_into_regions has the clock cells that stand in a region join it
# before the repairs, which otherwise moved the SRAM clock chains out of the capture regions
if {[info exists clock_cells_into_regions]} { adopt_clock_cells_into_regions }
remove_unloaded_clock_cells

# A later shift clock for the read lanes, behind their clock muxes
source flow/lane_shift_clock.tcl
delay_lane_shift_clocks

# A speed grade that sets lane_clock_cells_dont_touch keeps each read lane's clock mux and clock
# inverters at their size from here: in run r14 the timing repair after the tree took every mux
# from sg13g2_mux2_2 to sg13g2_mux2_1, which put 0.05 to 0.08 ns on each strobe's insertion
if {[info exists lane_clock_cells_dont_touch]} { keep_lane_clock_cells }

# Read the constraints again, so that the port budgets count from the mean arrival of the tree
set ::clock_tree_built 1
read_constraints {constraints/hornblende_dmc_func.sdc}
set_propagated_clock [all_clocks]

# A release that names control nets in fanout_tree_dont_touch keeps their planned trees from the
# repairs from here on. The tree steps above still connect cloned clock gates to them.
if {[info exists fanout_tree_dont_touch]} {
    source flow/fanout_trees.tcl
    keep_fanout_trees $fanout_tree_dont_touch
}

# Repair setup, then hold at both corners, and legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold
adopt_into_fences
if {[info exists clock_cells_into_regions]} { adopt_clock_cells_into_regions }
detailed_placement
check_placement -verbose

# A speed grade that sets clock_balance_final_pass brings the heads that repair and legalization
# moved above their clock's bound down again, and legalizes the buffers that this adds
# A release that sets clock_balance_after_repair balances clk_core about its median again after
# the repairs and legalization, which moved some heads' cells, and legalizes the moves
if {[info exists clock_balance_after_repair]} {
    for {set pass 0} {$pass < $clock_balance_after_repair} {incr pass} { balance_clock clk_core }
    # Take out the tree cells that the moves left without loads, which extraction leaves out
    remove_unloaded_clock_cells
    adopt_into_fences
    if {[info exists clock_cells_into_regions]} { adopt_clock_cells_into_regions }
    detailed_placement
    check_placement -verbose
}
if {[info exists clock_balance_final_pass]} {
    # Size the tree buffers on long nets again first: after the repairs and legalization of trial
    # f9, seven clk_core tree buffers drove nets over 100 um at sg13g2_buf_2 and _4 (clkbuf_3_1_0,
    # a sg13g2_buf_4 on 959 um, took 0.42 ns), the latest register had gone from 2.293 to 2.446 ns
    # on the estimates, and this pass then moved 154 heads and left it at 2.669 ns
    if {[info exists clock_tree_long_net]} { size_long_tree_nets $clock_tree_long_net $clock_tree_long_net_buffer $clock_tree_long_net_clocks }
    if {[info exists core_upper]} { balance_clock clk_core "" "" $core_upper }
    if {[info exists mem_upper]} { balance_clock clk_mem "" "" $mem_upper }
    foreach lane [array names lane_upper] { balance_clock dqs_rd$lane "" "" $lane_upper($lane) }
    adopt_into_fences
    detailed_placement
    check_placement -verbose
}

estimate_parasitics -placement
check_clock_phases $built_phases
check_constraints
report_slack "clock tree"
report_clock_skew

save_stage 7_cts
