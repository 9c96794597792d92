# Placed cells by origin

proc fail {message} {
    puts "FAIL cell report: $message"
    exit 1
}

proc require {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { fail "$variable is not set" }
    set path $::env($variable)
    if {![file exists $path]} { fail "missing input $path" }
    return $path
}

proc grouped {number} {
    while {[regsub {^(-?\d+)(\d{3})} $number {\1,\2} number]} {}
    return $number
}

# Read the layout
set layout [require CELL_LAYOUT]
read_db $layout
set block [ord::get_db_block]
set db [ord::get_db]

# List the instances of one stage and stop
if {[info exists ::env(CELL_LIST_OUT)] && $::env(CELL_LIST_OUT) ne ""} {
    set out [open $::env(CELL_LIST_OUT) w]
    foreach inst [$block getInsts] { puts $out [list [$inst getName] [[$inst getMaster] getName]] }
    close $out
    puts "listed [grouped [llength [$block getInsts]]] instances of $layout"
    exit 0
}

# Read the instance names of the synthesized netlist
set netlist [require CELL_NETLIST]
set synthesized [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {![regexp {^\s*([A-Za-z]\w*)\s+\\?(\S+)\s*\(} $line -> cell name]} continue
    if {[$db findMaster $cell] eq "NULL"} continue
    dict set synthesized [string map {\\ ""} $name] $cell
}
close $file
if {![dict size $synthesized]} { fail "no cell instances found in $netlist" }

# Tie cells have an output and no signal input
proc tie_cell {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 0 && $outputs > 0}
}

# Origins, in report order. Cells that the flow adds are told apart by the names that each
# command gives them, as the stage databases show: ports buffered at global placement are named
# input and output, repair_design names fanout, load_slew, max_cap and wire (a long wire cut),
# setup repair names rebuffer, hold repair names hold, the tree builder names clkbuf and clone,
# and the edits in eco/ name eco.
# The lane launch structure names its port buffers lane*_out_* and read_window_out, its clock
# cells lane*_launch_clock* and the buffers of its scan connections *_scan. The tree stage names
# the early SRAM clock buffers after their SRAM (SRAM_clock and SRAM_clock_N), the command leaves
# command_clock_leaf*, the read lanes' shift clock delays u_rd_laneN_shift_clock*, the copies of a
# tree cell or clock gate for the far side of an SRAM row ORIGINAL_sideN and the buffers that move
# a head of the tree into the skew window HEAD_balance; setup repair names remapped gates remap,
# and the planned trees of the control nets name their buffers NET_tree_*.
set origins {
    logic "synthesized logic"
    register "synthesized registers"
    sram "SRAMs"
    clock_tree "clock tree buffers and inverters"
    clock_gate_copy "clock gate copies across SRAM rows"
    port_buffer "port buffers"
    lane_scan "lane launch scan buffers"
    control_tree "control net trees (scan_en, resets)"
    repair_design "slew, capacitance and fanout buffers"
    setup_repair "setup repair cells"
    hold "hold cells"
    antenna "antenna diodes"
    tie "tie cells"
    eco "ECO cells"
    other "no origin found"
    fill "fill"
}

proc origin {name master} {
    global synthesized
    if {[$master isBlock]} { return sram }
    if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} { return fill }
    if {[$master getType] eq "CORE_ANTENNACELL"} { return antenna }
    if {[tie_cell $master]} { return tie }
    if {[regexp {_side\d+$} $name] && [string match *lgcp* [$master getName]]} { return clock_gate_copy }
    if {[regexp {^(clkbuf_|clone_\d+_|lane\d_launch_clock)} $name] || [regexp {^u_sram_\w+_clock(_\d+)?$} $name] || [regexp {^command_clock_leaf\d+$} $name]} { return clock_tree }
    if {[regexp {^u_rd_lane\d_shift_clock(_\d+)?$} $name] || [regexp {_(side\d+|balance(_\d+)?)$} $name]} { return clock_tree }
    if {[regexp {^\w+_tree_\d+_\d+$} $name]} { return control_tree }
    if {[regexp {^u_wr_lane\d_\w+_scan$} $name]} { return lane_scan }
    if {[regexp {^((input|output)\d+|lane\d_out_.+|read_window_out)$} $name]} { return port_buffer }
    if {[regexp {^(fanout|load_slew|max_cap|wire)\d+$} $name]} { return repair_design }
    if {[regexp {^(rebuffer|remap)\d+$} $name]} { return setup_repair }
    if {[regexp {^hold\d+$} $name]} { return hold }
    if {[string match eco_* $name]} { return eco }
    if {[dict exists $synthesized [string map {\\ ""} $name]]} {
        if {[$master isSequential] && ![string match *lgcp* [$master getName]]} { return register }
        return logic
    }
    return other
}

# Classify the layout
set dbu [$block getDbUnitsPerMicron]
set unknown {}
foreach {key label} $origins {
    set count($key) 0
    set area($key) 0.0
}
set final [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set key [origin [$inst getName] $master]
    incr count($key)
    set area($key) [expr {$area($key) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$key eq "other"} { lappend unknown [$inst getName] }
    dict set final [string map {\\ ""} [$inst getName]] $key
}

# Count the synthesized cells that remain
set kept 0
set registers 0
set macros 0
dict for {name cell} $synthesized {
    set master [$db findMaster $cell]
    if {[$master isBlock]} { incr macros } elseif {[$master isSequential] && ![string match *lgcp* $cell]} { incr registers }
    if {[dict exists $final $name]} { incr kept }
}
puts [format "synthesized netlist %s: %s cells (%s registers, %s SRAMs), %s of them in the layout" \
    $netlist [grouped [dict size $synthesized]] [grouped $registers] [grouped $macros] [grouped $kept]]

# Report the classes
set placed [expr {[llength [$block getInsts]] - $count(fill)}]
set placed_area 0.0
foreach {key label} $origins { if {$key ne "fill"} { set placed_area [expr {$placed_area + $area($key)}] } }
puts ""
puts "cells by origin in $layout"
puts [format "  %-38s %8s %12s %7s" origin cells "area um2" share]
foreach {key label} $origins {
    if {$key eq "fill"} continue
    puts [format "  %-38s %8s %12s %6.1f%%" $label [grouped $count($key)] [grouped [expr {round($area($key))}]] \
        [expr {100.0 * $count($key) / max(1, $placed)}]]
}
puts [format "  %-38s %8s %12s" "placed cells, SRAMs included" [grouped $placed] [grouped [expr {round($placed_area)}]]]
puts [format "  %-38s %8s %12s" "fill, not counted as placed" [grouped $count(fill)] [grouped [expr {round($area(fill))}]]]

# Compare each stage with the one before it, the first with the synthesized netlist
proc tally {counts} {
    set parts {}
    foreach {key label} $::origins {
        if {[dict exists $counts $key]} { lappend parts "$label [grouped [dict get $counts $key]]" }
    }
    return [join $parts ", "]
}

set stage_other 0
if {[info exists ::env(CELL_STAGE_LISTS)] && $::env(CELL_STAGE_LISTS) ne ""} {
    puts ""
    puts "cells added and removed by each stage"
    set previous [dict create]
    dict for {name cell} $synthesized { dict set previous $name $cell }
    foreach list $::env(CELL_STAGE_LISTS) {
        if {![file exists $list]} { fail "missing input $list" }
        set current [dict create]
        set file [open $list]
        while {[gets $file line] >= 0} { dict set current [string map {\\ ""} [lindex $line 0]] [lindex $line 1] }
        close $file

        set added [dict create]
        set removed [dict create]
        set remaining 0
        set changed 0
        dict for {name cell} $current {
            if {[dict exists $previous $name]} {
                if {[dict get $previous $name] ne $cell} { incr changed }
                continue
            }
            set key [origin $name [$db findMaster $cell]]
            if {$key eq "other"} { incr stage_other }
            dict incr added $key
            if {[dict exists $final $name]} { incr remaining }
        }
        dict for {name cell} $previous {
            if {![dict exists $current $name]} { dict incr removed [origin $name [$db findMaster $cell]] }
        }
        set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
        set removed_count [tcl::mathop::+ 0 {*}[dict values $removed]]
        puts [format "  %-16s %s instances, %s added (%s remain), %s removed, %s resized or swapped" \
            [file rootname [file tail $list]] [grouped [dict size $current]] [grouped $added_count] [grouped $remaining] \
            [grouped $removed_count] [grouped $changed]]
        if {$added_count} { puts "      added: [tally $added]" }
        if {$removed_count} { puts "      removed: [tally $removed]" }
        set previous $current
    }
}

# Fail on any instance without an origin
if {[llength $unknown] || $stage_other} {
    fail "[grouped [llength $unknown]] instances of the layout and [grouped $stage_other] added at the stages have no origin: [join [lrange $unknown 0 9] {, }]"
}
puts ""
puts "cell report: [grouped $placed] placed cells, every instance has an origin"
