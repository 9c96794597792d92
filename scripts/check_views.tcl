# Read-back of the hand-off views

source flow/setup.tcl
set views_dir $::env(VIEWS_DIR)
set check $::env(VIEWS_CHECK)
set corner $::env(VIEWS_CORNER)
set abstract $::env(VIEWS_ABSTRACT)
set corner_libs(typical) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
set faults 0

proc fail {message} {
    puts "FAIL views: $message"
    incr ::faults
}

proc um {value} { expr {double($value) / $::dbu} }
proc um2 {value} { expr {double($value) / $::dbu / $::dbu} }

# Measure the union of rectangles inside a box, in square database units, slab by slab
proc union_area {rects box} {
    lassign $box left bottom right top
    set clipped {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set rect [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
        if {[lindex $rect 0] < [lindex $rect 2] && [lindex $rect 1] < [lindex $rect 3]} { lappend clipped $rect }
    }
    set edges {}
    foreach rect $clipped { lappend edges [lindex $rect 0] [lindex $rect 2] }
    set edges [lsort -integer -unique $edges]
    set pending [lsort -integer -index 0 $clipped]
    set active {}
    set area 0
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set x0 [lindex $edges $index]
        set x1 [lindex $edges $index+1]
        while {[llength $pending] && [lindex $pending 0 0] <= $x0} {
            lappend active [lindex $pending 0]
            set pending [lrange $pending 1 end]
        }
        set spans {}
        set still {}
        foreach rect $active {
            if {[lindex $rect 2] > $x0} { lappend still $rect; lappend spans [list [lindex $rect 1] [lindex $rect 3]] }
        }
        set active $still
        set length 0
        set reach -1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$high <= $reach} continue
            set length [expr {$length + $high - max($low, $reach)}]
            set reach $high
        }
        set area [expr {$area + wide($length) * ($x1 - $x0)}]
    }
    return $area
}

# Compare the abstract with the routed layout: outline, every pin's layer and place, supply pins,
# and obstructions on Metal1 to TopMetal1 everywhere but round the pins
proc check_abstract {} {
    global top abstract
    set block [ord::get_db_block]
    set die [$block getDieArea]
    read_lef $abstract
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} { fail "the abstract has no macro $top"; return }
    if {[$master getType] ne "BLOCK"} { fail "the abstract's macro is [$master getType], not BLOCK" }
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        fail "the abstract's outline [um [$master getWidth]] x [um [$master getHeight]] um differs from the layout's [um [$die dx]] x [um [$die dy]] um"
    }

    # Compare the pins shape by shape
    set pins 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} { fail "pin $name is missing from the abstract"; continue }
        if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
            fail "pin $name is [$mterm getIoType] [$mterm getSigType] in the abstract, [$bterm getIoType] [$bterm getSigType] in the layout"
        }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set shape [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                    [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
                if {$shape ni $shapes} { fail "pin $name: the layout's shape $shape is not in the abstract" }
            }
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach shape $shapes {
                if {[lindex $shape 0] ne "TopMetal1"} { fail "supply pin $name has a shape on [lindex $shape 0]" }
            }
            puts "abstract: supply pin $name on [llength $shapes] TopMetal1 straps"
        }
        incr pins
    }
    if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
        fail "the abstract has [llength [$master getMTerms]] pins, the layout [llength [$block getBTerms]]"
    }
    puts "abstract: $pins pins at their places"

    # Check that Metal1 to TopMetal1 are obstructed everywhere but within one spacing of a pin, and TopMetal2 nowhere
    set rects {}
    foreach box [$master getObstructions] {
        dict lappend rects [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set clearances {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                set space [$layer getSpacing]
                dict lappend clearances [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                    [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
            }
        }
    }
    set outline [list 0 0 [$master getWidth] [$master getHeight]]
    set outline_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        if {![dict exists $rects $layer]} { fail "no obstruction on $layer"; continue }
        set obstructed [um2 [union_area [dict get $rects $layer] $outline]]
        set clear [expr {[dict exists $clearances $layer] ? [dict get $clearances $layer] : {}}]
        set covered [um2 [union_area [concat [dict get $rects $layer] $clear] $outline]]
        puts [format "abstract: %s obstructed over %.1f%% of the outline, %.4f um2 open away from the pins" \
            $layer [expr {100.0 * $obstructed / $outline_area}] [expr {$outline_area - $covered}]]
        if {$outline_area - $covered > 0.01} {
            fail [format "%.2f um2 of %s is neither obstructed nor within one spacing of a pin" [expr {$outline_area - $covered}] $layer]
        }
    }
    foreach layer [dict keys $rects] {
        if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} { fail "obstruction on $layer, which is the top's" }
    }

    # Check that no obstruction covers a pin on its layer
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {![dict exists $rects $layer]} continue
                foreach rect [dict get $rects $layer] {
                    lassign $rect x0 y0 x1 y1
                    if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
                        fail "pin [$mterm getName] lies under an obstruction on $layer"
                        break
                    }
                }
            }
        }
    }
}

# Write a top with the block as its only instance, on ports of the same names
proc write_wrapper {path} {
    global top
    set master [[ord::get_db] findMaster $top]
    set widths {}
    set directions {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set msb -1
        if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} { set msb $bit }
        if {[dict exists $widths $name]} { set msb [expr {max($msb, [dict get $widths $name])}] }
        dict set widths $name $msb
        dict set directions $name [string tolower [$mterm getIoType]]
    }
    set file [open $path w]
    puts $file "module ${top}_wrapper ([join [dict keys $widths] {, }]);"
    dict for {name msb} $widths {
        puts $file "  [dict get $directions $name] [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]$name;"
    }
    puts $file "  $top u_block ([join [lmap name [dict keys $widths] { format {.%s(%s)} $name $name }] {, }]);"
    puts $file "endmodule"
    close $file
}

# Route every port of the wrapper to the block's pin from a top pin 200 um outside the block, on
# the layers of the block's pins, and count the faults
proc route_to_pins {} {
    global top platform
    set master [[ord::get_db] findMaster $top]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set margin 200.0
    set width [expr {double([$master getWidth]) / $dbu + 2 * $margin}]
    set height [expr {double([$master getHeight]) / $dbu + 2 * $margin}]
    initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] -core_area [list 20 20 [expr {$width - 20}] [expr {$height - 20}]]
    source $platform/make_tracks.tcl
    set block [[ord::get_db_block] findInst u_block]
    $block setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
    $block setPlacementStatus FIRM
    place_pins -hor_layers Metal3 -ver_layers Metal2
    set_routing_layers -signal Metal1-Metal5
    global_route
    set report [file rootname $::env(VIEWS_FIGURES)]_drc.rpt
    detailed_route -output_drc $report -verbose 0
    set markers [expr {[file exists $report] ? [file size $report] : -1}]
    if {$markers} { fail "the routes to the block's pins leave violations, or none were reported: see $report" }
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getBTerms]] && [$net getWire] eq "NULL"} { incr unrouted }
    }
    if {$unrouted} { fail "$unrouted nets to the block's pins are not routed" }
    puts "route: [llength [[ord::get_db_block] getNets]] nets from top pins to the block's pins, [expr {$markers ? "with" : "without"}] violations, $unrouted unrouted"
}

# Collect slack and arrival of every signal port, without and with the credit for clock paths that
# launch and capture share
proc port_figures {} {
    set clock_inputs {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_inputs [get_full_name $source] }
    }
    set figures {}
    foreach crpr {0 1} {
        set ::sta_crpr_enabled $crpr
        foreach port [get_ports *] {
            set direction [get_property $port direction]
            if {$direction ni {input output}} continue
            if {$direction eq "input" && [get_full_name $port] in $clock_inputs} { set direction clock }
            set name [get_full_name $port]
            set values [expr {$crpr ? {} : [list $direction]}]
            set properties [expr {$crpr ? {slack_max slack_min} : {slack_max slack_min arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}}]
            foreach property $properties { lappend values [get_property $port $property] }
            dict lappend figures $name {*}$values
        }
    }
    return $figures
}

# Read the block's functional constraints with the port delays counted from the clock edge at the
# port, as at a top, since the model has no registers of which to take the mean clock arrival.
# Lines that name inner pins, cells or nets are left out on both sides, because the model has none.
# The resets are bounded with the capture clock latency counted, on both sides alike, because
# the model holds that latency inside its setup arcs, where -ignore_clock_latency cannot reach it.
proc read_block_constraints {} {
    global views_dir top
    set source [open $views_dir/sdc/${top}_func.sdc]
    set text [string map [list "\\\n" " "] [read $source]]
    close $source
    set kept {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*[^#\s].*\[get_(pins|cells|nets) (?!-quiet )} $line]} {
            puts "left out on both sides: [string trim $line]"
            set line "# $line"
        }
        lappend kept $line
    }
    set target [open $::env(VIEWS_FIGURES).sdc w]
    puts $target [join $kept "\n"]
    close $target
    read_constraints [list $::env(VIEWS_FIGURES).sdc]
    set_propagated_clock [all_clocks]
    foreach {port clock} {core_rst_n clk_core mem_rst_n clk_mem presetn pclk} {
        set_max_delay [get_property [get_clocks $clock] period] -from [get_ports $port]
    }
}

# Check that the delivered constraints hold the design's core period and a setup uncertainty of 3%
# of it without help from the environment, which this session does not pass on
proc check_core_clock {} {
    global views_dir top
    set expected [expr {[info exists ::env(VIEWS_CORE_PERIOD)] ? $::env(VIEWS_CORE_PERIOD) : ""}]
    if {![string is double -strict $expected]} { fail "the design description gives no clk_core period (\"$expected\")"; return }
    foreach name {CORE_PERIOD CORE_SETUP_UNCERTAINTY} {
        if {[info exists ::env($name)]} { fail "the read-back runs with $name in its environment" }
    }
    set source [open $views_dir/sdc/${top}_func.sdc]
    set text [read $source]
    close $source
    if {[regexp -line {^[^#]*::env\(} $text line]} { fail "the delivered constraints read the environment: $line" }
    set period [get_property [get_clocks clk_core] period]
    if {abs($period - $expected) > 0.0005} { fail "the delivered constraints give clk_core a period of $period ns, the design $expected ns" }
    if {![regexp -line {^set_clock_uncertainty -setup (\S+) \[get_clocks clk_core\]$} $text -> uncertainty]} {
        fail "the delivered constraints set no setup uncertainty on clk_core that this check can read"
        return
    }
    if {[regexp {^\$(\w+)$} $uncertainty -> variable]} {
        if {![regexp -line "^set $variable (\\S+)\$" $text -> uncertainty]} {
            fail "the delivered constraints set \$$variable by an expression this check cannot read"
            return
        }
    }
    if {![string is double -strict $uncertainty] || abs($uncertainty - 0.03 * $expected) > 0.001} {
        fail "the delivered constraints give clk_core a setup uncertainty of $uncertainty ns, 3% of $expected ns is [format %.4f [expr {0.03 * $expected}]]"
    }
    puts "delivered clock: clk_core period $period ns, setup uncertainty $uncertainty ns"
}

# Check that the physical netlist holds every instance of the layout, each supply pin on its rail
proc check_physical_netlist {} {
    global views_dir
    set instances [llength [[ord::get_db_block] getInsts]]
    set file [open [file dirname $::env(VIEWS_FIGURES)]/instances.txt]
    set expected [string trim [read $file]]
    close $file
    if {$instances != $expected} { fail "the physical netlist has $instances instances, the layout $expected" }
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                if {!$open} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted" }
                incr open
            }
        }
    }
    if {$open} { fail "$open supply pins of the physical netlist are not on their supply" }
    puts "physical netlist: $instances instances, every supply pin connected"
}

switch $check {
    abstract {
        read_views slow
        read_db $flow_dir/12_eco.odb
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        check_abstract
        set file [open [file dirname $::env(VIEWS_FIGURES)]/instances.txt w]
        puts $file [llength [[ord::get_db_block] getInsts]]
        close $file
    }
    netlist {
        read_views $corner
        read_verilog $views_dir/verilog/$top.v
        link_design $top
        read_block_constraints
        read_spef $views_dir/spef/$top.$::env(VIEWS_RC).spef
        report_slack "netlist, $corner"
    }
    physical {
        read_views slow
        read_verilog $views_dir/verilog/$top.pg.v
        link_design $top
        check_physical_netlist

        # Time the shift mode on the netlist and the max SPEF, as the top must, since the model is functional only
        set ::clock_tree_built 1
        read_constraints [list $views_dir/sdc/${top}_shift.sdc]
        set_propagated_clock [all_clocks]
        read_spef $views_dir/spef/$top.max.spef
        report_slack "physical netlist, shift, slow"
    }
    route {
        read_lef $tech_lef
        read_lef $cell_lef
        read_lef $abstract
        read_liberty [lindex $corner_libs($corner) 0]
        read_liberty $::env(VIEWS_LIBERTY)
        write_wrapper $::env(VIEWS_FIGURES).v
        read_verilog $::env(VIEWS_FIGURES).v
        link_design ${top}_wrapper
        route_to_pins
    }
    flat {
        read_views $corner
        read_db $flow_dir/12_eco.odb
        read_block_constraints
        read_spef $views_dir/spef/$top.$::env(VIEWS_RC).spef
        report_slack "flat, $corner"
    }
    top {
        read_lef $tech_lef
        read_lef $abstract
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        read_liberty [lindex $corner_libs($corner) 0]
        read_liberty $::env(VIEWS_LIBERTY)
        write_wrapper $::env(VIEWS_FIGURES).v
        read_verilog $::env(VIEWS_FIGURES).v
        link_design ${top}_wrapper
        set master [[ord::get_db] findMaster $top]
        set outline_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set area [get_property [get_lib_cells */$top] area]
        if {abs($area - $outline_area) > 1.0} { fail "the Liberty's area of $top is $area um2, its outline $outline_area um2" }
        read_block_constraints
        if {$corner eq "slow"} { check_core_clock }
        report_slack "top, $corner"
    }
    default { error "unknown check $check" }
}

# Check that the SPEF annotates every driver. An output left open, as on a spare cell, has no net
# to annotate and is passed over, and so is one whose net has no load, which the extraction leaves out.
if {$check in {flat netlist}} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing {}
    set open_outputs 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] && [get_nets -quiet -of_objects $pin] in {{} NULL}} { incr open_outputs; continue }
        if {[llength $pin] && ![llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
            && ![llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} { incr open_outputs; continue }
        lappend missing $name
    }
    if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation] || [llength $missing]} {
        fail "the $::env(VIEWS_RC) SPEF leaves [llength $missing] drivers without parasitics, first [lrange $missing 0 4]: [lindex [split [string trim $annotation] "\n"] 0]"
    }
    if {$open_outputs} { puts "annotation: $open_outputs open outputs without a net or a load passed over" }
}

# Write the port figures for the comparison
if {$check in {flat top netlist}} {
    set figures [port_figures]
    set file [open $::env(VIEWS_FIGURES) w]
    dict for {name values} $figures { puts $file "$name $values" }
    close $file
    puts "ports: [dict size $figures] timed at $corner, figures in $::env(VIEWS_FIGURES)"
}

if {$faults} {
    puts "FAIL views: $check check, $faults faults"
    exit 1
}
puts "$check check done"
