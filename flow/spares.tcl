# Spare cells

# Clusters of spare gates on a regular grid over the standard-cell area, so that a later fix can
# be made in metal alone. Each cluster holds the cells below and tie-low cells that drive all
# their inputs, at most tie_max_fanout pins each, with every output left open. The grid has spare_columns by spare_rows points, its
# first and last rows half the lane band from the core's bottom and top edges, so that the lowest
# row falls inside the lane fences. A grid point over an SRAM moves to the nearest row.
set spare_columns 8
set spare_rows 5
# Largest distance (um) from any point of the standard-cell area to the nearest cluster
set spare_reach 200.0
# Step (um) of the grid of points at which that distance is measured
set spare_sample_step 10.0
set spare_kinds {
    flop sg13g2_sdfrbpq_1
    mux sg13g2_mux2_1
    aoi sg13g2_a21oi_1
    nand sg13g2_nand2_1
    nand sg13g2_nand2_1
    nor sg13g2_nor2_1
    buffer sg13g2_buf_1
    inverter sg13g2_inv_1
}
set spare_tie sg13g2_tielo

# Rows of the block by row line: core-relative index, then {left right orient} of each segment
proc spare_row_lines {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set lines {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set index [expr {([$box yMin] - [$core yMin]) / [$box dy]}]
        if {[$box yMin] != [$core yMin] + $index * [$box dy]} { error "spares: row [$row getName] is off the row grid" }
        dict lappend lines $index [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $lines
}

# Nearest point (dbu) of the rows to a point
proc spare_nearest_row_point {lines row_height core_bottom x y} {
    set best {}
    set best_distance 1e18
    dict for {index segments} $lines {
        set bottom [expr {$core_bottom + $index * $row_height}]
        set row_y [expr {min(max($y, $bottom), $bottom + $row_height - 1)}]
        foreach segment $segments {
            lassign $segment left right
            set row_x [expr {min(max($x, $left), $right - 1)}]
            set distance [expr {hypot($row_x - $x, $row_y - $y)}]
            if {$distance < $best_distance} { set best_distance $distance; set best [list $row_x $row_y] }
        }
    }
    return $best
}

# Farthest sample point of the rows from a set of centres: {distance_um x_um y_um}
proc spare_farthest_point {lines row_height core centres step} {
    lassign $core core_left core_bottom core_right core_top
    set worst {0.0 0.0 0.0}
    for {set y $core_bottom} {$y < $core_top} {incr y $step} {
        set index [expr {($y - $core_bottom) / $row_height}]
        if {![dict exists $lines $index]} continue
        foreach segment [dict get $lines $index] {
            lassign $segment left right
            set first [expr {$core_left + int(ceil(double($left - $core_left) / $step)) * $step}]
            for {set x $first} {$x < $right} {incr x $step} {
                set nearest 1e18
                foreach centre $centres {
                    lassign $centre cx cy
                    set distance [expr {hypot($x - $cx, $y - $cy)}]
                    if {$distance < $nearest} { set nearest $distance }
                }
                if {$nearest > [lindex $worst 0] * 1000.0} {
                    set worst [list [expr {$nearest / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
                }
            }
        }
    }
    return $worst
}

# Label of a box: the region whose boundary holds it, "" for none, or "split" where it crosses a
# region's edge
proc spare_region_of {regions left bottom right top} {
    foreach {name boxes} $regions {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$left >= $x0 && $right <= $x1 && $bottom >= $y0 && $top <= $y1} { return $name }
            if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} { return split }
        }
    }
    return ""
}

# Free pieces of one row line: {left right orient label}, between placed cells, blockages and
# halos, cut at region edges
proc spare_free_pieces {segments used regions bottom top} {
    set pieces {}
    set used [lsort -integer -index 0 $used]
    foreach segment $segments {
        lassign $segment left right orient
        set cuts {}
        foreach {name boxes} $regions {
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$y0 >= $top || $y1 <= $bottom} continue
                lappend cuts $x0 $x1
            }
        }
        set gaps {}
        set start $left
        foreach interval $used {
            lassign $interval x0 x1
            if {$x1 <= $start || $x0 >= $right} continue
            if {$x0 > $start} { lappend gaps [list $start $x0] }
            set start [expr {max($start, $x1)}]
        }
        if {$start < $right} { lappend gaps [list $start $right] }
        foreach gap $gaps {
            lassign $gap gap_left gap_right
            set edges [list $gap_left $gap_right]
            foreach cut $cuts { if {$cut > $gap_left && $cut < $gap_right} { lappend edges $cut } }
            set edges [lsort -integer -unique $edges]
            for {set i 0} {$i < [llength $edges] - 1} {incr i} {
                set piece_left [lindex $edges $i]
                set piece_right [lindex $edges [expr {$i + 1}]]
                set label [spare_region_of $regions $piece_left $bottom $piece_right $top]
                if {$label ne "split"} { lappend pieces [list $piece_left $piece_right $orient $label] }
            }
        }
    }
    return $pieces
}

# Insert the spare clusters into the loaded block and write their map to map_file. Runs on a placed
# block with its fillers removed, before filler placement and routing.
proc insert_spare_cells {map_file {columns ""} {rows ""}} {
    global spare_columns spare_rows spare_reach spare_sample_step spare_kinds spare_tie scan_flop_map lane_band_height tie_max_fanout
    set started [clock milliseconds]
    if {$columns eq ""} { set columns $spare_columns }
    if {$rows eq ""} { set rows $spare_rows }
    if {$columns < 1 || $rows < 2} { error "spares: a grid of $columns by $rows points is too small" }
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_box [$block getCoreArea]
    set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
    lassign $core core_left core_bottom core_right core_top

    # Check the masters, and that the spare flop is the scan chains' flop
    set kinds $spare_kinds
    foreach {kind master_name} [concat $kinds tie $spare_tie] {
        if {[$db findMaster $master_name] eq "NULL"} { error "spares: no cell $master_name" }
    }
    set inputs 0
    foreach {kind master_name} $kinds {
        foreach mterm [[$db findMaster $master_name] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { incr inputs }
        }
    }
    set tie_count [expr {($inputs + $tie_max_fanout - 1) / $tie_max_fanout}]
    set flop_master [dict get $kinds flop]
    if {$flop_master ne [dict get $scan_flop_map sg13g2_dfrbpq_1]} { error "spares: $flop_master is not the scan flop of sg13g2_dfrbpq_1" }
    set scan_flops 0
    foreach inst [$block getInsts] { if {[[$inst getMaster] getName] eq $flop_master} { incr scan_flops } }
    if {!$scan_flops} { error "spares: the design has no $flop_master" }
    set site_width [[[$db findMaster $spare_tie] getSite] getWidth]
    set row_height [[[$db findMaster $spare_tie] getSite] getHeight]

    # Refuse a block with fillers or spares in it
    set fillers 0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} { incr fillers }
        if {[string match spare_* [$inst getName]]} { error "spares: the block already holds [$inst getName]" }
        if {![$inst isPlaced]} { incr unplaced }
    }
    if {$fillers} { error "spares: $fillers filler cells in the block, remove them first" }
    if {$unplaced} { puts "spares: note: $unplaced cells are not placed and do not block sites" }

    # Collect the rows and the regions
    set lines [spare_row_lines]
    dict for {index segments} $lines {
        foreach segment $segments {
            if {([lindex $segment 0] - $core_left) % $site_width} { error "spares: a row of line $index starts off the core's site grid" }
        }
    }
    set regions {}
    set groups {}
    foreach region [$block getRegions] {
        set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
        lappend regions [$region getName] $boxes
        set group [lindex [$region getGroups] 0]
        if {$group eq "" || $group eq "NULL"} { error "spares: region [$region getName] has no group" }
        dict set groups [$region getName] $group
    }

    # Map the sites taken by placed cells, placement blockages and macro halos
    set used {}
    set obstacles {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    }
    foreach blockage [$block getBlockages] {
        # A soft blockage only steers global placement; its rows stay free for spares
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        set first [expr {max(0, ($y0 - $core_bottom) / $row_height)}]
        set last [expr {($y1 - 1 - $core_bottom) / $row_height}]
        for {set index $first} {$index <= $last} {incr index} { dict lappend used $index [list $x0 $x1] }
    }

    # Plan the grid, each point moved into the rows
    set pitch_x [expr {double($core_right - $core_left) / $columns}]
    set edge_y [expr {round($lane_band_height / 2.0 * $dbu)}]
    set pitch_y [expr {double($core_top - $core_bottom - 2 * $edge_y) / ($rows - 1)}]
    set plan {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round($core_left + ($column + 0.5) * $pitch_x)}]
            set y [expr {round($core_bottom + $edge_y + $row * $pitch_y)}]
            set point [spare_nearest_row_point $lines $row_height $core_bottom $x $y]
            if {$point ni $plan} { lappend plan $point }
        }
    }
    set step [expr {round($spare_sample_step * $dbu)}]
    lassign [spare_farthest_point $lines $row_height $core $plan $step] distance worst_x worst_y
    puts [format "spares: grid of %d by %d points, %d clusters planned, farthest point %.1f um at (%.1f, %.1f)" \
        $columns $rows [llength $plan] $distance $worst_x $worst_y]
    if {$distance > $spare_reach} {
        error [format "spares: the point (%.1f, %.1f) is %.1f um from the nearest cluster, over the %.0f um reach" \
            $worst_x $worst_y $distance $spare_reach]
    }

    # Place each cluster's cells, largest first, on the free sites nearest its centre. A cluster
    # keeps to the region of its centre, or to no region, so that detailed placement finds each
    # cell legal.
    set pieces {}
    set clusters {}
    set cluster_index 0
    foreach point $plan {
        lassign $point cx cy
        set name [format %02d $cluster_index]
        set label [spare_region_of $regions $cx $cy [expr {$cx + 1}] [expr {$cy + 1}]]
        if {$label eq "split"} { set label "" }
        set cells {}
        set counts {}
        foreach {kind master_name} [concat $kinds [lrepeat $tie_count tie $spare_tie]] {
            set master [$db findMaster $master_name]
            set width [$master getWidth]
            if {$kind eq "tie"} {
                set inst_name spare_${name}_tie[llength [lsearch -all -glob [lmap cell $cells { $cell getName }] *_tie*]]
            } else {
                set inst_name spare_${name}_${kind}[expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
                dict incr counts $kind
            }
            # Search the row lines outward from the centre's line
            set centre_index [expr {($cy - $core_bottom) / $row_height}]
            set best {}
            set best_distance 1e18
            for {set offset 0} {$offset < 400} {incr offset} {
                if {$offset * $row_height - $row_height > $best_distance} break
                foreach index [lsort -unique [list [expr {$centre_index - $offset}] [expr {$centre_index + $offset}]]] {
                    if {![dict exists $lines $index]} continue
                    set bottom [expr {$core_bottom + $index * $row_height}]
                    if {![dict exists $pieces $index]} {
                        set line_used [expr {[dict exists $used $index] ? [dict get $used $index] : {}}]
                        dict set pieces $index [spare_free_pieces [dict get $lines $index] $line_used $regions $bottom [expr {$bottom + $row_height}]]
                    }
                    set dy [expr {$bottom + $row_height / 2.0 - $cy}]
                    foreach piece [dict get $pieces $index] {
                        lassign $piece left right orient piece_label
                        if {$piece_label ne $label || $right - $left < $width} continue
                        set x [expr {min(max($cx - $width / 2, $left), $right - $width)}]
                        set x [expr {$core_left + (($x - $core_left) / $site_width) * $site_width}]
                        if {$x < $left} { incr x $site_width }
                        if {$x + $width > $right} continue
                        set distance [expr {hypot($x + $width / 2.0 - $cx, $dy)}]
                        if {$distance < $best_distance} {
                            set best_distance $distance
                            set best [list $index $x $bottom $orient]
                        }
                    }
                }
            }
            if {$best eq ""} { error "spares: no free site for $inst_name near ([expr {$cx / double($dbu)}], [expr {$cy / double($dbu)}])" }
            lassign $best index x y orient
            set inst [odb::dbInst_create $block $master $inst_name]
            if {$inst eq "NULL"} { error "spares: cannot create $inst_name" }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            if {$label ne ""} { [dict get $groups $label] addInst $inst }
            lappend cells $inst
            # Take the sites from the free pieces and from the map of taken sites
            dict lappend used $index [list $x [expr {$x + $width}]]
            set kept {}
            foreach piece [dict get $pieces $index] {
                lassign $piece left right piece_orient piece_label
                if {$x >= $right || $x + $width <= $left} { lappend kept $piece; continue }
                if {$x > $left} { lappend kept [list $left $x $piece_orient $piece_label] }
                if {$x + $width < $right} { lappend kept [list [expr {$x + $width}] $right $piece_orient $piece_label] }
            }
            dict set pieces $index $kept
        }

        # Tie every spare input low. The flop's reset pin is active low, so the flop sits in reset
        # with its output at a known 0 and its clock still: it adds no clock load and no unknown
        # state, and a fix that uses it moves its clock and reset pins to real nets with its data.
        # Each tie takes at most tie_max_fanout pins, as the flow's shared ties do.
        set ties [lrange $cells end-[expr {$tie_count - 1}] end]
        set tie_nets {}
        foreach tie $ties {
            set net [odb::dbNet_create $block spare_${name}_low[llength $tie_nets]]
            if {$net eq "NULL"} { error "spares: cannot create net spare_${name}_low[llength $tie_nets]" }
            $net setSigType SIGNAL
            [$tie findITerm [lindex [lmap mterm [[$tie getMaster] getMTerms] { if {[$mterm getIoType] eq "OUTPUT"} { $mterm getName } else continue }] 0]] connect $net
            lappend tie_nets $net
        }
        set pins 0
        foreach inst [lrange $cells 0 end-$tie_count] {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
                    $iterm connect [lindex $tie_nets [expr {$pins / $tie_max_fanout}]]
                    incr pins
                }
            }
        }
        # Hold the cells and the tie nets against repair and buffering
        foreach inst $cells { $inst setDoNotTouch 1 }
        foreach net $tie_nets { $net setDoNotTouch 1 }

        # Measure the cluster's centre and spread from its cells
        set sx 0.0
        set sy 0.0
        foreach inst $cells {
            set box [$inst getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set mx [expr {$sx / [llength $cells]}]
        set my [expr {$sy / [llength $cells]}]
        set spread 0.0
        foreach inst $cells {
            set box [$inst getBBox]
            set spread [expr {max($spread, hypot(([$box xMin] + [$box xMax]) / 2.0 - $mx, ([$box yMin] + [$box yMax]) / 2.0 - $my))}]
        }
        lappend clusters [list $name $mx $my [expr {$label eq "" ? "none" : $label}] [expr {[llength $cells] - $tie_count}] [expr {$spread / $dbu}] $pins]
        incr cluster_index
    }

    # Connect the supplies
    global_connect

    # Measure the reach again from the placed clusters
    set centres [lmap cluster $clusters { list [lindex $cluster 1] [lindex $cluster 2] }]
    lassign [spare_farthest_point $lines $row_height $core $centres $step] distance worst_x worst_y

    # Write the map
    set spare_count 0
    set spread_max 0.0
    set channel [open $map_file w]
    puts $channel "cluster,x_um,y_um,region,cells,spread_um"
    foreach cluster $clusters {
        lassign $cluster name mx my region count spread
        puts $channel [format "%s,%.2f,%.2f,%s,%d,%.1f" $name [expr {$mx / $dbu}] [expr {$my / $dbu}] $region $count $spread]
        incr spare_count $count
        set spread_max [expr {max($spread_max, $spread)}]
    }
    close $channel
    set fenced [llength [lsearch -all -inline -not -index 3 $clusters none]]
    puts [format "spares: %d cells and %d ties in %d clusters, %d of them in regions, farthest point %.0f um at (%.1f, %.1f), widest cluster %.1f um from its centre, %.1f s" \
        $spare_count [expr {$tie_count * [llength $clusters]}] [llength $clusters] $fenced $distance $worst_x $worst_y $spread_max \
        [expr {([clock milliseconds] - $started) / 1000.0}]]
    puts "spares: map written to $map_file"
    if {$distance > $spare_reach} {
        error [format "spares: the point (%.1f, %.1f) is %.1f um from the nearest placed cluster, over the %.0f um reach" \
            $worst_x $worst_y $distance $spare_reach]
    }
    return [llength $clusters]
}
