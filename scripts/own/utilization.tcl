# Outline, utilization and lane region density

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lane_density_limit 60.0

# SRAM macro: the 256x64 unless a release names another
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne ""} { set sram_master $::env(SRAM_MASTER) }

# Outline fixed at RTL freeze, in um, die then core. It was sized from the freeze netlist at 53.06%,
# and later netlists fill it less, so the size is held and the utilization is only reported.
set frozen_die {1937.28 1213.38}
set frozen_core {1917.12 1190.70}

proc fail {message} { incr ::failures; puts "FAIL $message" }
set failures 0

# Read the kit views and one layout, database or DEF
proc open_layout {path} {
    global kit sram_master
    if {![file exists $path]} { error "no layout $path" }
    if {[file extension $path] eq ".def"} {
        read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
        read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
        read_lef $kit/sg13g2_sram/lef/$sram_master.lef
        read_def $path
    } else {
        read_db $path
    }
    return [ord::get_db_block]
}

proc um2 {block width height} {
    set dbu [$block getDbUnitsPerMicron]
    expr {double($width) * $height / $dbu / $dbu}
}

# Fill, decap and tap cells carry no logic and are left out of every sum
proc counted {master} {
    if {[$master isFiller]} { return 0 }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} { return 0 }
    if {[string match *decap* [$master getName]] || [string match *fill* [$master getName]]} { return 0 }
    return 1
}

# Sum cell and SRAM areas over the core
proc utilization {block} {
    set core [$block getCoreArea]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![counted $master]} continue
        set area [um2 $block [$master getWidth] [$master getHeight]]
        if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
    }
    set core_area [um2 $block [$core dx] [$core dy]]
    return [list [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros $core_area]
}

# Check the outline against the one fixed at RTL freeze
set layout $::env(OWN_LAYOUT)
puts "reading the layout $layout"
set block [open_layout $layout]
set dbu [$block getDbUnitsPerMicron]

# Take the outline of an implementation with its own from its settings file, read after release
# 1.1's as the flow reads it. The core keeps the floorplan's die margin, rounded up to whole sites
# and rows of the layout.
proc settings_outline {path block} {
    if {![file exists $path]} { error "no settings file $path" }
    source flow/settings.tcl
    unset die_width die_height
    source $path
    if {![info exists die_width] || ![info exists die_height]} { error "$path fixes no outline: die_width and die_height are not set" }
    set row [lindex [$block getRows] 0]
    if {$row eq ""} { error "the layout has no rows" }
    set dbu [$block getDbUnitsPerMicron]
    set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
    set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
    set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
    set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
    return [list [list $die_width $die_height] [list [expr {$die_width - 2.0 * $margin_x}] [expr {$die_height - 2.0 * $margin_y}]]]
}
if {[info exists ::env(OWN_OUTLINE_SETTINGS)] && $::env(OWN_OUTLINE_SETTINGS) ne ""} {
    lassign [settings_outline $::env(OWN_OUTLINE_SETTINGS) $block] frozen_die frozen_core
    puts "outline fixed in $::env(OWN_OUTLINE_SETTINGS)"
}

foreach {name box frozen} [list die [$block getDieArea] $frozen_die core [$block getCoreArea] $frozen_core] {
    set size [list [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
    set outline($name) [format "%.2f x %.2f um" {*}$size]
    puts [format "outline %s: %s, frozen %.2f x %.2f um" $name $outline($name) {*}$frozen]
    lassign $frozen width height
    if {[$box dx] != round($width * $dbu) || [$box dy] != round($height * $dbu)} {
        fail [format "outline: the %s is %s, not the frozen %.2f x %.2f um" $name $outline($name) {*}$frozen]
    }
}

# Report how much of the core the layout fills
lassign [utilization $block] placed_pct cells macros core_area
puts [format "layout: cells %.0f um2, SRAMs %.0f um2, core %.0f um2, %.2f%%" $cells $macros $core_area $placed_pct]

# Report how much of the core the synthesized netlist fills
set netlist $::env(OWN_NETLIST)
puts "reading the synthesized netlist $netlist"
if {![file exists $netlist]} { error "no netlist $netlist" }
set masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] { dict set masters [$master getName] $master }
}
set stream [open $netlist]
set synthesized 0.0
set instances 0
while {[gets $stream line] >= 0} {
    if {![regexp {^\s*(\S+)\s+\S+\s*\($} $line -> name] || ![dict exists $masters $name]} continue
    set master [dict get $masters $name]
    if {![counted $master]} continue
    incr instances
    set synthesized [expr {$synthesized + [um2 $block [$master getWidth] [$master getHeight]]}]
}
close $stream
if {!$instances} { error "no kit cell found in $netlist" }
set netlist_pct [expr {100.0 * $synthesized / $core_area}]
puts [format "netlist: %d synthesized instances, %.0f um2 with the SRAMs, %.2f%% of the core" $instances $synthesized $netlist_pct]

# Measure each lane region: every counted cell, fenced or not, by its overlap with the region
set regions 0
set densest ""
set densest_pct 0.0
foreach region [$block getRegions] {
    set name [$region getName]
    if {![string match lane* $name]} continue
    incr regions
    set box [lindex [$region getBoundaries] 0]
    set used 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![counted $master]} continue
        set cell [$inst getBBox]
        set width [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
        set height [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
        if {$width > 0 && $height > 0} { set used [expr {$used + double($width) * $height}] }
    }
    set density [expr {100.0 * $used / ([$box dx] * double([$box dy]))}]
    puts [format "region %s: %.1f%% of %.0f um2" $name $density [um2 $block [$box dx] [$box dy]]]
    if {$density > $lane_density_limit} { fail [format "region %s is %.1f%% dense, over %.0f%%" $name $density $lane_density_limit] }
    if {$density > $densest_pct} { set densest $name; set densest_pct $density }
}
if {$regions != 9} { fail "found $regions lane regions, not 9" }

# Report the verdict
set figure [format "die %s, core %s, netlist %.2f%%, layout %.2f%%, densest lane region %s %.1f%%" \
    $outline(die) $outline(core) $netlist_pct $placed_pct $densest $densest_pct]
if {$failures} {
    puts "FAIL utilization: $figure"
    exit 1
}
puts "PASS utilization: $figure"
