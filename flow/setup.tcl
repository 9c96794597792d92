# Common session setup

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir $::env(FLOW_DIR)
set top $::env(DESIGN_TOP)
source flow/settings.tcl
# A speed grade's own settings, read after the release 1.1 settings that they change
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} { source $::env(GRADE_SETTINGS) }

# LEF views as sign-off reads the layout, whose via rules carry the names that the DEF cites
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_lef $platform/lef/$sram_master.lef
set corner_libs(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set corner_libs(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]

# Read the kit views, for the slow corner alone or for both
proc read_views {corners} {
    global tech_lef cell_lef sram_lef corner_libs
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
        }
    } else {
        foreach lib $corner_libs([lindex $corners 0]) { read_liberty $lib }
    }
}

# Open a saved stage
proc open_stage {name corners} {
    global flow_dir
    read_views $corners
    read_db $flow_dir/$name.odb
}

# Read the constraints and stop on any object query that finds nothing
proc read_constraints {files} {
    set ::constraint_misses {}
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query ::strict_$query
        proc ::$query args [string map [list QUERY $query] {
            set found [uplevel 1 [list ::strict_QUERY {*}$args]]
            if {![llength $found] && "-quiet" ni $args} { lappend ::constraint_misses "QUERY $args" }
            return $found
        }]
    }
    foreach file $files { read_sdc $file }
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {[llength $::constraint_misses]} {
        error "constraints match nothing: [join $::constraint_misses {; }]"
    }
    # A release that sets window_copy_flow_bound lays out the read window copies' paths to their
    # marks against that bound, below the constraints' 1.2 ns: those paths moved by about 0.07 ns
    # between layouts of release 1.4 (record r20). The views and the sign-off keep 1.2 ns.
    if {[info exists ::window_copy_flow_bound] && "constraints/hornblende_dmc_func.sdc" in $files} {
        set copies [get_cells -quiet {u_rd_lane*.window_rise_q* u_rd_lane*.window_fall_q* u_rd_lane*.burst*_q*}]
        set_max_delay $::window_copy_flow_bound -ignore_clock_latency -from $copies \
            -to [get_pins -quiet {u_rd_lane*.rise_framed_q*/D u_rd_lane*.entry_framed_q*/D u_rd_lane*.entry_tail_q*/D}]
        puts "constraints: read window copies bounded to $::window_copy_flow_bound ns for the layout"
    }
}

# Set the layer parasitics of the kit's place-and-route setup
proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
}

# Stop on unconstrained endpoints and other timing setup faults. Ports that carry a forwarded
# clock are passed over, because they are clock sources with no data check of their own, and so
# are inputs that drive nothing, which the timer lists once their delay has a reference pin.
proc check_constraints {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
    set faults {}
    set heading ""
    foreach line [split $report "\n"] {
        if {[regexp {^Warning: (.*)} $line -> heading]} continue
        set name [string trim $line]
        if {$name eq "" || $name in $clock_ports} continue
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
            puts "note: input $name drives nothing"
            continue
        }
        lappend faults "$heading $name"
    }
    if {[llength $faults]} {
        puts [join $faults "\n"]
        error "timing setup is not clean: [llength $faults] faults"
    }
    puts "timing setup clean"
}

# Save a stage, with a DEF for tools that cannot read the database
proc save_stage {name {def 0}} {
    global flow_dir
    write_db $flow_dir/$name.odb
    if {$def} { write_def $flow_dir/$name.def }
}

# Print setup and hold figures of the loaded corner
proc report_slack {label} {
    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns [worst_slack -min]
    puts [format "%s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $label $setup_wns $setup_tns $hold_wns]
}

# Put cells that the tree and repair added into the fence of the cells they drive, so that
# legalization keeps lane buffers beside their lane
# Distance in um from a cell to the nearest box of a fence
proc fence_distance {group inst} {
    lassign [$inst getLocation] x y
    set best 1e9
    foreach box [[$group getRegion] getBoundaries] {
        set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
        set best [expr {min($best, hypot($dx, $dy) / 1000.0)}]
    }
    return $best
}

proc adopt_into_fences {} {
    set block [ord::get_db_block]
    set adopted 0
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
            set groups {}
            set sinks 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[llength [[$iterm getNet] getBTerms]]} { set groups [list none]; break }
                foreach load [[$iterm getNet] getITerms] {
                    if {$load eq $iterm || ![$load isInputSignal]} continue
                    incr sinks
                    set group [[$load getInst] getGroup]
                    lappend groups [expr {$group eq "NULL" ? "none" : [$group getName]}]
                }
            }
            set groups [lsort -unique $groups]
            if {$sinks && [llength $groups] == 1 && $groups ne "none"} {
                # Leave a cell that lies far from the fence outside it: a buffer near the driver
                # of a long net, pulled into a small fence, moved across the die and stretched
                # the net that it was inserted to shorten
                set group [$block findGroup $groups]
                if {[fence_distance $group $inst] > $::fence_adopt_distance} continue
                $group addInst $inst
                incr adopted
            }
        }
    }
    puts "fences: $adopted added cells joined the fence of their loads"
}

# Boxes of the inclusive regions, each with its group, and the group that a cell at x y joins
proc inclusive_region_boxes {} {
    set boxes {}
    foreach region [[ord::get_db_block] getRegions] {
        if {[$region getRegionType] ne "INCLUSIVE"} continue
        set group [lindex [$region getGroups] 0]
        if {$group eq "" || $group eq "NULL"} continue
        foreach box [$region getBoundaries] { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group] }
    }
    return $boxes
}

proc join_region_at {inst x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1 group
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { $group addInst $inst; return 1 }
    }
    return 0
}

# Clock cells that stand inside a region join its group, since legalization keeps every other
# cell out of a region's box. A release sets clock_cells_into_regions to use it: without it, the
# 64x64 merge SRAM's clock buffers, placed by its clock pin, were legalized 183 um away into
# channel A.
proc adopt_clock_cells_into_regions {} {
    global cts_buffers
    set block [ord::get_db_block]
    set boxes [inclusive_region_boxes]
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        set master [[$inst getMaster] getName]
        if {$master ni $cts_buffers && ![string match *lgcp* $master]} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {!$clock} continue
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        incr adopted [join_region_at $inst $x $y $boxes]
    }
    puts "regions: $adopted clock cells joined the region that they stand in"
}

# Tie cells of the SRAM pins stand at their pins' centre, on the macro's pin edge. A release that
# sets tie_cells_into_regions moves each such tie one halo and a row out from the edge and has it
# join the region that it then stands in, since legalization keeps every other cell out of a
# region's box: the merge SRAM's A_BM tie, legalized past its capture region and the command
# region, ended 190 um away in channel A, and its pins' slew reached 0.42 ns at the fast corner.
proc adopt_ties_into_regions {} {
    global sram_halo
    set block [ord::get_db_block]
    set step [expr {round(($sram_halo + 2.0) * [$block getDbUnitsPerMicron])}]
    set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
    set boxes [inclusive_region_boxes]
    set moved 0
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![string match *tie* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        foreach macro $macros {
            if {$x < [$macro xMin] || $x > [$macro xMax] || $y < [$macro yMin] - $step || $y > [$macro yMax] + $step} continue
            set y [expr {abs($y - [$macro yMin]) < abs($y - [$macro yMax]) ? [$macro yMin] - $step : [$macro yMax] + $step}]
            $inst setLocation $x $y
            incr moved
            break
        }
        incr adopted [join_region_at $inst $x $y $boxes]
    }
    puts "regions: $moved ties moved off the SRAM edges, $adopted joined the region that they stand in"
}

# Hold repair with the smallest buffers barred, so that a path that needs more than a buffer's
# delay gets one of the kit's delay cells instead of a chain of buffers
proc repair_hold {} {
    global hold_margin hold_dont_use
    set_dont_use $hold_dont_use
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_use $hold_dont_use
}
