# SRAM column faults for the floorplan check

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# SRAM macro: the 256x64 unless a release names another
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne ""} { set sram_master $::env(SRAM_MASTER) }

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn client 2 over, and move the old-burst SRAM 10 um right, out of the column
set planted 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set status [$inst getPlacementStatus]
    switch -glob [$inst getName] {
        u_sram_client2.* {
            $inst setPlacementStatus PLACED
            $inst setOrient [expr {[$inst getOrient] eq "MX" ? "R0" : "MX"}]

            # Keep the SRAM's box where it was: the location names the origin, which the flip moves
            $inst setLocation $left $bottom
            set turned [$inst getBBox]
            $inst setLocation [expr {2 * $left - [$turned xMin]}] [expr {2 * $bottom - [$turned yMin]}]
            $inst setPlacementStatus $status
            incr planted
        }
        u_sram_old.* {
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$left + 10 * $dbu}] $bottom
            $inst setPlacementStatus $status
            incr planted
        }
    }
}
if {$planted != 2} { error "found $planted of the two SRAMs to move" }

write_db $::env(CASE_OUTPUT)
puts "planted 2 faults"
