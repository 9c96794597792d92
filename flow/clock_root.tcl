# Root buffer of a clock tree in the spine (speed grades that set clock_root_spine)
#
# The tree builder places the root buffer among its sinks. Where that lands in an SRAM column, the
# root net's loads stand on both sides of an SRAM row, and the split of such nets
# (flow/clock_sides.tcl) hangs copies of the root on the clock port's own net. In the 160 MHz
# grade's first layout the port then drove eight 8x buffers over the die, 0.69 pF with a slew of
# 1.09 ns, and every register's clock came 0.6 ns later than in release 1.1 (2.59 ns median
# against 2.00 ns), over the 2.7 ns insertion limit. Here the root buffer of each listed clock
# moves into the spine between the SRAM columns, at its own height, before the split, so that no
# net of the root crosses an SRAM row. Detailed placement legalizes it with the tree's other cells.

proc move_clock_roots_to_spine {clocks} {
    set block [ord::get_db_block]
    set columns {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
    }
    set lefts [lsort -integer -unique [lmap column $columns { lindex $column 0 }]]
    if {[llength $lefts] != 2} { error "clock root: expected two SRAM columns, found [llength $lefts]" }
    set left_right 0
    set right_left 1e18
    foreach column $columns {
        lassign $column x0 x1
        if {$x0 == [lindex $lefts 0]} { set left_right [expr {max($left_right, $x1)}] } else { set right_left [expr {min($right_left, $x0)}] }
    }
    set spine_x [expr {($left_right + $right_left) / 2}]
    foreach clock $clocks {
        set bterm [$block findBTerm $clock]
        if {$bterm eq "NULL"} { error "clock root: no port $clock" }
        set roots {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} { lappend roots [$iterm getInst] }
        }
        if {[llength $roots] != 1} { error "clock root: $clock drives [llength $roots] tree buffers, not one" }
        set root [lindex $roots 0]
        lassign [$root getLocation] x y
        set width [[$root getMaster] getWidth]
        $root setLocation [expr {$spine_x - $width / 2}] $y
        puts [format "clock root: %s moved from (%.1f, %.1f) to (%.1f, %.1f) in the spine" [$root getName] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {($spine_x - $width / 2) / 1000.0}] [expr {$y / 1000.0}]]
    }
}
