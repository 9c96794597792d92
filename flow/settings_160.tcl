# Settings of the 160 MHz speed grade (release 2.0), read after release 1.1's flow/settings.tcl, and
# by release 1.4 at 140 MHz.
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
# The floor is 0.40 ns on the estimates (0.55 ns in run r14, which routed to a clk_core skew of
# 0.631 ns). Routed skew ran 0.08 to 0.115 ns above the estimates in r14 and t2 (design review,
# case 31), and in trial t5, at 0.45 ns, the latest register routed 0.24 ns above its estimate
# (a u_wdata_fifo entry register four buffers below its gate: 2.323 against 2.080 ns) while the
# SRAMs' clocks routed within 0.01 ns of their aim, for a skew of 0.617 ns. The latest register
# comes down first (clock_balance_core_late), so that the SRAMs keep about the clock that they had
# in r14 (targets of 1.785 ns there) against the registers that drive their inputs (case 32).
set sram_clock_skew_limit 0.40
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
# limit), brought into a window about clk_mem's median (flow/cts.tcl). Release 2.0 had 0.15 ns;
# release 1.4's trial f9 left clk_mem's skew at 0.489 ns on the flow's extraction with it, and the
# sign-off extraction read 0.05 ns more than the flow's on run r20.
set clock_balance_mem_heads {u_cmd_gen.*}
set clock_balance_mem_window 0.10

# Each read strobe's registers brought into a window about their median: in trial t2 lane 5's
# skew was 0.221 ns and lane 8's 0.256 ns with an insertion of 1.035 ns, against 0.2 and 1.0 ns;
# 0.04 ns took release 1.1's worst lane from 0.184 to 0.099 ns in trial r10 t1
set lane_strobe_balance_window 0.04

# Closure of the grade's clock misses of run r14 (architecture, closure plan of the 160 MHz grade)

# clk_core: after the balance about the median, the heads whose registers lie more than this (ns)
# above the median come down below it; earlier heads stay. In r14 the latest registers (up to
# 2.316 ns on the estimates) lay 0.13 to 0.27 ns above the median of 2.044 ns, while 99% of the
# registers lay within 0.137 ns of it.
set clock_balance_core_late 0.08

# clk_core's tree buffers whose nets span more than this (um) sized up before the balance: a
# buffer's routed delay on a long net ran up to twice its estimate in trial t6. clk_mem's are left
# as they are: sized too in trial t7, they brought the write launch registers 0.1 ns earlier
# (flow/clock_balance.tcl).
set clock_tree_long_net 100.0
set clock_tree_long_net_buffer sg13g2_buf_8
set clock_tree_long_net_clocks {clk_core}

# A late head may hang behind a new buffer on a net about this much (ns) earlier than it needs
set clock_balance_buffer_delay 0.15

# clk_mem: the command leaves hang from the level of the tree that brings the command registers
# about 0.24 ns after the write lanes' strobe launch registers (1.35 ns on the tree step's
# estimates; the data launch registers, clk_mem's earliest sinks, read 0.06 ns sooner in the own
# check), and every other head comes down to 0.27 ns after them. In r14 the command registers
# stood at 1.80 to 1.82 ns and the command generator's gates at up to 1.75 ns on the estimates,
# and routed sinks ran up to 0.11 ns above their estimates (1.921 ns against 1.812 ns). In trial
# t5 (0.30 ns) the latest registers stood at 1.715 ns, under clock gates whose first buffer lay
# far from the gate (flow/clock_balance.tcl, pull_gate_roots).
set command_clock_lead 0.24
set clock_mem_late_bound 0.27

# Read lanes: each strobe tree's buffers and clock inverters sized up before the strobe balance,
# and the clock muxes and inverters kept from the timing repair, which downsized the muxes in r14
# (flow/lane_shift_clock.tcl). The lane registers take clk_mem through the same trees in shift
# mode; their shift clock delay stays release 1.1's 0.15 ns. Trials t6 and t7 had 0.25 ns, which
# made the lane registers clk_mem's latest sinks in shift mode (1.821 and 1.985 ns routed).
set lane_tree_buffer sg13g2_buf_8
set lane_tree_inverter sg13g2_inv_4
set lane_clock_cells_dont_touch 1

# After repair and legalization, one more pass of the late bounds above (connections alone)
set clock_balance_final_pass 1

# Global route: setup misses within this (ns) go to the routed repair (flow/global_route.tcl).
# On r14's tree, global routing without its setup repair placed 538 fewer cells, routed at
# -0.051 ns against -0.183 ns with it, and met +0.109 ns after the routed repair. Release 1.4's
# layout f6 missed by 0.141 ns at global route, whose repair then added 96 cells, and by 0.107 ns
# once routed, which the routed repair's first round took to +0.067 ns.
set global_route_setup_tolerance 0.2

# Control nets whose planned trees the repairs leave alone. scan_en is held constant in both modes,
# yet the tree step's setup repair of run r19 took 353 of its 1,341 planned buffers out and hung
# 874 inverters and buffers of its own below the rest (release 1.4 placed 38,610 cells against a
# goal of 38,500).
set fanout_tree_dont_touch {scan_en}

# Routed repair in rounds that route, extract and undo a round that loses (flow/eco.tcl), with the
# setup and hold slack (ns) that it aims for on the flow's extraction. On layout f6 the sign-off
# command read setup and hold within 0.005 ns of the flow's extraction (+0.072 and +0.070 ns).
set eco_repair_hook tools/routed_repair.tcl
set eco_routed_setup_margin 0.05
set eco_routed_hold_margin 0.05
# Slew limit (percent) kept in hand by the ECO stage's last capacitance round (flow/eco.tcl)
set eco_slew_margin 10

# Hold margin (ns) of the tree and global route repairs, that of the routed repair: release 1.1's
# 0.1 ns gained hold cells that the routed repair no longer needs (layout f6 placed 1,327 hold
# cells, 724 of them at global route, where 0.05 ns placed 45 fewer)
set hold_margin 0.05

# Clock targets of release 1.4 missed in run r20 (record r20)

# clk_core: the client 0 and 2 SRAMs' clock chains stopped 0.21 ns short of their aim at three
# buffers; trial f8 reached it with up to five (flow/sram_clock.tcl)
set sram_clock_chain_lengths {1 2 3 4 5}

# clk_mem: the command generator's gates balanced about a median held from the first pass, and
# the buffers below them sized up (flow/cts.tcl, flow/clock_balance.tcl)
set clock_balance_mem_centre_fixed 1
set clock_gate_leaf_buffer sg13g2_buf_4
# and the write lanes' launch clock buffers brought about that median first
set lane_launch_balance_window 0.08

# Read strobes: the clock muxes taken back to their synthesized size before the strobe balance
set lane_tree_mux sg13g2_mux2_2

# The window copies' paths laid out against 1.12 ns, 0.08 ns below the constraints' bound, which
# f8 missed by 0.068 ns in lane 4 while r20 met it by 0.016 ns (flow/setup.tcl)
set window_copy_flow_bound 1.12
