# Burst windows of the read lanes

source scripts/own/timing_setup.tcl
set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
if {$mode ne "func"} { error "the burst windows are timed in func mode alone, not $mode" }

# Copies by table: window end, copy, clk_mem edge that loads it, time of that edge in ns after m = 0.
# The table f14e holds the copies of release 1.4 as laid out in run r23.
set tables(design) {
    rise_open  burst_rise_q  fall  75
    rise_close burst_rise_q  fall 165
    tail_open  burst_tail_q  fall  85
    tail_close burst_tail_q  fall 175
}
set tables(f14e) {
    rise_open  burst_early_q fall  75
    rise_close burst_q       rise 160
    tail_open  burst_tail_q  rise  80
    tail_close burst_tail_q  rise 170
}
set table design
if {[info exists ::env(OWN_BURST_TABLE)] && $::env(OWN_BURST_TABLE) ne ""} { set table $::env(OWN_BURST_TABLE) }

# Strobe edges at the port at the ends of the phase range: item, window end, strobe edge, time, check
set items {
    rise_open  rise_open  rise  80 setup
    rise_close rise_close rise 160 hold
    tail_open  tail_open  fall  90 setup
    tail_close tail_close fall 170 hold
    float_fall tail_open  fall  80 hold
}
set mark_names(rise) rise_framed_q
set mark_names(fall) entry_tail_q

set failures 0
proc fail {text} {
    global failures
    puts "FAIL burst windows: $text"
    incr failures
}

if {![info exists tables($table)]} {
    fail "no copy table $table (tables: [lsort [array names tables]])"
    exit 0
}
puts "window copies of table $table"
foreach {end copy edge time} $tables($table) {
    set window($end) [list $copy $edge $time]
    set slot_edge [expr {fmod($time, 10.0) == 0.0 ? "rise" : fmod($time, 10.0) == 5.0 ? "fall" : "none"}]
    if {$slot_edge ne $edge} { fail "table $table loads $copy at $time ns on a clk_mem $edge edge, which is a $slot_edge edge" }
    puts "window $end: $copy on the clk_mem $edge edge at $time ns"
}
if {$failures} { exit 0 }

open_corner $::env(OWN_LAYOUT) $corner
read_mode func
read_parasitics $::env(OWN_SPEF)
set mem_period [get_property [get_clocks clk_mem] period]
set strobe_period [get_property [get_clocks dqs_rd0] period]

# Clock edge of a register's clock pin, traced to its port: every flip-flop of the kit takes a
# rising CLK, so an odd count of inversions makes it a falling-edge register
proc clock_edge {pin port} {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_*df* $master]} { return "cell $master" }
    lassign [clock_parity $iterm func] source inverted
    if {$source ne $port} { return "clock from $source" }
    return [expr {$inverted ? "fall" : "rise"}]
}

# Find the copies and marks of every lane and check their clock edges
set lanes {}
for {set lane 0} {$lane < 9} {incr lane} {
    set port "dram_dqs_rd\[$lane\]"
    set complete 1
    foreach edge {rise fall} {
        set pins [get_pins -quiet u_rd_lane$lane.$mark_names($edge)*/CLK]
        set count [expr {$edge eq "rise" ? 1 : 4}]
        if {[llength $pins] != $count} { fail "lane $lane has [llength $pins] $mark_names($edge) marks, not $count"; set complete 0; continue }
        set marks($lane,$edge) {}
        foreach pin $pins {
            set found [clock_edge $pin $port]
            if {$found ne $edge} { fail "lane $lane mark [get_full_name $pin] takes $found, not the $edge strobe edge"; set complete 0 }
            set cell [get_cells -of_objects $pin]
            set data {}
            foreach candidate [get_pins -of_objects $cell] {
                if {[get_property $candidate lib_pin_name] eq "D"} { lappend data $candidate }
            }
            if {[llength $data] != 1} { fail "lane $lane mark [get_full_name $cell] has no D pin"; set complete 0; continue }
            lappend marks($lane,$edge) [list $pin $data]
        }
    }
    foreach loading [lsort -unique [lmap end [array names window] { lrange $window($end) 0 1 }]] {
        lassign $loading copy edge
        set pins [get_pins -quiet u_rd_lane$lane.$copy*/CLK]
        if {[llength $pins] != 1} { fail "lane $lane has [llength $pins] $copy registers, not one"; set complete 0; continue }
        set found [clock_edge $pins clk_mem]
        if {$found ne $edge} { fail "lane $lane copy $copy takes $found, not the clk_mem $edge edge of table $table"; set complete 0 }
        set copy_clocks($lane,$copy) $pins
    }
    foreach end [array names window] {
        set copy [lindex $window($end) 0]
        if {[info exists copy_clocks($lane,$copy)]} { set copies($lane,$end) $copy_clocks($lane,$copy) }
    }
    if {$complete} { lappend lanes $lane }
}

# Time each copy to its marks alone: a zero delay bound without clock latency leaves the path's
# delay with the mark's setup or hold time as the slack. The func constraints bound these paths
# for the window race and drop their hold check, so that exception is taken back first.
foreach lane $lanes {
    unset_path_exceptions -hold -from [get_clocks clk_mem] -to [get_clocks dqs_rd$lane]
    foreach {item end strobe_edge strobe_time check} $items {
        set copy_cell [get_cells -of_objects $copies($lane,$end)]
        set data_pins [lmap mark $marks($lane,$strobe_edge) { lindex $mark 1 }]
        set_max_delay 0 -ignore_clock_latency -from $copy_cell -to $data_pins
        set_min_delay 0 -ignore_clock_latency -from $copy_cell -to $data_pins
    }
}

# Delay of the SoC's strobe gate, pads and board from the strobe phase's reference to the dqs_rd
# port: 0 ns for the earliest arrival, and at most the half step of 2.5 ns that the integration notes
# leave the gate, for the latest.
set soc_delay_min 0.0
set soc_delay_max 2.5
puts [format "SoC strobe path taken as %.1f to %.1f ns" $soc_delay_min $soc_delay_max]

# Margins: a setup item takes the copy's latest change against the strobe's earliest arrival, a hold
# item the copy's earliest change against the strobe's latest arrival. The duty model's source
# latency stays on the clk_mem fall, since the strobe follows ck and not that edge.
foreach lane $lanes {
    set summary {}
    foreach {item end strobe_edge strobe_time check} $items {
        lassign $window($end) copy edge time
        set copy_clock $copies($lane,$end)
        set copy_cell [get_cells -of_objects $copy_clock]
        set copy_offset [expr {$edge eq "fall" ? $mem_period / 2.0 : 0.0}]
        set strobe_offset [expr {$strobe_edge eq "fall" ? $strobe_period / 2.0 : 0.0}]
        set least ""
        foreach mark $marks($lane,$strobe_edge) {
            lassign $mark mark_clock data
            if {$check eq "setup"} {
                set latency [expr {[get_property $copy_clock arrival_max_rise] - $copy_offset}]
                set insertion [expr {[get_property $mark_clock arrival_min_rise] - $strobe_offset}]
                set paths [find_timing_paths -path_delay max -from $copy_cell -to $data]
            } else {
                set latency [expr {[get_property $copy_clock arrival_min_rise] - $copy_offset}]
                set insertion [expr {[get_property $mark_clock arrival_max_rise] - $strobe_offset}]
                set paths [find_timing_paths -path_delay min -from $copy_cell -to $data]
            }
            if {[llength $paths] != 1} { fail "no path from lane $lane's $copy to [get_full_name $data]"; continue }
            set slack [get_property [lindex $paths 0] slack]
            set strobe [expr {$strobe_time + $insertion + ($check eq "setup" ? $soc_delay_min : $soc_delay_max)}]
            if {$check eq "setup"} {
                set path [expr {-$slack}]
                set changed [expr {$time + $latency + $path}]
                set margin [expr {$strobe - $changed}]
            } else {
                set path $slack
                set changed [expr {$time + $latency + $path}]
                set margin [expr {$changed - $strobe}]
            }
            puts [format "detail lane %d %s at %s: %s at %.3f ns (clock %.3f, path and %s %.3f), strobe %s at %s %.3f ns, margin %.3f ns" \
                $lane $item $corner $copy $changed $latency $check $path $strobe_edge [get_full_name $mark_clock] $strobe $margin]
            if {$least eq "" || $margin < $least} { set least $margin }
        }
        if {$least eq ""} continue
        set margins($lane,$item) $least
        lappend summary [format "%s %.3f" $item $least]
        if {$least <= 0} { fail [format "%s lane %d %s margin %.3f ns (%s %s, strobe %s at %d ns)" $corner $lane $item $least $copy $check $strobe_edge $strobe_time] }
    }
    puts "lane $lane at $corner: [join $summary {, }] ns"
}

# Least margin of each item over the lanes
foreach {item end strobe_edge strobe_time check} $items {
    set least ""
    foreach lane $lanes {
        if {![info exists margins($lane,$item)]} { fail "no $item margin of lane $lane at $corner"; continue }
        if {$least eq "" || $margins($lane,$item) < $least} { set least $margins($lane,$item) }
    }
    if {$least ne ""} { puts [format "figure %s %s %s margin_low %.3f" $mode $corner $item $least] }
}
if {[llength $lanes] < 9} { fail "[expr {9 - [llength $lanes]}] of 9 lanes not measured at $corner" }
if {$failures} { puts "burst windows at $corner: $failures failures" }
