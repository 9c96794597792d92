# Register clock arrivals brought into a window
#
# After the tree builder and its own repair, the registers of clk_core still spread over 0.55 ns
# on the placement's estimates of the release 1.1 layout (trial r08 t10), against a skew limit of
# 0.6 ns that the SRAMs' early clock shares. The spread comes from a few heads of the tree: a leaf
# driver in the free part of the tree, or a clock gate with everything below it. Each head whose
# registers leave the window of clock_balance_window about the median is hung on another tree net
# of the same clock, on its own side of the SRAM rows, or behind one more buffer on its own net,
# whichever brings its registers nearest the median while the other loads of that net keep their
# arrival. Each try is timed on the placement's estimates.

# Head of a register's clock pin: the nearest clock gate above it, else the driver of its net
proc balance_head {iterm} {
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set head [$driver getInst]
    set inst $head
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[is_clock_gate $inst]} { return $inst }
        if {![is_tree_buffer $inst]} { return $head }
        set input [$inst findITerm A]
        set net [$input getNet]
        if {$net eq "NULL"} { return $head }
        foreach bterm [$net getBTerms] { return $head }
        set driver [net_driver $net]
        if {$driver eq ""} { return $head }
        set inst [$driver getInst]
    }
    return $head
}

proc head_input {head} {
    return [expr {[is_clock_gate $head] ? "CLK" : "A"}]
}

# Arrival of a register's clock pin after the edge that clocks it. A register on the falling edge
# of a 50% duty clock reads its arrival from the falling edge, half a period later, so arrivals are
# taken modulo half the period of the clock being balanced (balance_spacing), which leaves those of
# clk_core, all below half its period, as they are.
proc balance_pin_arrival {pin} {
    global balance_spacing
    return [expr {fmod([get_property $pin arrival_max_rise], $balance_spacing)}]
}

proc balance_arrival {iterm} {
    return [balance_pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

# How far a set of arrivals lies outside the window, with a small weight on the mean's offset
proc window_error {arrivals centre half} {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [expr {max(0.0, ($centre - $half) - $low) + max(0.0, $high - ($centre + $half)) + 0.1 * abs($mean - $centre)}]
}

# With an upper bound, only how far the latest register lies above it counts
proc balance_error {arrivals centre half upper} {
    if {$upper eq ""} { return [window_error $arrivals $centre $half] }
    return [expr {max(0.0, [tcl::mathfunc::max {*}$arrivals] - $upper)}]
}

# A caller may name the heads to move (only) instead of every head: the 160 MHz grade moves the
# command generator's clk_mem gates alone (flow/cts.tcl). A caller may instead give an upper
# bound in ns: then only the heads whose latest register lies above it move, each aimed
# just below it, and earlier heads stay where they are.
# Move the registers that a head drives directly onto another tree net, for a head that also
# drives other heads and so stays: they hang on the net, of the head's root and side, that brings
# them nearest the window without moving the net's other registers. Returns 1 on a move.
proc move_head_registers {head iterms centre half} {
    global sides_nets max_fanout
    set original [[lindex $iterms 0] getNet]
    set root [lindex [tree_root $head] 1]
    lassign [iterm_xy [lindex $iterms 0]] x y
    set side [side_of $x $y]
    set arrivals [lmap iterm $iterms { balance_arrival $iterm }]
    set error [window_error $arrivals $centre $half]
    set wire [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [pin_arrival $head [lindex [lmap pin [$head getITerms] { if {[$pin isOutputSignal]} { [$pin getMTerm] getName } else continue }] 0]]}]
    set options {}
    foreach entry $sides_nets {
        lassign $entry net net_root net_side arrival dx dy
        if {$net eq $original || $net_root ne $root || ($net_side ne $side && $net_side ne "free")} continue
        if {[$net isDoNotTouch]} continue
        if {[llength [net_loads $net]] + [llength $iterms] > $max_fanout} continue
        if {abs($arrival + $wire - $centre) > 0.25} continue
        # A net whose driver stands far away would slow the registers' clock edge: moved 200 um
        # and more, they broke the 150 ps clock slew limit at the typical corner
        if {abs($dx - $x) + abs($dy - $y) > $::clock_balance_register_reach * 1000} continue
        lappend options [list [expr {abs($arrival + $wire - $centre) + 0.0005 * (abs($dx - $x) + abs($dy - $y)) / 1000.0}] $net]
    }
    set best ""
    set best_error $error
    foreach option [lrange [lsort -real -index 0 $options] 0 5] {
        set net [lindex $option 1]
        set others [lmap load [net_loads $net] { lrange [sinks_below $load] 0 7 }]
        set before [lmap sinks $others { mean_arrival $sinks }]
        foreach iterm $iterms { $iterm disconnect; $iterm connect $net }
        estimate_parasitics -placement
        set trial [window_error [lmap iterm $iterms { balance_arrival $iterm }] $centre $half]
        foreach sinks $others old $before { set trial [expr {$trial + max(0.0, abs([mean_arrival $sinks] - $old) - 0.02)}] }
        if {$trial < $best_error - 0.01} { set best $net; set best_error $trial }
        foreach iterm $iterms { $iterm disconnect; $iterm connect $original }
    }
    if {$best eq ""} {
        estimate_parasitics -placement
        return 0
    }
    foreach iterm $iterms { $iterm disconnect; $iterm connect $best }
    estimate_parasitics -placement
    set after [lmap iterm $iterms { balance_arrival $iterm }]
    puts [format "clock balance: %d registers of %s %.3f to %.3f ns, now %.3f to %.3f ns on net %s" [llength $iterms] [$head getName] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] [$best getName]]
    return 1
}

proc balance_clock {clock {window ""} {only ""} {upper ""} {fixed_centre ""}} {
    global clock_balance_window clock_balance_enable_slack cts_buffer max_fanout sides_nets balance_spacing
    if {$window eq ""} { set window $clock_balance_window }
    set balance_spacing [expr {[get_property [get_clocks $clock] period] / 2.0}]
    sides_setup
    estimate_parasitics -placement
    sides_index
    set block [ord::get_db_block]

    # Registers of the clock by head, with the median of their arrivals
    set heads {}
    set all {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {[[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm [get_property [get_property $pin liberty_port] name]]
        set head [balance_head $iterm]
        if {$head eq ""} continue
        dict lappend heads $head $iterm
        lappend all [balance_pin_arrival $pin]
    }
    set all [lsort -real $all]
    set centre [lindex $all [expr {[llength $all] / 2}]]
    if {$fixed_centre ne ""} { set centre $fixed_centre }
    set half $window
    puts [format "clock balance: %s, %d registers under %d heads, %.3f to %.3f ns, median %.3f ns" \
        $clock [llength $all] [dict size $heads] [lindex $all 0] [lindex $all end] $centre]

    set moved 0
    set outside 0
    # A release that sets clock_balance_freeze_drivers keeps each driver that a head was hung on
    # in this pass where it is, since moving it would carry the moved head's registers with it
    set frozen {}
    dict for {head iterms} $heads {
        if {$only ne "" && $head ni $only} continue
        if {[info exists ::clock_balance_freeze_drivers]} {
            if {[dict exists $frozen $head]} continue
            # A head that drives other heads, as earlier passes hung them, stays too. A gate's own
            # subtree is no other head, but a gate or a free tree buffer on a head's net is.
            set output [lindex [lmap pin [$head getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0]
            set drives_heads 0
            foreach load [net_loads [$output getNet]] {
                set inst [$load getInst]
                if {[is_clock_gate $inst] || (![is_clock_gate $head] && [is_tree_buffer $inst])} { set drives_heads 1 }
            }
            if {$drives_heads} {
                # Its own registers may still move, onto a tree net of about their arrival
                if {$upper eq "" && [balance_error [lmap iterm $iterms { balance_arrival $iterm }] $centre $half ""] > 0.05} {
                    if {[move_head_registers $head $iterms $centre $half]} { incr moved }
                }
                continue
            }
        }
        # The command leaves keep the level that flow/command_clock.tcl gave them
        if {[string match command_clock_leaf* [$head getName]]} continue
        set arrivals [lmap iterm $iterms { balance_arrival $iterm }]
        set error [balance_error $arrivals $centre $half $upper]
        if {$upper ne ""} {
            if {$error <= 1e-6} continue
        } elseif {$error <= 0.1 * abs([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $centre) + 1e-6} continue
        incr outside
        set input_pin [head_input $head]
        set input [$head findITerm $input_pin]
        set original [$input getNet]
        # A head on a dont_touch net, such as a lane's launch clock, stays where it is: the
        # database refuses every connection to such a net
        if {[$original isDoNotTouch]} continue
        # A dont_touch head, such as a lane's clock inverter that a speed grade keeps, stays too
        if {[$head isDoNotTouch]} continue
        # With an upper bound, a clock inverter's registers stay: the tree step times both corners
        # in one session, which misplaces the arrivals behind an inversion by up to 0.5 ns (trial
        # t5 moved u_cmd_gen.rd_en_fall_q's inverter 0.36 ns early on such a figure)
        if {$upper ne "" && [string match sg13g2_inv_* [[$head getMaster] getName]]} continue
        set root [lindex [tree_root [[net_driver $original] getInst]] 1]
        set in_arrival [balance_arrival $input]
        set shift [expr {$centre - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {$upper ne ""} { set shift [expr {$upper - 0.02 - [tcl::mathfunc::max {*}$arrivals]}] }
        lassign [iterm_xy $input] x y
        set side [side_of $x $y]

        # Tree nets on this side whose arrival would move the head by about the shift it needs
        set options {}
        foreach entry $sides_nets {
            lassign $entry net net_root net_side arrival dx dy
            if {$net eq $original || $net_root ne $root || ($net_side ne $side && $net_side ne "free")} continue
            if {[$net isDoNotTouch]} continue
            if {[llength [net_loads $net]] >= $max_fanout} continue
            if {abs($arrival - ($in_arrival + $shift)) > 0.25} continue
            if {[below $net $head]} continue
            lappend options [list [expr {abs($arrival - ($in_arrival + $shift)) + 0.0005 * (abs($dx - $x) + abs($dy - $y)) / 1000.0}] net $net]
        }
        set options [lrange [lsort -real -index 0 $options] 0 5]
        if {$shift > 0} { lappend options [list 0 buffer $original] }

        # With an upper bound, a late head may also hang behind a new buffer on an earlier tree
        # net with room, about one buffer delay (clock_balance_buffer_delay) before the arrival
        # that it needs
        if {$upper ne ""} {
            set earlier {}
            foreach entry $sides_nets {
                lassign $entry net net_root net_side arrival dx dy
                if {$net eq $original || $net_root ne $root || ($net_side ne $side && $net_side ne "free")} continue
                if {[$net isDoNotTouch]} continue
                if {[llength [net_loads $net]] >= $max_fanout} continue
                set need [expr {$in_arrival + $shift - $::clock_balance_buffer_delay}]
                if {abs($arrival - $need) > 0.15} continue
                if {[below $net $head]} continue
                lappend earlier [list [expr {abs($arrival - $need) + 0.0005 * (abs($dx - $x) + abs($dy - $y)) / 1000.0}] buffer $net]
            }
            lappend options {*}[lrange [lsort -real -index 0 $earlier] 0 3]
        }

        # A gate's enable is timed against the gate's own clock: a move may not take its setup
        # slack below clock_balance_enable_slack, or below what it had.
        set enable_floor 1e9
        if {[is_clock_gate $head]} {
            set enable_pin [get_pins [$head getName]/GATE]
            set enable_floor [expr {min([get_property $enable_pin slack_max], $clock_balance_enable_slack) - 0.01}]
        }
        set best ""
        set best_error $error
        foreach option $options {
            lassign $option score kind net
            set others [lmap load [net_loads $net] { if {$load eq $input} continue; set load }]
            set before [lmap load $others { balance_arrival $load }]
            # A release that sets clock_balance_freeze_drivers judges each other load by the mean
            # arrival of the registers below it, since a slower edge on the net reaches them
            # through each gate
            if {[info exists ::clock_balance_freeze_drivers]} {
                set others [lmap load $others { lrange [sinks_below $load] 0 7 }]
                set before [lmap sinks $others { mean_arrival $sinks }]
            }
            $input disconnect
            if {$kind eq "net"} {
                $input connect $net
            } else {
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_buffer] balance_trial]
                set buffer_net [odb::dbNet_create $block balance_trial_net]
                $buffer_net setSigType CLOCK
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $buffer_net
                $input connect $buffer_net
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
            }
            estimate_parasitics -placement
            set trial [balance_error [lmap iterm $iterms { balance_arrival $iterm }] $centre $half $upper]
            if {[is_clock_gate $head] && [get_property $enable_pin slack_max] < $enable_floor} { set trial 1e9 }
            if {[info exists ::clock_balance_freeze_drivers]} {
                foreach sinks $others old $before { set trial [expr {$trial + max(0.0, abs([mean_arrival $sinks] - $old) - 0.02)}] }
            } else {
                foreach load $others old $before { set trial [expr {$trial + max(0.0, abs([balance_arrival $load] - $old) - 0.02)}] }
            }
            if {$trial < $best_error - 0.01} { set best $option; set best_error $trial }
            $input disconnect
            if {$kind eq "buffer"} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $buffer_net
            }
            $input connect $original
        }
        if {$best eq ""} {
            estimate_parasitics -placement
            continue
        }
        lassign $best score kind net
        $input disconnect
        if {$kind eq "net"} {
            $input connect $net
        } else {
            set name [regsub -all {[^A-Za-z0-9_]} [$head getName] _]_balance
            # A head moved behind a buffer in an earlier pass gets a numbered one
            set base $name
            for {set count 2} {[$block findInst $name] ne "NULL"} {incr count} { set name ${base}_$count }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_buffer] $name]
            set buffer_net [odb::dbNet_create $block ${name}_net]
            $buffer_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $buffer_net
            $input connect $buffer_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set group [$head getGroup]
            if {$group ne "NULL"} { $group addInst $buffer }
        }
        if {[info exists ::clock_balance_freeze_drivers]} {
            set driver [net_driver $net]
            if {$driver ne ""} { dict set frozen [$driver getInst] 1 }
        }
        estimate_parasitics -placement
        set arrivals_after [lmap iterm $iterms { balance_arrival $iterm }]
        puts [format "clock balance: %s (%d registers) %.3f to %.3f ns, now %.3f to %.3f ns by %s %s" [$head getName] [llength $iterms] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [tcl::mathfunc::min {*}$arrivals_after] [tcl::mathfunc::max {*}$arrivals_after] $kind [$net getName]]
        incr moved
    }
    set all {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} continue
        lappend all [balance_pin_arrival $pin]
    }
    set all [lsort -real $all]
    if {$upper ne ""} {
        puts [format "clock balance: %s, %d of %d heads above %.3f ns, %d moved; registers now %.3f to %.3f ns" \
            $clock $outside [dict size $heads] $upper $moved [lindex $all 0] [lindex $all end]]
    } else {
        puts [format "clock balance: %s, %d of %d heads outside %.3f +- %.3f ns, %d moved; registers now %.3f to %.3f ns" \
            $clock $outside [dict size $heads] $centre $half $moved [lindex $all 0] [lindex $all end]]
    }
}

# Tree cells whose loads all moved to copies or other nets drive nothing: on the first whole run
# of release 1.1 seventeen such buffers were left, whose empty nets the views' SPEF leaves out.
# Remove them, and the cells above that they leave without loads.
proc remove_unloaded_clock_cells {} {
    set block [ord::get_db_block]
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
            set driver [net_driver $net]
            if {$driver eq "" || [llength [net_loads $net]]} continue
            set inst [$driver getInst]
            if {!([is_tree_buffer $inst] || [is_clock_gate $inst])} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set changed 1
        }
    }
    puts "clock cells without loads removed: $removed"
}

# Median clock arrival of a clock's registers, as balance_clock counts it
proc clock_register_median {clock} {
    global balance_spacing
    set balance_spacing [expr {[get_property [get_clocks $clock] period] / 2.0}]
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set all {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} continue
        lappend all [balance_pin_arrival $pin]
    }
    if {![llength $all]} { error "clock balance: $clock has no register" }
    set all [lsort -real $all]
    return [lindex $all [expr {[llength $all] / 2}]]
}

# First tree buffers of late clock gates (160 MHz grade)
#
# The tree builder puts the first buffer below a clock gate at the centre of the gate's registers,
# and the gate, the kit's only size, drives the wire to it: in trial t5 the command generator's
# u_previous_gate drove 170 um to its first buffer, and its registers came 0.18 ns later than with
# that buffer beside the gate. For each clock gate whose registers lie above the upper bound, each
# tree buffer that its output drives from more than 20 um away moves beside it, where that brings
# the gate's latest register in by more than 0.01 ns on the placement's estimates. Legalization
# follows in the tree step.
proc pull_gate_roots {clock upper} {
    global balance_spacing
    set balance_spacing [expr {[get_property [get_clocks $clock] period] / 2.0}]
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set heads {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {[[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm [get_property [get_property $pin liberty_port] name]]
        set head [balance_head $iterm]
        if {$head eq "" || ![is_clock_gate $head]} continue
        dict lappend heads $head $iterm
    }
    set pulled 0
    dict for {head iterms} $heads {
        set before [tcl::mathfunc::max {*}[lmap iterm $iterms { balance_arrival $iterm }]]
        if {$before <= $upper} continue
        set output [$head findITerm GCLK]
        lassign [iterm_xy $output] gx gy
        foreach load [net_loads [$output getNet]] {
            set buffer [$load getInst]
            if {![is_tree_buffer $buffer] || [$buffer isDoNotTouch]} continue
            lassign [$buffer getLocation] bx by
            if {abs($bx - $gx) + abs($by - $gy) < 20000} continue
            $buffer setLocation $gx $gy
            estimate_parasitics -placement
            set after [tcl::mathfunc::max {*}[lmap iterm $iterms { balance_arrival $iterm }]]
            if {$after < $before - 0.01} {
                puts [format "clock balance: %s beside %s, latest register %.3f ns, before %.3f ns" [$buffer getName] [$head getName] $after $before]
                set before $after
                incr pulled
            } else {
                $buffer setLocation $bx $by
                estimate_parasitics -placement
            }
        }
    }
    puts "clock balance: $clock, $pulled first buffers of late clock gates moved beside their gate"
}

# Tree buffers on long nets (160 MHz grade)
#
# In trial t6 an sg13g2_buf_2 of a u_wdata_fifo entry gate's tree drove a 200 um net: 0.227 ns on
# the placement's estimates and 0.453 ns routed, which took its registers to 2.589 ns and the
# clk_core skew to 0.864 ns, with 118 such buffers on nets over 100 um. Each tree buffer of the
# given clock ports whose net spans more than the given half-perimeter (um) is sized up to the
# given buffer. Trial t7 sized clk_mem's too, which brought the write lanes' launch registers
# 0.1 ns earlier, below the reach of the rest of clk_mem's tree.

# Clock port above a tree cell, through buffers and clock gates, or "" if none
proc clock_port_above {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set input [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {!([is_tree_buffer $inst] || [is_clock_gate $inst])} { return "" }
    }
    return ""
}

# Size the tree buffers below the clock gates whose names match a pattern. A gate has one size,
# and the sg13g2_buf_2 leaves that the tree builder hangs below it routed up to 0.29 ns later than
# their estimate in run r20 (u_cmd_gen's table and head gates on clk_mem).
proc size_gate_leaves {pattern master} {
    set db [ord::get_db]
    set sized 0
    foreach gate [[ord::get_db_block] getInsts] {
        if {![is_clock_gate $gate] || ![string match $pattern [$gate getName]]} continue
        set nets [list [[$gate findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} continue
            foreach load [net_loads $net] {
                set inst [$load getInst]
                if {![is_tree_buffer $inst]} continue
                lappend nets [[$inst findITerm X] getNet]
                if {[$inst isDoNotTouch] || [[$inst getMaster] getName] eq $master} continue
                $inst swapMaster [$db findMaster $master]
                incr sized
            }
        }
    }
    puts "clock tree: $sized buffers below the clock gates $pattern sized to $master"
}

proc size_long_tree_nets {span master ports} {
    set db [ord::get_db]
    set sized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_tree_buffer $inst] || [$inst isDoNotTouch] || [[$inst getMaster] getName] eq $master} continue
        if {[clock_port_above $inst] ni $ports} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [iterm_xy $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
        if {$hpwl <= $span} continue
        $inst swapMaster [$db findMaster $master]
        incr sized
    }
    puts "clock tree: $sized buffers of [join $ports {, }] on nets over $span um sized to $master"
}
