# Hornblende-DMC scan shift mode

source /opt/signoff/sdc.tcl

# Tester clocks
set core_period 40.0
set mem_period 40.0
set apb_period 40.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_mem -period $mem_period [get_ports clk_mem]
create_clock -name pclk -period $apb_period [get_ports pclk]

# The tester holds the same 45 to 55% duty, so the clk_mem falling edge moves by 2 ns.
set_clock_latency -source -fall -early -2.0 [get_clocks clk_mem]
set_clock_latency -source -fall -late 2.0 [get_clocks clk_mem]

# Forwarded clocks, at half the shift rate
create_generated_clock -name ck -source [get_ports clk_mem] -divide_by 2 [get_ports dram_ck]
create_generated_clock -name ck_n -source [get_ports clk_mem] -divide_by 2 -invert [get_ports dram_ck_n]
for {set lane 0} {$lane < 9} {incr lane} {
    create_generated_clock -name dqs_wr$lane -source [get_ports clk_mem] -divide_by 2 [get_ports "dram_dqs_wr[$lane]"]
}

# Uncertainty
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -setup 1.20 [get_clocks {clk_core clk_mem pclk}]
set_clock_uncertainty -setup 2.40 [get_clocks {ck ck_n dqs_wr*}]

# Shift: test_mode clocks the read lanes from clk_mem and holds the resets inactive.
set_case_analysis 1 [get_ports test_mode]
# Shift: scan_en selects the scan data input of every register.
set_case_analysis 1 [get_ports scan_en]

source constraints/electrical.sdc

# Tester budgets per interface clock
set core_inputs [get_ports -filter "direction == input" {client* core_rst_n}]
set core_outputs [get_ports -filter "direction == output" client*]
set apb_inputs [get_ports -filter "direction == input" {apb_* presetn}]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set mem_inputs [get_ports {dram_dq_in[*] dram_dqs_rd[*] mem_rst_n test_mode scan_en}]
set mem_outputs [get_ports {dram_dq_out[*] dram_dm_out[*] dram_dq_oe[*] dram_dqs_oe[*] dram_cke dram_cs_n dram_ras_n dram_cas_n dram_we_n dram_ba[*] dram_a[*] dram_rd_en}]
set_input_delay {*}[at_mean_arrival clk_core] -max 12.0 $core_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 12.0 $core_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_outputs
set_input_delay {*}[at_mean_arrival pclk] -max 12.0 $apb_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_inputs
set_output_delay {*}[at_mean_arrival pclk] -max 12.0 $apb_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_outputs
set_input_delay {*}[at_mean_arrival clk_mem] -max 12.0 $mem_inputs
set_input_delay {*}[at_mean_arrival clk_mem] -min 0.0 $mem_inputs
set_output_delay {*}[at_mean_arrival clk_mem] -max 12.0 $mem_outputs
set_output_delay {*}[at_mean_arrival clk_mem] -min 0.0 $mem_outputs

# Scan chains: 0 to 8 hold read lanes 0 to 8 and 9 the memory domain, all on clk_mem in
# shift; 10 is the APB domain and 11 to 15 the core domain.
set chain_clock {clk_mem clk_mem clk_mem clk_mem clk_mem clk_mem clk_mem clk_mem clk_mem clk_mem pclk clk_core clk_core clk_core clk_core clk_core}
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [lindex $chain_clock $chain]
    set_input_delay {*}[at_mean_arrival $clock] -max 12.0 [get_ports "scan_in[$chain]"]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_in[$chain]"]
    set_output_delay {*}[at_mean_arrival $clock] -max 12.0 [get_ports "scan_out[$chain]"]
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_out[$chain]"]
}

# Shift: every lane capture register takes its scan input while scan_en is 1, so the read data
# inputs reach no register that captures them. Bound them by one shift period, which counts from
# the tester's launch and so holds the 12 ns input delay too, and drop their hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {dram_dq_in[*]}]
# Their hold check is dropped for the same reason.
set_false_path -hold -from [get_ports {dram_dq_in[*]}]

source constraints/crossings.sdc
