# Shift clock of the read lanes
#
# In shift mode each read lane's clock mux passes clk_mem in place of the lane's strobe, and the
# lane's 75 capture registers, which form a scan chain of their own, take clk_mem through the mux
# and the strobe tree. They were the earliest sinks of clk_mem there, 0.51 ns before the latest
# command generator register on the release 1.1 layout of trial r08 t8, against the 0.5 ns skew
# limit. A delay on the mux's clk_mem input alone moves them later in shift mode and leaves the
# functional strobe path as it is. Sizes of buffer and delay cell, one or two deep, are tried, and
# the one nearest lane_shift_clock_delay is kept.

proc delay_lane_shift_clocks {} {
    global lane_shift_clock_delay lane_shift_clock_cells
    set block [ord::get_db_block]
    set muxes [lmap inst [$block getInsts] { if {[string match {u_rd_lane*.u_clock_mux.u_cell} [$inst getName]]} { set inst } else continue }]
    if {[llength $muxes] != 9} { error "lane shift clock: expected 9 lane clock muxes, found [llength $muxes]" }
    foreach mux $muxes {
        set pin [$mux findITerm A1]
        set pin_name [$mux getName]/A1
        set net [$pin getNet]
        estimate_parasitics -placement
        set before [get_property [get_pins $pin_name] arrival_max_rise]
        set best ""
        set best_error 1e9
        foreach count {1 2} {
            foreach master $lane_shift_clock_cells {
                set cells [sram_chain $block $net $pin $master $count lane_shift_trial]
                estimate_parasitics -placement
                set delay [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $before}]
                sram_unchain $cells $pin $net
                set error [expr {abs($delay - $lane_shift_clock_delay)}]
                if {$error < $best_error} { set best [list $master $count $delay]; set best_error $error }
            }
        }
        lassign $best master count delay
        set name [regsub -all {[^A-Za-z0-9_]} [lindex [split [$mux getName] .] 0] _]_shift_clock
        set cells [sram_chain $block $net $pin $master $count $name]
        set group [$mux getGroup]
        if {$group ne "NULL"} { foreach {cell out} $cells { $group addInst $cell } }
        puts [format "lane shift clock: %s A1 behind %d %s, %+.3f ns" [$mux getName] $count $master $delay]
    }
    estimate_parasitics -placement
}

# Strobe trees of the read lanes (160 MHz grade)
#
# In run r14 lane 8's strobe reached 1.028 ns against the 1.0 ns limit. Its registers behind the
# clock inversion hung from the tree's first buffer through sg13g2_inv_1 and _2 cells that the tree
# builder cloned, each driving sg13g2_buf_4 leaves of eight registers, where release 1.3 had one
# level less. On r14's tree, sg13g2_mux2_2, sg13g2_inv_4 inverters and sg13g2_buf_8 buffers took
# lane 8's inverted registers from 0.957-1.015 ns to 0.839-0.858 ns on the estimates.

# Buffers and inverters of a lane's strobe tree, below its clock mux
proc lane_tree_cells {mux} {
    set cells {}
    set nets [list [[$mux findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else continue
            lappend cells $inst
        }
    }
    return $cells
}

proc lane_clock_muxes {} {
    set muxes [lmap inst [[ord::get_db_block] getInsts] { if {[string match {u_rd_lane*.u_clock_mux.u_cell} [$inst getName]]} { set inst } else continue }]
    if {[llength $muxes] != 9} { error "lane trees: expected 9 lane clock muxes, found [llength $muxes]" }
    return $muxes
}

proc size_lane_trees {buffer inverter {mux_master ""}} {
    set db [ord::get_db]
    foreach mux [lane_clock_muxes] {
        set resized 0
        # The clock mux back at its synthesized size: in run r20 lanes 6 to 8 reached the tree step
        # with sg13g2_mux2_1, and lane 6's strobe missed its insertion target by 0.025 ns
        if {$mux_master ne "" && [[$mux getMaster] getName] ne $mux_master} {
            $mux swapMaster [$db findMaster $mux_master]
            incr resized
        }
        foreach inst [lane_tree_cells $mux] {
            if {[$inst isDoNotTouch]} continue
            set master [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? $inverter : $buffer}]
            if {[[$inst getMaster] getName] eq $master} continue
            $inst swapMaster [$db findMaster $master]
            incr resized
        }
        puts "lane trees: [$mux getName], $resized cells sized to $buffer, $inverter and [[$mux getMaster] getName]"
    }
}

proc keep_lane_clock_cells {} {
    set kept 0
    foreach mux [lane_clock_muxes] {
        $mux setDoNotTouch 1
        incr kept
        foreach inst [lane_tree_cells $mux] {
            if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1; incr kept }
        }
    }
    puts "lane trees: $kept clock muxes and inverters kept at their size"
}
