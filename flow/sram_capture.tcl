# Read capture regions of the SRAMs (speed grades that set sram_capture_depth)
#
# Each SRAM's read data leaves A_DOUT late in the core cycle, so the registers that capture it,
# and the clock gates that clock them, are kept in a region along the SRAM's pin edge: as wide as
# the span of its A_DOUT pins, sram_capture_depth um deep (sram_capture_depth_two for an SRAM
# whose read data has two loads a bit), one halo away from the macro. The regions admit other
# cells. A region is narrowed where it would overlap a region made before it.

proc sram_capture_cells {sram} {
    set registers {}
    set pending {}
    foreach iterm [$sram getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
    set bits [llength $pending]
    set loads 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                if {[[$iterm getMTerm] getName] ne "D"} { error "capture: [$net getName] reaches [$inst getName] at [[$iterm getMTerm] getName], not at D" }
                dict set registers $inst 1
                incr loads
            } elseif {[string match sg13g2_buf_* [$master getName]]} {
                # Buffers from synthesis, which global placement takes out, and from repair
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* [$master getName]]} {
                # Inverter pairs that repair puts on a long net
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                error "capture: [$net getName] reaches logic ([$inst getName], [$master getName]) before a register"
            }
        }
    }
    set gates {}
    dict for {register _} $registers {
        set clock_net [[$register findITerm CLK] getNet]
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} { dict set gates [$iterm getInst] 1 }
        }
    }
    return [list [dict keys $registers] [dict keys $gates] $bits $loads]
}

proc make_sram_capture_regions {} {
    global sram_master sram_halo sram_capture_depth sram_capture_depth_two
    set block [ord::get_db_block]
    set taken {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] { lappend taken [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }
    }
    foreach sram [lsort [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq $sram_master} { set inst } else continue }]] {
        lassign [sram_capture_cells $sram] registers gates bits loads
        if {![llength $registers]} { error "capture: no register takes the read data of [$sram getName]" }
        # Pin edge and span of the read data pins, from the placed macro
        set xs {}
        set ys {}
        foreach iterm [$sram getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
            set box [$iterm getBBox]
            lappend xs [um [$box xMin]] [um [$box xMax]]
            lappend ys [um [$box yMin]]
        }
        set macro [$sram getBBox]
        set pin_y [tcl::mathfunc::min {*}$ys]
        set depth [expr {$loads > $bits ? $sram_capture_depth_two : $sram_capture_depth}]
        if {abs($pin_y - [um [$macro yMin]]) < 1.0} {
            set top [expr {[um [$macro yMin]] - $sram_halo}]
            set bottom [expr {$top - $depth}]
        } else {
            set bottom [expr {[um [$macro yMax]] + $sram_halo}]
            set top [expr {$bottom + $depth}]
        }
        set left [tcl::mathfunc::min {*}$xs]
        set right [tcl::mathfunc::max {*}$xs]
        foreach box $taken {
            lassign $box x0 y0 x1 y1
            if {$y1 <= $bottom || $y0 >= $top || $x1 <= $left || $x0 >= $right} continue
            if {$x0 - $left > $right - $x1} { set right $x0 } else { set left $x1 }
        }
        if {$right - $left < 100.0} { error "capture: the region of [$sram getName] is [format %.1f [expr {$right - $left}]] um wide" }
        set name capture_[regsub -all {[^A-Za-z0-9]} [lindex [split [$sram getName] .] 0] _]
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
        set group [odb::dbGroup_create $region $name]
        set members 0
        foreach inst [concat $registers $gates] {
            if {[$inst getGroup] ne "NULL"} continue
            $group addInst $inst
            incr members
        }
        lappend taken [list $left $bottom $right $top]
        puts [format "capture region %s: %d registers (%d loads on %d bits), %d clock gates, %d cells in (%.1f %.1f) (%.1f %.1f)" \
            $name [llength $registers] $loads $bits [llength $gates] $members $left $bottom $right $top]
    }
}
