# Grid currents of a layout, for a bad input when no sign-off run has left its own

source scripts/own/timing_setup.tcl
open_corner $::env(CASE_INPUT) typical
read_mode func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set_pdnsim_net_voltage -net VDD -voltage 1.2
analyze_power_grid -net VDD -enable_em -em_outfile $::env(CASE_OUTPUT) -voltage_file $::env(CASE_OUTPUT).voltage
