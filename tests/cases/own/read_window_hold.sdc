# Read window held 3 ns past the clk_mem fall at the pin

set_output_delay -clock clk_mem -clock_fall -min -3.0 -add_delay [get_ports dram_rd_en]
