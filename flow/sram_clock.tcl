# Early clock of the SRAMs
#
# Each SRAM is clocked from an upper level of its tree. Its input hold times at the slow corner
# (0.9 ns on the data pins) exceed the delay from the launching registers, which took about 600
# hold buffers when it was clocked with them, and its inputs have over 4 ns of setup slack. The
# advance stops where the SRAM would open the clock's skew beyond its budget: the SRAM's clock pin
# should arrive at the target, and not before it. The tree levels stand about 0.15 ns apart, so
# each level above the leaf is tried behind a chain of one to three buffers of each tree size, timed
# on the placement's estimates, and the one that arrives nearest the target, or after it, is kept.

proc sram_chain {block level clock_pin master count name} {
    set net $level
    set cells {}
    set box [$clock_pin getBBox]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}[expr {$index ? "_$index" : ""}]]
        set out [odb::dbNet_create $block [$buffer getName]_net]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        # A release that sets sram_clock_outside_macro puts the chain beside the pin edge, one
        # halo and a row out, where the SRAM's capture region takes it in
        if {[info exists ::sram_clock_outside_macro]} {
            set macro [[$clock_pin getInst] getBBox]
            set step [expr {round(($::sram_halo + 2.0) * [$block getDbUnitsPerMicron])}]
            set y [expr {abs($y - [$macro yMin]) < abs($y - [$macro yMax]) ? [$macro yMin] - $step : [$macro yMax] + $step}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend cells $buffer $out
        set net $out
    }
    $clock_pin disconnect
    $clock_pin connect $net
    return $cells
}

proc sram_unchain {cells clock_pin leaf_net} {
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    foreach {buffer net} $cells { odb::dbInst_destroy $buffer; odb::dbNet_destroy $net }
}

# Earliest clock arrival at the registers that capture an SRAM's read data
proc sram_capture_arrival {sram} {
    source flow/sram_capture.tcl
    lassign [sram_capture_cells $sram] registers
    if {![llength $registers]} { error "no register captures the read data of [$sram getName]" }
    set earliest 1e9
    foreach register $registers {
        set name [string map {[ \\[ ] \\]} [$register getName]]/CLK
        set earliest [expr {min($earliest, [get_property [get_pins $name] arrival_max_rise])}]
    }
    return $earliest
}

proc clock_srams_early {latest_register} {
    global sram_master sram_clock_advance sram_clock_skew cts_buffers max_fanout
    set block [ord::get_db_block]
    set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq $sram_master} { set inst } else continue }]
    if {[llength $srams] != 6} { error "expected 6 SRAMs to clock early, found [llength $srams]" }
    foreach sram $srams {
        set clock_pin [$sram findITerm A_CLK]
        set pin_name [$sram getName]/A_CLK
        set sram_arrival [get_property [get_pins $pin_name] arrival_max_rise]
        set target [expr {max($sram_arrival - $sram_clock_advance, $latest_register - $sram_clock_skew)}]
        # A speed grade that sets sram_capture_lead clocks the SRAM that much before the earliest of
        # its read capture registers, but never more than sram_clock_skew_limit before the latest
        # register
        if {[info exists ::sram_capture_lead]} {
            set capture [sram_capture_arrival $sram]
            set target [expr {max(min($target, $capture - $::sram_capture_lead), $latest_register - $::sram_clock_skew_limit)}]
            puts [format "sram clock: %s read capture registers from %.3f ns, target %.3f ns" [$sram getName] $capture $target]
        }
        set leaf_net [$clock_pin getNet]

        # Levels of the tree above the SRAM, with room for one more load
        set levels {}
        set net $leaf_net
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
            if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $cts_buffers} break
            set net [[[$driver getInst] findITerm A] getNet]
            set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
            if {$loads < $max_fanout} { lappend levels $net }
        }
        if {![llength $levels]} { error "no tree level to clock [$sram getName] from" }

        set name [regsub -all {[^A-Za-z0-9_]} [$sram getName]_clock _]
        set best ""
        set best_error 1e9
        # Chains of one to three buffers, or the lengths that a release sets
        set lengths {1 2 3}
        if {[info exists ::sram_clock_chain_lengths]} { set lengths $::sram_clock_chain_lengths }
        foreach level $levels {
            foreach count $lengths {
                foreach master $cts_buffers {
                    set cells [sram_chain $block $level $clock_pin $master $count ${name}_trial]
                    estimate_parasitics -placement
                    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
                    sram_unchain $cells $clock_pin $leaf_net
                    # Early of the target opens the skew, late costs hold buffers: the first weighs more
                    set error [expr {$arrival >= $target ? $arrival - $target : 3.0 * ($target - $arrival)}]
                    if {$error < $best_error} { set best [list $level $count $master $arrival]; set best_error $error }
                }
            }
        }
        lassign $best level count master arrival
        sram_chain $block $level $clock_pin $master $count $name

        # Take out the leaf buffer if the SRAM was its only load
        set loads [lmap iterm [$leaf_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {![llength $loads]} {
            foreach iterm [$leaf_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $leaf_net
        }
        estimate_parasitics -placement
        puts [format "sram clock: %s from %s through %d %s, %.3f ns against a target of %.3f ns and %.3f ns at its leaf" \
            $name [$level getName] $count $master [get_property [get_pins $pin_name] arrival_max_rise] $target $sram_arrival]
    }
}
