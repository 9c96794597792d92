# Parasitics of a routed layout at nominal RC

source scripts/own/timing_setup.tcl
read_lef [require $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
read_lef [require $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
read_lef [require $kit/sg13g2_sram/lef/$sram_master.lef]
set layout [require $::env(OWN_LAYOUT)]
if {[file extension $layout] eq ".def"} { read_def $layout } else { read_db $layout }
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file [require $rc_rules]
write_spef $::env(OWN_SPEF)
puts "parasitics of $layout written to $::env(OWN_SPEF)"
