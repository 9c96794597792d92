# Crowded lane region

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# SRAM macro: the 256x64 unless a release names another
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne ""} { set sram_master $::env(SRAM_MASTER) }

if {[file extension $::env(CASE_INPUT)] eq ".def"} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/$sram_master.lef
    read_def $::env(CASE_INPUT)
} else {
    read_db $::env(CASE_INPUT)
}
set block [ord::get_db_block]
set region [$block findRegion lane3]
if {$region eq "NULL"} { error "no region lane3" }
set box [lindex [$region getBoundaries] 0]

# Move core cells onto the region's rows until it holds 70% of its area
set target [expr {0.7 * [$box dx] * double([$box dy])}]
set moved 0.0
set x [$box xMin]
set y [$box yMin]
foreach inst [$block getInsts] {
    if {$moved >= $target} break
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst getGroup] ne "NULL"} continue
    $inst setLocation $x $y
    set moved [expr {$moved + [$master getWidth] * double([$master getHeight])}]
    set x [expr {$x + [$master getWidth]}]
    if {$x > [$box xMax] - 20000} { set x [$box xMin]; set y [expr {$y + [$master getHeight]}] }
    if {$y >= [$box yMax]} { set y [$box yMin] }
}
puts [format "moved %.0f um2 of cells into lane3" [expr {$moved / 1e6}]]
write_db $::env(CASE_OUTPUT)
