# Floorplan and scan check

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
# A release's own settings, read after release 1.1's as the flow reads them
if {[info exists ::env(CHECK_RELEASE_SETTINGS)] && $::env(CHECK_RELEASE_SETTINGS) ne ""} { source $::env(CHECK_RELEASE_SETTINGS) }

# SRAM macro: the 256x64 unless a release names another
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne ""} { set sram_master $::env(SRAM_MASTER) }

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set failures 0
proc fail {message} { incr ::failures; puts "FAIL $message" }
proc pass {message} { puts "pass $message" }

# Targets of the specification, section Floorplan
set target_utilization 0.53
set target_die_area 2350660.0
set target_aspect {1.59 1.61}
set target_halo 8.0
set target_lane_density 0.60
set target_top_layer Metal5
set target_supply_layers {Metal1 Metal4 Metal5 TopMetal1}
set target_chains 16

# SRAM places by wrapper: orientation, column and row counted from the top
set target_srams {u_sram_client0 {R0 left 1} u_sram_client1 {R0 right 1} u_sram_client2 {MX left 2} u_sram_client3 {MX right 2} u_sram_merge {R0 left 3} u_sram_old {R0 right 3}}
set target_rows 3

# Targets of the derivative with six 64x64 SRAMs, from the specification's derivative section: the
# die area of its locked limits, and one central column stacked from the merge SRAM at the bottom
# up to client 3, each pin edge facing a band or a channel
if {$sram_master eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    set target_die_area 1795000.0
    set target_srams {u_sram_client3 {MX centre 1} u_sram_client2 {R0 centre 2} u_sram_client1 {MX centre 3} u_sram_client0 {R0 centre 4} u_sram_old {MX centre 5} u_sram_merge {R0 centre 6}}
    set target_rows 6
} elseif {$sram_master ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    error "no floorplan targets for the SRAM macro $sram_master"
}

# Flow settings against the targets
puts "checking the flow settings"
foreach {name value target} [list sram_halo $sram_halo $target_halo lane_region_density $lane_region_density $target_lane_density \
        max_routing_layer $max_routing_layer $target_top_layer scan_chains $scan_chains $target_chains] {
    if {$value ne $target && !([string is double $value] && [string is double $target] && $value == $target)} {
        fail "setting $name is $value, the specification asks for $target"
    } else {
        pass "setting $name $value"
    }
}

# Outline and utilization
puts "checking the outline"
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
lassign $target_aspect aspect_low aspect_high
if {$aspect < $aspect_low || $aspect > $aspect_high} { fail [format "die aspect %.3f, outside %.2f to %.2f" $aspect $aspect_low $aspect_high] } else { pass [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect] }
if {$die_width * $die_height > $target_die_area} { fail [format "die area %.0f um2, above %.0f" [expr {$die_width * $die_height}] $target_die_area] } else { pass [format "die area %.0f um2" [expr {$die_width * $die_height}]] }
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "placed utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" [expr {100 * $placed_utilization}] $cell_area $macro_area $core_area]
if {$placed_utilization < $target_utilization - 0.01} { fail [format "placed utilization %.3f is below the %.2f the outline was sized for" $placed_utilization $target_utilization] }

# Macros: count, orientation, columns and rows, halos
puts "checking the SRAMs"
set expected $target_srams
if {[llength $macros] != 6} { fail "[llength $macros] SRAMs, not 6" }
set row_y {}
set column_x {}
foreach inst $macros {
    set wrapper [lindex [split [$inst getName] .] 0]
    if {![dict exists $expected $wrapper]} { fail "SRAM [$inst getName] is not one of the six"; continue }
    lassign [dict get $expected $wrapper] orient column row
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} { fail "$wrapper is [$inst getOrient], not $orient" } else { pass "$wrapper $orient" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$wrapper is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} { fail "$wrapper lies outside the core" }
    if {[$box xMin] % 5 || [$box yMin] % 5} { fail "$wrapper is off the manufacturing grid" }
    dict lappend row_y $row [$box yMin]
    dict lappend column_x $column [expr {$column eq "right" ? [$box xMax] : [$box xMin]}]
}
dict for {row ys} $row_y { if {[llength [lsort -unique $ys]] != 1} { fail "SRAM row $row is not level" } }
dict for {column xs} $column_x { if {[llength [lsort -unique $xs]] != 1} { fail "SRAM column $column is not aligned" } }
set rows_upward {}
for {set row $target_rows} {$row >= 1} {incr row -1} { lappend rows_upward $row }
if {[llength [lmap row $rows_upward { if {[dict exists $row_y $row]} { set row } else continue }]] == $target_rows} {
    set stacked 1
    foreach lower [lrange $rows_upward 0 end-1] upper [lrange $rows_upward 1 end] {
        if {!([lindex [dict get $row_y $lower] 0] < [lindex [dict get $row_y $upper] 0])} { set stacked 0 }
    }
    if {!$stacked} { fail "SRAM rows are not stacked [join $rows_upward {, }] from the bottom" }
}

# Report the corridors beside a central column
if {[dict exists $column_x centre] && [llength [lsort -unique [dict get $column_x centre]]] == 1} {
    set column_left [lindex [dict get $column_x centre] 0]
    set column_right [expr {$column_left + [[[lindex $macros 0] getMaster] getWidth]}]
    pass [format "SRAM column from %.2f to %.2f um, corridors %.2f um left and %.2f um right" [um $column_left] [um $column_right] \
        [um [expr {$column_left - [$core xMin]}]] [um [expr {[$core xMax] - $column_right}]]]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} { fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]" }
    }
}

# Keep-outs: no cell and no row within the halo of an SRAM
set halo [expr {round($target_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} { fail "cell [$inst getName] lies within the halo of [$macro getName]" }
        }
    }
}
if {$intruders} { fail "$intruders cells within SRAM halos" } else { pass "no cell within ${target_halo} um of an SRAM" }
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} { fail "row [$row getName] runs into the halo of [$macro getName]" }
    }
}

# Pin sides and the lane order on the bottom edge
puts "checking the pins"
proc side_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    return inside
}
proc expected_side {name} {
    switch -glob $name {
        client* - clk_core - core_rst_n { return top }
        apb_* - pclk - presetn { return left }
        test_mode - scan_en - scan_in* - scan_out* { return right }
        dram_* - clk_mem - mem_rst_n { return bottom }
    }
    return unknown
}
set wrong_side 0
set pin_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { fail "port $name has no pin"; continue }
    set side [side_of $bterm]
    if {$side ne [expected_side $name]} { incr wrong_side; fail "port $name is on the $side edge, not the [expected_side $name] edge" }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {Metal2 Metal3}} { fail "port $name is on $layer" }
        }
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[regexp {^dram_(?:dq_out|dq_in)\[(\d+)\]$} $name -> bit]} {
        dict lappend pin_x [expr {$bit / 8}] $x
    } elseif {[regexp {^dram_(?:dm_out|dqs_wr|dqs_rd|dq_oe|dqs_oe)\[(\d)\]$} $name -> lane]} {
        dict lappend pin_x $lane $x
    } elseif {$side eq "bottom"} {
        dict lappend pin_x command $x
    }
}
if {!$wrong_side} { pass "every port on its edge" }
set previous_right -1
foreach group {0 1 2 3 8 command 4 5 6 7} {
    if {![dict exists $pin_x $group]} { fail "no pins for bottom group $group"; continue }
    set xs [lsort -integer [dict get $pin_x $group]]
    set left [lindex $xs 0]
    set right [lindex $xs end]
    if {$left <= $previous_right} { fail "bottom group $group is out of order or mixed with its left neighbour" }
    dict for {other others} $pin_x {
        if {$other eq $group} continue
        foreach x $others { if {$x > $left && $x < $right} { fail "a pin of group $other lies among the pins of group $group"; break } }
    }
    set previous_right $right
}
pass "bottom edge order checked: lanes 0 to 3, 8, command, 4 to 7"

# Lane fences: members inside, density within the target
puts "checking the lane fences"
foreach region [$block getRegions] {
    set name [$region getName]
    set boxes [$region getBoundaries]
    set box [lindex $boxes 0]
    set area [expr {[um [$box dx]] * [um [$box dy]]}]
    set used 0.0
    set outside 0
    foreach inst [$block getInsts] {
        set ibox [$inst getBBox]
        set center_x [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
        set center_y [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
        set inside [expr {$center_x >= [$box xMin] && $center_x <= [$box xMax] && $center_y >= [$box yMin] && $center_y <= [$box yMax]}]
        if {$inside && ![[$inst getMaster] isFiller]} { set used [expr {$used + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}] }
    }
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set ibox [$inst getBBox]
            if {[$ibox xMin] < [$box xMin] || [$ibox xMax] > [$box xMax] || [$ibox yMin] < [$box yMin] || [$ibox yMax] > [$box yMax]} { incr outside }
        }
    }
    set density [expr {$used / $area}]
    if {$outside} { fail "$outside cells of fence $name lie outside it" }
    # A unit region (command generator logic, APB registers) admits other cells and only keeps
    # its unit together: its members must lie inside, and its density is a figure
    if {[$region getRegionType] ne "EXCLUSIVE"} {
        puts [format "pass region %s: members inside, %.1f%% dense with the other cells there" $name [expr {100 * $density}]]
        continue
    }
    if {$density > $target_lane_density} { fail [format "fence %s is %.1f%% dense, over %.0f%%" $name [expr {100 * $density}] [expr {100 * $target_lane_density}]] } else { puts [format "pass fence %s %.1f%% dense" $name [expr {100 * $density}]] }
}
set fences [llength [lmap region [$block getRegions] { if {[$region getRegionType] eq "EXCLUSIVE"} { set region } else continue }]]
if {$fences != 10} { fail "$fences fences, not 10 (nine lanes and the command group)" }

# Scan chains: each from its scan_in to its scan_out, one clock each, no synchronizer first stage
puts "checking the scan chains"
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {1} {
        if {$net eq "NULL"} { return [list none 0] }
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $inverted] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return [list none 0] }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_inv_* { set pin A; incr inverted }
            sg13g2_buf_* { set pin A }
            sg13g2_slgcp_* - sg13g2_lgcp_* { set pin CLK }
            sg13g2_mux2_* { set pin A0 }
            default { return [list none 0] }
        }
        set net [[$inst findITerm $pin] getNet]
    }
}
# The next scan input on a net, or end at the chain's scan output, through the buffers that repair puts in
proc scan_load {net out_port} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$out_port in [$net getBTerms]} { return end }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match {sg13g2_[bd][ul][fy]*} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return ""
}

set chain_root {dram_dqs_rd[0] dram_dqs_rd[1] dram_dqs_rd[2] dram_dqs_rd[3] dram_dqs_rd[4] dram_dqs_rd[5] dram_dqs_rd[6] dram_dqs_rd[7] dram_dqs_rd[8] clk_mem pclk clk_core clk_core clk_core clk_core clk_core}
set scan_flops {}
foreach inst [$block getInsts] { if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] 0 } }
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { fail "chain $chain has no scan ports"; continue }
    set net [$in_port getNet]
    set length 0
    set seen_rising 0
    set broken ""
    while {$net ne "NULL"} {
        set next [scan_load $net $out_port]
        if {$next eq "end"} break
        if {$next eq ""} { set broken "net [$net getName] feeds no scan input"; break }
        set name [$next getName]
        if {[dict get $scan_flops $name]} { set broken "$name is in two chains"; break }
        dict set scan_flops $name 1
        incr length
        lassign [clock_root [$next findITerm CLK]] root inverted
        if {$root ne [lindex $chain_root $chain]} { set broken "$name is clocked from $root, not [lindex $chain_root $chain]"; break }
        if {$inverted % 2 && $seen_rising} { set broken "$name is a falling-edge flop after a rising-edge one"; break }
        if {!($inverted % 2)} { set seen_rising 1 }
        foreach pattern $scan_exclude { if {[string match $pattern $name]} { set broken "$name is a synchronizer first stage" } }
        if {$broken ne ""} break
        set net [[$next findITerm Q] getNet]
    }
    if {$broken ne ""} { fail "chain $chain: $broken" } elseif {$net eq "NULL"} { fail "chain $chain ends unconnected" } else { pass "chain $chain: $length flops from [lindex $chain_root $chain]" }
}
set unchained [llength [lmap {name used} $scan_flops { if {!$used} { set name } else continue }]]
if {$unchained} { fail "$unchained scan flops are in no chain" }

# Routing layers: no signal wire above the top layer, supply shapes on the grid's layers only
puts "checking the routing layers"
set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [[$wire getTechLayer] getName]
                if {$layer ni $target_supply_layers} { fail "supply shape of [$net getName] on $layer" ; break }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_wires; break }
    }
}
if {$high_wires} { fail "$high_wires signal nets run above $target_top_layer" } else { pass "signal wiring stays on Metal1 to $target_top_layer" }

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: all passed"
