# Tool invocations

THREADS ?= 4
SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
SIMULATOR := poppy

# Versions, hashed into every stage so that a tool update redoes the flow
TOOL_VERSIONS := $(shell $(SYNTHESIS_TOOL) --version 2>/dev/null | head -1; $(LAYOUT_TOOL) -version 2>/dev/null | head -1)

# Synthesis: tools/synth.tcl reads its inputs from the environment
run_synthesis = $(SYNTHESIS_TOOL) tools/synth.tcl

# Layout: one OpenROAD-compatible Tcl script per stage
run_layout = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Equivalence: reference netlist and job file, then the proof
write_reference = $(SYNTHESIS_TOOL) ref --threads $(THREADS)
run_equivalence = $(EQUIVALENCE_TOOL) --config
