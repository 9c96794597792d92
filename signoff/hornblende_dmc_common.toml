# Hornblende-DMC: scan, port budgets, crossings and structure, shared by every release and both
# speed grades. The modes are each grade's own (hornblende_dmc_modes.toml for 140 MHz), and the
# SRAM macro each release's own.

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after the first global placement; the lock register of release 1.2 joins the end of chain 10 in its ECO"

# Scan ports in the functional mode, where scan_en is held low: the last register of each chain
# still drives its scan output, so both ports keep a budget against the chain's clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-stage reset synchronizer in every domain it resets"

[[crossing]]
scheme = "reset"
from = ["u_link.core_alive"]
modes = ["func"]
reason = "the core side's alive flag resets the memory side's copy of the link state; it is taken through a two-stage synchronizer before any memory-side register uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.wr_gray", "u_cmd_fifo.rd_gray", "u_wdata_fifo.wr_gray", "u_wdata_fifo.rd_gray", "u_rd_lane*.wr_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_gen.ann_toggle", "u_cmd_gen.rdone_toggle", "u_cmd_gen.skip_toggle"]
reason = "toggles whose held data is taken only after the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_req", "u_cmd_gen.commit_ack", "u_apb_regs.clear_req", "u_cmd_gen.u_sync_clear.stage2_q", "u_link.u_sync_clear.stage2_q"]
reason = "four-phase request and acknowledge levels of the commit and fault-clear handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.mem_up", "u_link.link_up_core", "u_cmd_gen.init_done", "u_cmd_gen.fault_skip", "u_cmd_gen.commit_deferred", "u_rd_align.fault_framing", "u_rdata_path.error_corrected", "u_rdata_path.error_uncorrectable", "u_apb_regs.client_enable"]
reason = "single-bit status and enable levels that change rarely and are read as levels"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.g_entry*", "u_wdata_fifo.g_entry*", "u_rd_lane*.entry*"]
reason = "FIFO words, read only after the synchronized Gray write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_gen.ann_owner", "u_cmd_gen.ann_seq", "u_cmd_gen.rdone_seq", "u_cmd_gen.skip_addr"]
reason = "data held for a whole slot and taken after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.commit_table", "u_apb_regs.commit_frame_length", "u_apb_regs.commit_rd_open", "u_apb_regs.commit_rd_close"]
reason = "commit payload, held while the request is up and copied only after the synchronized request rises"

[[crossing]]
scheme = "other"
from = ["u_cmd_gen.mem_xrst_q"]
to = ["u_rd_lane*.wr_gray*"]
reason = "the lane FIFO write side is reset from the memory domain only at the safe point of the deferred reset or a memory reset, when no strobe toggles; the bench's core reset and memory reset runs check the following reads"

# Scan shift adds no crossing of its own: each of the 16 chains holds the registers of one clock,
# its falling-edge registers ahead of its rising-edge ones, and the read lanes shift on clk_mem
# through their test clock mux. The crossings check run without a shift entry passed.

# Structure

[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "every APB transfer completes in its access phase, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[7]", "apb_pwdata[15]", "apb_pwdata[23]", "apb_pwdata[27]", "apb_pwdata[31]"]
reason = "registers are 32-bit and word aligned, so the byte offset bits are ignored; the write data bits listed fall only on reserved fields of every writable register (the fourth bit of each table slot, CONFIG and CLIENT_ENABLE reserved bits)"
