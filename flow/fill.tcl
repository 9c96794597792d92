# Fill, without decap cells

source flow/setup.tcl
open_stage 10_antenna slow
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 11_fill
