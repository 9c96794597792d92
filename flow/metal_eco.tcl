# Refused-write record in metal

# Release 1.3 on the routed database of release 1.2: the sticky STATUS bit lock_refused is made of
# spare cells that release 1.2 placed. No cell is added, removed, resized or moved, fill included.
# Only the touched nets are routed again.

source flow/setup.tcl
read_views {slow fast}
read_db $::env(METAL_START_DB)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set start_time [clock seconds]

# Note every cell with its master, place and status, fill included
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "metal eco: start database holds [dict size $start_cells] cells with fill"

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "metal eco: no cell $name in the start database" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "metal eco: no net $name in the start database" }
    return $net
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "metal eco: [$inst getName]/$pin is not connected" }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

proc input_loads {net} {
    return [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
}

# Nets whose wires end at pins that changed
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
}

# Registers and nets of the APB block. The clear term of the fault clear (a FAULT_CLEAR write
# of 1) is the NOR of the two NAND terms that feed clear_pending's next state, and word_4_or_5 is
# the STATUS and FAULT_CLEAR decode of the word address.
set commit_busy [find_inst {u_apb_regs.commit_busy$_DFFE_PP0P_}]
set clear_pending [find_inst {u_apb_regs.clear_pending$_DFFE_PP0P_}]
set read_reg [find_inst {u_apb_regs.prdata[12]$_SDFF_PP0_}]
set lock_q [find_net eco_lock_q]
set busy_write [find_net eco_lock_busy_write_out]
set clear_write_low [find_net _18081_]
set clear_word_low [find_net _18658_]
set word_4_or_5 [find_net _03132_]
set read_access [find_net _03174_]

# Check the decode nets before use: each must drive what release 1.2's netlist had it drive
proc expect_driver {net master inputs} {
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getMaster] getName] ne $master} { error "metal eco: [$net getName] is not driven by $master" }
    foreach {pin name} $inputs {
        set found [[[$driver findITerm $pin] getNet] getName]
        if {$found ne $name} { error "metal eco: [$driver getName]/$pin is on $found, expected $name" }
    }
}
expect_driver $clear_write_low sg13g2_nand2_1 {A _01350_ B net13}
expect_driver $clear_word_low sg13g2_nand2_1 {A _03132_ B net3777}
expect_driver [find_net _01350_] sg13g2_and4_1 {A net12 B net40 C net11 D {u_apb_regs.write_ok_q}}
expect_driver $word_4_or_5 sg13g2_nor3_1 {A _01365_ B net7424 C _01347_}
expect_driver $read_access sg13g2_inv_1 {A _03147_}
expect_driver [find_net _03147_] sg13g2_nand3b_1 {A_N net40 B net12 C {u_apb_regs.registers_ready}}
set paddr2 [find_net net3]
expect_driver [find_net net12] sg13g2_buf_1 {A apb_psel}
expect_driver [find_net net40] sg13g2_buf_1 {A apb_pwrite}
expect_driver [find_net net11] sg13g2_buf_1 {A apb_penable}
expect_driver [find_net net13] sg13g2_buf_1 {A {apb_pwdata[0]}}
expect_driver [find_net net3777] sg13g2_buf_1 {A net3}
expect_driver $paddr2 sg13g2_buf_1 {A {apb_paddr[2]}}
expect_driver $busy_write sg13g2_and4_1 {}

# Spare clusters: kind of each spare and the clusters' centres
set cluster_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z]+)\d+$} [$inst getName] -> cluster kind]} continue
    if {$kind eq "tie"} continue
    dict lappend cluster_cells $cluster [list $kind $inst]
}
puts "metal eco: [dict size $cluster_cells] spare clusters in the start database"

proc centre {insts} {
    set xs 0
    set ys 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

# Nearest cluster to a point that still has every kind in a list free
set used_spares {}
proc nearest_cluster {point kinds} {
    global cluster_cells used_spares
    lassign $point x0 y0
    set best ""
    set best_distance 1e18
    dict for {cluster cells} $cluster_cells {
        set free [lmap cell $cells { if {[lindex $cell 1] in $used_spares} continue; lindex $cell 0 }]
        set fits 1
        foreach kind [lsort -unique $kinds] {
            if {[llength [lsearch -all -exact $free $kind]] < [llength [lsearch -all -exact $kinds $kind]]} { set fits 0 }
        }
        if {!$fits} continue
        lassign [centre [lmap cell $cells { lindex $cell 1 }]] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance < $best_distance} { set best $cluster; set best_distance $distance }
    }
    if {$best eq ""} { error "metal eco: no spare cluster has $kinds free" }
    return $best
}

# Take a free spare of a kind from a cluster
proc take_spare {cluster kind} {
    global cluster_cells used_spares
    foreach cell [dict get $cluster_cells $cluster] {
        lassign $cell cell_kind inst
        if {$cell_kind eq $kind && $inst ni $used_spares} {
            lappend used_spares $inst
            return $inst
        }
    }
    error "metal eco: cluster $cluster has no free $kind"
}

# Connect a spare's pins. The spare and the tie net that a pin leaves are dont_touch, and the
# database refuses to connect or disconnect their pins until that is cleared; both get it back.
proc wire_spare {inst function pins} {
    set block [ord::get_db_block]
    $inst setDoNotTouch 0
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            set held [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            if {$held} { $old setDoNotTouch 1 }
            touch $old
        }
        if {$net eq "output"} {
            set net [odb::dbNet_create $block metal_eco_${function}]
            if {$net eq "NULL"} { error "metal eco: cannot create net metal_eco_${function}" }
            set output $net
        }
        $iterm connect $net
        touch $net
    }
    $inst setDoNotTouch 1
    puts [format "metal eco: %-22s %-18s %s" [$inst getName] [[$inst getMaster] getName] $function]
    if {[info exists output]} { return $output }
    return ""
}

# Move a start cell's input onto a new net
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $old
    touch $net
    return $old
}

# Group one: the record register and its next state, nearest to the APB registers it reads
set record_kinds {flop nand inverter nor aoi}
set record_cluster [nearest_cluster [centre [list $commit_busy $clear_pending [net_driver $busy_write] [net_driver $lock_q]]] $record_kinds]
foreach kind $record_kinds { set spare($kind) [take_spare $record_cluster $kind] }
puts "metal eco: record register and next state in cluster $record_cluster"

# Group two: the read answer on bit 12, nearest to prdata[12]
set read_kinds {nand nor aoi inverter}
set read_cluster [nearest_cluster [centre [list $read_reg [net_driver [pin_net $read_reg D]] [net_driver $word_4_or_5]]] $read_kinds]
foreach kind $read_kinds { set read($kind) [take_spare $read_cluster $kind] }
puts "metal eco: read answer in cluster $read_cluster"

# Record register: a scan flop on the ungated pclk, reset by the APB reset tree
set record [set spare(flop)]
set record_q [odb::dbNet_create $block metal_eco_lock_refused]

# Leaves of a buffer tree: the nets that copy a root net through buffers alone and drive
# something other than a buffer or an antenna diode
proc tree_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
                lappend queue [pin_net $inst X]
            } elseif {![string match sg13g2_antenna* $master]} {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

# Root of the buffer tree that a net belongs to
proc tree_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|clkbuf)_} [[$driver getMaster] getName]]} { return $net }
        set net [pin_net $driver A]
    }
}

# Nearest leaf to a cell with fewer loads than the fanout limit, preferring a given one
proc free_leaf {leaves near prefer} {
    global max_fanout
    if {$prefer ne "" && $prefer in $leaves && [input_loads $prefer] < $max_fanout} { return $prefer }
    lassign [$near getLocation] x0 y0
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        if {[input_loads $leaf] >= $max_fanout} continue
        set driver [net_driver $leaf]
        if {$driver eq ""} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    if {$best eq ""} { error "metal eco: no leaf with a free load" }
    return $best
}

# The pclk tree below the port, stopped at clock gates, holds only ungated leaves
set pclk_leaves [tree_leaves [[$block findBTerm pclk] getNet]]
set clock_leaf [free_leaf $pclk_leaves $record [pin_net $commit_busy CLK]]
set reset_leaves [tree_leaves [tree_root [pin_net $commit_busy RESET_B]]]
set reset_leaf [free_leaf $reset_leaves $record ""]
set scan_leaves [tree_leaves [[$block findBTerm scan_en] getNet]]
set scan_leaf [free_leaf $scan_leaves $record ""]
foreach {what net} [list clock $clock_leaf reset $reset_leaf "scan enable" $scan_leaf] {
    puts "metal eco: record register $what from [$net getName], [input_loads $net] loads before"
}

# Scan: the record register follows the lock register at the end of chain 10, ahead of the
# buffers that carry the chain to scan_out[10]
set chain_buffer [net_driver [[$block findBTerm {scan_out[10]}] getNet]]
while {1} {
    set next [net_driver [pin_net $chain_buffer A]]
    if {$next eq "" || ![string match sg13g2_buf* [[$next getMaster] getName]]} break
    set chain_buffer $next
}
if {[pin_net $chain_buffer A] ne $lock_q} { error "metal eco: chain 10 does not end at the lock register" }
rewire $chain_buffer A $record_q

# Next state: clear on a fault clear, else set on a refused write, else hold.
# set_low = NAND(busy_write, lock), record_low = NOT(record),
# clear = NOR(clear_write_low, clear_word_low), next = NOT(set_low AND record_low OR clear)
set set_low [wire_spare $spare(nand) set_low [list A $busy_write B $lock_q Y output]]
set record_low [wire_spare $spare(inverter) record_low [list A $record_q Y output]]
set clear [wire_spare $spare(nor) clear [list A $clear_write_low B $clear_word_low Y output]]
set next [wire_spare $spare(aoi) next [list A1 $set_low A2 $record_low B1 $clear Y output]]
wire_spare $record lock_refused_register [list D $next SCD $lock_q SCE $scan_leaf CLK $clock_leaf RESET_B $reset_leaf Q $record_q]

# Read answer: bit 12 of a STATUS read is the record. status_record = NOR(NAND(word_4_or_5,
# record), paddr[2]) selects the STATUS word of the pair, and read_access is the start netlist's
# term for a read answer (psel, not pwrite, registers ready).
# read = NOT(status_record AND read_access OR read_old)
set read_old [pin_net $read_reg D]
set word_record_low [wire_spare $read(nand) word_record_low [list A $word_4_or_5 B $record_q Y output]]
set status_record [wire_spare $read(nor) status_record [list A $word_record_low B $paddr2 Y output]]
set read_low [wire_spare $read(aoi) read_low [list A1 $status_record A2 $read_access B1 $read_old Y output]]
set read_new [wire_spare $read(inverter) read [list A $read_low Y output]]
rewire $read_reg D $read_new

# Fanout of the start nets that gained loads
foreach net [list $busy_write $lock_q $clear_write_low $clear_word_low $read_access $word_4_or_5 $paddr2 $read_old $clock_leaf $reset_leaf $scan_leaf $record_q] {
    set loads [input_loads $net]
    if {$loads > $max_fanout} { error "metal eco: [$net getName] drives $loads loads, over $max_fanout" }
}
puts "metal eco: [llength $used_spares] spares used, [expr {[dict size $cluster_cells] * 8 - [llength $used_spares]}] left"

# Write the used spares for the record and the sign-off configuration
set spare_file [open $flow_dir/used_spares.csv w]
puts $spare_file "cell,master,cluster,x_um,y_um"
foreach inst $used_spares {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    lassign [$inst getLocation] x y
    puts $spare_file [format "%s,%s,%s,%.2f,%.2f" [$inst getName] [[$inst getMaster] getName] $cluster [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $spare_file

# Route the touched nets again, incrementally, from the start's global route
global_route -start_incremental
set rewired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rewired }
}
puts "metal eco: [dict size $touched] nets touched, $rewired of them had wires"
global_route -end_incremental
detailed_route -output_drc $flow_dir/logs/metal_route_drc.rpt -verbose 0

# Antennas: the report lists each violating net, so an empty report means none. A fault is
# left for the route to mend, never a diode, so the stage stops on one.
check_antennas -report_file $flow_dir/logs/metal_antenna.rpt
if {[file size $flow_dir/logs/metal_antenna.rpt] > 0} {
    error "metal eco: antenna faults after the route, see $flow_dir/logs/metal_antenna.rpt"
}

# Every cell as it was: master, place, orientation and status
set changed 0
dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $state} {
        puts "metal eco: $name changed"
        incr changed
    }
}
set count [llength [$block getInsts]]
if {$changed || $count != [dict size $start_cells]} { error "metal eco: $changed cells changed, $count cells against [dict size $start_cells]" }
puts "metal eco: no cell added, removed, resized or moved; patch and route took [expr {[clock seconds] - $start_time}] s"
save_stage 15_metal_route
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# Time the result on its extracted wires, for the record
set ::clock_tree_built 1
read_constraints {constraints/hornblende_dmc_func.sdc}
set_propagated_clock [all_clocks]
set_parasitics
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $flow_dir/logs/metal.spef
foreach corner {slow fast} { read_spef -corner $corner $flow_dir/logs/metal.spef }
report_slack "after the metal ECO"
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -through [get_pins spare_*/*] -format end -group_path_count 3
}
