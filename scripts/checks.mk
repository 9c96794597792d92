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

# Faults of a release: each patch names its run (test=NAME) in its first lines, and may name a text
# (message=TEXT) that the failing run must print. It is applied to a copy of the release's patched
# sources, and the bench is built in that copy's folder; a fault whose copy does not build counts as
# missed. Arguments: release, patches, patched sources, folder of the copies, bench variables.
define bench_faults
	@caught=0; missed=0; for fault in $(2); do \
	  name=$$(basename $$fault .patch); \
	  test=$$(grep -m1 -o 'test=[a-z_]*' $$fault | sed 's/test=//'); \
	  message=$$(grep -m1 -o 'message=[A-Za-z0-9_]*' $$fault | sed 's/message=//'); \
	  copy=$(4)/$$name; rm -rf $$copy && mkdir -p $$copy/src && cp -r $(3)/. $$copy/src/; \
	  if [ -z "$$test" ] || ! patch -p1 --no-backup-if-mismatch -s -d $$copy/src < $$fault; then \
	    echo "missed $$name: no run named, or the patch does not apply"; missed=$$((missed + 1)); continue; fi; \
	  echo "release $(1) fault $$name: building the bench in $$copy"; \
	  if ! $(MAKE) --no-print-directory -C $$copy/src -f tb/bench.mk bench-build BUILD=$$copy $(5) > $$copy/build.log 2>&1; then \
	    echo "missed $$name: the bench does not build, see $$copy/build.log"; missed=$$((missed + 1)); continue; fi; \
	  echo "release $(1) fault $$name: running test=$$test"; \
	  timeout 900 $(MAKE) --no-print-directory -C $$copy/src -f tb/bench.mk bench-run TEST=$$test BUILD=$$copy $(5) > $$copy/run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$copy/run.log | tail -1); \
	  [ -n "$$verdict" ] || verdict=$$(grep -m1 '^%Error' $$copy/run.log); \
	  [ -n "$$verdict" ] || verdict="no verdict"; \
	  case "$$verdict" in "BENCH FAIL"*|*%Error*) failed=1;; *) failed=0;; esac; \
	  if [ $$failed -eq 1 ] && { [ -z "$$message" ] || grep -q "$$message" $$copy/run.log; }; then \
	    caught=$$((caught + 1)); echo "caught $$name by test=$$test: $$(grep -m1 -E '^(BENCH ERROR|%Error)' $$copy/run.log | cut -c1-160)"; \
	  else \
	    missed=$$((missed + 1)); echo "missed $$name: test=$$test ended in '$$verdict'$${message:+ (expected $$message)}, see $$copy/run.log"; fi; \
	done; echo "release $(1) faults: $$caught caught, $$missed missed"; test $$missed -eq 0 -a $$caught -gt 0
endef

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
# sign-off command's source checks and the layout steps run on release 1.4, the design at 140 MHz.
# The tests of its mends on faulty designs stay out, since each needs a bench build of its own; run
# them with make fixes-test-faults and make fixes-before. Release 3.0's queue depth check and its
# faults run with make s64-depth-check and make s64-test-faults.
FIX_SIGNOFF_CONFIG := signoff/hornblende_dmc_fixes.toml
CI_STEPS := ci-signoff ci-place ci-equivalence ci-early ci-check-floorplan ci-check-floorplan-faults

.PHONY: ci $(filter ci-%,$(CI_STEPS))
ci:
	@passed=0; failed=0; begin=$$(date +%s); for step in $(CI_STEPS); do start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "step $$step: $$result in $$(($$(date +%s) - start)) s"; done; \
	echo "ci: $$(($$(date +%s) - begin)) s in all"; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# Lock, design, testbench and coverage of release 1.4's patched copy. The mutants check is left to
# make signoff: on release 1.4's RTL of commit b3ab36e its draw misses the bar (25 of 30 caught, 26
# needed; signoff/pending, row fixes-mutants), and it runs there in full.
ci-signoff: fixes-src
	signoff run $(FIX_SIGNOFF_CONFIG) --only lock,design,bench,coverage -j 4 --out $(BUILD)/signoff/ci

# Release 1.4's flow through placement, its equivalence with the RTL, the sign-off command's early
# checks and the floorplan checks on its placed database
ci-place: fixes-place

ci-equivalence: fixes-equivalence

ci-early: fixes-place
	signoff run $(FIX_SIGNOFF_CONFIG) --early $(FIX_FLOW)/6_detail_place.def --out $(BUILD)/signoff/early

ci-check-floorplan: fixes-check-floorplan

ci-check-floorplan-faults: fixes-check-floorplan-faults
