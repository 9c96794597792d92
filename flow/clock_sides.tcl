# Clock nets across an SRAM row
#
# The SRAMs stand in two columns of three rows and block Metal1 to Metal4. Metal5 runs along x
# and carries the SRAM straps, so a clock net with pins above and below an SRAM row has to leave
# the column, pass it at one end and come back. The tree builder estimates its wires as if they
# crossed the SRAM. On the release 1.1 layout of commit 4080470, five gated nets of the planner's
# table had 1.3 to 2.7 mm of wire for 0.19 mm of pin spread and arrived 0.54 ns later than the
# builder estimated, which opened the clk_core skew to 0.995 ns against its 0.6 ns limit.
#
# Here every clock net whose pins stand on two sides of an SRAM row, where the way round adds more
# than clock_side_detour, gives the sinks of the far side to a copy of its driver placed among
# them. A copy of a tree buffer takes its input from a tree net of the same clock on its own side,
# whose arrival is closest to that of the original driver's input. Where no such net has room,
# the copy hangs on the original's input net, and that net is looked at again, so the crossing
# moves up the tree to a stronger driver. A net below a clock gate moves up to the gate itself,
# whose copy takes the same enable and test pins and clocks its side of the group alone.

# Columns and rows of the SRAMs: a point in a column's x span is on the side of each row
proc sides_setup {} {
    global sides_macros
    set sides_macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend sides_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Side of a point: free outside every column, else the column and the count of rows below it
proc side_of {x y} {
    global sides_macros
    set column ""
    set rows 0
    foreach macro $sides_macros {
        lassign $macro x0 y0 x1 y1
        if {$x < $x0 || $x > $x1} continue
        set column $x0
        if {$y > $y1} { incr rows }
    }
    if {$column eq ""} { return free }
    return $column:$rows
}

# Extra wire for the way round a column, between two points on different sides of it
proc side_detour {x_a x_b} {
    global sides_macros
    set best 1e18
    foreach macro $sides_macros {
        lassign $macro x0 y0 x1 y1
        if {$x_a < $x0 || $x_a > $x1 || $x_b < $x0 || $x_b > $x1} continue
        foreach end [list $x0 $x1] {
            set detour [expr {2 * min(abs($x_a - $end), abs($x_b - $end))}]
            if {$detour < $best} { set best $detour }
        }
    }
    return $best
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc net_loads {net} {
    return [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

proc is_clock_gate {inst} { return [string match *lgcp* [[$inst getMaster] getName]] }

proc is_tree_buffer {inst} {
    global cts_buffers
    return [expr {[[$inst getMaster] getName] in $cts_buffers}]
}

# Clock gate above a tree buffer, or "" in the free part of a tree; the port or gate at the root,
# marked inverted when an odd number of clock inverters lies on the way (counting inst unless
# count_self is 0), so that no move hangs a register under the other phase of its clock
proc tree_root {inst {count_self 1}} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {($count_self || $depth > 0) && [string match sg13g2_inv_* [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set polarity [expr {$inverted ? " inverted" : ""}]
        if {[is_clock_gate $inst]} { return [list gate "$inst$polarity"] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return [list none ""] }
        set net [$input getNet]
        if {$net eq "NULL"} { return [list none ""] }
        foreach bterm [$net getBTerms] { return [list port "[$bterm getName]$polarity"] }
        set driver [net_driver $net]
        if {$driver eq ""} { return [list none ""] }
        set inst [$driver getInst]
    }
    return [list none ""]
}

proc pin_arrival {inst pin} {
    return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# Tree nets of the free part of the clock at root, on side, with room for one more load and an
# arrival within clock_side_tolerance of target, nearest first by arrival and distance
proc side_candidates {root side target x y original} {
    global max_fanout clock_side_tolerance clock_side_trials sides_nets
    set found {}
    foreach entry $sides_nets {
        lassign $entry net net_root net_side arrival dx dy
        if {$net_root ne $root || $net_side ne $side} continue
        # A dont_touch net, such as a lane's launch clock, takes no new load
        if {[$net isDoNotTouch]} continue
        if {[llength [net_loads $net]] >= $max_fanout} continue
        set error [expr {abs($arrival - $target)}]
        if {$error > $clock_side_tolerance} continue
        if {[below $net $original]} continue
        # A micrometre of leaf wire costs about half a picosecond at the slow corner
        lappend found [list [expr {$error + 0.0005 * (abs($dx - $x) + abs($dy - $y)) / 1000.0}] $net]
    }
    return [lmap entry [lrange [lsort -real -index 0 $found] 0 [expr {$clock_side_trials - 1}]] { lindex $entry 1 }]
}

# Clock pins of the registers and SRAMs below a pin of the tree
proc sinks_below {iterm} {
    set inst [$iterm getInst]
    if {!([is_tree_buffer $inst] || [is_clock_gate $inst])} { return [list $iterm] }
    set output [lindex [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} { return {} }
    set found {}
    foreach load [net_loads $net] { lappend found {*}[sinks_below $load] }
    return $found
}

proc iterm_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms { set sum [expr {$sum + [iterm_arrival $iterm]}] }
    return [expr {$sum / max(1, [llength $iterms])}]
}

# Whether a net lies in the tree below an instance, which a copy of that instance may not hang on
proc below {net inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} { return 0 }
        if {[$driver getInst] eq $inst} { return 1 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# The one side of a net's pins, free when every pin is free, or "" when they are on several
proc net_side {net} {
    set sides {}
    foreach iterm [$net getITerms] {
        set side [side_of {*}[iterm_xy $iterm]]
        if {$side ne "free" && $side ni $sides} { lappend sides $side }
    }
    if {[llength $sides] > 1} { return "" }
    if {![llength $sides]} { return free }
    return [lindex $sides 0]
}

# Index the free tree nets of each clock, with their arrival at the driver's output
proc sides_index {} {
    global sides_nets
    set sides_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} continue
        lassign [tree_root [$driver getInst]] kind root
        if {$kind ne "port"} continue
        set side [net_side $net]
        if {$side eq ""} continue
        lassign [iterm_xy $driver] x y
        lappend sides_nets [list $net $root $side [pin_arrival [$driver getInst] X] $x $y]
    }
}

# Give the sinks of net on the sides away from its driver to copies of the driver
proc split_net {net serial_name} {
    global clock_side_detour clock_side_tolerance cts_buffers
    upvar $serial_name serial
    set block [ord::get_db_block]
    set driver [net_driver $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    lassign [iterm_xy $driver] driver_x driver_y
    set driver_side [side_of $driver_x $driver_y]
    set far {}
    foreach iterm [net_loads $net] {
        lassign [iterm_xy $iterm] x y
        set side [side_of $x $y]
        if {$side eq "free" || $side eq $driver_side} continue
        if {$driver_side ne "free" && [side_detour $driver_x $x] < $clock_side_detour * 1000} continue
        if {$driver_side eq "free"} continue
        dict lappend far $side $iterm
    }
    set touched {}
    dict for {side iterms} $far {
        set sx 0; set sy 0
        foreach iterm $iterms { lassign [iterm_xy $iterm] x y; incr sx $x; incr sy $y }
        set x [expr {$sx / [llength $iterms]}]
        set y [expr {$sy / [llength $iterms]}]
        # The net to hang the copy on is chosen while the tree is as it was, so that no net below
        # the driver can be taken
        if {[is_clock_gate $inst]} {
            set input_pin CLK
            set root [lindex [tree_root [[net_driver [[$inst findITerm CLK] getNet]] getInst]] 1]
        } else {
            set input_pin A
            lassign [tree_root $inst 0] kind root
            if {$kind ne "port"} { set root "" }
        }
        set original_input [[$inst findITerm $input_pin] getNet]
        set target [pin_arrival $inst $input_pin]
        set candidates {}
        if {$root ne ""} { set candidates [side_candidates $root $side $target $x $y $inst] }
        # Arrival at the sinks below the moved pins, as the builder balanced them
        set sinks {}
        foreach iterm $iterms { lappend sinks {*}[sinks_below $iterm] }
        set reference [mean_arrival $sinks]

        incr serial
        set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_side$serial
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        set copy_net [odb::dbNet_create $block ${name}_net]
        $copy_net setSigType CLOCK
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set group [$inst getGroup]
        if {$group ne "NULL"} { $group addInst $copy }
        foreach iterm $iterms { $iterm disconnect; $iterm connect $copy_net }
        if {[is_clock_gate $inst]} {
            # A copy of the gate: the same enable and test enable, its clock from this side
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} { [$copy findITerm $pin] connect $copy_net; continue }
                if {[$iterm getNet] eq "NULL" || [$iterm isSpecial] || $pin eq "CLK"} continue
                [$copy findITerm $pin] connect [$iterm getNet]
            }
        } else {
            [$copy findITerm X] connect $copy_net
        }
        # Try each candidate net, and each tree buffer for a copy of a buffer: the sinks should
        # arrive as before, and the candidate's own loads stay where they were
        set best ""
        set best_score 1e9
        set masters [expr {[is_clock_gate $inst] ? [list [[$inst getMaster] getName]] : $cts_buffers}]
        foreach candidate $candidates {
            set others [net_loads $candidate]
            set before [lmap load $others { iterm_arrival $load }]
            [$copy findITerm $input_pin] connect $candidate
            foreach master $masters {
                $copy swapMaster [[ord::get_db] findMaster $master]
                estimate_parasitics -placement
                set score [expr {abs([mean_arrival $sinks] - $reference)}]
                foreach load $others old $before { set score [expr {max($score, abs([iterm_arrival $load] - $old))}] }
                if {$score < $best_score} { set best [list $candidate $master]; set best_score $score }
            }
            [$copy findITerm $input_pin] disconnect
        }
        if {$best ne "" && $best_score <= $clock_side_tolerance} {
            lassign $best candidate master
            $copy swapMaster [[ord::get_db] findMaster $master]
            [$copy findITerm $input_pin] connect $candidate
            estimate_parasitics -placement
            puts [format "clock sides: %s (%s) takes %d sinks of %s on side %s from %s, sinks %+.3f ns from before" \
                $name $master [llength $iterms] [$net getName] $side [$candidate getName] [expr {[mean_arrival $sinks] - $reference}]]
        } else {
            $copy swapMaster [$inst getMaster]
            [$copy findITerm $input_pin] connect $original_input
            estimate_parasitics -placement
            lappend touched $original_input
            puts [format "clock sides: %s takes %d sinks of %s on side %s from the original's input %s" $name [llength $iterms] [$net getName] $side [$original_input getName]]
        }
    }
    return $touched
}

proc split_clock_sides {} {
    global max_fanout
    sides_setup
    estimate_parasitics -placement
    sides_index
    set block [ord::get_db_block]
    set work {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[is_tree_buffer $inst] || [is_clock_gate $inst]} { lappend work $net }
    }
    set serial 0
    set rounds 0
    while {[llength $work] && $rounds < 16} {
        incr rounds
        set next {}
        foreach net $work {
            foreach touched [split_net $net serial] { if {$touched ni $next} { lappend next $touched } }
        }
        set work [lmap net $next {
            set driver [net_driver $net]
            if {$driver eq "" || !([is_tree_buffer [$driver getInst]] || [is_clock_gate [$driver getInst]])} continue
            set net
        }]
    }
    if {[llength $work]} { error "clock sides: nets still across an SRAM row after $rounds rounds" }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        if {[llength [net_loads $net]] > $max_fanout} {
            set driver [net_driver $net]
            if {$driver ne "" && ([is_tree_buffer [$driver getInst]] || [is_clock_gate [$driver getInst]])} {
                puts "clock sides: [$net getName] has [llength [net_loads $net]] loads, over $max_fanout"
                share_loads $net serial
            }
        }
    }
    puts "clock sides: $serial copies in $rounds rounds"
}

# Bring a tree buffer that the copies left over the fanout limit back within it. A copy that found
# no candidate hangs on its original's input, which can fill that net: in release 1.4's layout f6
# a buffer was left driving 10 loads, which the sign-off command's fanout limit of 8 fails. Where
# the buffer's input net has room, a twin on it takes the half of the loads on one side of their
# spread. Else the loads farthest from the buffer move to the nearest nets of the same clock and
# phase whose drivers' outputs arrive within clock_side_tolerance of the buffer's.
proc share_loads {net serial_name} {
    global max_fanout clock_side_tolerance sides_nets
    upvar $serial_name serial
    set block [ord::get_db_block]
    set inst [[net_driver $net] getInst]
    if {![is_tree_buffer $inst]} { error "clock sides: [$net getName] is over the fanout limit behind a clock gate" }
    set input [[$inst findITerm A] getNet]
    set loads [lmap iterm [net_loads $net] { concat [iterm_xy $iterm] $iterm }]
    if {[llength [net_loads $input]] < $max_fanout} {
        set xs [lmap load $loads { lindex $load 0 }]
        set ys [lmap load $loads { lindex $load 1 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set loads [lsort -integer -index $axis $loads]
        set moved [lrange $loads [expr {[llength $loads] / 2}] end]
        incr serial
        set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_twin$serial
        set twin [odb::dbInst_create $block [$inst getMaster] $name]
        set twin_net [odb::dbNet_create $block ${name}_net]
        $twin_net setSigType CLOCK
        set sx 0; set sy 0
        foreach load $moved {
            lassign $load x y iterm
            $iterm disconnect
            $iterm connect $twin_net
            incr sx $x; incr sy $y
        }
        $twin setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
        $twin setPlacementStatus PLACED
        set group [$inst getGroup]
        if {$group ne "NULL"} { $group addInst $twin }
        [$twin findITerm A] connect $input
        [$twin findITerm X] connect $twin_net
        estimate_parasitics -placement
        puts "clock sides: $name takes [llength $moved] of the [llength $loads] loads of [$net getName] from [$input getName]"
        return
    }

    lassign [tree_root $inst] kind root
    set target [pin_arrival $inst X]
    lassign [iterm_xy [net_driver $net]] driver_x driver_y
    set loads [lsort -integer -decreasing -index 3 [lmap load $loads {
        lassign $load x y iterm
        list $x $y $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }]]
    foreach load [lrange $loads 0 [expr {[llength $loads] - $max_fanout - 1}]] {
        lassign $load x y iterm
        set best ""
        set best_cost 1e9
        foreach entry $sides_nets {
            lassign $entry candidate candidate_root candidate_side arrival candidate_x candidate_y
            if {$candidate eq $net || $candidate_root ne $root || [$candidate isDoNotTouch]} continue
            if {[llength [net_loads $candidate]] >= $max_fanout} continue
            set error [expr {abs($arrival - $target)}]
            if {$error > $clock_side_tolerance} continue
            if {[below $candidate [$iterm getInst]]} continue
            set cost [expr {$error + 0.0005 * (abs($candidate_x - $x) + abs($candidate_y - $y)) / 1000.0}]
            if {$cost < $best_cost} { set best $candidate; set best_cost $cost }
        }
        if {$best eq ""} { error "clock sides: no net with room near [[$iterm getInst] getName] for a load of [$net getName]" }
        $iterm disconnect
        $iterm connect $best
        puts "clock sides: [[$iterm getInst] getName] moves from [$net getName] to [$best getName]"
    }
    estimate_parasitics -placement
}

# Clock port and phase at each register's clock pin, through buffers, inverters, clock gates and
# the lanes' clock muxes (their functional input)
proc register_clock_phases {} {
    set phases [dict create]
    set block [ord::get_db_block]
    foreach pin [all_registers -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set iterm [$inst findITerm [get_property [get_property $pin liberty_port] name]]
        if {$iterm eq "NULL"} continue
        if {1} {
            set inverted 0
            set net [$iterm getNet]
            set phase "none"
            for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
                set bterms [$net getBTerms]
                if {[llength $bterms]} { set phase "[[lindex $bterms 0] getName] $inverted"; break }
                set driver [net_driver $net]
                if {$driver eq ""} break
                set cell [$driver getInst]
                set master [[$cell getMaster] getName]
                if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}]; set pin A } elseif {[is_clock_gate $cell]} { set pin CLK } elseif {[string match sg13g2_mux2_* $master]} { set pin A0 } else { set pin A }
                set input [$cell findITerm $pin]
                if {$input eq "NULL"} { set phase "cell $master"; break }
                set net [$input getNet]
            }
            dict set phases "[$inst getName]/[[$iterm getMTerm] getName]" $phase
        }
    }
    return $phases
}

# Stop when a register's clock pin reaches another port or the other phase than it did before
proc check_clock_phases {before} {
    set after [register_clock_phases]
    set changed {}
    dict for {pin phase} $before {
        if {[dict exists $after $pin] && [dict get $after $pin] ne $phase} { lappend changed "$pin: [dict get $after $pin], was $phase" }
    }
    if {[llength $changed]} {
        puts [join [lrange $changed 0 19] "\n"]
        error "clock phases: [llength $changed] register clock pins changed their clock or phase"
    }
    puts "clock phases: [dict size $before] register clock pins keep their clock and phase"
}
