# Clock ECO on the routed database, for releases that lay out the read window copies
#
# Sourced by flow/eco.tcl on the routed and extracted design, before the timing repair. Three edits,
# each judged on the routed wires' timing:
#
# 1. Window copies before their window register. A lane's copy of a read window register changes
#    on the same clk_mem edge as the register that drives dram_rd_en, and must reach the lane's
#    marks before the strobe edge that the change makes through the SoC's gate (the window race of
#    the own checks). Where a copy is clocked later than its window register less copy_clock_lead,
#    the buffers on the copy's clock path below the last one that it shares with the register are
#    sized up, one size at a time, the swap that gains most first. On layout f12 of release 1.4
#    the falling-edge copies of lanes 2, 3 and 8 hung on one sg13g2_buf_2 branch of the inverted
#    subtree, 0.06 ns after the falling-edge window register, and the rising-edge copies of lanes
#    3 and 8 on sg13g2_buf_2 leaves 0.02 to 0.04 ns after the rising-edge one; six copies lost the
#    race by up to 0.029 ns at the slow corner (record r21).
#
#    Where no size serves, the copy's leaf buffer takes its input one buffer higher in the tree
#    (on f12 the rising-edge copies of lanes 3 and 8 hung on sg13g2_buf_2 leaves that no size made
#    earlier), and the buffer that drives that net is sized up one step for the added load. A copy
#    whose leaf hangs on the register's own net takes that net itself (on layout n1 the
#    falling-edge copies of lanes 4 and 8, 0.02 ns after the falling-edge window register).
#
# 2. Read lanes' shift clock delay. The delay on each lane clock mux's clk_mem input
#    (flow/lane_shift_clock.tcl) was chosen before routing against a fixed figure. Here each lane
#    keeps its delay, loses it, or loses it and takes clk_mem from a buffer of its own beside the
#    buffer that drove the delay, whichever leaves its registers' shift-mode clock nearer the range
#    of clk_mem's functional registers (outside it by less). On layout f12 lane 8's delay made its
#    registers the latest sinks of clk_mem in shift mode, 0.620 ns after the earliest (record r21).
#
# 3. clk_core's latest registers. Where clk_core's registers span more than its goals, the
#    buffers on the latest registers' clock paths, through their clock gates, are sized up one step
#    at a time, the swap that takes most off the excess first. On layout n1 the tree reached 2.731
#    ns and 0.654 ns at sign-off's slow corner, against 2.7 and 0.6 ns, with the RMW unit's
#    gated registers the latest.
#
# Shift-mode arrivals are not timed in this functional session: a lane register's shift clock is
# taken as the mux's clk_mem input plus the register's delay from the mux's strobe input.

source flow/lane_shift_clock.tcl

# Lead of a copy's clock over its window register's, on this session's slow extraction: 0.08 ns
# left lanes 1 and 4 0.004 and 0.006 ns late at sign-off's fast corner on layout n2
set copy_clock_lead 0.15
# clk_core's goals on this session's extraction: its limits of 2.7 and 0.6 ns less what the
# sign-off's slow extraction adds on this tree (on layout n2, 2.500 ns here and 2.652 ns there)
set core_insertion_goal 2.55
set core_skew_goal 0.54
# A lane loses its delay only where that takes its registers nearer the range by more than this,
# about what the flow's extraction and the sign-off's differ by on a clock path (ns)
set lane_shift_eco_tolerance 0.02
set clock_eco_sizes(buf) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_eco_sizes(inv) {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

# Output pin that drives a net, or nothing
proc eco_driver {net} {
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { return $candidate } }
    return ""
}

proc eco_pin {iterm} {
    set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_pins $name]
}

# Clock arrival at a register's clock pin, taken back by half a period behind an odd number of
# inversions as the own checks count it
proc eco_clock_arrival {inst period} {
    set pin [eco_pin [$inst findITerm CLK]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $period / 2.0} { set arrival [expr {$arrival - $period / 2.0}] }
    return $arrival
}

# Buffers and inverters that drive a pin's net, back up the tree to the clock port. With gates set,
# the walk also passes through clock gates, which have no other size, and stops at an inverter.
proc eco_clock_path {iterm {gates 0}} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [eco_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$gates && [string match *lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {![string match sg13g2_buf_* $master] && ($gates || ![string match sg13g2_inv_* $master])} break
        lappend cells $inst
        set net [[$inst findITerm A] getNet]
    }
    return $cells
}

proc eco_next_size {inst} {
    global clock_eco_sizes
    set master [[$inst getMaster] getName]
    set family [expr {[string match sg13g2_inv_* $master] ? "inv" : "buf"}]
    set index [lsearch -exact $clock_eco_sizes($family) $master]
    if {$index < 0 || $index + 1 >= [llength $clock_eco_sizes($family)]} { return "" }
    return [lindex $clock_eco_sizes($family) [expr {$index + 1}]]
}

proc eco_size_window_copies {} {
    global copy_clock_lead clock_eco_changed
    set block [ord::get_db_block]
    set db [ord::get_db]
    set period [get_property [get_clocks clk_mem] period]
    foreach edge {rise fall} {
        set registers [lmap inst [$block getInsts] { if {[string match "u_cmd_gen.rd_en_${edge}_q*" [$inst getName]]} { set inst } else continue }]
        if {[llength $registers] != 1} { error "clock eco: [llength $registers] window registers match u_cmd_gen.rd_en_${edge}_q, not one" }
        set register [lindex $registers 0]
        set shared [eco_clock_path [$register findITerm CLK]]
        set copies [lmap inst [$block getInsts] { if {[string match "u_rd_lane*.window_${edge}_q*" [$inst getName]]} { set inst } else continue }]
        if {[llength $copies] != 9} { error "clock eco: [llength $copies] ${edge}-edge window copies, not 9" }
        foreach copy [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $copies] {
            set own [lmap cell [eco_clock_path [$copy findITerm CLK]] { if {$cell in $shared} break; set cell }]
            set before [eco_clock_arrival $copy $period]
            while 1 {
                set bound [expr {[eco_clock_arrival $register $period] - $copy_clock_lead}]
                set arrival [eco_clock_arrival $copy $period]
                if {$arrival <= $bound} break
                set best ""
                set best_arrival $arrival
                foreach cell $own {
                    set next [eco_next_size $cell]
                    if {$next eq ""} continue
                    set old [$cell getMaster]
                    $cell swapMaster [$db findMaster $next]
                    set trial [eco_clock_arrival $copy $period]
                    $cell swapMaster $old
                    if {$trial < $best_arrival - 0.001} { set best $cell; set best_arrival $trial }
                }
                if {$best eq ""} break
                $best swapMaster [$db findMaster [eco_next_size $best]]
                dict set clock_eco_changed [$best getName] 1
            }
            puts [format "clock eco: %s clocked %.3f ns, now %.3f ns, window register %.3f ns (%s)" [$copy getName] $before \
                [eco_clock_arrival $copy $period] [eco_clock_arrival $register $period] \
                [join [lmap cell $own { format "%s %s" [$cell getName] [[$cell getMaster] getName] }] ", "]]
            # Where no size serves, the copy's leaf buffer takes its input one buffer higher in the
            # tree, from the net ahead of the buffer that drove it
            set late [expr {[eco_clock_arrival $copy $period] - $bound}]
            # A copy whose leaf buffer hangs on the register's own net takes that net itself
            if {$late > 0 && [llength $own] == 1} {
                set gain [eco_rehang [$copy findITerm CLK]]
                if {$gain ne ""} {
                    puts [format "clock eco: %s takes %s's input, about %.3f ns earlier" [$copy getName] [[lindex $own 0] getName] $gain]
                }
                continue
            }
            if {$late > 0 && [llength $own] >= 2} {
                set leaf [lindex $own 0]
                set branch [lindex $own 1]
                if {![string match sg13g2_buf_* [[$branch getMaster] getName]]} continue
                set gain [eco_rehang [$leaf findITerm A]]
                if {$gain ne ""} {
                    puts [format "clock eco: %s takes %s's input, about %.3f ns earlier" [$leaf getName] [$branch getName] $gain]
                }
            }
        }
    }
}

# Move a clock pin from its net to the input net of that net's driving buffer, if that brings it
# more than 0.02 ns earlier by the arrivals at the two pins; returns the gain or nothing. The new
# wire is not timed here: the nets on both sides are routed again and the ECO's repairs time them.
proc eco_rehang {iterm} {
    global clock_eco_changed
    set net [$iterm getNet]
    set driver [eco_driver $net]
    if {$driver eq ""} { return "" }
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} { return "" }
    set input [$buffer findITerm A]
    set gain [expr {[get_property [eco_pin $iterm] arrival_max_rise] - [get_property [eco_pin $input] arrival_max_rise]}]
    if {$gain <= 0.02} { return "" }
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect [$input getNet]
    $inst setDoNotTouch $kept
    dict set clock_eco_changed [$inst getName] 1
    set ::clock_eco_feed_nets([$net getName]) 1
    set ::clock_eco_feed_nets([[$input getNet] getName]) 1
    # The buffer that drives the new net takes the added pin and wire one size up, so that its
    # other sinks keep their clock: on trial f14c, without this, the command generator's registers
    # behind that net came 0.04 ns later
    set upper_driver [eco_driver [$input getNet]]
    if {$upper_driver ne ""} {
        set upper [$upper_driver getInst]
        set next [eco_next_size $upper]
        if {$next ne "" && ![dict exists $clock_eco_changed [$upper getName]]} {
            $upper swapMaster [[ord::get_db] findMaster $next]
            dict set clock_eco_changed [$upper getName] 1
            puts "clock eco: [$upper getName] sized to $next for the added load"
        }
    }
    return $gain
}

# Earliest and latest clock of clk_mem's functional registers, each counted from the port's edge
# that clocks it: registers reached from the port through buffers, inverters and clock gates alone,
# the gates themselves left out
proc eco_mem_range {} {
    set block [ord::get_db_block]
    set port [get_ports clk_mem]
    set edge(0) [get_property $port arrival_max_rise]
    set edge(1) [get_property $port arrival_max_fall]
    set low 1e9
    set high -1e9
    set count 0
    foreach pin [all_registers -clock clk_mem -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match *lgcp* $master]} continue
        set inverted 0
        set net [[$inst findITerm [get_property [get_property $pin liberty_port] name]] getNet]
        set root ""
        while {$net ne "NULL"} {
            if {[llength [$net getBTerms]]} { set root [[lindex [$net getBTerms] 0] getName]; break }
            set driver [eco_driver $net]
            if {$driver eq ""} break
            set cell [$driver getInst]
            switch -glob [[$cell getMaster] getName] {
                sg13g2_inv_* { set input A; incr inverted }
                sg13g2_buf_* - sg13g2_dlygate* { set input A }
                sg13g2_slgcp_* - sg13g2_lgcp_* { set input CLK }
                default { set input "" }
            }
            if {$input eq ""} break
            set net [[$cell findITerm $input] getNet]
        }
        if {$root ne "clk_mem"} continue
        set arrival [expr {[get_property $pin arrival_max_rise] - $edge([expr {$inverted % 2}])}]
        if {$arrival < $low} { set low $arrival; set first [$inst getName] }
        if {$arrival > $high} { set high $arrival; set last [$inst getName] }
        incr count
    }
    if {!$count} { error "clock eco: no register of clk_mem traced to its port" }
    puts [format "clock eco: %d registers of clk_mem clocked %.3f ns (%s) to %.3f ns (%s)" $count $low $first $high $last]
    return [list $low $high]
}

proc eco_lane_shift_delays {} {
    global clock_eco_changed lane_shift_eco_tolerance
    set block [ord::get_db_block]
    lassign [eco_mem_range] low high
    set port_arrival [get_property [get_ports clk_mem] arrival_max_rise]
    foreach mux [lane_clock_muxes] {
        set lane [lindex [split [$mux getName] .] 0]
        set strobe_in [eco_pin [$mux findITerm A0]]
        set shift_in [$mux findITerm A1]
        set strobe_arrival [get_property $strobe_in arrival_max_rise]
        set shift_arrival [expr {[get_property [eco_pin $shift_in] arrival_max_rise] - $port_arrival}]
        # The delay chain in front of A1, as flow/lane_shift_clock.tcl named it
        set chain {}
        set net [$shift_in getNet]
        while 1 {
            set driver [eco_driver $net]
            if {$driver eq "" || ![string match ${lane}_shift_clock* [[$driver getInst] getName]]} break
            lappend chain [$driver getInst]
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {![llength $chain]} { puts "clock eco: $lane has no shift clock delay"; continue }
        set chain_delay [expr {$shift_arrival + $port_arrival - [get_property [eco_pin [[lindex $chain end] findITerm A]] arrival_max_rise]}]
        # The lane's registers behind the mux, by their strobe clock
        set first 1e9
        set last -1e9
        set strobe_period [get_property [get_clocks dqs_rd[string range $lane end end]] period]
        foreach pin [all_registers -clock dqs_rd[string range $lane end end] -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival > $strobe_period / 2.0} { set arrival [expr {$arrival - $strobe_period / 2.0}] }
            set first [expr {min($first, $arrival - $strobe_arrival)}]
            set last [expr {max($last, $arrival - $strobe_arrival)}]
        }
        set kept_low [expr {$shift_arrival + $first}]
        set kept_high [expr {$shift_arrival + $last}]
        set kept_out [expr {max(0.0, $low - $kept_low, $kept_high - $high)}]
        set bare_out [expr {max(0.0, $low - ($kept_low - $chain_delay), ($kept_high - $chain_delay) - $high)}]
        # Without the delay, on a buffer of its own: a copy of the buffer that drives the net that
        # fed the delay, from that buffer's input net and beside it, so that the mux's input no
        # longer waits for the rest of that net's wire
        set own_out ""
        set feed_driver [eco_driver $net]
        if {$feed_driver ne ""} { set feed_driver [$feed_driver getInst] }
        if {$feed_driver ne "" && [string match sg13g2_buf_* [[$feed_driver getMaster] getName]]} {
            # The new buffer is taken to be as fast as the delay it replaces
            set own_delay [expr {[get_property [eco_pin [[lindex $chain end] findITerm A]] arrival_max_rise] \
                - [get_property [eco_pin [$feed_driver findITerm A]] arrival_max_rise]}]
            set own_out [expr {max(0.0, $low - ($kept_low - $own_delay), ($kept_high - $own_delay) - $high)}]
        }
        set verdict [expr {$bare_out < $kept_out - $lane_shift_eco_tolerance ? "removed" : "kept"}]
        if {$own_out ne "" && $own_out < min($kept_out, $bare_out) - $lane_shift_eco_tolerance} { set verdict "removed, on a buffer of its own" }
        puts [format "clock eco: %s shift clock %.3f to %.3f ns with its delay (%.3f ns, %d cells), %.3f to %.3f ns without%s: %s" \
            $lane $kept_low $kept_high $chain_delay [llength $chain] [expr {$kept_low - $chain_delay}] [expr {$kept_high - $chain_delay}] \
            [expr {$own_out eq "" ? "" : [format ", %.3f to %.3f ns on a buffer of its own" [expr {$kept_low - $own_delay}] [expr {$kept_high - $own_delay}]]}] $verdict]
        if {$verdict eq "kept"} continue

        # Take the delay out; the net that fed it loses a pin and is routed again. The flow keeps
        # the mux from the repairs, so its guard is lifted while its clk_mem input moves.
        set guarded [$mux isDoNotTouch]
        $mux setDoNotTouch 0
        $shift_in disconnect
        foreach cell $chain {
            set out [[$cell findITerm X] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $out
        }
        set ::clock_eco_feed_nets([$net getName]) 1
        set source $net
        if {$verdict eq "removed, on a buffer of its own"} {
            set buffer [odb::dbInst_create $block [$feed_driver getMaster] ${lane}_shift_feed]
            set source [odb::dbNet_create $block ${lane}_shift_feed_net]
            $source setSigType CLOCK
            [$buffer findITerm A] connect [[$feed_driver findITerm A] getNet]
            [$buffer findITerm X] connect $source
            lassign [$feed_driver getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            dict set clock_eco_changed [$buffer getName] 1
            set ::clock_eco_feed_nets([[[$feed_driver findITerm A] getNet] getName]) 1
        }

        $shift_in connect $source
        $mux setDoNotTouch $guarded
        dict set clock_eco_changed [$mux getName] 1
    }
}

# Legalize the sized cells with every other cell held, and route again the nets on their pins and
# the nets that fed a removed delay
proc eco_place_and_route_clock_edits {} {
    global clock_eco_changed flow_dir
    set block [ord::get_db_block]
    set names [dict keys $clock_eco_changed]
    set status {}
    foreach inst [$block getInsts] {
        if {[dict exists $clock_eco_changed [$inst getName]]} continue
        set placement [$inst getPlacementStatus]
        if {$placement in {PLACED}} { $inst setPlacementStatus LOCKED; lappend status $inst }
    }
    detailed_placement
    foreach inst $status { $inst setPlacementStatus PLACED }
    set nets {}
    foreach name $names {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    foreach name [array names ::clock_eco_feed_nets] { dict set nets $name [$block findNet $name] }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/logs/clock_eco_route_drc.rpt -verbose 0
    puts "clock eco: [llength $names] cells sized or rewired, [dict size $nets] nets routed again"
}

# clk_core's registers, gates and macros left out, with their clock arrivals
proc eco_core_sinks {} {
    set block [ord::get_db_block]
    set sinks {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} continue
        lappend sinks $pin
    }
    return $sinks
}

proc eco_core_range {sinks} {
    set low 1e9
    set high -1e9
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival < $low} { set low $arrival }
        if {$arrival > $high} { set high $arrival }
    }
    return [list $low $high]
}

# Amount by which clk_core's tree misses its insertion and skew goals
proc eco_core_excess {sinks} {
    global core_insertion_goal core_skew_goal
    lassign [eco_core_range $sinks] low high
    return [expr {max(0.0, $high - $core_insertion_goal) + max(0.0, $high - $low - $core_skew_goal)}]
}

# The buffers on the latest registers' clock paths are sized up one step at a time, the swap that
# takes most off the tree's excess first, until clk_core meets its insertion and skew goals
proc eco_core_latest {} {
    global core_insertion_goal core_skew_goal clock_eco_changed
    set block [ord::get_db_block]
    set db [ord::get_db]
    set sinks [eco_core_sinks]
    lassign [eco_core_range $sinks] low high
    set excess [eco_core_excess $sinks]
    puts [format "clock eco: clk_core registers clocked %.3f to %.3f ns (goals %.2f and %.2f ns)" $low $high $core_insertion_goal $core_skew_goal]
    if {$excess <= 0} return
    set bound [expr {min($core_insertion_goal, $low + $core_skew_goal)}]
    set candidates [dict create]
    foreach pin $sinks {
        if {[get_property $pin arrival_max_rise] <= $bound} continue
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        foreach cell [eco_clock_path [$inst findITerm [get_property [get_property $pin liberty_port] name]] 1] {
            dict set candidates [$cell getName] $cell
        }
    }
    puts "clock eco: [dict size $candidates] clk_core buffers on the paths of registers later than [format %.3f $bound] ns"
    while {$excess > 0} {
        set best ""
        set best_excess $excess
        foreach cell [dict values $candidates] {
            set next [eco_next_size $cell]
            if {$next eq ""} continue
            set old [$cell getMaster]
            $cell swapMaster [$db findMaster $next]
            set trial [eco_core_excess $sinks]
            $cell swapMaster $old
            if {$trial < $best_excess - 0.001} { set best $cell; set best_excess $trial }
        }
        if {$best eq ""} break
        set next [eco_next_size $best]
        $best swapMaster [$db findMaster $next]
        dict set clock_eco_changed [$best getName] 1
        set excess $best_excess
        puts [format "clock eco: %s sized to %s, clk_core %.3f ns over its goals" [$best getName] $next $excess]
    }
    lassign [eco_core_range $sinks] low high
    puts [format "clock eco: clk_core registers now clocked %.3f to %.3f ns" $low $high]
}

proc clock_eco {} {
    global clock_eco_changed
    set clock_eco_changed [dict create]
    array unset ::clock_eco_feed_nets
    global_route -start_incremental
    eco_size_window_copies
    eco_lane_shift_delays
    eco_core_latest
    if {![dict size $clock_eco_changed]} {
        global_route -end_incremental
        puts "clock eco: nothing to change"
        return 0
    }
    eco_place_and_route_clock_edits
    return 1
}
