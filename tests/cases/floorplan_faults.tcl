# Floorplan faults for the floorplan check

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn a flipped client SRAM upright
foreach inst [$block getInsts] {
    if {[string match u_sram_client2.* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
    }
    if {[string match u_sram_old.* [$inst getName]] && [[$inst getMaster] isBlock]} { set old_box [$inst getBBox] }
}

# Move the forwarded clock pin to the top edge
set pin [lindex [[$block findBTerm dram_ck] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer Metal2] $x [expr {[$die yMax] - 1000}] [expr {$x + 300}] [$die yMax]

# Drop one cell just beside the old-burst SRAM
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [expr {[$old_box xMax] + 2 * $dbu}] [$old_box yMin]
        break
    }
}

# Cut the scan chain of lane 3 after its first flop
set first ""
set scan_nets [list [[$block findBTerm "scan_in\[3\]"] getNet]]
while {$first eq "" && [llength $scan_nets]} {
    set scan_nets [lassign $scan_nets scan_net]
    foreach iterm [$scan_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { set first [$iterm getInst] }
        # Follow the port buffer
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            lappend scan_nets [[[$iterm getInst] findITerm X] getNet]
        }
    }
}
if {$first eq ""} { error "no first flop on scan chain 3" }
set net [[$first findITerm Q] getNet]
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm disconnect }
}
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        set buffer_out [[[$iterm getInst] findITerm X] getNet]
        foreach load [$buffer_out getITerms] { if {[[$load getMTerm] getName] eq "SCD"} { $load disconnect } }
    }
}

# Crowd the cells of lanes 4 and 6 into the lane 5 fence
foreach region [$block getRegions] { set fence([$region getName]) [lindex [$region getBoundaries] 0] }
foreach region [$block getRegions] {
    set name [$region getName]
    if {$name ni {lane4 lane6}} continue
    set shift [expr {[$fence(lane5) xMin] - [$fence($name) xMin]}]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            lassign [$inst getLocation] x y
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + $shift}] $y
            $inst setPlacementStatus $status
        }
    }
}

write_db $::env(CASE_OUTPUT)

# Raise the top routing layer in a copy of the settings
set settings [open flow/settings.tcl]
set text [read $settings]
close $settings
set copy [open $::env(CASE_SETTINGS) w]
puts $copy [string map {"set max_routing_layer Metal5" "set max_routing_layer TopMetal1"} $text]
close $copy
puts "planted 6 faults"
