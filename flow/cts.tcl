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

# One level of equal leaves for the ck divider and the command registers
source flow/command_clock.tcl
build_command_clock

# Clock each SRAM early from an upper level of its tree. Its input hold times at the slow corner
# (0.9 ns on the data pins) exceed the delay from the launching registers, which took about 600
# hold buffers when it was clocked with them, and its inputs have over 4 ns of setup slack. The
# advance stops where the SRAM would open the clock's skew beyond its budget.
estimate_parasitics -placement
set block [ord::get_db_block]
set early 0
set latest_register 0.0
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    set latest_register [expr {max($latest_register, [get_property $pin arrival_max_rise])}]
}
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq $sram_master} { set inst } else continue }]
foreach sram $srams {
    set clock_pin [$sram findITerm A_CLK]
    set sram_arrival [get_property [get_pins [$sram getName]/A_CLK] arrival_max_rise]
    set target [expr {max($sram_arrival - $sram_clock_advance, $latest_register - $sram_clock_skew)}]
    set net [$clock_pin getNet]
    set best ""
    set best_error 1e9
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $cts_buffers} break
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
        set arrival [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]
        set error [expr {abs($arrival + $sram_clock_buffer_delay - $target)}]
        set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
        if {$loads < $max_fanout && $error < $best_error} { set best $net; set best_error $error; set best_arrival $arrival }
    }
    if {$best eq ""} { error "no tree level to clock [$sram getName] from" }
    set name [$sram getName]_clock
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_buffer] [regsub -all {[^A-Za-z0-9_]} $name _]]
    set buffer_net [odb::dbNet_create $block [$buffer getName]_net]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $buffer_net
    set leaf_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $buffer_net
    set box [$clock_pin getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED

    # Take out the leaf buffer if the SRAM was its only load
    set loads [lmap iterm [$leaf_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {![llength $loads]} {
        foreach iterm [$leaf_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $leaf_net
    }
    puts [format "sram clock: %s from %s, tree arrival %.3f ns there against %.3f ns at its leaf" $name [$best getName] $best_arrival $sram_arrival]
    incr early
}
if {$early != 6} { error "expected 6 SRAMs to clock early, found $early" }

# Read the constraints again, so that the port budgets count from the mean arrival of the tree
set ::clock_tree_built 1
read_constraints {constraints/hornblende_dmc_func.sdc}
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners, and legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold
adopt_into_fences
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constraints
report_slack "clock tree"
report_clock_skew

save_stage 7_cts
