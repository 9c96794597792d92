# Release 1.2: functional ECO on the routed database of release 1.1

# The sources of release 1.1 stay as they are. The patches in eco/ apply to a copy of the RTL, the
# testbench and the design description in the ECO's build folder.
ECO_DIR ?= $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(shell git ls-files rtl tb design.json 2>/dev/null)

$(ECO_DIR)/src.sum: $(ECO_COPIED) $(ECO_PATCHES) scripts/eco_design.py FORCE
	@mkdir -p $(ECO_DIR)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@ && test -s $(ECO_DIR)/design.json; then rm $@.new; else mv $@.new $@; echo "eco: sources or patches changed"; fi

# Copy, patch, and describe the copy for the sign-off command with paths from the project's root
$(ECO_DIR)/design.json: $(ECO_DIR)/src.sum
	@echo "== eco: patched copy in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || { echo "FAIL eco: $$patch does not apply"; exit 1; }; done
	@python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

.PHONY: eco-src eco-bench eco-bench-run
eco-src: $(ECO_DIR)/design.json

# Testbench runs of the patched copy, with its own bench make file
ECO_BENCH_DIR := $(abspath $(ECO_DIR))/bench
eco-bench: eco-src
	@echo "== eco: testbench runs of the patched copy"
	@$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk bench BUILD=$(ECO_BENCH_DIR)

# One run: make eco-bench-run TEST=lock [ARGS=+seed=5]
eco-bench-run: eco-src
	@$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk bench-run BUILD=$(ECO_BENCH_DIR) TEST=$(TEST) ARGS="$(ARGS)"

# Synthesis of the patched copy with the release's own synthesis script
ECO_SYNTH_DIR := $(ECO_DIR)/syn
ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DIR)/design.json 2>/dev/null)

$(ECO_DIR)/synth.sum: $(ECO_DIR)/design.json tools/synth.tcl $(CONSTRAINTS) FORCE
	@{ sha256sum $(filter-out FORCE,$^) $(ECO_RTL) | sed 's| $(ECO_SRC)/| eco-src/|'; echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco synthesis: inputs changed"; fi

$(ECO_SYNTH_DIR)/$(DESIGN_TOP).v: $(ECO_DIR)/synth.sum
	@echo "== eco: synthesis of the patched copy"
	@mkdir -p $(ECO_SYNTH_DIR)
	@env SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_FILES="$(ECO_RTL)" SYNTH_INCLUDES="$(ECO_SRC)/rtl" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  SYNTH_SDC=constraints/hornblende_dmc_func.sdc $(run_synthesis) > $(ECO_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/synth.log; echo "FAIL eco: synthesis, log in $(ECO_DIR)/synth.log"; exit 1; }
	@grep -hE '^(synthesized|cells|area)' $(ECO_DIR)/synth.log || true

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

# Start database: the routed layout of release 1.1, rebuilt by the flow above. Its final DEF must
# equal run r09's, whose digest eco/start_def.sha256 holds, or the ECO would land on another layout.
ECO_START_DEF ?= $(FLOW_DIR)/final.def
ECO_START_DB ?= $(FLOW_DIR)/12_eco.odb

.PHONY: eco-start-check eco-start-check-selftest
eco-start-check:
	@echo "== eco: start layout $(ECO_START_DEF) against run r09"
	@test -s $(ECO_START_DEF) || { echo "FAIL eco start: no $(ECO_START_DEF), run make gds first"; exit 1; }
	@expected=$$(cut -d' ' -f1 eco/start_def.sha256); found=$$(sha256sum $(ECO_START_DEF) | cut -d' ' -f1); \
	if [ "$$expected" = "$$found" ]; then echo "eco start: $(ECO_START_DEF) equals run r09's final DEF ($$found)"; \
	else echo "FAIL eco start: $(ECO_START_DEF) has digest $$found, run r09's is $$expected"; exit 1; fi

# The check must fail on a start layout with one cell moved by a site
eco-start-check-selftest:
	@echo "== eco: start check on a DEF with one cell moved"
	@mkdir -p $(ECO_DIR)/cases
	@python3 tests/cases/move_def_cell.py $(ECO_START_DEF) $(ECO_DIR)/cases/moved_cell.def
	@scripts/own/expect_failure.sh moved-cell $(ECO_DIR)/cases/start_check.log "FAIL eco start: .* has digest" \
	  $(MAKE) --no-print-directory eco-start-check ECO_START_DEF=$(ECO_DIR)/cases/moved_cell.def

# The ECO stage on the start database: patch, place the new cells with every start cell locked,
# spares, incremental route, antennas, fill and supplies
ECO_FLOW := $(ECO_DIR)/pnr
ECO_SCRIPTS := flow/functional_eco.tcl flow/spares.tcl

$(ECO_FLOW)/eco.sum: $(ECO_START_DEF) eco/start_def.sha256 $(ECO_SCRIPTS) $(FLOW_COMMON) FORCE
	@mkdir -p $(ECO_FLOW)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco layout: inputs changed"; fi

$(ECO_FLOW)/14_eco_route.odb: $(ECO_FLOW)/eco.sum
	@$(MAKE) --no-print-directory eco-start-check
	@echo "== eco: patch and route on $(ECO_START_DB)"
	@start=$$(date +%s); \
	if env FLOW_DIR=$(ECO_FLOW) ECO_START_DB=$(ECO_START_DB) $(run_layout) flow/functional_eco.tcl > $(ECO_FLOW)/logs/eco.log 2>&1; then \
	  echo "eco $$(( $$(date +%s) - start )) s" > $(ECO_FLOW)/runtimes.txt; grep -hE '^(eco:|spares:|after the ECO)' $(ECO_FLOW)/logs/eco.log | grep -v '^eco: eco_lock_'; \
	else tail -30 $(ECO_FLOW)/logs/eco.log; echo "FAIL eco: log in $(ECO_FLOW)/logs/eco.log"; exit 1; fi
	@ln -sf 14_eco_route.odb $(ECO_FLOW)/12_eco.odb

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/14_eco_route.odb flow/merge_gds.py
	@echo "== eco: GDS"
	@klayout -zz -r flow/merge_gds.py -rd design_def=$(ECO_FLOW)/final.def -rd gds_out=$@ > $(ECO_FLOW)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/gds.log; echo "FAIL eco: GDS merge"; exit 1; }

$(ECO_FLOW)/layout.png: $(ECO_FLOW)/14_eco_route.odb flow/picture.py
	@env QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/picture.py -rd design_def=$(ECO_FLOW)/final.def -rd png_out=$@ > $(ECO_FLOW)/logs/picture.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/picture.log; echo "FAIL eco: picture"; exit 1; }

.PHONY: eco-layout eco-gds eco-picture
eco-layout: $(ECO_FLOW)/14_eco_route.odb
eco-gds: $(ECO_FLOW)/final.gds eco-synth
eco-picture: $(ECO_FLOW)/layout.png

# Scan chain lengths of the ECO layout: the start's, with the lock register at the end of chain 10
$(ECO_FLOW)/chains.txt: $(ECO_FLOW)/14_eco_route.odb
	@grep -E '^scan chain [0-9]+: [0-9]+ flops' $(FLOW_DIR)/logs/5_global_place.log \
	  | awk '$$3 == "10:" { $$4 = $$4 + 1 } { print }' > $@
	@test $$(wc -l < $@) -eq 16 || { echo "FAIL eco: no chain report of the start in $(FLOW_DIR)/logs"; exit 1; }

# The project's own checks and the hand-off views, on the ECO layout and its patched RTL
ECO_SIGNOFF_OUT := $(BUILD)/signoff/hornblende_dmc_eco
ECO_OWN = OWN_FLOW=$(ECO_FLOW) OWN_DIR=$(ECO_DIR)/own OWN_NETLIST=$(ECO_SYNTH_DIR)/$(DESIGN_TOP).v \
	OWN_CHAIN_REPORT=$(ECO_FLOW)/chains.txt OWN_DESIGN=$(ECO_DIR)/design.json \
	OWN_SIGNOFF_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics OWN_IR_DIR=$(ECO_SIGNOFF_OUT)/ir

.PHONY: eco-own-checks eco-views
eco-own-checks: $(ECO_FLOW)/chains.txt
	@$(MAKE) --no-print-directory own-checks $(ECO_OWN)

eco-views:
	@$(MAKE) --no-print-directory views views-check FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_DIR)/views

# Each release 1.2 test must fail on the fault it was written for: every patch in tests/cases/eco
# names its run (test=NAME) in its first lines, and is applied to a copy of the patched sources
ECO_FAULTS := $(sort $(wildcard tests/cases/eco/*.patch))
.PHONY: eco-test-faults
eco-test-faults: eco-src
	@caught=0; missed=0; for fault in $(ECO_FAULTS); do \
	  name=$$(basename $$fault .patch); test=$$(grep -m1 -o 'test=[a-z_]*' $$fault | sed 's/test=//'); \
	  copy=$(ECO_DIR)/faults/$$name; rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO_SRC)/. $$copy/; \
	  if [ -z "$$test" ] || ! patch -p1 -s -d $$copy < $$fault; then echo "missed $$name: no run named, or the patch does not apply"; missed=$$((missed + 1)); continue; fi; \
	  $(MAKE) --no-print-directory -C $$copy -f tb/bench.mk bench-run TEST=$$test BUILD=$(abspath $(ECO_DIR))/faults/$$name/build > $$copy/run.log 2>&1; \
	  if grep -q '^BENCH FAIL' $$copy/run.log; then caught=$$((caught + 1)); echo "caught $$name by test=$$test: $$(grep -m1 'BENCH ERROR' $$copy/run.log)"; \
	  else missed=$$((missed + 1)); echo "missed $$name: test=$$test did not fail, see $$copy/run.log"; fi; \
	done; echo "release 1.2 test faults: $$caught caught, $$missed missed"; test $$missed -eq 0
