# Clock insertion, skew and slew of one mode and corner

source scripts/own/timing_setup.tcl
set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
open_corner $::env(OWN_LAYOUT) $corner
read_mode $mode
read_parasitics $::env(OWN_SPEF)
set block [ord::get_db_block]

# Insertion counts from the clock port, so the duty model's source latency is taken off
set_clock_latency -source 0 [all_clocks]

# Targets by clock: insertion and skew in ns
set targets [dict create clk_core {2.7 0.6} clk_mem {2.7 0.5}]
for {set lane 0} {$lane < 9} {incr lane} { dict set targets dqs_rd$lane {1.0 0.2} }

# Measure every clock that a port creates
set clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[get_property $clock is_generated]} continue
    lappend clocks $name
}
puts "mode $mode, corner $corner: clocks [join $clocks {, }]"

foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    # Every clock of the constraints has the default waveform, falling at half its period
    set fall_time [expr {$period / 2.0}]
    set latest -1e9
    set earliest 1e9
    set latest_pin ""
    set earliest_pin ""
    set count 0
    set wrong_root 0
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    foreach pin [clock_sinks $clock] {
        set name [get_full_name $pin]
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set iterm [$inst findITerm [get_property [get_property $pin liberty_port] name]]
        lassign [clock_parity $iterm $mode] root inverted
        if {[string match cell:* $root] || $root eq "none"} { incr wrong_root; continue }

        # Leave out registers that the mode clocks from another port, such as the lanes behind their mux
        if {$root ne $source} continue

        # The rising edge at the pin clocks every sink, launched by the source rise or, through an inversion, its fall
        set edge [expr {$inverted ? $fall_time : 0.0}]
        set late [expr {[get_property $pin arrival_max_rise] - $edge}]
        if {$late < 0} { set late [expr {$late + $period}] }
        incr count
        if {$late > $latest} { set latest $late; set latest_pin $name }
        if {$late < $earliest} { set earliest $late; set earliest_pin $name }
    }
    if {!$count} {
        puts "FAIL clock $clock reaches no sink"
        continue
    }
    if {$wrong_root} { puts "FAIL clock $clock: $wrong_root sinks could not be traced to a port through the tree" }
    set skew [expr {$latest - $earliest}]
    set line [format "clock %s: %d sinks, insertion %.3f ns (earliest %.3f), skew %.3f ns" $clock $count $latest $earliest $skew]
    # Insertion and skew are held at the slow and fast corners, the typical one is read for slew alone
    if {[dict exists $targets $clock] && $corner ne "typical"} {
        lassign [dict get $targets $clock] insertion_limit skew_limit
        append line [format ", limits %.1f and %.1f ns" $insertion_limit $skew_limit]
        puts $line
        puts "  latest $latest_pin"
        puts "  earliest $earliest_pin"
        if {$latest > $insertion_limit} { puts [format "FAIL %s %s %s: insertion %.3f ns over %.1f ns" $mode $corner $clock $latest $insertion_limit] }
        if {$skew > $skew_limit} { puts [format "FAIL %s %s %s: skew %.3f ns over %.1f ns" $mode $corner $clock $skew $skew_limit] }
    } else {
        puts "$line, no target"
    }
    if {$corner ne "typical"} { puts [format "figure %s %s %s insertion %.3f skew %.3f" $mode $corner $clock $latest $skew] }
}

# Slew at every pin of the clock trees, where the constraints limit it on clock paths
set limits {}
set sdc_files [list $mode_sdc($mode) constraints/electrical.sdc]
if {[info exists ::env(OWN_EXTRA_SDC)] && $::env(OWN_EXTRA_SDC) ne ""} { lappend sdc_files $::env(OWN_EXTRA_SDC) }
foreach file $sdc_files {
    if {![file exists $file]} continue
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        if {[string match "#*" [string trim $line]]} continue
        if {[string match *set_max_transition* $line] && [string match *-clock_path* $line]} {
            regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value
            lappend limits $value
        }
    }
    close $stream
}
if {![llength $limits]} {
    puts "slew: the constraints set no clock-path slew limit"
} else {
    set limit [tcl::mathfunc::min {*}$limits]
    set worst 0.0
    set worst_pin ""
    set over 0
    set pins 0
    foreach clock $clocks {
        set port [lindex [get_property [get_clocks $clock] sources] 0]
        set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
                set pin [get_pins -quiet $pin_name]
                if {![llength $pin]} continue
                incr pins
                set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                if {$slew > $worst} { set worst $slew; set worst_pin $pin_name }
                if {$slew > $limit} { incr over; if {$over <= 10} { puts [format "FAIL %s %s slew %.3f ns at %s over %.3f ns" $mode $corner $slew $pin_name $limit] } }
                if {![$iterm isInputSignal]} continue
                switch -glob [[$inst getMaster] getName] {
                    sg13g2_inv_* - sg13g2_buf_* - sg13g2_dlygate* - sg13g2_slgcp_* - sg13g2_lgcp_* - sg13g2_mux2_* {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                        }
                    }
                }
            }
        }
    }
    puts [format "slew: %d clock tree pins, worst %.3f ns at %s, limit %.3f ns, %d over" $pins $worst $worst_pin $limit $over]
    puts [format "figure %s %s slew %.3f" $mode $corner $worst]
}
