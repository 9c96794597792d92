# Floorplan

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

# Fix the outline of the RTL freeze, and report the utilization that it gives
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set core_width [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]
puts [format "outline %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($die_width * $die_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM size
set sram_height 118.78
set sram_width 784.48

# Stack the bands from the bottom edge
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set row3_bottom [expr {$core_bottom + $lane_band_height + $bottom_band_height}]
set row2_bottom [expr {$row3_bottom + $sram_height + $sram_gap}]
set row1_bottom [expr {$row2_bottom + $sram_height + $sram_channel}]
set top_band_bottom [expr {$row1_bottom + $sram_height}]
set top_band_height [expr {$core_bottom + $core_height - $top_band_bottom}]
set spine_width [expr {$core_width - 2.0 * ($sram_width + $sram_edge_margin)}]
puts [format "top band %.1f um, spine %.1f um" $top_band_height $spine_width]
if {$top_band_height < 200.0 || $spine_width < 150.0} { error "the outline leaves too little for the top band or the spine" }

# Place the SRAMs, pins facing the bands that use them
set left_x [expr {$core_left + $sram_edge_margin}]
set right_x [expr {$core_right - $sram_edge_margin - $sram_width}]
set placements [list \
    u_sram_client0 $left_x $row1_bottom R0 \
    u_sram_client1 $right_x $row1_bottom R0 \
    u_sram_client2 $left_x $row2_bottom MX \
    u_sram_client3 $right_x $row2_bottom MX \
    u_sram_merge $left_x $row3_bottom R0 \
    u_sram_old $right_x $row3_bottom R0]
foreach {name x y orient} $placements {
    set inst [find_sram $name]
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "placed %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orient]
}

# Remove the rows under each SRAM and its halo
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Fence each lane and the command flops into the bottom band, lanes 0 to 3, 8, command, 4 to 7
set lane_width [expr {floor(($core_width - $command_region_width) / 9.0 / $site_width) * $site_width}]
set region_top [expr {$core_bottom + $lane_band_height}]
set slots {0 1 2 3 8 command 4 5 6 7}
set x $core_left
foreach slot $slots {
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

# Command generator logic in the bottom band, over the command pins. The region admits other
# cells too; it keeps the unit together and by its pins, where the commit table's wires from the
# APB registers would otherwise pull it into the top band.
unit_region command_logic u_cmd_gen centre [expr {($slot_left(command) + $slot_right(command)) / 2.0}] \
    $region_top [expr {$region_top + $bottom_band_height}] $command_logic_density
# The APB registers stay at the left of the top band, by their pins, rather than follow the
# commit table's wires to the command generator
unit_region apb_registers u_apb_regs left $core_left $top_band_bottom [expr {$core_bottom + $core_height}] $apb_region_density

# A speed grade that sets sram_capture_depth keeps each SRAM's read capture registers and their
# clock gates in a region along the SRAM's pin edge
if {[info exists sram_capture_depth]} {
    source flow/sram_capture.tcl
    make_sram_capture_regions
}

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

# Left edge: APB, within the top band
set names [concat pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr [bus apb_paddr 11] [bus apb_pwdata 31] [bus apb_prdata 31]]
place_pin_row $names left $top_band_bottom [expr {$die_height - 10.0}]

# Right edge: test, within the top band
set names [concat test_mode scan_en [bus scan_in 15] [bus scan_out 15]]
place_pin_row $names right $top_band_bottom [expr {$die_height - 10.0}]

# Check that every port has a pin
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || ![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin" }
}

save_stage 2_floorplan
