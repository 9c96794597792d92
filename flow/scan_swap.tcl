# Scan flop swap

source flow/setup.tcl
open_stage 3_pdn slow
set block [ord::get_db_block]
set db [ord::get_db]

# Make sure the scan enable port has a net
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# Replace each flop by its scan twin under the same name, its scan data looped to its own Q until stitching
set swapped 0
set excluded 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $master_name]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_exclude { if {[string match $pattern $name]} { set skip 1 } }
    if {$skip} { incr excluded; continue }

    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster [dict get $scan_flop_map $master_name]]
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    if {$group ne "NULL"} { $group addInst $inst }

    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
        set q [odb::dbNet_create $block "${name}_scan_q"]
        [$inst findITerm Q] connect $q
    }
    [$inst findITerm SCD] connect $q
    [$inst findITerm SCE] connect $scan_en
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped, $excluded synchronizer stages left plain"

save_stage 4_scan
