# Settings of the 160 MHz speed grade (release 2.0), read after release 1.1's flow/settings.tcl.
# Each entry changes one of release 1.1's values or adds a setting that only this grade reads.

# Read capture regions along each SRAM's pin edge (flow/sram_capture.tcl): depth in um, and the
# depth for the merge SRAM, whose read data has two loads a bit (the partial word and the strobes)
set sram_capture_depth 25.0
set sram_capture_depth_two 40.0

# Clock lead of each SRAM (flow/sram_clock.tcl): the SRAM's clock pin aims this far (ns) before
# the earliest of its read capture registers, and at most sram_clock_skew_limit before the latest
# register, inside the 0.6 ns clk_core skew limit. Trial t2 had these values and met setup at
# sign-off (+0.099 ns, the worst SRAM read +0.151 ns with 0.10 ns of lead).
set sram_capture_lead 0.45
set sram_clock_skew_limit 0.55
# Moving the capture registers' clock gates after the SRAM's clock was tried and taken out of the
# flow (commits 79cdf69 to a7b5f6d hold it): in trials t3 and t4 the moved gates overshot the latest register (2.394 and 2.516 ns on
# the estimates), the skew grew to 0.68 and 0.80 ns, and t4 missed setup at sign-off by 0.118 ns
# on the merge SRAM's reads, whose lead had fallen to 0.25 ns.

# Clocks whose root buffer moves into the spine before the split of nets across SRAM rows
# (flow/clock_root.tcl)
set clock_root_spine {clk_core}

# Spare clusters of release 1.2 (flow/spares.tcl), placed before global routing
set spare_cells_before_route 1

# clk_mem clock gates of the command generator, which came 0.2 to 0.3 ns after release 1.1's
# latest clk_mem register in trial t2 (up to 1.973 ns, a skew of 0.663 ns against the 0.5 ns
# limit), brought into a window about clk_mem's median (flow/cts.tcl)
set clock_balance_mem_heads {u_cmd_gen.*}
set clock_balance_mem_window 0.15

# Each read strobe's registers brought into a window about their median: in trial t2 lane 5's
# skew was 0.221 ns and lane 8's 0.256 ns with an insertion of 1.035 ns, against 0.2 and 1.0 ns;
# 0.04 ns took release 1.1's worst lane from 0.184 to 0.099 ns in trial r10 t1
set lane_strobe_balance_window 0.04
