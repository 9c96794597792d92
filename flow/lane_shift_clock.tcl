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
