# Hornblende-DMC, derivative with six 64x64 SRAMs: the specification's limits for the block hornblende_dmc
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                     # ceiling: twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 3                   # static drop on each rail

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"    # grid on Metal5 and TopMetal1; TopMetal2 is the SoC's

# Clocks, functional mode: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.214]

[[timing.clock]]
name = ["clk_mem"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["ck*", "dqs_wr*", "dqs_rd*", "pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# Clocks, scan shift at 25 MHz; forwarded clocks, if the shift constraints create them, at half that
[[timing.clock]]
name = ["ck*", "dqs_wr*"]
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 2.40]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# Client ports, top edge
[[timing.port]]
name = ["client*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# APB, left edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Write DQ and DM: valid 3.25 ns either side of each dqs_wr edge at the port
[[timing.port]]
name = ["dram_dq_out*", "dram_dm_out*"]
modes = ["func"]
output_ns = [-3.25, 3.25]
against = "pin"
both_edges = true

# Read DQ: valid 1.75 ns either side of each delayed dqs_rd edge at the port
[[timing.port]]
name = ["dram_dq_in*"]
modes = ["func"]
input_ns = [1.75, 8.25]
against = "pin"
both_edges = true

# Command, address and output enables: 9 ns output delay to the forwarded ck
[[timing.port]]
name = ["dram_cke", "dram_cs_n", "dram_ras_n", "dram_cas_n", "dram_we_n", "dram_ba*", "dram_a*", "dram_dq_oe*", "dram_dqs_oe*"]
modes = ["func"]
output_ns = [0.0, 9.0]
against = "pin"

# Read window enable: moves in 5 ns steps on both clk_mem edges and is never sampled by ck,
# so it is budgeted against each clk_mem edge; the strobe gate keeps half of each step
[[timing.port]]
name = ["dram_rd_en*"]
modes = ["func"]
output_ns = [0.0, 2.5]
against = "mean"

# Scan shift: tester budgets of 30% of the 40 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Drivers and loads at every port, both modes
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained workload: every client-owned slot moves one 64-byte burst
[[goal]]
figure = "bench_slot_use_pct"
min = 100

# Outline from 53% utilization at 1.6:1 with six 64x64 SRAMs: about 1685 x 1053 um
# on release 1.1's cell area, with room for site and row rounding
[[goal]]
figure = "die_area_um2"
max = 1795000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
