# Planned buffer trees of the control nets

# scan_en reaches every scan register's SCE pin and every clock gate's test enable, and each
# synchronized reset reaches the RESET_B pins of its domain, some 600 at most. Left to repair, with
# the kit's fanout limit of eight, scan_en grew a tree of 1,559 buffers and inverters up to 26
# deep in run r07, and the resets trees of about 1.5 times the cells they need. Here each such net
# gets a tree built on purpose before repair: its sinks are split by location into groups of at
# most max_fanout, each group gets a leaf buffer at its centre, and the leaves are grouped the
# same way, level by level, up to the net's driver.

# Split items {x y object} into count groups of nearby items, halving along the longer side
proc split_by_location {items count} {
    if {$count <= 1 || [llength $items] <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set first [expr {$count / 2}]
    set cut [expr {int(round([llength $items] * double($first) / $count))}]
    concat [split_by_location [lrange $items 0 [expr {$cut - 1}]] $first] \
        [split_by_location [lrange $items $cut end] [expr {$count - $first}]]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
    list $x $y
}

proc build_fanout_tree {net_name} {
    global max_fanout fanout_tree_leaf fanout_tree_trunk
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "fanout trees: no net $net_name" }
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend items [concat [pin_location $iterm] $iterm] }
    }
    set sinks [llength $items]
    set level 0
    set cells 0
    set name [regsub -all {[^A-Za-z0-9_]} $net_name _]
    while {[llength $items] > $max_fanout} {
        set master [[ord::get_db] findMaster [expr {$level ? $fanout_tree_trunk : $fanout_tree_leaf}]]
        set count [expr {int(ceil([llength $items] / double($max_fanout)))}]
        set next {}
        set index 0
        foreach group [split_by_location $items $count] {
            set buffer [odb::dbInst_create $block $master ${name}_tree_${level}_$index]
            set out [odb::dbNet_create $block ${name}_tree_${level}_${index}_net]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            set sx 0; set sy 0
            foreach item $group {
                lassign $item x y object
                set pin [expr {$level ? [$object findITerm A] : $object}]
                $pin disconnect
                $pin connect $out
                incr sx $x; incr sy $y
            }
            set cx [expr {$sx / [llength $group]}]
            set cy [expr {$sy / [llength $group]}]
            $buffer setLocation $cx $cy
            $buffer setPlacementStatus PLACED
            lappend next [list $cx $cy $buffer]
            incr index
            incr cells
        }
        set items $next
        incr level
    }
    puts [format "fanout tree %s: %d sinks, %d buffers in %d levels" $net_name $sinks $cells $level]
    return $cells
}

# The control nets: scan_en, and every net whose loads are mostly reset pins
proc build_fanout_trees {} {
    global fanout_tree_min_sinks
    set block [ord::get_db_block]
    set nets [list scan_en]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set loads 0
        set resets 0
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
        }
        if {!$tied && $loads >= $fanout_tree_min_sinks && $resets >= 0.9 * $loads} { lappend nets [$net getName] }
    }
    set total 0
    foreach net $nets { incr total [build_fanout_tree $net] }
    puts "fanout trees: [llength $nets] nets, $total buffers"
}

# Keep a planned tree's buffers and nets from the repairs, which rebuild hand-placed buffers
proc keep_fanout_trees {net_names} {
    set block [ord::get_db_block]
    foreach net_name $net_names {
        set name [regsub -all {[^A-Za-z0-9_]} $net_name _]
        set root [$block findNet $net_name]
        if {$root eq "NULL"} { error "fanout trees: no net $net_name" }
        $root setDoNotTouch 1
        set kept 0
        foreach inst [$block getInsts] {
            if {![string match ${name}_tree_* [$inst getName]]} continue
            $inst setDoNotTouch 1
            [[$inst findITerm X] getNet] setDoNotTouch 1
            incr kept
        }
        if {!$kept} { error "fanout trees: $net_name has no planned tree" }
        puts "fanout tree $net_name: $kept buffers and their nets kept from repair"
    }
}
