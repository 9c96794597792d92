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

# Logic fed by these units' registers leaves the command generator's region. With the region
# alone, the write-data FIFO's read multiplexer, which drives only the command generator's beat
# registers, stood in the region and the FIFO's 1,216 entry bits beside it: global route on the
# first placement with the channels kept free overflowed by 3,528 tracks, most across the
# region's right edge in the lane band and the bottom band. Keeping the FIFO in the region too
# overfilled the band (legalization moved cells up to 420 um, setup -4.73 ns after placement).
set command_logic_release {u_wdata_fifo}
