# Read return proof model

# Read the read alignment, the read data path and the checker with the clock gate cell as a black box
read_slang -I @SRC@/rtl --top dmc_read_return_proof @PROOF@/clock_gate_cell.v @SRC@/rtl/dmc_sync.v @SRC@/rtl/dmc_clock_gate.v @SRC@/rtl/dmc_ecc_encode.v @SRC@/rtl/dmc_ecc_correct.v @SRC@/rtl/dmc_rd_align.v @SRC@/rtl/dmc_rdata_path.v @SRC@/tb/dmc_protocol_checker.sv @PROOF@/dmc_read_return_lemmas.sv @PROOF@/dmc_read_return_proof.sv
prep -top dmc_read_return_proof

# Drop the data path, which no property reads
flatten
opt_clean -purge
write_rtlil gated.il
