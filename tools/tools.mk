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

# Equivalence of the placed netlist against the RTL. The checker refuses paths through links and
# inputs in its own folder, so it runs in the real folder with its inputs one folder below.
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIVALENCE_LIBS := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_LIB)/sg13g2_sram/lib/$(or $(SRAM_MASTER),RM_IHPSG13_1P_256x64_c2_bm_bist)_slow_1p08V_125C.lib
EQUIVALENCE_CLOCKS := clk_core clk_mem pclk dram_dqs_rd[0] dram_dqs_rd[1] dram_dqs_rd[2] dram_dqs_rd[3] dram_dqs_rd[4] dram_dqs_rd[5] dram_dqs_rd[6] dram_dqs_rd[7] dram_dqs_rd[8]
EQUIVALENCE_STAGE ?= 6_detail_place

.PHONY: equivalence
.SECONDEXPANSION:
equivalence: $$(FLOW_DIR)/$$(EQUIVALENCE_STAGE).odb
	@echo "== equivalence of $(EQUIVALENCE_STAGE) against the RTL"
	@mkdir -p $(BUILD)/equivalence
	@rm -rf $(BUILD)/equivalence/in && mkdir -p $(BUILD)/equivalence/in
	@NETLIST_STAGE=$(EQUIVALENCE_STAGE) NETLIST_OUT=$(BUILD)/equivalence/in/placed.v $(run_layout) flow/write_netlist.tcl > $(BUILD)/equivalence/netlist.log 2>&1 || { tail -20 $(BUILD)/equivalence/netlist.log; exit 1; }
	@$(SYNTHESIS_TOOL) ref --threads $(THREADS) --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	  $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -G ,$(SYNTH_PARAMETERS)) --remove-port scan_out \
	  --findings $(BUILD)/equivalence/in/findings.txt -o $(BUILD)/equivalence/in/ref.v $(RTL_FILES) > $(BUILD)/equivalence/ref.log 2>&1 || { tail -20 $(BUILD)/equivalence/ref.log; exit 1; }
	@cp -r $(SYNTH_DIR)/stages $(BUILD)/equivalence/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQUIVALENCE_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(printf "'%s', " $(EQUIVALENCE_CLOCKS) | sed 's/, $$//')]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "reset: {core_rst_n: 0, mem_rst_n: 0, presetn: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(BUILD)/equivalence/job.yaml
	@cd $$(readlink -f $(BUILD)/equivalence) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -5 run.log; if [ $$status -eq 0 ]; then echo "equivalence: passed"; else echo "equivalence: failed (exit $$status)"; fi; exit $$status

# The job of the last equivalence run, on its netlist with one gate swapped, must find a difference (exit 1)
.PHONY: equivalence-fault
equivalence-fault:
	@echo "== equivalence on a netlist with a planted gate swap"
	@test -f $(BUILD)/equivalence/job.yaml || { echo "run make equivalence first"; exit 1; }
	@cd $$(readlink -f $(BUILD)/equivalence) && cp in/placed.v placed_good.v && python3 $(CURDIR)/tests/cases/swap_gate.py in/placed.v && \
	$(EQUIVALENCE_TOOL) --config job.yaml > run_fault.log 2>&1; status=$$?; cp placed_good.v in/placed.v; \
	grep -h Verdict run_fault.log | sed 's/.*Verdict/Verdict/' | cut -c1-120; \
	if [ $$status -eq 1 ]; then echo "equivalence fault: caught"; else echo "equivalence fault: not caught (exit $$status)"; exit 1; fi
