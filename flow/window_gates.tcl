# Window gates on the routed database, for releases that lay out the read window copies
#
# Sourced by flow/eco.tcl on the routed and extracted design, before the clock ECO. Each read lane
# keeps its window OR as one gate (u_rd_laneN.window), which drives the lane's entry marks and must
# reach them within the read window copies' bound. The tree stage's repair and legalization can
# leave that gate far from both its inputs and its loads, behind a chain of repair buffers: on
# layout n5 of release 1.4, lane 8's gate stood 166 um from where placement put it, about 50 um
# left of its copies and its marks, behind two repair inverters, and its marks missed the flow's
# bound by 0.150 ns (record r27).
#
# For each lane whose worst path through its gate misses the bound by more than
# window_gate_slack_limit on the routed wires, the gate's chain of repair buffers and inverter pairs
# is taken out, so that the gate drives the marks itself, the gate goes to the centre of the
# pins that it joins (its inputs' drivers and its loads) and takes its library's strongest size,
# and it is legalized with every other cell held. The nets on its pins are routed again. A lane
# whose chain inverts any load, or reaches a named cell outside the lane, is left as it is.

# A pin's position (iterm_xy)
source flow/clock_sides.tcl

set window_gate_sizes {sg13g2_nand2b_2 sg13g2_nor2b_2 sg13g2_or2_2}
# A lane is changed where its gate misses the flow's bound by more than this (ns). In trial w1 of
# record r27 a limit of 0.05 ns also moved lane 2's gate (-0.056 ns), and legalization found it a
# site 35 um from its pins' centre, which lost 0.033 ns; lane 8 alone (trial w2) left the sign-off
# command's slack check at +0.018 ns.
set window_gate_slack_limit -0.10

# Repair cells that a chain may hold: names the repairs give, and their masters
proc window_gate_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} { return "" }
    if {![regexp {^(rebuffer|load_slew|max_cap|fanout|split)} [$inst getName]]} { return "" }
    return $kind
}

proc window_gate_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return "NULL"
}

# Walk the chain below a net: the repeater cells and the loads that they reach, each with its
# inversion count. Returns {ok cells loads}; ok is 0 where a load is inverted or a chain cell
# reaches a cell of another unit.
proc window_gate_chain {net lane {inverted 0} {depth 0}} {
    set cells {}
    set loads {}
    if {$depth > 6} { return [list 0 {} {}] }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [window_gate_repeater $inst]
        if {$kind eq ""} {
            if {$depth > 0 && ![string match "u_rd_lane$lane.*" [$inst getName]] && ![string match {_*_} [$inst getName]]} {
                return [list 0 {} {}]
            }
            lappend loads [list $iterm $inverted]
            continue
        }
        set output [window_gate_output $inst]
        if {$output eq "NULL"} { return [list 0 {} {}] }
        lappend cells $inst
        lassign [window_gate_chain [$output getNet] $lane [expr {$inverted ^ ($kind eq "inv")}] [expr {$depth + 1}]] ok below_cells below_loads
        if {!$ok} { return [list 0 {} {}] }
        lappend cells {*}$below_cells
        lappend loads {*}$below_loads
    }
    foreach load $loads {
        if {[lindex $load 1]} { return [list 0 {} {}] }
    }
    return [list 1 $cells $loads]
}

proc window_gate_eco {} {
    global window_gate_sizes window_gate_slack_limit flow_dir
    set block [ord::get_db_block]
    set changed {}
    set nets [dict create]
    global_route -start_incremental
    for {set lane 0} {$lane < 9} {incr lane} {
        set net [$block findNet "u_rd_lane$lane.window"]
        if {$net eq "NULL"} { puts "window gates: lane $lane has no window net"; continue }
        set driver "NULL"
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} { puts "window gates: lane $lane window net has no driver"; continue }
        set gate [$driver getInst]
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$gate getName]]/[[$driver getMTerm] getName]]
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack >= $window_gate_slack_limit} continue
        lassign [window_gate_chain $net $lane] ok cells loads
        if {!$ok} {
            puts [format "window gates: lane %d gate %s at %.3f ns left as it is: its chain inverts a load or leaves the lane" $lane [$gate getName] $slack]
            continue
        }
        # Take the chain out: every load joins the window net itself
        foreach load $loads {
            set iterm [lindex $load 0]
            if {[$iterm getNet] eq $net} continue
            dict set nets [[$iterm getNet] getName] 1
            $iterm disconnect
            $iterm connect $net
        }
        foreach cell $cells {
            set output [window_gate_output $cell]
            set inner [$output getNet]
            foreach iterm [$cell getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
            odb::dbInst_destroy $cell
            if {[llength [$inner getITerms]] == 0 && [llength [$inner getBTerms]] == 0} { odb::dbNet_destroy $inner }
        }
        # The centre of the pins that the gate joins
        set sx 0; set sy 0; set n 0
        foreach iterm [$gate getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial] || [$iterm isOutputSignal]} continue
            foreach source [$other getITerms] {
                if {![$source isOutputSignal]} continue
                lassign [iterm_xy $source] x y
                incr sx $x; incr sy $y; incr n
            }
            dict set nets [$other getName] 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [iterm_xy $iterm] x y
            incr sx $x; incr sy $y; incr n
        }
        set box [$gate getBBox]
        set from [list [$box xMin] [$box yMin]]
        $gate setLocation [expr {$sx / $n - [$box getDX] / 2}] [expr {$sy / $n - [$box getDY] / 2}]
        set master [[$gate getMaster] getName]
        regsub {_[0-9]+$} $master {} family
        foreach size $window_gate_sizes {
            if {[string match "${family}_*" $size] && $size ne $master} {
                $gate swapMaster [[ord::get_db] findMaster $size]
            }
        }
        dict set nets [$net getName] 1
        lappend changed $gate
        puts [format "window gates: lane %d gate %s (%s, now %s) at %.3f ns: %d chain cells taken out, %d loads, moved from (%.1f, %.1f) to the pins' centre (%.1f, %.1f)" \
            $lane [$gate getName] $master [[$gate getMaster] getName] $slack [llength $cells] [llength $loads] \
            [expr {[lindex $from 0] / 1000.0}] [expr {[lindex $from 1] / 1000.0}] [expr {$sx / $n / 1000.0}] [expr {$sy / $n / 1000.0}]]
    }
    if {![llength $changed]} {
        global_route -end_incremental
        puts "window gates: every lane within the bound"
        return 0
    }
    # Legalize the moved gates with every other cell held, then route the nets on their pins again
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $changed $inst] >= 0} continue
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend held $inst }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach gate $changed {
        set box [$gate getBBox]
        puts [format "window gates: %s legalized at (%.1f, %.1f)" [$gate getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    }
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/logs/window_gates_route_drc.rpt -verbose 0
    return 1
}
