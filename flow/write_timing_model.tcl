# Timing model of the routed block at one corner

source flow/setup.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set library ${top}_$::env(VIEWS_LIBRARY)
set corner_libs(typical) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]

# Load this corner alone. With several corners in one session the model of the fast corner
# takes the slow corner's clock latency and hides hold misses at the top.
read_views $corner
read_db $flow_dir/12_eco.odb

# Read the port delays against the clock edge at the port. The model does not depend on them, and
# the registers' mean clock arrival costs a search of every register for each port group.
read_constraints [list $views_dir/work/func_model.sdc]
set_propagated_clock [all_clocks]
read_spef $views_dir/spef/$top.$::env(VIEWS_RC).spef

set start [clock milliseconds]
write_timing_model -library_name $library -cell_name $top $views_dir/lib/$library.lib

# Give the cell the area of its outline, all of which the top gives up to it, in place of the sum
# of its instances' areas that the model writer puts there
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline_area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set file [open $views_dir/lib/$library.lib]
set text [read $file]
close $file
set marker "  cell (\"$top\") \{\n    area : "
set at [string first $marker $text]
if {$at < 0} { error "no area of cell $top in $library.lib" }
set first [expr {$at + [string length $marker]}]
set text [string replace $text $first [expr {[string first ";" $text $first] - 1}] $outline_area]
set file [open $views_dir/lib/$library.lib w]
puts -nonewline $file $text
close $file
puts "liberty: area of $top set to its outline, $outline_area um2"
puts [format "view liberty %s: %.1f s, %s.lib %d" $corner [expr {([clock milliseconds] - $start) / 1000.0}] $library [file size $views_dir/lib/$library.lib]]
