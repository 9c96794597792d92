# Write offsets and read strobe insertion of every lane at one corner

source scripts/own/timing_setup.tcl
set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
if {$mode ne "func"} { error "lane offsets are measured in the functional mode" }
open_corner $::env(OWN_LAYOUT) $corner
read_mode $mode
read_parasitics $::env(OWN_SPEF)
set block [ord::get_db_block]

set offset_limit 1.0
set quarter_ck 5.0
set mem_period [get_property [get_clocks clk_mem] period]

# Each lane's DQ and DM are launched on the clk_mem falling edge, its strobe edges on the rising edges
# that follow. Arrivals keep the duty model's source latency on the falling edge and the derates.
for {set lane 0} {$lane < 9} {incr lane} {
    set strobe [get_ports "dram_dqs_wr\[$lane\]"]
    set strobe_late [expr {max([get_property $strobe arrival_max_rise], [get_property $strobe arrival_max_fall] - $mem_period)}]
    set strobe_early [expr {min([get_property $strobe arrival_min_rise], [get_property $strobe arrival_min_fall] - $mem_period)}]

    set data_late -1e9
    set data_early 1e9
    set late_pin ""
    set early_pin ""
    set pins [lmap bit {0 1 2 3 4 5 6 7} { format {dram_dq_out[%d]} [expr {8 * $lane + $bit}] }]
    lappend pins "dram_dm_out\[$lane\]"
    foreach name $pins {
        set port [get_ports $name]
        set late [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall]) - $mem_period / 2.0}]
        set early [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall]) - $mem_period / 2.0}]
        if {$late > $data_late} { set data_late $late; set late_pin $name }
        if {$early < $data_early} { set data_early $early; set early_pin $name }
    }

    # Offset of the strobe edge from the data transition, against the nominal quarter ck
    set offset_low [expr {$strobe_early - $data_late}]
    set offset_high [expr {$strobe_late - $data_early}]
    puts [format "lane %d write: strobe %.3f to %.3f ns, data %.3f to %.3f ns, offset %+.3f to %+.3f ns (latest %s, earliest %s)" \
        $lane $strobe_early $strobe_late $data_early $data_late $offset_low $offset_high $late_pin $early_pin]
    if {$offset_low < -$offset_limit || $offset_high > $offset_limit} {
        puts [format "FAIL %s lane %d: write offset %+.3f to %+.3f ns, outside +-%.1f ns of the nominal %.1f ns" \
            $corner $lane $offset_low $offset_high $offset_limit $quarter_ck]
    }
    puts [format "figure %s %s lane%d offset_low %.3f offset_high %.3f" $mode $corner $lane $offset_low $offset_high]
}

# Read strobe insertion from each dram_dqs_rd pin to its capture registers, through the lane's clock mux
set_clock_latency -source 0 [all_clocks]
for {set lane 0} {$lane < 9} {incr lane} {
    set clock dqs_rd$lane
    set fall_time [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set latest -1e9
    set earliest 1e9
    set count 0
    foreach pin [clock_sinks $clock] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        lassign [clock_parity [$inst findITerm [get_property [get_property $pin liberty_port] name]] $mode] root inverted
        if {$root ne "dram_dqs_rd\[$lane\]"} continue
        set arrival [expr {[get_property $pin arrival_max_rise] - ($inverted ? $fall_time : 0.0)}]
        incr count
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
    }
    if {!$count} {
        puts "FAIL $corner lane $lane: the read strobe reaches no capture register"
        continue
    }
    puts [format "lane %d read: %d capture registers, insertion %.3f ns, skew %.3f ns" $lane $count $latest [expr {$latest - $earliest}]]
    puts [format "figure %s %s dqs_rd%d insertion %.3f skew %.3f" $mode $corner $lane $latest [expr {$latest - $earliest}]]
}
