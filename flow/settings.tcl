# Flow settings

# Floorplan
# Outline fixed at RTL freeze, from 53% utilization at 1.6:1
set die_width 1937.28
set die_height 1213.38
set die_margin 10.0
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_edge_margin 20.0
set sram_halo 8.0
set lane_band_height 100.0
set bottom_band_height 240.0
set sram_gap 20.0
set sram_channel 120.0
set command_region_width 160.0
set lane_region_margin 10.0
# Cell density of the command generator's region in the bottom band
set command_logic_density 0.65
# Cell density of the APB registers' region at the left of the top band
set apb_region_density 0.5

# Pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_pitch 2.4

# Power grid
set rail_width 0.44
set topmetal1_width 4.0
set topmetal1_pitch 75.0
set sram_metal5_width 2.0
set sram_metal5_pitch 20.0

# Routing
set min_routing_layer Metal1
set max_routing_layer Metal5

# Scan
set scan_chains 16
set scan_flop_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Placement
set placement_density 0.62
set lane_region_density 0.60

# Clock tree
set cts_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.3
set hold_margin 0.1
# Cells that hold repair may not use, so that it takes delay cells for more than a buffer's delay
set hold_dont_use {sg13g2_buf_1 sg13g2_buf_2}
set sram_clock_advance 0.9
# Skew of the SRAM clock pins against the latest register, inside the 0.6 ns clk_core skew limit
set sram_clock_skew 0.4
set max_fanout 8
# Clock nets across an SRAM row: the way round (um) above which the far sinks get their own driver,
# and the largest arrival difference (ns) of the tree net that such a driver may hang on, and of its
# sinks from their arrival before
set clock_side_detour 100.0
set clock_side_tolerance 0.1
# Candidate nets tried for each such driver, nearest first
set clock_side_trials 6
# Delay (ns) on the clk_mem input of each read lane's clock mux, which only shift mode uses, and
# the cells tried for it
set lane_shift_clock_delay 0.15
set lane_shift_clock_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1}
# Half width (ns) of the window about the median arrival that each head's registers are brought
# into, and the passes that do so
set clock_balance_window 0.12
set clock_balance_passes 3
# Half window of each read strobe's registers about their median, or empty for none. 0.04 ns took
# the worst lane skew from 0.184 to 0.099 ns in trial r10 t1, but the clk_mem skew rose to 0.463 ns
# and fast hold fell to +0.056 ns there, so release 1.1 keeps it off.
set lane_strobe_balance_window ""
# Setup slack (ns) of a clock gate's enable, on the placement's estimates, that no move of the gate
# may go below
set clock_balance_enable_slack 0.3
# Leaves of the ck divider and command registers
set command_clock_leaf sg13g2_buf_4
set cap_margin 15
set setup_margin 0.1
# Setup margin (ns) of the repair on the routed database, against sign-off's slow extraction
set eco_setup_margin 0.35

# Shared tie cells of constant SRAM pins: pins per tie, and reach from the group's first pin (um)
set tie_max_fanout 8
set tie_max_distance 50.0

# Planned trees of scan_en and the synchronized resets: leaf and trunk buffers, and the fewest
# sinks, mostly reset pins, that make a net a reset net
set fanout_tree_leaf sg13g2_buf_2
set fanout_tree_trunk sg13g2_buf_4
set fanout_tree_min_sinks 64

# Fill, without decap cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Scan exclusions: first stages of synchronizers, which must read nothing but the other clock
set scan_exclude {*.stage1_q*}
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set fence_adopt_distance 60.0

# Lane launch structure
set lane_launch_flop sg13g2_sdfrbpq_2
set lane_port_buffer sg13g2_buf_4
set lane_clock_leaf sg13g2_buf_4
# Inverter sizes centre the write window: with inv_4 throughout, the strobe clock arrived 0.12 ns
# after the data clock at the slow corner. These sizes left under 15 ps at both corners.
set lane_clock_inverter sg13g2_inv_1
set lane_strobe_inverter sg13g2_inv_2
set lane_scan_buffer sg13g2_buf_1
