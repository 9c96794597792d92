# Floorplan procedures shared by the floorplan scripts

# Find the SRAMs by the wrapper that holds each
proc find_sram {name} {
    set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] "$name.*"]
    set found [lmap inst_name $found {
        set inst [[ord::get_db_block] findInst $inst_name]
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        set inst
    }]
    if {[llength $found] != 1} { error "expected one SRAM under $name, found [llength $found]" }
    return [lindex $found 0]
}

# Find the cells that drive the command ports, through buffers and the read window gate.
# Lane enables stay in their lane's fence.
proc port_drivers {port_pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $port_pattern [$bterm getName]]} continue
        set pending [list [$bterm getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {$inst in $found} continue
                lappend found $inst
                if {[[$inst getMaster] isSequential]} continue
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
                }
            }
        }
    }
    return $found
}

proc make_fence {name left bottom right top members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts [format "fence %s: %d cells in (%.1f %.1f) (%.1f %.1f)" $name [llength $members] $left $bottom $right $top]
}


# Cells of a unit: synthesis keeps the names of registers only, so the unit is its registers and
# the logic that drives nothing but them
proc unit_cells {prefix} {
    set block [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        if {[string match "$prefix.*" [$inst getName]] && [$inst getGroup] eq "NULL"} { dict set members $inst 1 }
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[dict exists $members $inst] || [$inst getGroup] ne "NULL"} continue
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} continue
            set loads 0
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[llength [[$iterm getNet] getBTerms]]} { set inside 0 }
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    incr loads
                    if {![dict exists $members [$load getInst]]} { set inside 0 }
                }
            }
            if {$loads && $inside} { dict set members $inst 1; set changed 1 }
        }
    }
    return [dict keys $members]
}

# A region that keeps the cells of a unit, or of a list of units, at a density, width from the
# cells' area, placed at x from the left (anchor left), around x (anchor centre), between bottom
# and top
proc unit_region {name prefix anchor x bottom top density} {
    global core_left core_width
    set block [ord::get_db_block]
    if {[llength $prefix] == 1} {
        set cells [unit_cells $prefix]
    } else {
        set cells [lsort -unique [concat {*}[lmap unit $prefix { unit_cells $unit }]]]
    }
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set width [expr {$area / ($density * ($top - $bottom))}]
    set left [expr {$anchor eq "left" ? $x : $x - $width / 2.0}]
    set left [expr {max($core_left, $left)}]
    set right [expr {min($core_left + $core_width, $left + $width)}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells { $group addInst $inst }
    puts [format "region %s: %d cells, %.0f um2 in (%.1f %.1f) (%.1f %.1f)" $name [llength $cells] $area $left $bottom $right $top]
}


# Place pins along an edge in the order given, centred on a span, at the settings' pitch unless
# a pitch is given, and from a start on the grid given
proc place_pin_row {names edge from to {pitch ""} {grid 0.48}} {
    global pin_pitch pin_layer_vertical pin_layer_horizontal die_width die_height
    if {$pitch eq ""} { set pitch $pin_pitch }
    set count [llength $names]
    if {!$count} return
    set span [expr {($count - 1) * $pitch}]
    if {$span > $to - $from} { error "[llength $names] pins do not fit between $from and $to on the $edge edge" }
    set position [expr {round(($from + $to - $span) / 2.0 / $grid) * $grid}]
    foreach name $names {
        switch $edge {
            bottom { set layer $pin_layer_vertical; set location [list $position 0.5]; set size {0.3 1.0} }
            top { set layer $pin_layer_vertical; set location [list $position [expr {$die_height - 0.5}]]; set size {0.3 1.0} }
            left { set layer $pin_layer_horizontal; set location [list 0.5 $position]; set size {1.0 0.3} }
            right { set layer $pin_layer_horizontal; set location [list [expr {$die_width - 0.5}] $position]; set size {1.0 0.3} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

proc bus {name high} {
    set names {}
    for {set bit $high} {$bit >= 0} {incr bit -1} { lappend names "$name\[$bit\]" }
    return $names
}
