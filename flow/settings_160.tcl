# Settings of the 160 MHz speed grade (release 2.0), read after release 1.1's flow/settings.tcl.
# Each entry changes one of release 1.1's values or adds a setting that only this grade reads.

# Read capture regions along each SRAM's pin edge (flow/sram_capture.tcl): depth in um, and the
# depth for the merge SRAM, whose read data has two loads a bit (the partial word and the strobes)
set sram_capture_depth 25.0
set sram_capture_depth_two 40.0

# Clock lead of each SRAM (flow/sram_clock.tcl): the SRAM's clock pin aims this far (ns) before
# the earliest of its read capture registers, and at most sram_clock_skew_limit before the latest
# register, inside the 0.6 ns clk_core skew limit
set sram_capture_lead 0.45
set sram_clock_skew_limit 0.55
# Where the skew limit leaves an SRAM less lead than that, the clock gates of its capture
# registers move into a window of this half width (ns) about the SRAM's clock plus the lead
set sram_capture_window 0.1

# Clocks whose root buffer moves into the spine before the split of nets across SRAM rows
# (flow/clock_root.tcl)
set clock_root_spine {clk_core}

# Spare clusters of release 1.2 (flow/spares.tcl), placed before global routing
set spare_cells_before_route 1
