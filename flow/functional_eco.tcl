# Configuration lock on the routed database

source flow/setup.tcl
read_views {slow fast}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set prefix eco_lock_
set start_time [clock seconds]

# Note every start cell with its place and status
set start_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco: start database holds [dict size $start_cells] cells besides fill"

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name in the start database" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

# Input ports reach the logic through their port buffers
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] ne "NULL"} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf* [[$buffer getMaster] getName]]} { return [pin_net $buffer X] }
    }
    return $net
}

# Route the changes incrementally from the start's global route
remove_fillers
global_route -start_incremental

# Add a gate with its own output net
set added {}
proc gate {master name inputs} {
    global prefix added
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $prefix$name]
    if {$cell eq "NULL"} { error "eco: cannot add $prefix$name" }
    foreach {pin net} $inputs { [$cell findITerm $pin] connect $net }
    set output [odb::dbNet_create $block $prefix${name}_out]
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    lappend added $cell
    return $output
}

# Move a register input onto a new net and return the net that drove it
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    return $old
}

# Registers and ports of the APB block
set commit_busy [find_inst {u_apb_regs.commit_busy$_DFFE_PP0P_}]
set registers_ready [pin_net [find_inst {u_apb_regs.registers_ready$_DFF_PP0_}] Q]
set mem_ready [pin_net [find_inst {u_apb_regs.u_sync_status.stage2_q[0]$_DFF_PP0_}] Q]
set write_ok_reg [find_inst {u_apb_regs.write_ok_q$_DFFE_PP0P_}]
set write_ok_q [pin_net $write_ok_reg Q]
set error_reg [find_inst {u_apb_regs.pslverr$_SDFF_PP0_}]
set read_reg [find_inst {u_apb_regs.prdata[0]$_SDFF_PP0_}]
set psel [port_net apb_psel]
set penable [port_net apb_penable]
set pwrite [port_net apb_pwrite]
set pwdata0 [port_net {apb_pwdata[0]}]
for {set bit 2} {$bit < 12} {incr bit} { set paddr($bit) [port_net "apb_paddr\[$bit\]"] }

# The lock register, a scan flop like its neighbours on the ungated clock leaf of commit_busy
set lock_master [$commit_busy getMaster]
set lock [odb::dbInst_create $block $lock_master ${prefix}register]
lappend added $lock
set lock_q [odb::dbNet_create $block ${prefix}q]
[$lock findITerm Q] connect $lock_q
foreach pin {CLK SCE} { [$lock findITerm $pin] connect [pin_net $commit_busy $pin] }

# Take the reset from the nearest leaf of commit_busy's reset tree that has a free load, since
# its own leaf already drives the fanout limit
proc free_tree_leaf {net near} {
    global max_fanout
    if {![regexp {^(.*_tree_)0_\d+_net$} [$net getName] -> stem]} { return $net }
    lassign [$near getLocation] x0 y0
    set best $net
    set best_distance 1e18
    foreach leaf [[ord::get_db_block] getNets] {
        if {![string match "${stem}0_*_net" [$leaf getName]]} continue
        set loads [expr {[llength [$leaf getITerms]] - 1}]
        if {$loads >= $max_fanout} continue
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
        }
    }
    return $best
}
set reset_leaf [free_tree_leaf [pin_net $commit_busy RESET_B] $commit_busy]
[$lock findITerm RESET_B] connect $reset_leaf
puts "eco: lock register reset from [$reset_leaf getName]"

# Word decode: 0x034 is word 0x00D, and the busy words are CONFIG, COMMIT and TABLE0 to TABLE3
set high_a [gate sg13g2_nor3_1 high_a [list A $paddr(6) B $paddr(7) C $paddr(8)]]
set high_b [gate sg13g2_nor3_1 high_b [list A $paddr(9) B $paddr(10) C $paddr(11)]]
set high_zero [gate sg13g2_and2_1 high_zero [list A $high_a B $high_b]]
set bit3_low [gate sg13g2_inv_1 bit3_low [list A $paddr(3)]]
set low_lock [gate sg13g2_and4_1 low_lock [list A $paddr(5) B $paddr(4) C $bit3_low D $paddr(2)]]
set lock_word [gate sg13g2_and2_1 lock_word [list A $high_zero B $low_lock]]
set bit4_low [gate sg13g2_inv_1 bit4_low [list A $paddr(4)]]
set bit5_or_2 [gate sg13g2_or2_1 bit5_or_2 [list A $paddr(5) B $paddr(2)]]
set busy_word [gate sg13g2_and3_1 busy_word [list A $high_zero B $bit4_low C $bit5_or_2]]

# Refuse the busy words while locked: the write permit taken in the setup phase
set enable_low [gate sg13g2_inv_1 enable_low [list A $penable]]
set setup [gate sg13g2_and2_1 setup [list A $psel B $enable_low]]
set refuse [gate sg13g2_and3_1 refuse [list A $setup B $busy_word C $lock_q]]
set refuse_low [gate sg13g2_inv_1 refuse_low [list A $refuse]]
set permit_old [pin_net $write_ok_reg D]
set permit_kept [gate sg13g2_and2_1 permit_kept [list A $permit_old B $refuse_low]]
set permit_lock [gate sg13g2_and3_1 permit_lock [list A $setup B $lock_word C $registers_ready]]
set permit [gate sg13g2_or2_1 permit [list A $permit_kept B $permit_lock]]
rewire $write_ok_reg D $permit

# Answer with pslverr for a refused write, and without it for a write of LOCK
set error_old [pin_net $error_reg D]
set lock_ready [gate sg13g2_nand2_1 lock_ready [list A $lock_word B $registers_ready]]
set error_kept [gate sg13g2_and2_1 error_kept [list A $error_old B $lock_ready]]
set busy_write [gate sg13g2_and4_1 busy_write [list A $psel B $pwrite C $registers_ready D $busy_word]]
set error_lock [gate sg13g2_and2_1 error_lock [list A $busy_write B $lock_q]]
set error [gate sg13g2_or2_1 error [list A $error_kept B $error_lock]]
rewire $error_reg D $error

# Read LOCK on bit 0
set read_old [pin_net $read_reg D]
set write_low [gate sg13g2_inv_1 write_low [list A $pwrite]]
set lock_read [gate sg13g2_and4_1 lock_read [list A $psel B $write_low C $registers_ready D $lock_word]]
set read_lock [gate sg13g2_and2_1 read_lock [list A $lock_read B $lock_q]]
set read [gate sg13g2_or2_1 read [list A $read_old B $read_lock]]
rewire $read_reg D $read

# Set on a write of 1 to LOCK, hold, and clear while the memory side is not ready
set write_now [gate sg13g2_and4_1 write_now [list A $psel B $penable C $pwrite D $write_ok_q]]
set lock_set [gate sg13g2_and3_1 lock_set [list A $write_now B $lock_word C $pwdata0]]
set lock_hold [gate sg13g2_or2_1 lock_hold [list A $lock_set B $lock_q]]
set lock_next [gate sg13g2_and2_1 lock_next [list A $lock_hold B $mem_ready]]
[$lock findITerm D] connect $lock_next

# Scan: the lock register ends the chain of the APB registers. Walk back from scan_out[10] over
# the buffers that carry the chain to the port, and put the register ahead of the first, so that
# those buffers still drive the long wire across the block.
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
set chain_buffer [net_driver [[$block findBTerm {scan_out[10]}] getNet]]
set chain_buffers {}
while {$chain_buffer ne "" && [string match sg13g2_buf* [[$chain_buffer getMaster] getName]]} {
    lappend chain_buffers $chain_buffer
    set chain_last [pin_net $chain_buffer A]
    set next [net_driver $chain_last]
    if {$next eq "" || ![string match sg13g2_buf* [[$next getMaster] getName]] || [llength [$chain_last getITerms]] != 2} break
    set chain_buffer $next
}
if {![llength $chain_buffers] || [net_driver $chain_last] eq ""} { error "eco: scan_out\[10\] does not reach a register over buffers" }
set chain_flop [net_driver $chain_last]
rewire $chain_buffer A $lock_q
[$lock findITerm SCD] connect $chain_last
puts "eco: scan chain 10 now ends [$chain_flop getName] -> [$lock getName] -> [join [lmap buffer [lreverse $chain_buffers] { $buffer getName }] { -> }] -> scan_out\[10\]"

# Buffer the new loads of a start net that now drives more than the fanout limit
set shared [list $psel $penable $pwrite $registers_ready $write_ok_q $mem_ready $pwdata0]
for {set bit 2} {$bit < 12} {incr bit} { lappend shared $paddr($bit) }
foreach port_net_name [lsort -unique [lmap net $shared { $net getName }]] {
    set net [$block findNet $port_net_name]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] <= $max_fanout} continue
    set moved [lmap iterm $loads { if {[$iterm getInst] in $added} { set iterm } else continue }]
    set buffer [gate sg13g2_buf_1 fanout[llength $added] [list A $net]]
    foreach iterm $moved { $iterm disconnect; $iterm connect $buffer }
    puts "eco: [llength $moved] new loads of [$net getName] moved behind a buffer, [expr {[llength $loads] - [llength $moved] + 1}] loads left"
}
puts "eco: [llength $added] cells added by the patch"

# Place each new cell at the mean of the start cells it connects to, inside the APB region
proc start_neighbours {cell} {
    global added
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst in $added} continue
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    return [list $xs $ys]
}

set region [$block findGroup apb_registers]
for {set pass 0} {$pass < 3} {incr pass} {
    foreach cell $added {
        lassign [start_neighbours $cell] xs ys
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        if {$pass > 0} {
            # Pull toward the new cells it drives or reads, once they have places
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] in $added && [$other getInst] ne $cell} {
                        lassign [[$other getInst] getLocation] ox oy
                        set x [expr {($x + $ox) / 2}]
                        set y [expr {($y + $oy) / 2}]
                    }
                }
            }
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}
foreach cell $added { $region addInst $cell }

# Legalize the new cells alone: every start cell is locked, and gets its status back afterwards
proc lock_start_cells {} {
    global start_cells
    set block [ord::get_db_block]
    dict for {name state} $start_cells { [$block findInst $name] setPlacementStatus LOCKED }
}
proc release_start_cells {} {
    global start_cells
    set block [ord::get_db_block]
    dict for {name state} $start_cells { [$block findInst $name] setPlacementStatus [lindex $state 2] }
}
lock_start_cells
detailed_placement
release_start_cells
foreach cell $added {
    lassign [$cell getLocation] x y
    puts [format "eco: %-24s %-16s at (%.2f %.2f)" [$cell getName] [[$cell getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
save_stage 13_eco_patch

# Spare clusters on the free sites that remain
source flow/spares.tcl
insert_spare_cells $flow_dir/spares.csv

# Route again every net that a new cell joined: its old wires end at pins that changed
set touched {}
foreach cell $added {
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
set rewired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rewired }
}
puts "eco: [dict size $touched] nets touched by the patch, $rewired of them had wires"
global_route -end_incremental
detailed_route -output_drc $flow_dir/logs/eco_route_drc.rpt -verbose 0

# Antenna check on the new wires, with diodes and a second route only where it finds a fault.
# The report lists each violating net, so an empty report means none.
check_antennas -report_file $flow_dir/logs/eco_antenna_before.rpt
if {[file size $flow_dir/logs/eco_antenna_before.rpt] > 0} {
    repair_antennas -ratio_margin 30
    lock_start_cells
    detailed_placement
    release_start_cells
    detailed_route -output_drc $flow_dir/logs/eco_antenna_route_drc.rpt -verbose 0
    check_antennas -report_file $flow_dir/logs/eco_antenna_after.rpt
}

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Start cells that moved, for the record
set moved 0
dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne [lindex $state 0] || [$inst getOrient] ne [lindex $state 1]} { incr moved }
}
puts "eco: $moved start cells moved or removed; patch, spares, route and fill took [expr {[clock seconds] - $start_time}] s"
save_stage 14_eco_route
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# Time the result on its extracted wires, for the record
set ::clock_tree_built 1
read_constraints {constraints/hornblende_dmc_func.sdc}
set_propagated_clock [all_clocks]
set_parasitics
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $flow_dir/logs/eco.spef
foreach corner {slow fast} { read_spef -corner $corner $flow_dir/logs/eco.spef }
report_slack "after the ECO"
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -through [get_pins eco_lock_*/*] -format end -group_path_count 3
}
