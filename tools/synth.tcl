# Synthesis of hornblende_dmc

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(SYNTH_DIR)
file mkdir $out

# SRAM macro: the 256x64 unless a release names another
set sram [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "RM_IHPSG13_1P_256x64_c2_bm_bist"}]

# Libraries: slow corner, cells first for the time unit
set_thread_count $::env(THREADS)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/${sram}.lef

# Keep scan flops, latches, three-state and hold cells for the layout steps
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# Keep every register as written, so that the netlist pairs with the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
foreach parameter $::env(SYNTH_PARAMETERS) { read_rtl -parameter $parameter }
foreach folder $::env(SYNTH_INCLUDES) { read_rtl -include $folder }
read_rtl -top $::env(DESIGN_TOP) {*}$::env(SYNTH_FILES)
link_design $::env(DESIGN_TOP)
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

# Build and report
synthesize -stages $out/stages
report_results
report_cell_usage
write_netlist $out/$::env(DESIGN_TOP).v
