# Port drive, load and derates

# Drive every input, clocks included, from the SoC's buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load every output with 10 fF (library unit pF)
set_load 0.010 [all_outputs]

# Apply 5% on-chip variation to cell and net delays
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
