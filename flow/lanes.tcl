# Lane launch structure

# Every write lane launches its DQ, DM and DQS from one clock leaf, through the same flop, the
# same port buffer and wires of nearly equal length, so that the strobe offset at the pins is set
# by construction. The structure is built before global placement and held by FIRM placement and
# dont_touch, because the tree builder, repair and legalization would otherwise reshape it.

proc lane_row {index} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set y [expr {[$core yMin] + round($index * 3.78 * 1000)}]
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        if {$row_y == $y} { return [list $y [$row getOrient]] }
    }
    error "lanes: no row at y [expr {$y / 1000.0}]"
}

# Left edge (dbu) of a cell whose pin is centred on x (um), on the site grid
proc pin_left {inst pin x} {
    set pin_box [[lindex [[[$inst getMaster] findMTerm $pin] getMPins] 0] getBBox]
    set offset [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set core [[ord::get_db_block] getCoreArea]
    set site 480
    expr {[$core xMin] + round((round($x * 1000) - $offset - [$core xMin]) / double($site)) * $site}
}

# Place a cell FIRM with its pin centred on x (um), in the given row
proc place_on_row {inst pin x row_index} {
    lassign [lane_row $row_index] y orient
    set left [pin_left $inst $pin $x]
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    return [list $left [expr {$left + [[$inst getMaster] getWidth]}]]
}

proc port_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2000.0}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc make_cell {master_name name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "lanes: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "lanes: cannot create $name" }
    return $inst
}

# Insert a buffer between a net's driver and a port, and return it. The port keeps its net, whose
# name the netlist gives the port, and the driver moves to a new net.
proc buffer_port {port_name master_name name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set port_net [$bterm getNet]
    set buffer [make_cell $master_name $name]
    set net [odb::dbNet_create $block ${name}_in]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    return $buffer
}

# Launch flop of a port: its driver, once synthesis buffers are removed
proc launch_flop {port_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![[[$driver getInst] getMaster] isSequential]} { error "lanes: $port_name is not driven by a flop" }
    return [$driver getInst]
}

proc group_of {name} {
    set group [[ord::get_db_block] findGroup $name]
    if {$group eq "NULL"} { error "lanes: no fence $name" }
    return $group
}

# Stack flops above their port buffers: each flop takes the lowest row at which it clears the
# flops already placed, with its Q pin over its buffer's input
proc stack_flops {flops xs first_row} {
    set taken {}
    set top $first_row
    foreach inst $flops x $xs {
        for {set row $first_row} {1} {incr row} {
            set width [[$inst getMaster] getWidth]
            set free 1
            foreach {used_row left right} $taken {
                if {$used_row != $row} continue
                set try [pin_left $inst Q $x]
                if {$try < $right + 2880 && $try + $width > $left - 2880} { set free 0 }
            }
            if {$free} break
        }
        lassign [place_on_row $inst Q $x $row] left right
        lappend taken $row $left $right
        set top [expr {max($top, $row)}]
    }
    return $top
}

proc build_lane_launch {lane} {
    global lane_launch_flop lane_port_buffer lane_clock_leaf lane_clock_inverter lane_strobe_inverter
    set block [ord::get_db_block]
    set ports {}
    for {set bit 0} {$bit < 8} {incr bit} { lappend ports "dram_dq_out\[[expr {8 * $lane + $bit}]\]" }
    lappend ports "dram_dm_out\[$lane\]" "dram_dqs_wr\[$lane\]"
    set ports [lsort -command {apply {{a b} { expr {[port_x $a] < [port_x $b] ? -1 : 1} }}} $ports]
    set group [group_of lane$lane]
    set flop_master [[ord::get_db] findMaster $lane_launch_flop]

    # Same flop on every output, each with its own port buffer over its pin
    set flops {}
    set xs {}
    set buffer_right -1e12
    foreach port $ports {
        set flop [launch_flop $port]
        if {[[$flop getMaster] getName] ne $lane_launch_flop} { $flop swapMaster $flop_master }
        set name [regsub -all {[\[\]]} $port _]
        set buffer [buffer_port $port $lane_port_buffer lane${lane}_out_$name]
        lassign [place_on_row $buffer A [port_x $port] 0] left right
        if {$left < $buffer_right + 960} {
            set right [expr {$buffer_right + 960 + $right - $left}]
            $buffer setPlacementStatus PLACED
            $buffer setLocation [expr {$buffer_right + 960}] [lindex [$buffer getLocation] 1]
            $buffer setPlacementStatus FIRM
        }
        set buffer_right $right
        $group addInst $buffer
        lappend flops $flop
        lappend xs [port_x $port]
    }
    set top_row [stack_flops $flops $xs 1]

    # One clock leaf for the lane. DQ and DM launch on the falling edge through two inverters in
    # parallel, DQS on the rising edge through two inverters in series, sized to match their delay.
    set strobe [lindex $flops [lsearch -glob $ports "dram_dqs_wr*"]]
    set clock_net [[$strobe findITerm CLK] getNet]
    set leaf [make_cell $lane_clock_leaf lane${lane}_launch_clock]
    set leaf_net [odb::dbNet_create $block lane${lane}_launch_clock_net]
    [$leaf findITerm A] connect $clock_net
    [$leaf findITerm X] connect $leaf_net
    set centre [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    place_on_row $leaf A $centre [expr {$top_row + 1}]

    set data_flops [lmap flop $flops { if {$flop eq $strobe} continue; set flop }]
    set half [expr {([llength $data_flops] + 1) / 2}]
    set parts [list [lrange $data_flops 0 [expr {$half - 1}]] [lrange $data_flops $half end]]
    set old_inverters {}
    set clock_cells [list $leaf]
    foreach part $parts index {0 1} {
        set inverter [make_cell $lane_clock_inverter lane${lane}_launch_clock_data$index]
        set net [odb::dbNet_create $block lane${lane}_launch_clock_data${index}_net]
        [$inverter findITerm A] connect $leaf_net
        [$inverter findITerm Y] connect $net
        set sum 0.0
        foreach flop $part {
            set clock_pin [$flop findITerm CLK]
            set driver [net_driver [$clock_pin getNet]]
            if {$driver ne ""} { lappend old_inverters [$driver getInst] }
            $clock_pin disconnect
            $clock_pin connect $net
            set sum [expr {$sum + [lindex [$flop getLocation] 0] / 1000.0 + [[$flop getMaster] getWidth] / 2000.0}]
        }
        place_on_row $inverter A [expr {$sum / [llength $part]}] [expr {$top_row + 1}]
        lappend clock_cells $inverter
    }
    set first [make_cell $lane_strobe_inverter lane${lane}_launch_clock_strobe0]
    set first_net [odb::dbNet_create $block lane${lane}_launch_clock_strobe0_net]
    [$first findITerm A] connect $leaf_net
    [$first findITerm Y] connect $first_net
    set second [make_cell $lane_strobe_inverter lane${lane}_launch_clock_strobe1]
    set second_net [odb::dbNet_create $block lane${lane}_launch_clock_strobe1_net]
    [$second findITerm A] connect $first_net
    [$second findITerm Y] connect $second_net
    set clock_pin [$strobe findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $second_net
    set strobe_x [expr {[lindex [$strobe getLocation] 0] / 1000.0}]
    place_on_row $first A [expr {$strobe_x - 4.0}] [expr {$top_row + 2}]
    place_on_row $second A $strobe_x [expr {$top_row + 2}]
    lappend clock_cells $first $second

    # Take out the synthesized clock inverters that drive nothing now
    foreach inverter [lsort -unique $old_inverters] {
        set output [lindex [lmap iterm [$inverter getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        set net [$output getNet]
        if {[llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} continue
        odb::dbInst_destroy $inverter
        odb::dbNet_destroy $net
    }

    # Legalize the clock cells against each other and the stacks, then fence them
    foreach cell $clock_cells { $group addInst $cell }
    separate_row_cells $clock_cells
    puts [format "lane %d: %d launch flops in rows 1 to %d, clock leaf at row %d" $lane [llength $flops] $top_row [expr {$top_row + 1}]]
    return [list $flops $clock_cells]
}

# Shift cells of one row apart where they overlap, keeping their order
proc separate_row_cells {cells} {
    set rows {}
    foreach cell $cells { dict lappend rows [lindex [$cell getLocation] 1] $cell }
    dict for {y members} $rows {
        set members [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $members]
        set right -1e12
        foreach cell $members {
            lassign [$cell getLocation] x
            if {$x < $right + 960} {
                set x [expr {$right + 960}]
                $cell setPlacementStatus PLACED
                $cell setLocation $x $y
                $cell setPlacementStatus FIRM
            }
            set right [expr {$x + [[$cell getMaster] getWidth]}]
        }
    }
}

# Read window: both registers and their OR above the pin, in the command fence
proc build_read_window {} {
    global lane_port_buffer
    set block [ord::get_db_block]
    set group [group_of command]
    set x [port_x dram_rd_en]
    set gate [[net_driver [[$block findBTerm dram_rd_en] getNet]] getInst]
    set buffer [buffer_port dram_rd_en $lane_port_buffer read_window_out]
    place_on_row $buffer A $x 0
    place_on_row $gate X $x 1
    set flops {}
    foreach input {A B} {
        lappend flops [[net_driver [[$gate findITerm $input] getNet]] getInst]
    }
    stack_flops $flops [list [expr {$x - 9.6}] [expr {$x + 9.6}]] 2
    foreach cell [concat $buffer $gate $flops] { if {[$cell getGroup] eq "NULL"} { $group addInst $cell } }
    puts "read window: [join [lmap cell [concat $gate $flops] { $cell getName }] {, }] over dram_rd_en"
    $buffer setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
    return [concat $buffer $gate $flops]
}

# After stitching: give each launch flop's scan connection its own buffer beside the flop, so that
# every launch flop drives the same load, then hold the structure
proc finish_lane_launch {flops clock_cells} {
    global lane_scan_buffer
    set block [ord::get_db_block]
    set held {}
    foreach flop $flops {
        set q_net [[$flop findITerm Q] getNet]
        set group [$flop getGroup]
        set scan_loads [lmap iterm [$q_net getITerms] { if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { set iterm } else continue }]
        set name [regsub -all {[^A-Za-z0-9_]} [$flop getName] _]
        set buffer [make_cell $lane_scan_buffer ${name}_scan]
        set scan_net [odb::dbNet_create $block ${name}_scan_net]
        [$buffer findITerm A] connect $q_net
        [$buffer findITerm X] connect $scan_net
        foreach load $scan_loads {
            $load disconnect
            $load connect $scan_net
        }
        lassign [$flop getLocation] x y
        $buffer setOrient [$flop getOrient]
        $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] - 480}] $y
        $buffer setPlacementStatus FIRM
        if {$group ne "NULL"} { $group addInst $buffer }
        lappend held $flop $buffer
    }

    # Hold the flops, their port and scan buffers and the nets between
    foreach {flop buffer} $held {
        set q_net [[$flop findITerm Q] getNet]
        $buffer setDoNotTouch 1
        $q_net setDoNotTouch 1
        foreach iterm [$q_net getITerms] {
            set load [$iterm getInst]
            if {$load eq $flop || $load eq $buffer} continue
            $load setDoNotTouch 1
            foreach out [$load getITerms] { if {[$out isOutputSignal]} { [$out getNet] setDoNotTouch 1 } }
        }
    }
    foreach cell $clock_cells {
        $cell setDoNotTouch 1
        foreach out [$cell getITerms] { if {[$out isOutputSignal]} { [$out getNet] setDoNotTouch 1 } }
    }
}

# Put the port buffers of the bottom edge into the fence above their pins, since an exclusive fence
# would otherwise push them into the channels between fences
proc adopt_port_buffers {} {
    set block [ord::get_db_block]
    set adopted 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {[$box yMin] > 5000} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isSequential]} continue
            foreach group [$block getGroups] {
                set region [$group getRegion]
                if {$region eq "NULL" || [$region getRegionType] ne "EXCLUSIVE"} continue
                foreach fence [$region getBoundaries] {
                    if {$x >= [$fence xMin] && $x <= [$fence xMax]} { $group addInst $inst; incr adopted; break }
                }
                if {[$inst getGroup] ne "NULL"} break
            }
        }
    }
    puts "fences: $adopted port buffers joined the fence above their pins"
}
