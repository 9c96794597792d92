# Layout additions to the functional mode

# The flow leaves scan_en free, so that its buffer tree is built and the scan enable pins are timed.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -max 2.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
