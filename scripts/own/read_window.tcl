# Read window hold at the fast corner

# The func constraints drop the hold check from the falling-edge read window register through
# u_cmd_gen.u_rd_en_or/B to dram_rd_en against the clk_mem fall, because the duty model's early and
# late source latency on that edge would apply to both the launch and the reference of one and the
# same edge. This session times that path again without the duty latency and without the exception,
# on the routed layout with the sign-off parasitics, and fails below zero slack or when no such path
# is found. The lines it drops are matched exactly, so that a change to them stops the check.

source scripts/own/timing_setup.tcl
set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
if {$mode ne "func"} { error "the read window is timed in func mode alone, not $mode" }
open_corner $::env(OWN_LAYOUT) $corner

# Lines left out of the func constraints, each found exactly once
set dropped {
    {set_clock_latency -source -fall -early -0.5 [get_clocks clk_mem]}
    {set_clock_latency -source -fall -late 0.5 [get_clocks clk_mem]}
    {set_false_path -hold -fall_from [get_clocks clk_mem] -through [get_pins u_cmd_gen.u_rd_en_or/B] -fall_to [get_clocks clk_mem]}
}

# Write the func constraints without them
set source_sdc [require $mode_sdc(func)]
set window_sdc $::env(OWN_WINDOW_SDC)
set stream [open $source_sdc]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set found [dict create]
set unexpected {}
foreach line $lines {
    set text [string trim $line]
    if {$text in $dropped} {
        dict incr found $text
        lappend kept "# left out for the read window check: $text"
        continue
    }
    if {![string match "#*" $text] && ([string match *set_clock_latency* $text] || [string match *u_rd_en_or* $text])} {
        lappend unexpected $text
    }
    lappend kept $line
}
set mismatches 0
foreach text $dropped {
    set count [expr {[dict exists $found $text] ? [dict get $found $text] : 0}]
    if {$count != 1} { puts "FAIL read window: $source_sdc holds $count lines \"$text\", not one"; incr mismatches }
}
foreach text $unexpected {
    puts "FAIL read window: $source_sdc holds an unexpected line \"$text\""
    incr mismatches
}
if {$mismatches} { exit 1 }
set stream [open $window_sdc w]
puts $stream [join $kept "\n"]
close $stream
puts "window constraints: $window_sdc, [llength $dropped] lines left out"

# Time the layout against them
set mode_sdc(func) $window_sdc
read_mode func
read_parasitics $::env(OWN_SPEF)

# Find the hold path from the falling clk_mem edge through the window OR to dram_rd_en
set through [get_pins -quiet u_cmd_gen.u_rd_en_or/B]
if {![llength $through]} {
    puts "FAIL read window: no pin u_cmd_gen.u_rd_en_or/B in the layout"
    exit 1
}
set paths {}
foreach path [find_timing_paths -path_delay min -fall_from [get_clocks clk_mem] -through $through \
                  -fall_to [get_clocks clk_mem] -group_path_count 100 -endpoint_path_count 10 -unique_paths_to_endpoint] {
    if {[get_full_name [get_property $path endpoint]] eq "dram_rd_en"} { lappend paths $path }
}
if {![llength $paths]} {
    puts "FAIL read window: no hold path from the clk_mem fall through u_cmd_gen.u_rd_en_or/B to dram_rd_en"
    exit 0
}

# Report the worst of them
set worst [lindex $paths 0]
foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
}
set slack [get_property $worst slack]
set start [get_full_name [get_property $worst startpoint]]
puts [format "window hold at %s: %d paths, worst slack %.3f ns" $corner [llength $paths] $slack]
puts "  from $start"
puts "  through u_cmd_gen.u_rd_en_or/B to dram_rd_en, clk_mem fall"
set report [file join [file dirname $window_sdc] hold_$corner.rpt]
report_checks -path_delay min -fall_from [get_clocks clk_mem] -through $through -fall_to [get_clocks clk_mem] \
    -format full_clock_expanded -fields {slew cap input_pins} -digits 3 > $report
puts "  path report $report"
puts [format "figure %s %s dram_rd_en hold_slack_low %.3f" $mode $corner $slack]
if {$slack < 0} { puts [format "FAIL read window: hold slack %.3f ns at %s from %s to dram_rd_en" $slack $corner $start] }
