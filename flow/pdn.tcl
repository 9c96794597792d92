# Power grid

source flow/setup.tcl
open_stage 2_floorplan slow

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid: Metal1 rails joined by TopMetal1 straps across them.
# Metal5 straps stay over the SRAMs alone, because over the rows a Metal5 strap runs along a rail
# of the other net and blocks every via stack from that rail to TopMetal1.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset [expr {$topmetal1_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across the SRAM's upright Metal4 supply pins
# Their offset is half the pitch unless a release sets it
if {![info exists sram_metal5_offset]} { set sram_metal5_offset [expr {$sram_metal5_pitch / 2}] }
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch -offset $sram_metal5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that every supply pin is on its net and that each net is one connected grid
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {$unconnected} { error "$unconnected supply pins are unconnected" }
check_power_grid -net VDD
check_power_grid -net VSS

# Check that Metal5 straps cross every SRAM and land on its Metal4 supply pins
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    set straps 0
    set vias 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax] || [$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax]} continue
                if {[$wire isVia]} {
                    set via [$wire getBlockVia]
                    if {$via eq "NULL"} { set via [$wire getTechVia] }
                    if {[[$via getBottomLayer] getName] eq "Metal4"} { incr vias }
                } elseif {[[$wire getTechLayer] getName] eq "Metal5"} {
                    incr straps
                }
            }
        }
    }
    puts "power grid: [$inst getName] has $straps Metal5 straps and $vias Metal4 vias"
    if {!$straps || !$vias} { error "the grid does not reach [$inst getName]" }
}
puts "power grid: every supply pin connected, VDD and VSS pass the grid check"

save_stage 3_pdn
