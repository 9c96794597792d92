# Shared tie cells

# Repair gives every constant SRAM pin its own tie cell, 1,258 of 2,162 in run r07. Join the
# constant SRAM pins of one value that lie near each other on one tie cell instead: at most
# tie_max_fanout pins, each within tie_max_distance (um, Manhattan) of the group's first pin, with
# the tie placed at the pins' centre. The shared ties and their nets are held with dont_touch, since
# repair would split them again. The register reset pins tied high are left to repair, which
# already gives each tie cell eight of them.
proc share_ties {} {
    global tie_max_fanout tie_max_distance
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($tie_max_distance * $dbu)}]
    set before 0
    set shared {}
    set pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_tie* [$master getName]] || [$inst isDoNotTouch]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
            set on_srams 1
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { set on_srams 0 }
            }
            if {!$on_srams} continue
            incr before
            lappend shared $inst
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                lassign [$load getAvgXY] ok x y
                if {!$ok} { set box [[$load getInst] getBBox]; set x [$box xMin]; set y [$box yMin] }
                dict lappend pins [$master getName] [list $x $y $load]
            }
        }
    }
    set kept 0
    dict for {master_name loads} $pins {
        set master [[ord::get_db] findMaster $master_name]
        set output [lindex [lmap mterm [$master getMTerms] { if {[$mterm getIoType] eq "OUTPUT"} { set mterm } else continue }] 0]
        # Sweep the pins by row band, then along x, and cut a group when it is full or a pin is too far
        set loads [lsort -command {apply {{a b} {
            set ya [expr {[lindex $a 1] / 20000}]; set yb [expr {[lindex $b 1] / 20000}]
            if {$ya != $yb} { return [expr {$ya < $yb ? -1 : 1}] }
            expr {[lindex $a 0] < [lindex $b 0] ? -1 : ([lindex $a 0] > [lindex $b 0] ? 1 : 0)}
        }}} $loads]
        set groups {}
        set group {}
        foreach load $loads {
            lassign $load x y
            if {[llength $group]} {
                lassign [lindex $group 0] x0 y0
                if {[llength $group] >= $tie_max_fanout || abs($x - $x0) + abs($y - $y0) > $reach} {
                    lappend groups $group
                    set group {}
                }
            }
            lappend group $load
        }
        if {[llength $group]} { lappend groups $group }
        set index 0
        foreach group $groups {
            set name "tie_shared_${master_name}_$index"
            set tie [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm [$output getName]] connect $net
            set sx 0; set sy 0
            foreach load $group {
                lassign $load x y iterm
                $iterm disconnect
                $iterm connect $net
                incr sx $x; incr sy $y
            }
            set n [llength $group]
            $tie setLocation [expr {$sx / $n}] [expr {$sy / $n}]
            $tie setPlacementStatus PLACED
            $tie setDoNotTouch 1
            $net setDoNotTouch 1
            incr index
            incr kept
        }
    }
    # Take out the tie cells whose pins moved, and their nets
    foreach inst $shared {
        set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        set net [$output getNet]
        if {[llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} {
            error "ties: [$inst getName] still drives pins"
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    puts "ties: $before tie cells of SRAM pins joined into $kept, at most $tie_max_fanout pins each within $tie_max_distance um"
}
