# Netlist of a placed stage for the equivalence check

source flow/setup.tcl
open_stage $::env(NETLIST_STAGE) slow

# Take the scan outputs off, since the RTL ties them low until the chains are stitched
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(NETLIST_OUT)
puts "netlist written: $::env(NETLIST_OUT)"
