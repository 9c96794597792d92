# Write launch paths of every lane, by part

source scripts/own/timing_setup.tcl
set corner $::env(OWN_CORNER)
open_corner $::env(OWN_LAYOUT) $corner
read_mode func
read_parasitics $::env(OWN_SPEF)
set block [ord::get_db_block]
set mem_period [get_property [get_clocks clk_mem] period]

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc late {pin} { get_property [get_pins $pin] arrival_max_rise }

# Walk back from the port to the launch register, adding the delay of each cell on the way.
# Clock arrivals are taken from the launching edge: the falling edge with its late duty latency
# for DQ and DM, the rising edge for DQS.
puts [format "%-16s %-8s %-14s %8s %8s %8s %8s %8s" output corner register clock clk_to_q cells wires total]
for {set lane 0} {$lane < 9} {incr lane} {
    set ports [lmap bit {0 1 2 3 4 5 6 7} { format {dram_dq_out[%d]} [expr {8 * $lane + $bit}] }]
    lappend ports "dram_dm_out\[$lane\]" "dram_dqs_wr\[$lane\]"
    foreach name $ports {
        set port [get_ports $name]
        set port_arrival [get_property $port arrival_max_rise]
        set net [[$block findBTerm $name] getNet]
        set cells 0.0
        set cell_list {}
        while {1} {
            set driver [driver_of $net]
            if {$driver eq ""} { error "lane paths: $name has no driver" }
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential]} break
            set input ""
            foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { set input $iterm } }
            set cells [expr {$cells + [late [pin_name $driver]] - [late [pin_name $input]]}]
            lappend cell_list [[$inst getMaster] getName]
            set net [$input getNet]
        }
        set register [$driver getInst]
        set clock [late "[$register getName]/CLK"]
        set q [late [pin_name $driver]]
        if {[string match dram_dqs_wr* $name]} { set edge 0.0 } else { set edge [expr {$mem_period / 2.0 + 0.5}] }
        set wires [expr {$port_arrival - $q - $cells}]
        puts [format "%-16s %-8s %-14s %8.3f %8.3f %8.3f %8.3f %8.3f %s" $name $corner [[$register getMaster] getName] \
            [expr {$clock - $edge}] [expr {$q - $clock}] $cells $wires [expr {$port_arrival - $edge}] [join $cell_list ,]]
    }
}
