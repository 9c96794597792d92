# Hornblende-DMC: crossings of the registers that release 1.4's mends add, in every implementation
# of its RTL (releases 1.4, 2.1 and 3.0)
# Included ahead of the common crossings: the first entry that matches takes a crossing.

[[crossing]]
scheme = "other"
from = ["u_rd_lane*.window_rise_q", "u_rd_lane*.window_fall_q", "u_rd_lane*.burst_rise_q", "u_rd_lane*.burst_tail_q"]
to = ["u_rd_lane*.rise_framed_q", "u_rd_lane*.entry_framed_q*", "u_rd_lane*.entry_tail_q*"]
reason = "each lane's copies of the read window registers and of the read slot's burst windows, on clk_mem, are sampled at the lane's strobe edges to mark an entry whose strobe edge came while the window was opening or closing, or outside the part of the slot where the devices drive the strobe. A sample taken while a copy changes may take either value, and either verdict is correct, since the edge then lies at the window's edge. The mark is held until the synchronized Gray write pointer shows its entry to the read alignment (the qualified entry u_rd_lane*.entry*), and the rising-edge mark for half a strobe period before the falling edge takes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.client_held"]
to = ["u_link.u_sync_client_busy.stage1_q"]
reason = "one register bit a client, 1 while the client has a slot, may take a request or holds one. The memory side applies a commit that removes a client's slot only once it reads the bit 0, and the bit changes only when the core side has seen the slot go and the last request has been planned, so a late synchronizer only delays the commit"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_gen.client_slotted"]
reason = "one bit a client, set while the active table, or a commit about to apply, gives the client a slot. Each bit changes only at a table switch and is read alone, as a level, by its own client's ready"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_mem.stage2_q"]
to = ["u_link.u_sync_mem_rst.stage1_q"]
reason = "the memory domain's reset, which falls with mem_rst_n at once, enters clk_core through a two-stage synchronizer reset by the core reset. The core side's link flag and the reset of the core halves of the crossings (u_link.mem_run_q) are made from its output, so the memory reset acts on the core side just after a clk_core edge"
