# Layout with another outline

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

# Widen the die by 20.16 um to the right, leaving the rows and so the core as they are
set die [$block getDieArea]
set widened [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 20160}] [$die yMax]]
$block setDieArea $widened
set die [$block getDieArea]
puts [format "die now %.2f x %.2f um" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
write_db $::env(CASE_OUTPUT)
