-I rtl
rtl/dmc_sync.v
rtl/dmc_reset_sync.v
rtl/dmc_clock_gate.v
rtl/dmc_clock_mux.v
rtl/dmc_async_fifo.v
rtl/dmc_link.v
rtl/dmc_cmd_gen.v
rtl/dmc_wr_lane.v
rtl/dmc_rd_lane.v
rtl/dmc_rd_align.v
rtl/dmc_apb_regs.v
tests/unit/mem_side_tb.sv
