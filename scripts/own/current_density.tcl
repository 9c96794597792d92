# Current density in the power grid

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set layout $::env(OWN_LAYOUT)
set currents $::env(OWN_CURRENTS)
set failures 0
proc fail {message} { incr ::failures; puts "FAIL $message" }

foreach path [concat [list $tech_lef $layout] $currents] {
    if {![file exists $path]} { error "missing input $path" }
    if {[file extension $path] eq ".csv" && [file mtime $path] < [file mtime $layout]} { error "$path is older than $layout" }
}

# Read the DC limits of the technology LEF: mA per um of width on routing layers, mA per cut on cut layers
set limits {}
set stream [open $tech_lef]
set layer ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set layer $name }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
    if {$layer ne "" && [regexp {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)} $line -> value]} { dict set limits $layer $value }
}
close $stream
puts "DC limits: [join [lmap {name value} $limits {format {%s %s} $name $value}] {, }]"

# Read the layout
read_lef $tech_lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
if {[file extension $layout] eq ".def"} { read_def $layout } else { read_db $layout }
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {20 * $dbu}]
set tolerance 5

# Index the supply shapes of one net by layer and 20 um bins
proc index_net {net} {
    global bin
    array unset ::wires
    array unset ::vias
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set cuts 0
                set cut_layer ""
                set layers {}
                foreach shape [$via getBoxes] {
                    set shape_layer [$shape getTechLayer]
                    if {$shape_layer eq "NULL"} continue
                    if {[$shape_layer getType] eq "CUT"} { incr cuts; set cut_layer [$shape_layer getName] } else { lappend layers [$shape_layer getName] }
                }
                # A via's metal carries current between its own cuts, so its outline counts as a wire of each layer
                for {set x [expr {([$box xMin] - $::tolerance) / $bin}]} {$x <= ([$box xMax] + $::tolerance) / $bin} {incr x} {
                    for {set y [expr {([$box yMin] - $::tolerance) / $bin}]} {$y <= ([$box yMax] + $::tolerance) / $bin} {incr y} {
                        lappend ::vias($x,$y) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cut_layer $cuts [lsort -unique $layers]]
                        foreach layer [lsort -unique $layers] {
                            lappend ::wires($layer,$x,$y) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        }
                    }
                }
            } else {
                set layer [[$box getTechLayer] getName]
                for {set x [expr {([$box xMin] - $::tolerance) / $bin}]} {$x <= ([$box xMax] + $::tolerance) / $bin} {incr x} {
                    for {set y [expr {([$box yMin] - $::tolerance) / $bin}]} {$y <= ([$box yMax] + $::tolerance) / $bin} {incr y} {
                        lappend ::wires($layer,$x,$y) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
    }
}

# Add the supply pins of the SRAMs on a net, whose metal the grid analysis takes as part of the grid
proc index_macro_pins {net} {
    global bin tolerance
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        set frame [$inst getBBox]
        set orient [$inst getOrient]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set xs [expr {$orient in {MY R180} ? [list [expr {[$frame xMax] - [$shape xMax]}] [expr {[$frame xMax] - [$shape xMin]}]] : [list [expr {[$frame xMin] + [$shape xMin]}] [expr {[$frame xMin] + [$shape xMax]}]]}]
                set ys [expr {$orient in {MX R180} ? [list [expr {[$frame yMax] - [$shape yMax]}] [expr {[$frame yMax] - [$shape yMin]}]] : [list [expr {[$frame yMin] + [$shape yMin]}] [expr {[$frame yMin] + [$shape yMax]}]]}]
                lassign $xs left right
                lassign $ys bottom top
                for {set x [expr {($left - $tolerance) / $bin}]} {$x <= ($right + $tolerance) / $bin} {incr x} {
                    for {set y [expr {($bottom - $tolerance) / $bin}]} {$y <= ($top + $tolerance) / $bin} {incr y} {
                        lappend ::wires([$layer getName],$x,$y) [list $left $bottom $right $top]
                    }
                }
            }
        }
    }
}

# Width of the widest wire of a layer that holds both ends of a segment
proc segment_width {layer x0 y0 x1 y1} {
    global bin tolerance
    set key "$layer,[expr {$x0 / $bin}],[expr {$y0 / $bin}]"
    if {![info exists ::wires($key)]} { return 0 }
    set best 0
    foreach box $::wires($key) {
        lassign $box left bottom right top
        set holds 1
        foreach {x y} [list $x0 $y0 $x1 $y1] {
            if {$x < $left - $tolerance || $x > $right + $tolerance || $y < $bottom - $tolerance || $y > $top + $tolerance} { set holds 0 }
        }
        if {!$holds} continue
        set width [expr {$y0 == $y1 ? $top - $bottom : ($x0 == $x1 ? $right - $left : min($right - $left, $top - $bottom))}]
        set best [expr {max($best, $width)}]
    }
    return $best
}

# Cut layer and cut count of the via between two layers at a point
proc via_cuts {lower upper x y} {
    global bin tolerance
    set key "[expr {$x / $bin}],[expr {$y / $bin}]"
    if {![info exists ::vias($key)]} { return {} }
    foreach via $::vias($key) {
        lassign $via left bottom right top cut_layer cuts layers
        if {$x < $left - $tolerance || $x > $right + $tolerance || $y < $bottom - $tolerance || $y > $top + $tolerance} continue
        if {[lsort [list $lower $upper]] eq $layers} { return [list $cut_layer $cuts] }
    }
    return {}
}

# Judge every segment of every net's current file
set worst_ratio 0.0
set worst_text ""
set segments 0
set unmatched 0
foreach path $currents {
    set net_name [lindex [split [file tail $path] .] 0]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fail "no net $net_name in $layout for $path"; continue }
    index_net $net
    index_macro_pins $net
    puts "net $net_name: reading $path"
    set stream [open $path]
    gets $stream header
    if {![string match "Node0 Layer,*Current*" $header]} { close $stream; error "$path has no current header: $header" }
    set net_worst 0.0
    set over 0
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amperes
        set x0 [expr {round($x0 * $dbu)}]
        set y0 [expr {round($y0 * $dbu)}]
        set x1 [expr {round($x1 * $dbu)}]
        set y1 [expr {round($y1 * $dbu)}]
        set milliamperes [expr {abs($amperes) * 1000.0}]
        incr segments
        if {$layer0 eq $layer1} {
            set width [segment_width $layer0 $x0 $y0 $x1 $y1]
            if {!$width} {
                incr unmatched
                if {$unmatched <= 5} { puts "no $layer0 wire of $net_name holds the segment $line" }
                continue
            }
            if {![dict exists $limits $layer0]} { fail "$layer0 carries current but the LEF gives it no limit"; continue }
            set limit [expr {[dict get $limits $layer0] * $width / double($dbu)}]
            set place [format "%s %.2f um wide at (%.2f %.2f)" $layer0 [expr {$width / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
        } else {
            set via [via_cuts $layer0 $layer1 $x0 $y0]
            if {![llength $via]} {
                incr unmatched
                if {$unmatched <= 5} { puts "no via of $net_name holds the segment $line" }
                continue
            }
            lassign $via cut_layer cuts
            if {![dict exists $limits $cut_layer]} { fail "$cut_layer carries current but the LEF gives it no limit"; continue }
            set limit [expr {[dict get $limits $cut_layer] * $cuts}]
            set place [format "%s of %d cuts at (%.2f %.2f)" $cut_layer $cuts [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
        }
        set ratio [expr {$milliamperes / $limit}]
        if {$ratio > $net_worst} { set net_worst $ratio }
        if {$ratio > $worst_ratio} {
            set worst_ratio $ratio
            set worst_text [format "%.3f mA in %s %s, limit %.3f mA" $milliamperes $net_name $place $limit]
        }
        if {$ratio > 1.0} {
            incr over
            if {$over <= 10} { fail [format "%s: %.3f mA in %s, over its limit of %.3f mA" $net_name $milliamperes $place $limit] }
        }
    }
    close $stream
    puts [format "net %s: worst %.1f%% of its limit, %d segments over" $net_name [expr {100 * $net_worst}] $over]
}
if {$unmatched} { fail "$unmatched of $segments segments match no wire or via of the layout, so their width is unknown" }
if {!$segments} { fail "the current files hold no segment" }

set figure [format "%d segments, worst %.1f%% of the LEF limit: %s" $segments [expr {100 * $worst_ratio}] $worst_text]
if {$failures} {
    puts "FAIL current density: $figure"
    exit 1
}
puts "PASS current density: $figure"
