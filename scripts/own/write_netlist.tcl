# Netlist of a layout

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# SRAM macro: the 256x64 unless a release names another
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne ""} { set sram_master $::env(SRAM_MASTER) }

set layout $::env(OWN_LAYOUT)
if {![file exists $layout]} { error "no layout $layout" }
if {[file extension $layout] eq ".def"} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/$sram_master.lef
    read_def $layout
} else {
    read_db $layout
}
write_verilog $::env(OWN_NETLIST_OUT)
puts "netlist of $layout written to $::env(OWN_NETLIST_OUT)"
