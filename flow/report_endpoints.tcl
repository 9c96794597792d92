# Violating setup endpoints of a stage by class, with the worst paths of each class
#
# Classes: SRAM reads (paths from an SRAM's clock pin), SRAM inputs (paths into an SRAM), client
# ports (from or to a client port), crossings (launch and capture clocks differ), and core logic
# (the rest). REPORT_STAGE names the stage; the clocks are propagated once the tree is built.

source flow/setup.tcl
set stage $::env(REPORT_STAGE)
open_stage $stage slow
if {[regexp {^([0-9]+)_} $stage -> number] && $number >= 7} { set ::clock_tree_built 1 }
read_constraints {constraints/hornblende_dmc_func.sdc}
set_parasitics
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
if {[regexp {^([0-9]+)_} $stage -> number] && $number >= 8} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc pin_owner_master {name} {
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL"} { return "" }
    return [[[$iterm getInst] getMaster] getName]
}

set limit [expr {[info exists ::env(REPORT_LIMIT)] ? $::env(REPORT_LIMIT) : 0.0}]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
set classes {sram_read sram_input client_port crossing core_logic}
foreach class $classes { set count($class) 0; set worst($class) {} }
foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set slack [get_property $end slack]
    set start_name [expr {[catch {get_full_name $start} name] ? $start : $name}]
    set end_name [expr {[catch {get_full_name $finish} name] ? $finish : $name}]
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    set start_clock_name [expr {$start_clock eq "" || [catch {get_name $start_clock} name] ? $start_clock : $name}]
    set end_clock_name [expr {$end_clock eq "" || [catch {get_name $end_clock} name] ? $end_clock : $name}]
    if {[string match RM_IHPSG13* [pin_owner_master $start_name]]} {
        set class sram_read
    } elseif {[string match RM_IHPSG13* [pin_owner_master $end_name]]} {
        set class sram_input
    } elseif {[string match client* $start_name] || [string match client* $end_name]} {
        set class client_port
    } elseif {$start_clock_name ne $end_clock_name} {
        set class crossing
    } else {
        set class core_logic
    }
    incr count($class)
    lappend worst($class) [list $slack $start_name $end_name $start_clock_name $end_clock_name]
}
puts [format "endpoints of %s with setup slack under %.3f ns, slow corner, by class" $stage $limit]
puts [format "%-12s %8s %10s" class endpoints "worst ns"]
foreach class $classes {
    set sorted [lsort -real -index 0 $worst($class)]
    set worst_text [expr {[llength $sorted] ? [lindex $sorted 0 0] : "-"}]
    if {$worst_text ne "-"} { set worst_text [format %.3f $worst_text] }
    puts [format "%-12s %8d %10s" $class $count($class) $worst_text]
}
foreach class $classes {
    set sorted [lsort -real -index 0 $worst($class)]
    if {![llength $sorted]} continue
    puts "worst paths, $class:"
    foreach item [lrange $sorted 0 4] {
        lassign $item slack from to from_clock to_clock
        puts [format "  %7.3f  %s (%s) -> %s (%s)" $slack $from $from_clock $to $to_clock]
    }
}
if {[info exists ::env(REPORT_PATHS)]} {
    foreach class $classes {
        set sorted [lsort -real -index 0 $worst($class)]
        if {![llength $sorted]} continue
        puts "== full worst path, $class"
        set from [string map {[ \\[ ] \\]} [lindex $sorted 0 1]]
        set to [string map {[ \\[ ] \\]} [lindex $sorted 0 2]]
        set from_pins [get_pins -quiet $from]
        if {![llength $from_pins]} { set from_pins [get_ports -quiet $from] }
        set to_pins [get_pins -quiet $to]
        if {![llength $to_pins]} { set to_pins [get_ports -quiet $to] }
        report_checks -path_delay max -through $from_pins -to $to_pins -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 3
    }
}
