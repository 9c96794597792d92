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
