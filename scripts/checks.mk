# Project checks of the placed design

CHECK_DIR := $(BUILD)/checks
PLACED_DB := $(FLOW_DIR)/6_detail_place.odb

# The floorplan and scan targets on the placed design and the flow's settings
.PHONY: check-floorplan check-floorplan-faults
check-floorplan: $(PLACED_DB)
	@echo "== floorplan check on $(PLACED_DB)"
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(PLACED_DB) $(run_layout) scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan.log 2>&1; status=$$?; \
	grep -E '^(FAIL|pass|placed|floorplan check)' $(CHECK_DIR)/floorplan.log; exit $$status

# The same check on a copy with planted faults must fail on each of them
FAULT_MESSAGES := "u_sram_client2 is R0, not MX" "port dram_ck is on the top edge" "within the halo of u_sram_old" \
	"chain 3:" "fence lane5 is" "cells of fence lane4 lie outside it" "setting max_routing_layer is TopMetal1"
check-floorplan-faults: $(PLACED_DB)
	@echo "== floorplan check on a layout with planted faults"
	@mkdir -p $(CHECK_DIR)
	@CASE_INPUT=$(PLACED_DB) CASE_OUTPUT=$(CHECK_DIR)/faulty.odb CASE_SETTINGS=$(CHECK_DIR)/faulty_settings.tcl \
	  $(run_layout) tests/cases/floorplan_faults.tcl > $(CHECK_DIR)/faults_setup.log 2>&1 || { tail -20 $(CHECK_DIR)/faults_setup.log; exit 1; }
	@if CHECK_DB=$(CHECK_DIR)/faulty.odb CHECK_SETTINGS=$(CHECK_DIR)/faulty_settings.tcl $(run_layout) scripts/check_floorplan.tcl \
	  > $(CHECK_DIR)/faults.log 2>&1; then echo "the check passed a faulty layout"; exit 1; fi
	@caught=0; missed=0; for message in $(FAULT_MESSAGES); do \
	  if grep -q "^FAIL.*$$message" $(CHECK_DIR)/faults.log; then caught=$$((caught + 1)); echo "caught: $$message"; \
	  else missed=$$((missed + 1)); echo "missed: $$message"; fi; done; \
	echo "planted faults: $$caught caught, $$missed missed"; test $$missed -eq 0

# Placed cells by origin in the final layout, and what each stage of the flow added. Each stage
# database is listed in its own session, since a session holds one database; a missing one fails.
CELL_DIR := $(BUILD)/cells
CELL_LAYOUT ?= $(FLOW_DIR)/12_eco.odb
CELL_STAGES := 2_floorplan 3_pdn 4_scan 5_global_place 6_detail_place 7_cts 8_global_route 9_detail_route 10_antenna 11_fill 12_eco

.PHONY: cell-report
cell-report:
	@echo "== cells by origin in $(CELL_LAYOUT)"
	@mkdir -p $(CELL_DIR)
	@for stage in $(CELL_STAGES); do \
	  CELL_LAYOUT=$(FLOW_DIR)/$$stage.odb CELL_LIST_OUT=$(CELL_DIR)/$$stage.cells $(run_layout) scripts/cell_report.tcl > $(CELL_DIR)/$$stage.log 2>&1 \
	    || { grep -h '^FAIL' $(CELL_DIR)/$$stage.log || tail -3 $(CELL_DIR)/$$stage.log; exit 1; }; \
	  grep -h '^listed' $(CELL_DIR)/$$stage.log; done
	@CELL_LAYOUT=$(CELL_LAYOUT) CELL_NETLIST=$(SYNTH_DIR)/$(DESIGN_TOP).v CELL_STAGE_LISTS="$(CELL_STAGES:%=$(CELL_DIR)/%.cells)" \
	  $(run_layout) scripts/cell_report.tcl > $(CELL_DIR)/report.log 2>&1; status=$$?; \
	sed -n '/^synthesized netlist/,$$p' $(CELL_DIR)/report.log | tee $(CELL_DIR)/report.txt; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CELL_DIR)/report.txt; then \
	  grep -h '^FAIL' $(CELL_DIR)/report.log || { tail -5 $(CELL_DIR)/report.log; echo "FAIL cell report: the script did not run"; }; fi; exit $$status

# Continuous integration: each step runs on and prints its time, and the summary counts them. The
# sign-off command's source checks run once, on release 3.0's configuration, and the layout steps on
# the derivative. Release 1.3's bench is not repeated, since the derivative's bench runs the same
# function at the same 7.142 ns. The derivative's wrapper faults stay out, because their two bench
# builds take about 11 minutes; run them with make s64-test-faults.
S64_SIGNOFF_CONFIG := signoff/hornblende_dmc_s64.toml
CI_STEPS := ci-signoff ci-depth-check ci-place ci-equivalence ci-early ci-check-floorplan ci-check-floorplan-faults

.PHONY: ci $(filter ci-%,$(CI_STEPS))
ci:
	@passed=0; failed=0; begin=$$(date +%s); for step in $(CI_STEPS); do start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "step $$step: $$result in $$(($$(date +%s) - start)) s"; done; \
	echo "ci: $$(($$(date +%s) - begin)) s in all"; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# Lock, design, testbench, coverage and mutants of the derivative's patched copy
ci-signoff: s64-src
	signoff run $(S64_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci

# Queue depths that fit the 64-word client SRAM build, and larger ones stop
ci-depth-check: s64-depth-check

# The derivative's flow through placement, its equivalence with the RTL, the sign-off command's
# early checks and the floorplan checks on its placed database
ci-place: s64-place

ci-equivalence: s64-equivalence

ci-early: s64-place
	signoff run $(S64_SIGNOFF_CONFIG) --early $(S64_FLOW)/6_detail_place.def --out $(BUILD)/signoff/early

ci-check-floorplan: s64-check-floorplan

ci-check-floorplan-faults: s64-check-floorplan-faults
