# Command clock leaf

# The command, address and cke registers launch against the forwarded ck, whose divider register
# sits beside them in the command fence. The tree builder put them on other leaves than the divider,
# and in run r07 the clock of dram_ba[0]'s register arrived 0.127 ns after the divider's, which made
# it the worst functional setup path. Here the divider's leaf driver becomes the root of a level of
# equal leaves, at most max_fanout registers each, that clocks the divider and every command
# register alike.

# Register that launches a port, through buffers and inverters
proc port_register {port_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { error "command clock: $port_name has no driver" }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc build_command_clock {} {
    global max_fanout command_clock_leaf
    set block [ord::get_db_block]
    set divider [port_register dram_ck]
    if {$divider eq ""} { error "command clock: no register drives dram_ck" }
    set registers [list $divider]
    foreach bterm [$block getBTerms] {
        if {![regexp {^dram_(cke|cs_n|ras_n|cas_n|we_n|ba\[\d+\]|a\[\d+\])$} [$bterm getName]]} continue
        set register [port_register [$bterm getName]]
        if {$register eq ""} { error "command clock: no register drives [$bterm getName]" }
        if {$register ni $registers} { lappend registers $register }
    }
    set root_net [[$divider findITerm CLK] getNet]
    set root [lindex [lmap iterm [$root_net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    if {$root eq ""} { error "command clock: the divider's clock net has no driver" }

    # Every sink of the root net joins the command registers, and their old leaves give them up
    set sinks $registers
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $sinks} { lappend sinks [$iterm getInst] }
    }
    set old_leaves {}
    foreach sink $sinks {
        set pin [lindex [lmap iterm [$sink getITerms] { if {[$iterm isInputSignal] && [$iterm isClocked]} { set iterm } else continue }] 0]
        if {$pin eq ""} { set pin [$sink findITerm CLK] }
        if {$pin eq "NULL" || $pin eq ""} { error "command clock: no clock pin on [$sink getName]" }
        set net [$pin getNet]
        if {$net ne $root_net} { lappend old_leaves $net }
        $pin disconnect
        dict set clock_pins $sink $pin
    }

    # Equal leaves, the sinks taken in order of x
    set sinks [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $sinks]
    set count [expr {int(ceil([llength $sinks] / double($max_fanout)))}]
    set size [expr {int(ceil([llength $sinks] / double($count)))}]
    set master [[ord::get_db] findMaster $command_clock_leaf]
    for {set leaf 0} {$leaf < $count} {incr leaf} {
        set members [lrange $sinks [expr {$leaf * $size}] [expr {($leaf + 1) * $size - 1}]]
        set buffer [odb::dbInst_create $block $master command_clock_leaf$leaf]
        set net [odb::dbNet_create $block command_clock_leaf${leaf}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $root_net
        [$buffer findITerm X] connect $net
        set sx 0; set sy 0
        foreach sink $members {
            [dict get $clock_pins $sink] connect $net
            lassign [$sink getLocation] x y
            incr sx $x; incr sy $y
        }
        $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
        $buffer setPlacementStatus PLACED
        set group [$divider getGroup]
        if {$group ne "NULL"} { $group addInst $buffer }
    }

    # Take out old leaves that drive nothing now
    foreach net [lsort -unique $old_leaves] {
        if {[llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} continue
        foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $net
    }
    puts [format "command clock: %d registers and %d other sinks on %d leaves under %s" [llength $registers] \
        [expr {[llength $sinks] - [llength $registers]}] $count [[$root getInst] getName]]
}

# Planned arrival of the command leaves (160 MHz grade)
#
# The write lanes' launch registers, on dont_touch leaves of clk_mem that also set the write
# offsets, are clk_mem's earliest registers, and the command leaves its latest: in run r14 they
# stood at 1.289 and 1.921 ns routed, a skew of 0.632 ns against the 0.5 ns limit, since the
# leaves hung from the ck divider's own leaf driver at the bottom of the tree (design review,
# case 34). A speed grade that sets command_clock_lead hangs the command leaves, all from one net
# as before, from the level of clk_mem's tree, behind up to two buffers, whose arrival at the
# command registers comes nearest to the write launch registers' plus that lead, on the
# placement's estimates.

# Earliest rising clock arrival at clk_mem's registers on dont_touch nets, which are the write
# lanes' strobe launch registers. The tree step times both corners in one session, which puts the
# data launch registers, on inverted leaves, off by up to 0.5 ns (the strobe launch registers of
# run r14's tree read 1.351 ns, its data launch registers 1.291 ns in the own clock check)
proc earliest_launch_arrival {} {
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set half [expr {[get_property [get_clocks clk_mem] period] / 2.0}]
    set earliest 1e9
    foreach pin [all_registers -clock clk_mem -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set iterm [$inst findITerm [get_property [get_property $pin liberty_port] name]]
        if {![[$iterm getNet] isDoNotTouch]} continue
        set earliest [expr {min($earliest, fmod([get_property $pin arrival_max_rise], $half))}]
    }
    if {$earliest == 1e9} { error "command clock: no clk_mem register on a dont_touch net" }
    return $earliest
}

proc command_leaves_latest {sinks} {
    estimate_parasitics -placement
    set latest 0.0
    foreach pin $sinks { set latest [expr {max($latest, [get_property $pin arrival_max_rise])}] }
    return $latest
}

proc hang_command_leaves {leaves net} {
    foreach leaf $leaves {
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $net
    }
}

# A chain of count buffers of a master from a net, named name0, name1 and so on, placed at x y;
# returns its last net and its cells and nets
proc command_lead_chain {net master count name x y} {
    set block [ord::get_db_block]
    set cells {}
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name$index]
        set out [odb::dbNet_create $block ${name}${index}_net]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend cells $buffer $out
        set net $out
    }
    return [list $net $cells]
}

proc retarget_command_clock {target} {
    global cts_buffers max_fanout
    set block [ord::get_db_block]
    set leaves [lmap inst [$block getInsts] { if {[string match command_clock_leaf* [$inst getName]]} { set inst } else continue }]
    if {![llength $leaves]} { error "command clock: no command leaf to hang" }
    set root_net [[[lindex $leaves 0] findITerm A] getNet]
    foreach leaf $leaves {
        if {[[$leaf findITerm A] getNet] ne $root_net} { error "command clock: the command leaves hang from more than one net" }
    }
    set sinks {}
    set sx 0; set sy 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        incr sx $x; incr sy $y
        foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend sinks [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        }
    }
    set x [expr {$sx / [llength $leaves]}]
    set y [expr {$sy / [llength $leaves]}]
    set group [[lindex $leaves 0] getGroup]

    # Levels of the tree above the leaves, up to the clock port
    set levels [list $root_net]
    set net $root_net
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $cts_buffers} break
        set net [[[$driver getInst] findITerm A] getNet]
        lappend levels $net
    }

    set before [command_leaves_latest $sinks]
    set best [list $root_net 0 "" $before]
    set best_error [expr {abs($before - $target)}]
    foreach level $levels {
        set others [llength [lmap iterm [net_loads $level] { if {[$iterm getInst] in $leaves} continue; set iterm }]]
        foreach count {0 1 2} {
            set masters [expr {$count ? $cts_buffers : "none"}]
            foreach master $masters {
                if {$count == 0 && $others + [llength $leaves] > $max_fanout} continue
                if {$count > 0 && $others + 1 > $max_fanout} continue
                lassign [command_lead_chain $level $master $count command_clock_trial $x $y] end cells
                hang_command_leaves $leaves $end
                set latest [command_leaves_latest $sinks]
                hang_command_leaves $leaves $root_net
                foreach {buffer out} $cells { odb::dbInst_destroy $buffer; odb::dbNet_destroy $out }
                if {abs($latest - $target) < $best_error - 0.005} {
                    set best [list $level $count $master $latest]
                    set best_error [expr {abs($latest - $target)}]
                }
            }
        }
    }
    lassign $best level count master latest
    lassign [command_lead_chain $level $master $count command_clock_lead $x $y] end cells
    if {$group ne "NULL"} { foreach {buffer out} $cells { $group addInst $buffer } }
    hang_command_leaves $leaves $end
    set latest [command_leaves_latest $sinks]
    puts [format "command clock: leaves hung from %s through %d %s, latest command register %.3f ns (%.3f ns before), target %.3f ns" \
        [$level getName] $count [expr {$count ? $master : "buffers"}] $latest $before $target]
}
