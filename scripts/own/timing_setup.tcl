# Timing session on a routed layout

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# SRAM macro: the 256x64 unless a release names another
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne ""} { set sram_master $::env(SRAM_MASTER) }

set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_libs(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set corner_libs(typical) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
set corner_libs(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set mode_sdc(func) constraints/hornblende_dmc_func.sdc
set mode_sdc(shift) constraints/hornblende_dmc_shift.sdc

proc require {path} {
    if {![file exists $path]} { error "missing input $path" }
    return $path
}

# Read the views of one corner and the layout, database or DEF
proc open_corner {layout corner} {
    global kit sram_master corner_libs
    if {![info exists corner_libs($corner)]} { error "unknown corner $corner" }
    read_lef [require $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
    read_lef [require $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
    read_lef [require $kit/sg13g2_sram/lef/$sram_master.lef]
    foreach lib $corner_libs($corner) { read_liberty [require $lib] }
    if {[file extension [require $layout]] eq ".def"} { read_def $layout } else { read_db $layout }
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { incr routed; break }
    }
    if {!$routed} { error "the layout $layout has no routed wires" }
}

# Read a mode's constraints with propagated clocks, as after the tree
proc read_mode {mode} {
    global mode_sdc
    if {![info exists mode_sdc($mode)]} { error "unknown mode $mode" }
    set ::clock_tree_built 1
    read_sdc [require $mode_sdc($mode)]
    if {[info exists ::env(OWN_EXTRA_SDC)] && $::env(OWN_EXTRA_SDC) ne ""} { read_sdc [require $::env(OWN_EXTRA_SDC)] }
    set_propagated_clock [all_clocks]
}

# Read the parasitics of the layout
proc read_parasitics {spef} {
    puts "parasitics: $spef"
    read_spef [require $spef]
}

# Trace a clock pin back to its port, counting inversions through the tree's cells.
# The lane clock mux is followed on the input that the mode selects.
proc clock_parity {iterm mode} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} { return [list none 0] }
        foreach bterm [$net getBTerms] { return [list [$bterm getName] [expr {$inverted % 2}]] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return [list none 0] }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_inv_* { set pin A; incr inverted }
            sg13g2_buf_* - sg13g2_dlygate* { set pin A }
            sg13g2_slgcp_* - sg13g2_lgcp_* { set pin CLK }
            sg13g2_mux2_* { set pin [expr {$mode eq "shift" ? "A1" : "A0"}] }
            default { return [list cell:[[$inst getMaster] getName] 0] }
        }
        set net [[$inst findITerm $pin] getNet]
    }
    return [list none 0]
}

# Sinks of a clock: register, latch and SRAM clock pins, clock gates left out
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]]} continue
        lappend sinks $pin
    }
    return $sinks
}
