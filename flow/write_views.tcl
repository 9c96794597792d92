# Hand-off views of the routed block

source flow/setup.tcl
set views_dir $::env(VIEWS_DIR)
read_views slow
read_db $flow_dir/12_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

proc view_written {name start files} {
    set sizes [lmap file $files { format "%s %d" [file tail $file] [file size $file] }]
    puts [format "view %s: %.1f s, %s" $name [expr {([clock milliseconds] - $start) / 1000.0}] [join $sizes ", "]]
}

# Write the netlists, without the fill cells for timing and with every cell and supply for physical checks
set start [clock milliseconds]
write_verilog -remove_cells $fill_cells $views_dir/verilog/$top.v
write_verilog -include_pwr_gnd $views_dir/verilog/$top.pg.v
view_written netlist $start [list $views_dir/verilog/$top.v $views_dir/verilog/$top.pg.v]

# Cut boxes out of the outline: split it into vertical slabs at the box edges, take each slab's
# spans that no box covers, and join neighbouring slabs whose spans are the same
proc outline_minus {outline boxes} {
    lassign $outline left bottom right top
    set edges [list $left $right]
    foreach box $boxes { lappend edges [lindex $box 0] [lindex $box 2] }
    set edges [lsort -integer -unique $edges]
    set rects {}
    set previous ""
    set previous_start $left
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set x0 [lindex $edges $index]
        set x1 [lindex $edges $index+1]
        set covered {}
        foreach box $boxes {
            if {[lindex $box 0] <= $x0 && [lindex $box 2] >= $x1} { lappend covered [list [lindex $box 1] [lindex $box 3]] }
        }
        set free {}
        set y $bottom
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span low high
            if {$low > $y} { lappend free [list $y $low] }
            set y [expr {max($y, $high)}]
        }
        if {$y < $top} { lappend free [list $y $top] }
        if {$free ne $previous} {
            foreach span $previous { lappend rects [list $previous_start [lindex $span 0] $x0 [lindex $span 1]] }
            set previous $free
            set previous_start $x0
        }
    }
    foreach span $previous { lappend rects [list $previous_start [lindex $span 0] $right [lindex $span 1]] }
    return $rects
}

# Write the abstract: outline and pins as the router gives them, and obstructions of our own
set start [clock milliseconds]
write_abstract_lef $views_dir/work/abstract_pins.lef
set die [$block getDieArea]
set outline [list 0 0 [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]
set clearances {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set space [$layer getSpacing]
            dict lappend clearances [$layer getName] [list \
                [expr {max(0, [$box xMin] - [$die xMin] - $space)}] [expr {max(0, [$box yMin] - [$die yMin] - $space)}] \
                [expr {min([lindex $outline 2], [$box xMax] - [$die xMin] + $space)}] [expr {min([lindex $outline 3], [$box yMax] - [$die yMin] + $space)}]]
        }
    }
}

# Obstruct Metal1 to TopMetal1 over the whole outline but one minimum spacing round each pin, so
# that the top crosses the block on TopMetal2 alone. The router's own obstructions follow the block's
# wires, leave gaps between them, and cover the pins with the wires that leave them.
set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set obstructions [list "  OBS"]
foreach layer $obstruction_layers {
    set boxes [expr {[dict exists $clearances $layer] ? [dict get $clearances $layer] : {}}]
    set rects [outline_minus $outline $boxes]
    lappend obstructions "    LAYER $layer ;"
    foreach rect $rects { lappend obstructions "      RECT [join [lmap value $rect { um $value }] { }] ;" }
    puts "abstract: $layer obstructed by [llength $rects] rectangles, clear of [llength $boxes] pin shapes"
}
lappend obstructions "  END"

set source [open $views_dir/work/abstract_pins.lef]
set lines [split [read $source] "\n"]
close $source
set in_obstruction 0
set lef {}
foreach line $lines {
    if {$line eq "  OBS"} { set in_obstruction 1; continue }
    if {$in_obstruction} {
        if {$line eq "  END"} { set in_obstruction 0 }
        continue
    }
    if {$line eq "END $top"} { lappend lef {*}$obstructions }
    lappend lef $line
}
set target [open $views_dir/lef/$top.lef w]
puts -nonewline $target [join $lef "\n"]
close $target
view_written abstract $start [list $views_dir/lef/$top.lef]

# Copy the constraints, with every file that they source from constraints/ written in place
proc inline_sdc {path} {
    set source [open $path]
    set lines [split [string trimright [read $source] "\n"] "\n"]
    close $source
    set text {}
    foreach line $lines {
        if {[regexp {^source (constraints/\S+)$} $line -> included]} {
            lappend text "# Begin of $included" {*}[inline_sdc $included] "# End of $included"
        } else {
            lappend text $line
        }
    }
    return $text
}

# Write the values of settings that the flow reads from the environment (the speed grade's core
# period and setup uncertainty), so that the delivered constraints hold them without it
proc resolve_environment {lines} {
    set resolved {}
    foreach line $lines {
        if {[regexp {^set (\w+) \[(expr \{.*::env\(.*\})\]$} $line -> name expression]} {
            set line "set $name [uplevel #0 $expression]"
        }
        if {[string match "*::env(*" $line] && ![string match "#*" [string trim $line]]} {
            error "the delivered constraints would read the environment: $line"
        }
        lappend resolved $line
    }
    return $resolved
}

set start [clock milliseconds]
foreach mode {func shift} {
    set lines [resolve_environment [inline_sdc constraints/${top}_$mode.sdc]]
    set lines [linsert $lines 1 "# Copied from constraints/${top}_$mode.sdc by flow/write_views.tcl, with its sourced files written in place and the grade's clock values resolved"]
    set target [open $views_dir/sdc/${top}_$mode.sdc w]
    puts $target [join $lines "\n"]
    close $target
    if {$mode eq "func"} {
        # Leave the port drivers out of the timing model's constraints. A driver on the clock port
        # would count in every arc, and the top times its own drivers.
        set model_lines {}
        foreach line $lines {
            if {![string match "set_driving_cell *" $line]} { lappend model_lines $line }
        }
        set target [open $views_dir/work/func_model.sdc w]
        puts $target [join $model_lines "\n"]
        close $target
        puts "model constraints: [expr {[llength $lines] - [llength $model_lines]}] driver lines left out"
    }
}
view_written constraints $start [list $views_dir/sdc/${top}_func.sdc $views_dir/sdc/${top}_shift.sdc]

# Extract the parasitics at nominal RC, last, because extraction drops the router's patches
set start [clock milliseconds]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $views_dir/spef/$top.nom.spef
view_written parasitics $start [list $views_dir/spef/$top.nom.spef]
