# Hornblende-DMC functional mode

source /opt/signoff/sdc.tcl

# Primary clocks. The core period and its setup uncertainty are those of the 140 MHz grade
# (releases 1.0 to 1.3) unless the environment names another grade's: the 160 MHz grade of
# release 2.0 sets CORE_PERIOD to 6.25 and CORE_SETUP_UNCERTAINTY to 0.1875.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 7.142}]
set core_setup_uncertainty [expr {[info exists ::env(CORE_SETUP_UNCERTAINTY)] ? $::env(CORE_SETUP_UNCERTAINTY) : 0.214}]
set mem_period 10.0
set apb_period 20.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_mem -period $mem_period [get_ports clk_mem]
create_clock -name pclk -period $apb_period [get_ports pclk]

# The clk_mem falling edge moves by 0.5 ns over the 45 to 55% duty range.
# Model that as source latency on the falling edge alone, because it is half of the DQ-to-DQS offset budget.
set_clock_latency -source -fall -early -0.5 [get_clocks clk_mem]
set_clock_latency -source -fall -late 0.5 [get_clocks clk_mem]

# Forwarded clocks
create_generated_clock -name ck -source [get_ports clk_mem] -divide_by 2 [get_ports dram_ck]
create_generated_clock -name ck_n -source [get_ports clk_mem] -divide_by 2 -invert [get_ports dram_ck_n]
for {set lane 0} {$lane < 9} {incr lane} {
    create_generated_clock -name dqs_wr$lane -source [get_ports clk_mem] -divide_by 2 [get_ports "dram_dqs_wr[$lane]"]
}

# Read strobes, of unknown phase
for {set lane 0} {$lane < 9} {incr lane} {
    create_clock -name dqs_rd$lane -period 20.0 [get_ports "dram_dqs_rd[$lane]"]
}

# Uncertainty
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_mem]
set_clock_uncertainty -setup 0.60 [get_clocks {ck ck_n dqs_wr* dqs_rd* pclk}]

# Test inputs are held low by the SoC outside test.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held low by the SoC outside test.
set_case_analysis 0 [get_ports scan_en]

source constraints/electrical.sdc

# Client ports, top edge
set client_inputs [get_ports -filter "direction == input" client*]
set client_outputs [get_ports -filter "direction == output" client*]
set_input_delay {*}[at_mean_arrival clk_core] -max 3.2 $client_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $client_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 3.2 $client_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $client_outputs

# APB, left edge
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}[at_mean_arrival pclk] -max 8.0 $apb_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_inputs
set_output_delay {*}[at_mean_arrival pclk] -max 8.0 $apb_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_outputs

# Write lanes against their strobes, both edges
for {set lane 0} {$lane < 9} {incr lane} {
    set bits [lmap bit {0 1 2 3 4 5 6 7} {expr {8 * $lane + $bit}}]
    set data [get_ports [concat [lmap bit $bits {format {dram_dq_out[%d]} $bit}] [format {dram_dm_out[%d]} $lane]]]
    set_output_delay -clock dqs_wr$lane -max 3.25 $data
    set_output_delay -clock dqs_wr$lane -max 3.25 -clock_fall -add_delay $data
    set_output_delay -clock dqs_wr$lane -min -3.25 -add_delay $data
    set_output_delay -clock dqs_wr$lane -min -3.25 -clock_fall -add_delay $data
}

# Read lanes against their delayed strobes, both edges
for {set lane 0} {$lane < 9} {incr lane} {
    set bits [lmap bit {0 1 2 3 4 5 6 7} {expr {8 * $lane + $bit}}]
    set data [get_ports [lmap bit $bits {format {dram_dq_in[%d]} $bit}]]
    set_input_delay -clock dqs_rd$lane -max 8.25 $data
    set_input_delay -clock dqs_rd$lane -max 8.25 -clock_fall -add_delay $data
    set_input_delay -clock dqs_rd$lane -min 1.75 -add_delay $data
    set_input_delay -clock dqs_rd$lane -min 1.75 -clock_fall -add_delay $data
}

# Command, address and enables against the forwarded clock
set command_ports [get_ports {dram_cke dram_cs_n dram_ras_n dram_cas_n dram_we_n dram_ba[*] dram_a[*] dram_dq_oe[*] dram_dqs_oe[*]}]
set_output_delay -clock ck -max 9.0 $command_ports
set_output_delay -clock ck -min 0.0 $command_ports

# Read window against clk_mem, both edges
# dram_rd_en has a register on each clk_mem edge, so the window moves in 5 ns steps, and only the
# read strobe gate samples it, never ck. It is therefore budgeted against each clk_mem edge at the
# registers' mean arrival, and the falling edge keeps the duty model's source latency above.
set rd_en_port [get_ports dram_rd_en]
set_output_delay {*}[at_mean_arrival clk_mem] -max 2.5 $rd_en_port
set_output_delay {*}[at_mean_arrival clk_mem] -min 0.0 -add_delay $rd_en_port
set_output_delay {*}[at_mean_arrival clk_mem] -clock_fall -max 2.5 -add_delay $rd_en_port
set_output_delay {*}[at_mean_arrival clk_mem] -clock_fall -min 0.0 -add_delay $rd_en_port
# The falling-edge window register and the falling reference are one and the same clk_mem edge, so
# the duty model's 0.5 ns early and late source latency cannot both apply to that hold check. Drop
# it. The project check own-read-window (make own-checks) times that path without the duty latency
# and without this exception at the fast corner on sign-off's parasitics, and fails below zero
# slack; the testbench checks every window edge at the pin.
set_false_path -hold -fall_from [get_clocks clk_mem] -through [get_pins u_cmd_gen.u_rd_en_or/B] -fall_to [get_clocks clk_mem]

# Command, address and enable registers load only on the clk_mem rising edge at which ck falls
# (RTL assertion command_loads_on_ck_fall in dmc_cmd_gen and dmc_wr_lane), so each value is held
# 10 ns past the ck rise that takes it. The read window registers load on any edge and are left out.
set held_ports [get_ports {dram_cke dram_cs_n dram_ras_n dram_cas_n dram_we_n dram_ba[*] dram_a[*] dram_dq_oe[*] dram_dqs_oe[*]}]
set_multicycle_path -hold -start 1 -rise_from [get_clocks clk_mem] -to $held_ports

# Scan ports against the functional clock of their chain: chains 0 to 8 hold read lanes 0 to 8,
# 9 the memory domain, 10 the APB domain and 11 to 15 the core domain
set chain_clock {dqs_rd0 dqs_rd1 dqs_rd2 dqs_rd3 dqs_rd4 dqs_rd5 dqs_rd6 dqs_rd7 dqs_rd8 clk_mem pclk clk_core clk_core clk_core clk_core clk_core}
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [lindex $chain_clock $chain]
    set_input_delay {*}[at_mean_arrival $clock] -max 2.0 [get_ports "scan_in[$chain]"]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_in[$chain]"]
    set_output_delay {*}[at_mean_arrival $clock] -max 2.0 [get_ports "scan_out[$chain]"]
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_out[$chain]"]
}

source constraints/crossings.sdc

# Each read lane FIFO is written on its strobe and read by the core through Gray pointers, and is
# reset from the memory domain while its strobe is idle. Bound every path between them to one core
# period, which keeps the pointer bits within one core clock of each other, and drop the hold check.
for {set lane 0} {$lane < 9} {incr lane} {
    # Lane entries and write pointer into the core, bounded as above
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks dqs_rd$lane] -to [get_clocks clk_core]
    # Their hold check is dropped for the same reason.
    set_false_path -hold -from [get_clocks dqs_rd$lane] -to [get_clocks clk_core]
    # The lane reset from the memory domain is bounded in the same way.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks dqs_rd$lane]
    # Its hold check is dropped for the same reason.
    set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks dqs_rd$lane]
}

# Each lane's copies of the read window registers (release 1.4 on) must change before the strobe
# edge that the window's own change at dram_rd_en makes through the SoC's gate. That edge reaches
# the lane's marks at least the output path of dram_rd_en plus the strobe tree's insertion after
# the window registers' clock: in the first layout of release 1.4, 1.15 ns after the copies' latest
# clock at the slow corner and 0.46 ns at the fast corner, where the copies and marks took 1.12 and
# 0.42 ns with the setup time. This bound keeps the path inside the lane's fence at the slow corner;
# the margin at each corner is measured on the signing layout (record r19).
# The copies of the burst windows take the same bound, which keeps them in the fence as well.
set window_copies [get_cells -quiet {u_rd_lane*.window_rise_q* u_rd_lane*.window_fall_q* u_rd_lane*.burst_rise_q* u_rd_lane*.burst_tail_q*}]
if {[llength $window_copies]} {
    set_max_delay 1.2 -ignore_clock_latency -from $window_copies -to [get_pins -quiet {u_rd_lane*.rise_framed_q*/D u_rd_lane*.entry_framed_q*/D u_rd_lane*.entry_tail_q*/D}]
}
