# Current density in the power grid

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# SRAM macro: the 256x64 unless a release names another
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne ""} { set sram_master $::env(SRAM_MASTER) }

set layout $::env(OWN_LAYOUT)
set currents $::env(OWN_CURRENTS)
set failures 0
proc fail {message} { incr ::failures; puts "FAIL $message" }

foreach path [concat [list $tech_lef $layout] $currents] {
    if {![file exists $path]} { error "missing input $path" }
    if {[file extension $path] eq ".csv" && [file mtime $path] < [file mtime $layout]} { error "$path is older than $layout" }
}

# Read the DC limits of the technology LEF: mA per um of width on routing layers, mA per cut on cut layers
set limits {}
set stream [open $tech_lef]
set layer ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set layer $name }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
    if {$layer ne "" && [regexp {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)} $line -> value]} { dict set limits $layer $value }
}
close $stream
puts "DC limits: [join [lmap {name value} $limits {format {%s %s} $name $value}] {, }]"

# Read the layout
read_lef $tech_lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
if {[file extension $layout] eq ".def"} { read_def $layout } else { read_db $layout }
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {5 * $dbu}]
set tolerance 5

# Find how far the analysis may move a via's end on each layer. It merges the nodes of a
# shape that lie closer than its node pitch (10 um, or ten routing pitches if less), so a
# via's end can sit up to half of that from the via's centre.
set reach {}
foreach tech_layer [$tech getLayers] {
    if {[$tech_layer getType] ne "ROUTING"} continue
    dict set reach [$tech_layer getName] [expr {min(10 * $dbu, 10 * max(1, [$tech_layer getPitch])) / 2}]
}

# Add a rectangle to every bin it touches
proc add_shape {layer left bottom right top kind} {
    global bin tolerance
    for {set x [expr {($left - $tolerance) / $bin}]} {$x <= ($right + $tolerance) / $bin} {incr x} {
        for {set y [expr {($bottom - $tolerance) / $bin}]} {$y <= ($top + $tolerance) / $bin} {incr y} {
            lappend ::shapes($layer,$x,$y) [list $left $bottom $right $top $kind]
        }
    }
}

# Index the metal of one net by layer and 5 um bins: its wires, the metal of its vias, its block
# pins and the supply pins of every cell and SRAM on it. The grid analysis merges all of these into
# one conductor per layer, and places nodes at the centre of every pin shape.
proc index_net {net} {
    global bin
    array unset ::shapes
    array unset ::vias
    array unset ::via_record
    set ::via_count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "[string tolower [$box getWireShapeType]] wire"
                continue
            }
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            lassign [$box getViaXY] x y
            set cuts 0
            set cut_layer ""
            foreach shape [$via getBoxes] {
                set shape_layer [$shape getTechLayer]
                if {$shape_layer eq "NULL"} continue
                if {[$shape_layer getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [$shape_layer getName]
                    continue
                }
                add_shape [$shape_layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                    [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}] "via metal"
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            set id [incr ::via_count]
            set ::via_record($id) [list $cut_layer $cuts [$via getName] $x $y]
            for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
                for {set row [expr {[$box yMin] / $bin}]} {$row <= [$box yMax] / $bin} {incr row} {
                    lappend ::vias($column,$row) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layers $id]
                }
            }
        }
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "block pin"
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isPlaced]} continue
        set kind [expr {[[$inst getMaster] isBlock] ? "SRAM pin [[$iterm getMTerm] getName]" : "cell pin"}]
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set shape_layer [$shape getTechLayer]
                if {$shape_layer eq "NULL" || [$shape_layer getType] ne "ROUTING"} continue
                set rect [$shape getBox]
                $transform apply $rect
                add_shape [$shape_layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $kind
            }
        }
    }
}

proc holds {shape x y} {
    global tolerance
    lassign $shape left bottom right top
    expr {$x >= $left - $tolerance && $x <= $right + $tolerance && $y >= $bottom - $tolerance && $y <= $top + $tolerance}
}

proc touches {one other} {
    global tolerance
    lassign $one left bottom right top
    lassign $other other_left other_bottom other_right other_top
    expr {$left <= $other_right + $tolerance && $other_left <= $right + $tolerance && $bottom <= $other_top + $tolerance && $other_bottom <= $top + $tolerance}
}

proc narrow_side {shape} {
    lassign $shape left bottom right top
    expr {min($right - $left, $top - $bottom)}
}

# Width of the metal that carries a segment, and the kind of shape that sets it. The analysis
# puts a node at the centre of every pin shape, so many Metal1 segments slant from a rail into a
# cell's pin, or cross a rail between the pins of the rows on either side. A straight segment
# inside one shape takes that shape's width across it, and a slanted one its narrow side. A
# segment that no single shape holds takes the narrowest shape of the widest chain of touching
# shapes, inside its bounding box, that links its ends.
proc segment_width {layer x0 y0 x1 y1} {
    global bin tolerance
    set area [list [expr {min($x0, $x1) - $tolerance}] [expr {min($y0, $y1) - $tolerance}] \
        [expr {max($x0, $x1) + $tolerance}] [expr {max($y0, $y1) + $tolerance}]]
    lassign $area left bottom right top
    set candidates {}
    for {set x [expr {$left / $bin}]} {$x <= $right / $bin} {incr x} {
        for {set y [expr {$bottom / $bin}]} {$y <= $top / $bin} {incr y} {
            if {![info exists ::shapes($layer,$x,$y)]} continue
            foreach shape $::shapes($layer,$x,$y) {
                if {[touches $shape $area]} { lappend candidates $shape }
            }
        }
    }
    set candidates [lsort -unique $candidates]

    # Take the widest single shape that holds both ends
    set best 0
    set kind ""
    foreach shape $candidates {
        if {![holds $shape $x0 $y0] || ![holds $shape $x1 $y1]} continue
        lassign $shape left bottom right top
        if {$y0 == $y1 && $x0 != $x1} {
            set width [expr {$top - $bottom}]
        } elseif {$x0 == $x1 && $y0 != $y1} {
            set width [expr {$right - $left}]
        } else {
            set width [narrow_side $shape]
        }
        if {$width > $best} {
            set best $width
            set kind [lindex $shape 4]
        }
    }
    if {$best} { return [list $best $kind] }

    # Join shapes, widest first, until the two ends are linked
    set candidates [lsort -decreasing -command {apply {{one other} {
        expr {[narrow_side $one] - [narrow_side $other]}
    }}} $candidates]
    set group {}
    set count [llength $candidates]
    for {set index 0} {$index < $count} {incr index} {
        set shape [lindex $candidates $index]
        dict set group $index $index
        for {set earlier 0} {$earlier < $index} {incr earlier} {
            if {![touches $shape [lindex $candidates $earlier]]} continue
            set from [dict get $group $index]
            set to [dict get $group $earlier]
            if {$from == $to} continue
            dict for {member root} $group { if {$root == $from} { dict set group $member $to } }
        }
        set starts {}
        set ends {}
        dict for {member root} $group {
            set member_shape [lindex $candidates $member]
            if {[holds $member_shape $x0 $y0]} { lappend starts $root }
            if {[holds $member_shape $x1 $y1]} { lappend ends $root }
        }
        foreach root $starts {
            if {$root in $ends} {
                set kinds [lsort -unique [lmap member [dict keys $group] {lindex $candidates $member 4}]]
                return [list [narrow_side $shape] "[lindex $shape 4] in a chain of [join $kinds {, }]"]
            }
        }
    }
    return {0 ""}
}

# Distance from a point to a rectangle along the farther axis
proc distance {left bottom right top x y} {
    expr {max($left - $x, $x - $right, $bottom - $y, $y - $top, 0)}
}

# Via between two layers nearest to both ends of a segment, each end within the analysis's
# reach of the via's outline. Of two equally near, the one with fewer cuts is taken.
proc via_of {lower upper x0 y0 x1 y1} {
    global bin reach
    set lower_reach [dict get $reach $lower]
    set upper_reach [dict get $reach $upper]
    set found ""
    set found_distance 0
    for {set x [expr {($x0 - $lower_reach) / $bin}]} {$x <= ($x0 + $lower_reach) / $bin} {incr x} {
        for {set y [expr {($y0 - $lower_reach) / $bin}]} {$y <= ($y0 + $lower_reach) / $bin} {incr y} {
            if {![info exists ::vias($x,$y)]} continue
            foreach via $::vias($x,$y) {
                lassign $via left bottom right top layers id
                if {$layers ne [list $lower $upper]} continue
                set lower_distance [distance $left $bottom $right $top $x0 $y0]
                set upper_distance [distance $left $bottom $right $top $x1 $y1]
                if {$lower_distance > $lower_reach || $upper_distance > $upper_reach} continue
                set total [expr {$lower_distance + $upper_distance}]
                if {$found eq "" || $total < $found_distance
                    || ($total == $found_distance && [lindex $::via_record($id) 1] < [lindex $::via_record($found) 1])} {
                    set found $id
                    set found_distance $total
                }
            }
        }
    }
    return $found
}

# Compare with the limit and keep the worst of each layer
proc judge {key milliamperes limit place line} {
    upvar layer_worst layer_worst over over net_name net_name path path
    set ratio [expr {$milliamperes / $limit}]
    if {![dict exists $layer_worst $key] || $ratio > [lindex [dict get $layer_worst $key] 0]} {
        dict set layer_worst $key [list $ratio [format "%.4f mA of %.3f mA in %s" $milliamperes $limit $place]]
    }
    if {$ratio > $::worst_ratio} {
        set ::worst_ratio $ratio
        set ::worst_text [format "%.4f mA in %s %s, limit %.3f mA" $milliamperes $net_name $place $limit]
    }
    if {$ratio > 1.0} {
        incr over
        if {$over <= 10} { fail [format "%s line %d over its limit: %.4f mA in %s, limit %.3f mA" [file tail $path] $line $milliamperes $place $limit] }
    }
}

# Judge every segment of every net's current file
set worst_ratio 0.0
set worst_text ""
set segments 0
set unmatched 0
set layer_order [lmap tech_layer [$tech getLayers] {$tech_layer getName}]
foreach path $currents {
    set net_name [lindex [split [file tail $path] .] 0]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fail "no net $net_name in $layout for $path"; continue }
    puts "net $net_name: indexing its wires, vias and pins"
    index_net $net
    puts "net $net_name: reading $path"
    set stream [open $path]
    gets $stream header
    if {![string match "Node0 Layer,*Current*" $header]} { close $stream; error "$path has no current header: $header" }
    set layer_worst {}
    set layer_missing {}
    set matched {}
    set via_current {}
    set via_segments {}
    set via_line {}
    set over 0
    set read 0
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amperes
        set x0 [expr {round($x0 * $dbu)}]
        set y0 [expr {round($y0 * $dbu)}]
        set x1 [expr {round($x1 * $dbu)}]
        set y1 [expr {round($y1 * $dbu)}]
        set milliamperes [expr {abs($amperes) * 1000.0}]
        incr segments
        if {[incr read] % 100000 == 0} { puts "net $net_name: $read segments judged" }
        if {$layer0 eq $layer1} {
            set key $layer0
            lassign [segment_width $layer0 $x0 $y0 $x1 $y1] width kind
            if {!$width} {
                incr unmatched
                dict incr layer_missing $key
                if {$unmatched <= 5} { puts "no $layer0 metal of $net_name holds the segment $line" }
                continue
            }
            dict incr matched [expr {[string match "* in a chain *" $kind] ? "chain of shapes" : $kind}]
            if {![dict exists $limits $layer0]} { fail "$layer0 carries current but the LEF gives it no limit"; continue }
            set limit [expr {[dict get $limits $layer0] * $width / double($dbu)}]
            set place [format "%s %.2f um wide (%s) at (%.3f %.3f)-(%.3f %.3f)" $layer0 [expr {$width / double($dbu)}] $kind \
                [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
            judge $key $milliamperes $limit $place [expr {$read + 1}]
            continue
        }

        # Sum the current of each via over its segments, since the analysis may give every cut its own
        set id [via_of $layer0 $layer1 $x0 $y0 $x1 $y1]
        if {$id eq ""} {
            incr unmatched
            dict incr layer_missing "$layer0-$layer1"
            if {$unmatched <= 5} { puts "no via of $net_name holds the segment $line" }
            continue
        }
        dict incr matched via
        dict incr via_segments $id
        if {![dict exists $via_current $id]} {
            dict set via_current $id 0.0
            dict set via_line $id {0.0 0}
        }
        dict set via_current $id [expr {[dict get $via_current $id] + $milliamperes}]
        if {$milliamperes >= [lindex [dict get $via_line $id] 0]} { dict set via_line $id [list $milliamperes [expr {$read + 1}]] }
    }
    close $stream

    # Judge each via with all of its cuts, at the line of its largest segment
    dict for {id milliamperes} $via_current {
        lassign $via_record($id) cut_layer cuts name via_x via_y
        if {![dict exists $limits $cut_layer]} { fail "$cut_layer carries current but the LEF gives it no limit"; continue }
        set limit [expr {[dict get $limits $cut_layer] * $cuts}]
        set count [dict get $via_segments $id]
        set place [format "%s of %d cuts (%s, %s) at (%.3f %.3f)" $cut_layer $cuts $name [expr {$count == 1 ? "one segment" : "$count segments"}] \
            [expr {$via_x / double($dbu)}] [expr {$via_y / double($dbu)}]]
        judge $cut_layer $milliamperes $limit $place [lindex [dict get $via_line $id] 1]
    }

    # Report the worst segment of each layer, metal and cut layers in stack order
    set used [lsort -command {apply {{one other} {
        expr {[lsearch $::layer_order $one] - [lsearch $::layer_order $other]}
    }}} [dict keys $layer_worst]]
    foreach key $used {
        lassign [dict get $layer_worst $key] ratio text
        puts [format "net %s %-9s worst %5.1f%% of its limit: %s" $net_name $key [expr {100 * $ratio}] $text]
    }
    set lowest [lsearch $layer_order [lindex $used 0]]
    set highest [lsearch $layer_order [lindex $used end]]
    set idle {}
    foreach name [lrange $layer_order $lowest $highest] {
        if {[dict exists $limits $name] && $name ni $used} { lappend idle $name }
    }
    if {[llength $idle]} { puts "net $net_name: no segment on [join $idle {, }]" }
    dict for {key count} $layer_missing { puts "net $net_name $key: $count segments match no metal" }
    puts "net $net_name matched by shape: [join [lmap {kind count} $matched {format {%d %s} $count $kind}] {, }]"
    set net_worst [tcl::mathfunc::max 0.0 {*}[lmap {key value} $layer_worst {lindex $value 0}]]
    puts [format "net %s: %d segments, worst %.1f%% of its limit, %d over" $net_name $read [expr {100 * $net_worst}] $over]
}
if {$unmatched} { fail "$unmatched of $segments segments match no wire, via or pin of the layout, so their width is unknown" }
if {!$segments} { fail "the current files hold no segment" }

set figure [format "%d segments, worst %.1f%% of the LEF limit: %s" $segments [expr {100 * $worst_ratio}] $worst_text]
if {$failures} {
    puts "FAIL current density: $figure"
    exit 1
}
puts "PASS current density: $figure"
