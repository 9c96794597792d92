# Settings of the derivative with six 64x64 SRAMs (release 3.0), read after release 1.1's
# flow/settings.tcl. Each entry changes one of release 1.1's values or adds a setting that only
# this release reads.

# SRAM macro
set sram_master RM_IHPSG13_1P_64x64_c2_bm_bist

# Outline: derived by flow/floorplan_s64.tcl from the synthesized netlist at 53% utilization and
# 1.6:1 on the die, as release 1.0's was, then fixed here. The floorplan stops if the netlist
# strays more than a point from 53% on it.
set outline_utilization 0.53
set outline_aspect 1.6
set outline_tolerance 0.01
set die_width 1681.44
set die_height 1050.84

# Central SRAM column: back-to-back SRAMs a gap apart, and each channel sized from the signals
# that leave its busier side at 2.9 signals a um of Metal3 and Metal5, plus its halos and
# capture rows
set sram_gap 16.0
set sram_channel_signals_per_um 2.9
set sram_channel_margin 32.0

# Bands: the height beside the lane band and the column, shared in proportion to the units that
# each band holds, and the floors of the bands and the side corridors
set bottom_band_units {u_wdata_fifo u_rd_align u_cmd_gen u_rdata_path u_rmw u_wdata_path u_cmd_fifo}
set top_band_units {u_client0 u_client1 u_client2 u_client3 u_apb_regs}
set bottom_band_floor 150.0
set top_band_floor 140.0
set corridor_floor 400.0

# Pins on the routing grid: four Metal2 tracks on the top and bottom edges, four Metal3 tracks on
# the sides. Release 1.0's 2.4 um does not fit a client's 166 pins on the shorter top edge, nor
# the 83 APB pins in the top band.
set pin_pitch 1.92
set pin_pitch_side 1.68
set pin_grid_side 0.42

# Spare clusters of release 1.2 (flow/spares.tcl), placed before global routing
set spare_cells_before_route 1

# SRAM straps: the 64x64's VDDARRAY! pins span only the 18.9 um of the macro farthest from its
# signal pins, which release 1.1's offset of 10 um misses by 0.1 um on a mirrored SRAM. At 8 um a
# VDD strap lands on them in both orientations.
set sram_metal5_offset 8.0

# Metal1 routing kept this far (um) off each SRAM's top and bottom edges (flow/floorplan_s64.tcl)
set sram_edge_metal1_keepout 0.5

# Logic fed by these units' registers leaves the command generator's region. With the region
# alone, the write-data FIFO's read multiplexer, which drives only the command generator's beat
# registers, stood in the region and the FIFO's 1,216 entry bits beside it: global route on the
# first placement with the channels kept free overflowed by 3,528 tracks, most across the
# region's right edge in the lane band and the bottom band. Keeping the FIFO in the region too
# overfilled the band (legalization moved cells up to 420 um, setup -4.73 ns after placement).
set command_logic_release {u_wdata_fifo}

# Clock balance (flow/clock_balance.tcl): a driver that a head was hung on stays where it is for
# the rest of the pass, a head that drives other heads stays, and a move is judged by the mean
# arrival of the registers below each other load of the net, not by the load's pin alone. On the
# first tree of this placement, 148 of the first pass's 320 moves hung a head on a net whose
# driver moved later in the same pass, and the registers spread from 1.428 to 2.203 ns before the
# pass to 0.026 to 3.508 ns after it. With the drivers held, heads still moved with the heads
# that earlier passes had hung below them (clkbuf_leaf_274 0.46 ns later, with clkbuf_leaf_237
# and its heads below it, which reached 3.58 ns), and the gates' clock pins hid a slower edge on
# the net from their registers.
set clock_balance_freeze_drivers 1

# More balance passes: after three, the client registers of the top band near the clk_core pin
# stood 0.5 ns below the median (1.552 ns against 2.120 ns on the global route's estimates, skew
# 0.836 ns), and a pass takes them about one buffer later
set clock_balance_passes 6

# SRAM clocks: chains of up to six buffers. The client 2 and 3 SRAMs at the top of the column sit
# near the clk_core pin, where their leaves arrive at 1.33 ns; three buffers took them to 1.61 ns
# against a target of 1.888 ns, 0.68 ns before the latest register.
set sram_clock_chain_lengths {1 2 3 4 5 6}

# Read capture regions along each SRAM's pin edge (flow/sram_capture.tcl), as in the 160 MHz
# grade: 25 um deep, 40 um for the merge SRAM, whose read data has two loads a bit. Without them
# the first routed layout missed setup by 2.383 ns on the merge SRAM's reads (A_DOUT[38] to
# u_rmw.partial_word[38]), whose capture registers stood beside the command generator's region.
set sram_capture_depth 25.0
set sram_capture_depth_two 40.0

# Clock cells inside the capture regions: each SRAM's clock chain stands beside its pin edge, and
# clock cells that stand inside a region join its group before legalization (flow/setup.tcl,
# flow/sram_clock.tcl). In the first tree with capture regions the merge SRAM's chain, placed at
# its clock pin, was legalized 183 um away into channel A (A_CLK 2.609 ns against a target of
# 2.141 ns), and the capture gates' subtree buffers stood 200 to 380 um from their gates
# (u_rmw.strobes[44] at 2.938 ns). The cells join right after the SRAM step, since the setup
# repair legalizes the cells that it touches and moved a chain buffer placed in the merge SRAM's
# capture region 188 um down into the lane band.
set sram_clock_outside_macro 1
set clock_cells_into_regions 1

# clk_core balanced again after the repairs and legalization, two passes (flow/cts.tcl). In trial
# s64g the capture gates' copies of the merge SRAM read 2.585 to 3.366 ns on the global route's
# estimates against a median of 2.352 ns; a balance pass on that database brought them to 2.541
# and 2.418 ns. A head that drives other heads now moves its own registers instead
# (flow/clock_balance.tcl): the four u_client2.sram_wdata registers on clkbuf_leaf_169, which also
# clocks four gates, stood at 1.745 ns.
set clock_balance_after_repair 2

# Read strobe trees: their buffers and clock inverters sized up, and the lane clock muxes and
# inverters kept from the repairs, as in the 160 MHz grade (flow/lane_shift_clock.tcl). Neither
# step reads arrivals. On the routed parasitics of trial s64g the strobe trees of lanes 4 and 8
# took 1.053 and 1.025 ns against 1.0 ns.
set lane_tree_buffer sg13g2_buf_8
set lane_tree_inverter sg13g2_inv_4
set lane_clock_cells_dont_touch 1

# SRAM clocks 0.35 ns before the latest register rather than release 1.1's 0.4 ns: on the global
# route's estimates of trial s64h the SRAM clocks, at 1.96 to 2.12 ns, were clk_core's earliest
# sinks but for four registers, and routed skew ran 0.08 to 0.115 ns above the estimates in the
# 160 MHz grade's trials
set sram_clock_skew 0.35

# Tie cells of the SRAM pins placed off the pin edge and kept in the capture region there
# (flow/setup.tcl). In run r16 the merge SRAM's A_BM tie stood 190 um away in channel A, and five
# of its pins' slews reached 0.42 ns at the fast corner against 0.38 ns.
set tie_cells_into_regions 1

# Reach (um) of a tree net onto which a head's own registers may move (flow/clock_balance.tcl).
# In run r16 twelve registers so moved saw up to 205.7 ps of clock slew at the typical corner
# against 150 ps.
set clock_balance_register_reach 100.0
