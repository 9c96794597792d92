# Scan chain stitching by location

set block [ord::get_db_block]

# Trace a clock pin back to its port through buffers, inverters, clock gates and the lane clock muxes
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {1} {
        if {$net eq "NULL"} { return [list none 0] }
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $inverted] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return [list none 0] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_inv_* { set pin A; incr inverted }
            sg13g2_buf_* { set pin A }
            sg13g2_slgcp_* - sg13g2_lgcp_* { set pin CLK }
            sg13g2_mux2_* { set pin A0 }
            default { return [list unknown:$master 0] }
        }
        set net [[$inst findITerm $pin] getNet]
    }
}

# Sort the scan flops into chains: one for each read lane, one for the memory domain, one for APB
# and the rest for the core, so that no chain joins clocks that are asynchronous in the functional mode
set core_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    lassign [clock_root [$inst findITerm CLK]] root inverted
    if {[regexp {^dram_dqs_rd\[(\d)\]$} $root -> lane]} {
        set chain $lane
    } else {
        switch $root {
            clk_mem { set chain 9 }
            pclk { set chain 10 }
            clk_core { lappend core_flops $inst; continue }
            default { error "scan flop [$inst getName] is clocked from $root" }
        }
    }
    lappend members($chain) [list $inst [expr {$inverted % 2}]]
}

# Share the core flops among the remaining chains in horizontal strips
set core_chains [expr {$scan_chains - 11}]
set ordered [lsort -integer -index 1 [lmap inst $core_flops { list $inst [lindex [$inst getLocation] 1] }]]
set per_chain [expr {int(ceil(double([llength $ordered]) / $core_chains))}]
for {set index 0} {$index < [llength $ordered]} {incr index} {
    set inst [lindex $ordered $index 0]
    lassign [clock_root [$inst findITerm CLK]] root inverted
    lappend members([expr {11 + $index / $per_chain}]) [list $inst [expr {$inverted % 2}]]
}

# The clock gate that drives a flop's clock pin directly, or the flop itself if none does
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
                return [$iterm getInst]
            }
        }
    }
    return $inst
}

# Order a set of flops by nearest neighbour from a start point. The flops of one clock gate follow
# one another, so that only the steps between gates see the skew between their clocks: in release
# 1.1 the gated slices took about a thousand hold cells on the scan data inputs when chains wove
# between them.
proc nearest_order {flops x y} {
    set left {}
    set groups {}
    foreach inst $flops {
        lappend left $inst [$inst getLocation]
        dict lappend groups [clock_group $inst] $inst
    }
    set order {}
    while {[dict size $left]} {
        set best ""
        set best_distance 1e30
        dict for {inst location} $left {
            set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {$distance < $best_distance} { set best $inst; set best_distance $distance }
        }
        # Take the rest of the nearest flop's group, each time the nearest of them
        set group [clock_group $best]
        set members [dict get $groups $group]
        dict unset groups $group
        while {$best ne ""} {
            lappend order $best
            lassign [dict get $left $best] x y
            dict unset left $best
            set members [lsearch -all -inline -not -exact $members $best]
            set best ""
            set best_distance 1e30
            foreach inst $members {
                lassign [dict get $left $inst] mx my
                set distance [expr {abs($mx - $x) + abs($my - $y)}]
                if {$distance < $best_distance} { set best $inst; set best_distance $distance }
            }
        }
    }
    return $order
}

# Net of a port, made if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Stitch each chain: falling-edge flops first, then rising-edge ones, each part in nearest-neighbour order
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {![info exists members($chain)]} { error "scan chain $chain has no flops" }
    set falling [lmap item $members($chain) { if {[lindex $item 1]} { lindex $item 0 } else continue }]
    set rising [lmap item $members($chain) { if {![lindex $item 1]} { lindex $item 0 } else continue }]
    set scan_in_pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
    set start [[lindex [$scan_in_pin getBoxes] 0] xMin]
    set start_y [[lindex [$scan_in_pin getBoxes] 0] yMin]
    set order [nearest_order $falling $start $start_y]
    if {[llength $order]} { lassign [[lindex $order end] getLocation] start start_y }
    set order [concat $order [nearest_order $rising $start $start_y]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # Take the scan output off its tie cell and drive it from the last flop
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
        set loads [lmap iterm [$tie_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {![llength $loads]} {
            foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tie_net
        } else {
            # Rename a tie net that synthesis shared with other constant pins (the SRAMs' test
            # inputs), so that it no longer carries the port's name, which made the netlist show
            # two drivers on the scan output
            $tie_net rename "scan_tie_$chain"
        }
    }
    puts [format "scan chain %d: %d flops (%d on the falling edge)" $chain [llength $order] [llength $falling]]
}
