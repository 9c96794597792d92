# Crossings between asynchronous clocks

# Resets assert asynchronously and are released through a reset synchronizer in their own domain.
# Bound each port to one period of that domain and drop its hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n hold is dropped for the reason above.
set_false_path -hold -from [get_ports core_rst_n]
# mem_rst_n is released through its own synchronizer, bounded to one clk_mem period.
set_max_delay $mem_period -ignore_clock_latency -from [get_ports mem_rst_n]
# mem_rst_n hold is dropped for the same reason.
set_false_path -hold -from [get_ports mem_rst_n]
# presetn is released through its own synchronizer, bounded to one pclk period.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
# presetn hold is dropped for the same reason.
set_false_path -hold -from [get_ports presetn]

# Core and memory domains meet in Gray-pointer FIFOs and toggle synchronizers with held data.
# Bound every path between them to the core period, the shorter of the two, so that pointer
# bits and held data settle within one receiving clock, and drop the hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mem]
# Core to memory hold is dropped for the reason above.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mem]
# Memory to core paths are bounded in the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_core]
# Memory to core hold is dropped for the same reason.
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_core]

# APB registers and the core meet in toggle synchronizers with held data, bounded the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# APB to core hold is dropped for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# Core status into the APB registers is bounded the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Core to APB hold is dropped for the same reason.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# APB commits and the memory domain meet in a four-phase handshake with held payload, bounded the same way.
set_max_delay $mem_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_mem]
# APB to memory hold is dropped for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_mem]
# The acknowledge and status into the APB registers are bounded the same way.
set_max_delay $mem_period -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks pclk]
# Memory to APB hold is dropped for the same reason.
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks pclk]
