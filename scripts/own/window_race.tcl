# Race of the read window copies

# A window register of the command generator closes dram_rd_en, and the SoC's gate turns that into
# a falling edge of the lane's strobe when the strobe was high. The lane's copy of the same window
# register changes on the same clk_mem edge and must reach every entry mark, setup included,
# before that strobe edge does, or the cut pulse is marked as framed. This session measures the
# margin of each lane and copy on the routed layout with the sign-off parasitics. The SoC's gate,
# its pads and the board are taken as no delay, which is the earliest the strobe edge can come.

source scripts/own/timing_setup.tcl
set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
if {$mode ne "func"} { error "the window race is timed in func mode alone, not $mode" }
open_corner $::env(OWN_LAYOUT) $corner
read_mode func
read_parasitics $::env(OWN_SPEF)

# Times count from the clock edge at the port, without the duty model's source latency
set_clock_latency -source 0 [all_clocks]
set mem_period [get_property [get_clocks clk_mem] period]
set strobe_period [get_property [get_clocks dqs_rd0] period]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL window race: $text"
    incr failures
}

# The copies' paths are timed under their delay bound without clock latency, so a path's delay with
# the mark's setup time is the bound less the slack. Read the bound from the constraints.
set stream [open [require $mode_sdc(func)]]
set bounds [regexp -all -inline -line {^\s*set_max_delay ([0-9.]+) -ignore_clock_latency -from \$window_copies } [read $stream]]
close $stream
if {[llength $bounds] != 2} {
    puts "FAIL window race: the func constraints hold [expr {[llength $bounds] / 2}] delay bounds of the window copies, not one"
    exit 0
}
set bound [lindex $bounds 1]
puts "window copies bounded to $bound ns"

# Earliest fall of dram_rd_en from a window register, after the edge that clocks it
proc window_close {pattern edge_offset} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} { fail "[llength $cells] cells match $pattern, not one"; return "" }
    set earliest ""
    foreach path [find_timing_paths -path_delay min -from $cells -fall_to [get_ports dram_rd_en] -group_path_count 4] {
        set arrival [expr {[get_property $path arrival] - $edge_offset}]
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
    }
    if {$earliest eq ""} { fail "no path from $pattern to the fall of dram_rd_en" }
    return $earliest
}

# The rising-edge register closes on a clk_mem rise, the falling-edge register half a period later
set close(rise) [window_close u_cmd_gen.rd_en_rise_q* 0.0]
set close(fall) [window_close u_cmd_gen.rd_en_fall_q* [expr {$mem_period / 2.0}]]
if {$close(rise) eq "" || $close(fall) eq ""} { exit 0 }
puts [format "window close at %s: dram_rd_en falls %.3f ns after a clk_mem rise (rising-edge register) and %.3f ns after a fall (falling-edge register)" \
    $corner $close(rise) $close(fall)]

set least ""
for {set lane 0} {$lane < 9} {incr lane} {
    set marks [get_pins -quiet u_rd_lane$lane.entry_framed_q*/D]
    set mark_clocks [get_pins -quiet u_rd_lane$lane.entry_framed_q*/CLK]
    if {[llength $marks] != 4 || [llength $mark_clocks] != 4} { fail "lane $lane has [llength $marks] entry marks, not 4"; continue }

    # Earliest strobe fall at the marks, which take the inverted strobe
    set insertion ""
    foreach pin $mark_clocks {
        set arrival [expr {[get_property $pin arrival_min_rise] - $strobe_period / 2.0}]
        if {$insertion eq "" || $arrival < $insertion} { set insertion $arrival }
    }

    foreach edge {rise fall} {
        set copy [get_cells -quiet u_rd_lane$lane.window_${edge}_q*]
        if {[llength $copy] != 1} { fail "lane $lane has [llength $copy] ${edge}-edge window copies, not one"; continue }
        set copy_clock [get_pins -of_objects $copy -filter "is_clock"]
        set clocked [get_property $copy_clock arrival_max_rise]
        if {$edge eq "fall"} { set clocked [expr {$clocked - $mem_period / 2.0}] }

        # Latest change at a mark with its setup time: the path's delay bound less its slack
        set settled ""
        foreach path [find_timing_paths -path_delay max -from $copy -to $marks -group_path_count 4 -endpoint_path_count 1] {
            set delay [expr {[get_property $path arrival] - [get_property $path required] + $bound}]
            if {$settled eq "" || $delay > $settled} { set settled $delay }
        }
        if {$settled eq ""} { fail "no path from lane $lane's ${edge}-edge copy to its marks"; continue }

        set strobe [expr {$close($edge) + $insertion}]
        set ready [expr {$clocked + $settled}]
        set margin [expr {$strobe - $ready}]
        puts [format "lane %d %s-edge copy at %s: strobe edge at the marks %.3f ns, copy set up at %.3f ns (clock %.3f, path and setup %.3f), margin %.3f ns" \
            $lane $edge $corner $strobe $ready $clocked $settled $margin]
        if {$least eq "" || $margin < $least} { set least $margin }
        if {$margin < 0} { fail [format "%s lane %d %s-edge copy sets up %.3f ns after the strobe edge" $corner $lane $edge [expr {-$margin}]] }
    }
}
if {$least eq ""} { fail "no lane measured" } else { puts [format "figure %s %s window_race margin_low %.3f" $mode $corner $least] }
if {$failures} { puts "window race at $corner: $failures failures" }
