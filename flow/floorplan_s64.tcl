# Floorplan of the derivative with six 64x64 SRAMs

source flow/setup.tcl
read_views slow
read_verilog $::env(SYNTH_DIR)/$top.v
link_design $top
read_constraints constraints/hornblende_dmc_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
source flow/floorplan_procs.tcl

# Sum the synthesized cell and SRAM areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
puts [format "synthesized area: cells %.0f um2, SRAMs %.0f um2" $cell_area $macro_area]

# Derive the outline as release 1.0 did: the core from the utilization target, the aspect ratio
# on the die, margins and core rounded up to sites and rows
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $outline_utilization}]
set b [expr {-2.0 * $die_margin * ($outline_aspect + 1.0)}]
set c [expr {4.0 * $die_margin * $die_margin - $core_target}]
set derived_height [expr {(-$b + sqrt($b * $b - 4.0 * $outline_aspect * $c)) / (2.0 * $outline_aspect)}]
set derived_core_width [expr {ceil(($outline_aspect * $derived_height - 2.0 * $margin_x) / $site_width) * $site_width}]
set derived_core_height [expr {ceil(($derived_height - 2.0 * $margin_y) / $row_height) * $row_height}]
puts [format "outline derived: die %.2f x %.2f um, core %.2f x %.2f um, aspect %.4f, utilization %.2f%%" \
    [expr {$derived_core_width + 2.0 * $margin_x}] [expr {$derived_core_height + 2.0 * $margin_y}] \
    $derived_core_width $derived_core_height \
    [expr {($derived_core_width + 2.0 * $margin_x) / ($derived_core_height + 2.0 * $margin_y)}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($derived_core_width * $derived_core_height)}]]

# Use the outline fixed in the settings, and stop if this netlist strays from the target on it
set core_width [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" $die_width $die_height $core_width $core_height \
    [expr {100.0 * $utilization}]]
if {abs($utilization - $outline_utilization) > $outline_tolerance} {
    error [format "the fixed outline gives %.2f%% on this netlist, more than %.1f points from %.1f%%: derive it again" \
        [expr {100.0 * $utilization}] [expr {100.0 * $outline_tolerance}] [expr {100.0 * $outline_utilization}]]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM size from its view
set sram_macro [[ord::get_db] findMaster $sram_master]
set sram_width [um [$sram_macro getWidth]]
set sram_height [um [$sram_macro getHeight]]

# Count the signals that leave an SRAM's pin edge: one for each driven input, and one for each
# load of an output, since each capture register is wired apart. Constant inputs stay at the pins.
proc sram_signals {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set others 0
        set constant 0
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            if {[string match "*tie*" [[[$other getInst] getMaster] getName]]} { set constant 1 }
            incr others
        }
        if {$constant || !$others} continue
        incr count [expr {[$iterm isOutputSignal] ? $others : 1}]
    }
    return $count
}
foreach name {u_sram_client0 u_sram_client1 u_sram_client2 u_sram_client3 u_sram_merge u_sram_old} {
    set sram($name) [find_sram $name]
    set signals($name) [sram_signals $sram($name)]
    puts [format "sram %s: %d signals leave its pin edge" $name $signals($name)]
}

# Channel heights: the busier side's signals at the routing density across the channel, with the
# halos and the capture rows
proc channel_height {left right} {
    global signals sram_channel_signals_per_um sram_channel_margin
    set busy [expr {max($signals($left), $signals($right))}]
    return [expr {$busy / $sram_channel_signals_per_um + $sram_channel_margin}]
}
set channel_a [channel_height u_sram_client0 u_sram_old]
set channel_b [channel_height u_sram_client1 u_sram_client2]

# Round a height up to whole rows
proc rows_up {height} { expr {ceil($height / $::row_height - 1e-9) * $::row_height} }

# Column, bottom to top: merge (pins down), old burst (pins up), channel A, client 0 (pins down),
# client 1 (pins up), channel B, client 2 (pins down), client 3 (pins up). Back-to-back SRAMs stand
# a gap apart that their halos fill.
set pitch_gap [rows_up [expr {$sram_height + $sram_gap}]]
set pitch_a [rows_up [expr {$sram_height + $channel_a}]]
set pitch_b [rows_up [expr {$sram_height + $channel_b}]]
set gap [expr {$pitch_gap - $sram_height}]
set channel_a [expr {$pitch_a - $sram_height}]
set channel_b [expr {$pitch_b - $sram_height}]
set column_height [expr {3.0 * $pitch_gap + $pitch_a + $pitch_b + $sram_height}]

# Bottom and top bands share the height left beside the lane band and the column in proportion
# to the synthesized areas of their units
proc named_area {prefixes} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string match "$prefix.*" $name]} {
                set master [$inst getMaster]
                set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
                break
            }
        }
    }
    return $area
}
set bottom_units_area [named_area $bottom_band_units]
set top_units_area [named_area $top_band_units]
set bands [expr {$core_height - $lane_band_height - $column_height}]
set bottom_band [rows_up [expr {$bands * $bottom_units_area / ($bottom_units_area + $top_units_area)}]]
set top_band [expr {$bands - $bottom_band}]
set corridor [expr {($core_width - $sram_width) / 2.0 - $sram_halo}]
puts [format "bands: lane %.1f um, bottom %.1f um (units %.0f um2), column %.1f um, top %.1f um (units %.0f um2)" \
    $lane_band_height $bottom_band $bottom_units_area $column_height $top_band $top_units_area]
puts [format "channels: A %.1f um, B %.1f um, gap %.1f um; corridors %.1f um each side" $channel_a $channel_b $gap $corridor]
foreach {what value floor} [list "bottom band" $bottom_band $bottom_band_floor "top band" $top_band $top_band_floor \
                                "corridor" $corridor $corridor_floor] {
    if {$value < $floor} { error [format "the %s of %.1f um is below its floor of %.1f um" $what $value $floor] }
}

# Place the SRAMs in the central column, pins facing their band or channel
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set column_x [expr {$core_left + round(($core_width - $sram_width) / 2.0 / $site_width) * $site_width}]
set y [expr {$core_bottom + $lane_band_height + $bottom_band}]
set top_band_bottom [expr {$y + $column_height}]
foreach {name orient space} [list u_sram_merge R0 $gap u_sram_old MX $channel_a u_sram_client0 R0 $gap \
                                  u_sram_client1 MX $channel_b u_sram_client2 R0 $gap u_sram_client3 MX 0.0] {
    set inst $sram($name)
    $inst setOrient $orient
    $inst setLocation [dbu $column_x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "placed %s at (%.2f, %.2f) %s" [$inst getName] $column_x $y $orient]
    set y [expr {$y + $sram_height + $space}]
}

# Remove the rows under each SRAM and its halo
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Keep Metal1 routing off a strip along each SRAM's top and bottom edges. The macro's abstract
# blocks Metal1 as one rectangle, whose wide-line spacing the router does not apply, while its
# layout has wide Metal1 up to the edge: in run r18 a Metal1 wire 0.2 um above a mirrored SRAM
# broke M1.e (0.22 um beside a line wider than 0.3 um). The signal pins are on Metal2 and above.
if {[info exists sram_edge_metal1_keepout]} {
    set metal1 [[ord::get_db_tech] findLayer Metal1]
    foreach name [array names sram] {
        set box [$sram($name) getBBox]
        foreach {y0 y1} [list [expr {[$box yMin] - [dbu $sram_edge_metal1_keepout]}] [$box yMin] \
                [$box yMax] [expr {[$box yMax] + [dbu $sram_edge_metal1_keepout]}]] {
            odb::dbObstruction_create $block $metal1 [$box xMin] $y0 [$box xMax] $y1
        }
    }
    puts [format "Metal1 kept %.2f um off the top and bottom edges of %d SRAMs" $sram_edge_metal1_keepout [array size sram]]
}

# Keep global placement out of the channels, which carry the SRAMs' signals and the wires between
# the corridors. On the first placement of this column the write-data FIFO and the RMW spread into
# channel A, and 982 nets had to cross its edges against 652 tracks at global route. Legalization
# may still use the rows, for the SRAM pins' ties. The SRAMs' capture regions along each pin edge
# stay free of the blockage, since global placement finds no room for a region under one.
foreach {lower upper} {u_sram_old u_sram_client0 u_sram_client1 u_sram_client2} {
    set bottom [expr {[um [[$sram($lower) getBBox] yMax]] + $sram_halo + $sram_capture_depth}]
    set top [expr {[um [[$sram($upper) getBBox] yMin]] - $sram_halo - $sram_capture_depth}]
    set blockage [odb::dbBlockage_create $block [dbu [expr {$column_x - $sram_halo}]] [dbu $bottom] \
        [dbu [expr {$column_x + $sram_width + $sram_halo}]] [dbu $top]]
    $blockage setSoft
    puts [format "channel between %s and %s: soft placement blockage (%.1f %.1f) (%.1f %.1f)" $lower $upper \
        [expr {$column_x - $sram_halo}] $bottom [expr {$column_x + $sram_width + $sram_halo}] $top]
}

# Fence each lane and the command flops into the lane band, lanes 0 to 3, 8, command, 4 to 7
set lane_width [expr {floor(($core_width - $command_region_width) / 9.0 / $site_width) * $site_width}]
set region_top [expr {$core_bottom + $lane_band_height}]
set x $core_left
foreach slot {0 1 2 3 8 command 4 5 6 7} {
    set width [expr {$slot eq "command" ? $core_width - 9.0 * $lane_width : $lane_width}]
    set slot_left($slot) $x
    set slot_right($slot) [expr {$x + $width}]
    set x [expr {$x + $width}]
}
foreach lane {0 1 2 3 4 5 6 7 8} {
    set members {}
    foreach inst [$block getInsts] {
        if {[string match "u_rd_lane$lane.*" [$inst getName]] || [string match "u_wr_lane$lane.*" [$inst getName]]} { lappend members $inst }
    }
    if {![llength $members]} { error "lane $lane has no cells" }
    make_fence lane$lane [expr {$slot_left($lane) + $lane_region_margin / 2}] $core_bottom \
        [expr {$slot_right($lane) - $lane_region_margin / 2}] $region_top $members
}
set command_cells {}
foreach pattern {dram_ck dram_ck_n dram_cke dram_cs_n dram_ras_n dram_cas_n dram_we_n dram_ba* dram_a* dram_dq_oe* dram_dqs_oe* dram_rd_en} {
    foreach inst [port_drivers $pattern] {
        if {$inst ni $command_cells && [$inst getGroup] eq "NULL"} { lappend command_cells $inst }
    }
}
make_fence command [expr {$slot_left(command) + $lane_region_margin / 2}] $core_bottom \
    [expr {$slot_right(command) - $lane_region_margin / 2}] $region_top $command_cells

# Command generator logic in the bottom band over the command pins, below the merge SRAM's capture
# region, and the APB registers at the left of the top band by their pins, as in release 1.1
set command_top [expr {$region_top + $bottom_band - $sram_halo - $sram_capture_depth_two}]
unit_region command_logic u_cmd_gen centre [expr {($slot_left(command) + $slot_right(command)) / 2.0}] \
    $region_top $command_top $command_logic_density

# Release from a region the logic that the registers of the units given feed, such as the
# write-data FIFO's read multiplexer, so that it can stand with the registers that it reads
proc release_cone {region_name prefixes} {
    set block [ord::get_db_block]
    set group [$block findGroup $region_name]
    set pending {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        foreach prefix $prefixes {
            if {![string match "$prefix.*" [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
            }
        }
    }
    set released 0
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || [$inst getGroup] ne $group || [[$inst getMaster] isSequential]} continue
            $group removeInst $inst
            incr released
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
            }
        }
    }
    puts "region $region_name: $released cells fed by [join $prefixes {, }] released"
}
release_cone command_logic $command_logic_release

# Keep each SRAM's read capture registers and their clock gates along its pin edge, as the 160 MHz
# grade does, below the command generator's region for the merge SRAM
source flow/sram_capture.tcl
make_sram_capture_regions
unit_region apb_registers u_apb_regs left $core_left $top_band_bottom $core_top $apb_region_density

# Bottom edge: each lane's pins together, command and memory clock in the middle
foreach lane {0 1 2 3 4 5 6 7 8} {
    set low [expr {8 * $lane}]
    set names {}
    for {set bit [expr {$low + 7}]} {$bit >= $low} {incr bit -1} { lappend names "dram_dq_out\[$bit\]" "dram_dq_in\[$bit\]" }
    lappend names "dram_dm_out\[$lane\]" "dram_dqs_wr\[$lane\]" "dram_dqs_rd\[$lane\]" "dram_dq_oe\[$lane\]" "dram_dqs_oe\[$lane\]"
    place_pin_row $names bottom $slot_left($lane) $slot_right($lane)
}
set names [concat dram_ck dram_ck_n clk_mem mem_rst_n dram_cke dram_cs_n dram_ras_n dram_cas_n dram_we_n [bus dram_ba 1] [bus dram_a 12] dram_rd_en]
place_pin_row $names bottom $slot_left(command) $slot_right(command)

# Top edge: clients 0 to 3, with the core clock and reset between clients 1 and 2
set quarter [expr {$die_width / 4.0}]
foreach client {0 1 2 3} {
    set prefix client$client
    set names [concat ${prefix}_req_valid ${prefix}_req_ready ${prefix}_req_write [bus ${prefix}_req_addr 21] \
        ${prefix}_wr_valid ${prefix}_wr_ready [bus ${prefix}_wr_strb 7] [bus ${prefix}_wr_data 63] \
        ${prefix}_rsp_valid ${prefix}_rsp_last ${prefix}_rsp_error [bus ${prefix}_rsp_data 63]]
    set from [expr {$client * $quarter + 10.0}]
    set to [expr {($client + 1) * $quarter - 10.0}]
    if {$client == 1} { set to [expr {$to - 10.0}] }
    if {$client == 2} { set from [expr {$from + 10.0}] }
    place_pin_row $names top $from $to
}
place_pin_row {clk_core core_rst_n} top [expr {2.0 * $quarter - 10.0}] [expr {2.0 * $quarter + 10.0}]

# Left edge: APB, within the top band, at the side pitch on the Metal3 grid
set names [concat pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr [bus apb_paddr 11] [bus apb_pwdata 31] [bus apb_prdata 31]]
place_pin_row $names left $top_band_bottom [expr {$die_height - 10.0}] $pin_pitch_side $pin_grid_side

# Right edge: test, within the top band
set names [concat test_mode scan_en [bus scan_in 15] [bus scan_out 15]]
place_pin_row $names right $top_band_bottom [expr {$die_height - 10.0}] $pin_pitch_side $pin_grid_side

# Check that every port has a pin
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || ![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin" }
}
puts "pins: every row fits its window at [format %.2f $pin_pitch] um (top and bottom) and [format %.2f $pin_pitch_side] um (sides)"

save_stage 2_floorplan
