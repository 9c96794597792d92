# Timing ECO on the routed database

source flow/setup.tcl
open_stage 11_fill {slow fast}
set ::clock_tree_built 1
read_constraints {constraints/hornblende_dmc_func.sdc}
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Time the routed wires. The extraction reaches the timer only through a SPEF.
proc time_routed_wires {name} {
    global platform flow_dir
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $flow_dir/logs/$name.spef
    foreach corner {slow fast} { read_spef -corner $corner $flow_dir/logs/$name.spef }
}
time_routed_wires routed
report_slack "routed"

# Repair on the routed design and route only what changed. Edits in eco/, if any, run first.
remove_fillers

# A release that lays out the read window copies first has each lane's window gate brought back
# beside its copies and marks where the gate misses the copies' bound (flow/window_gates.tcl), then
# its clock edits made and routed on the routed wires (flow/clock_eco.tcl), and the repairs below
# time them extracted
if {[info exists window_copy_flow_bound]} {
    source flow/window_gates.tcl
    if {[window_gate_eco]} { time_routed_wires window_gates }
    report_slack "after the window gates"
    source flow/clock_eco.tcl
    if {[clock_eco]} { time_routed_wires clock_eco }
    report_slack "after the clock ECO"
}
# A release that names eco_repair_hook repairs with that script instead of the steps below: in
# rounds that route, extract and time each change and undo a round that loses. In release 1.4's
# layout f6 the steps below timed 35 new nets without wires and left a reset path 0.55 ns late.
if {[info exists eco_repair_hook]} {
    if {[llength [glob -nocomplain eco/*.tcl]]} { error "eco: the edits in eco/ need the steps below, not $eco_repair_hook" }
    source $eco_repair_hook
    time_routed_wires eco
} else {
    global_route -start_incremental
    foreach edit [lsort [glob -nocomplain eco/*.tcl]] {
        puts "eco: applying $edit"
        source $edit
    }
    # Repair capacitance and slew on the extracted wires, then time on global-route estimates,
    # since the nets that the repairs add have no extracted wires. The margin covers the
    # extraction's nominal capacitance against the 12% more of sign-off's slow corner. The setup
    # margin here is wider than at the earlier stages: a clock gate's enable path with long wires
    # met by 0.21 ns on the flow's extraction and missed by 0.07 ns at sign-off's slow corner
    # (trial r08 t15).
    repair_design -cap_margin $cap_margin
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_hold
    adopt_into_fences
    detailed_placement

    # Repair again the nets that legalization stretched, with the same capacitance margin (a
    # buffer repaired without it drove 312 fF at sign-off's slow corner, over the 300 fF limit),
    # since hold buffers beside the SRAM pins can find room only far away, and hold once more,
    # since those repairs change the paths into the SRAMs (trial x6 missed hold at an SRAM data pin
    # by 3 ps at sign-off)
    estimate_parasitics -global_routing
    repair_design -cap_margin $cap_margin
    repair_hold
    adopt_into_fences
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/logs/eco_route_drc.rpt -verbose 0
    filler_placement $fill_cells
    global_connect
    time_routed_wires eco
    remove_fillers
}

# Repair capacitance and slew once more on the extracted wires, with the flow's margin, and route
# what changed. Hold repair may size a repair buffer into a delay cell after the capacitance repair
# on extracted wires, and the route estimates do not see the long wire that it then drives (a
# delay cell drove 312 fF at sign-off's slow corner). The hook's rounds judge capacitance without
# the margin, and in layout f6 they left three pins at 304 fF by sign-off's slow extraction.
# A release that sets eco_slew_margin keeps that much of each slew limit in hand too: trial f11
# left a 600 um two-pin net of the write data's encoder at 2.616 ns by sign-off's slow extraction,
# against 2.507 ns.
global_route -start_incremental
if {[info exists eco_slew_margin]} {
    repair_design -cap_margin $cap_margin -slew_margin $eco_slew_margin
} else {
    repair_design -cap_margin $cap_margin
}
adopt_into_fences
detailed_placement
global_route -end_incremental
detailed_route -output_drc $flow_dir/logs/eco_final_route_drc.rpt -verbose 0

# That round's buffers can speed a path that hold needed: in the run after f6 a capacitance
# buffer took an SRAM data pin 0.12 ns below its hold time. The hook repairs in rounds once more.
if {[info exists eco_repair_hook]} { source $eco_repair_hook }
filler_placement $fill_cells
global_connect
time_routed_wires eco_final
report_slack "after the ECO"
save_stage 12_eco
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
