# Release 1.3: metal-only ECO on the routed database of release 1.2

# The sources and patches of releases 1.1 and 1.2 stay as they are. The patches in metal_eco/
# apply in order to a copy of release 1.2's patched sources in the metal ECO's build folder.
METAL_DIR ?= $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(sort $(wildcard metal_eco/*.patch))

$(METAL_DIR)/src.sum: $(ECO_DIR)/design.json $(METAL_PATCHES) scripts/eco_design.py FORCE
	@mkdir -p $(METAL_DIR)
	@{ cat $(ECO_DIR)/src.sum; sha256sum $(filter-out FORCE $(ECO_DIR)/design.json,$^); } > $@.new
	@if cmp -s $@.new $@ && test -s $(METAL_DIR)/design.json; then rm $@.new; else mv $@.new $@; echo "metal eco: sources or patches changed"; fi

# Copy release 1.2's patched sources, patch, and describe the copy for the sign-off command
$(METAL_DIR)/design.json: $(METAL_DIR)/src.sum
	@echo "== metal eco: patched copy in $(METAL_SRC)"
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	@cp -r $(ECO_SRC)/. $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do echo "metal eco: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(METAL_SRC) < $$patch || { echo "FAIL metal eco: $$patch does not apply"; exit 1; }; done
	@python3 scripts/eco_design.py $(METAL_SRC)/design.json $(METAL_SRC) $@

.PHONY: metal-src metal-bench metal-bench-run
metal-src: $(METAL_DIR)/design.json

# Testbench runs of the patched copy, with its own bench make file
METAL_BENCH_DIR := $(abspath $(METAL_DIR))/bench
metal-bench: metal-src
	@echo "== metal eco: testbench runs of the patched copy"
	@$(MAKE) --no-print-directory -C $(METAL_SRC) -f tb/bench.mk bench BUILD=$(METAL_BENCH_DIR)

# One run: make metal-bench-run TEST=apb [ARGS=+seed=5]
metal-bench-run: metal-src
	@$(MAKE) --no-print-directory -C $(METAL_SRC) -f tb/bench.mk bench-run BUILD=$(METAL_BENCH_DIR) TEST=$(TEST) ARGS="$(ARGS)"

# Synthesis of the patched copy with the release's own synthesis script
METAL_SYNTH_DIR := $(METAL_DIR)/syn
METAL_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_DIR)/design.json 2>/dev/null)

$(METAL_DIR)/synth.sum: $(METAL_DIR)/design.json tools/synth.tcl $(CONSTRAINTS) FORCE
	@{ sha256sum $(filter-out FORCE,$^) $(METAL_RTL) | sed 's| $(METAL_SRC)/| metal-src/|'; echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "metal eco synthesis: inputs changed"; fi

$(METAL_SYNTH_DIR)/$(DESIGN_TOP).v: $(METAL_DIR)/synth.sum
	@echo "== metal eco: synthesis of the patched copy"
	@mkdir -p $(METAL_SYNTH_DIR)
	@env SYNTH_DIR=$(METAL_SYNTH_DIR) SYNTH_FILES="$(METAL_RTL)" SYNTH_INCLUDES="$(METAL_SRC)/rtl" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  SYNTH_SDC=constraints/hornblende_dmc_func.sdc $(run_synthesis) > $(METAL_DIR)/synth.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/synth.log; echo "FAIL metal eco: synthesis, log in $(METAL_DIR)/synth.log"; exit 1; }
	@grep -hE '^(synthesized|cells|area)' $(METAL_DIR)/synth.log || true

.PHONY: metal-synth
metal-synth: $(METAL_SYNTH_DIR)/$(DESIGN_TOP).v

# Start database: the routed layout of release 1.2 as make rebuilds it. Its final DEF must equal
# run r11's, whose whole digest metal_eco/start_def.sha256 holds. The layouts repeat exactly only
# at a fixed thread count, so the check also asks for the 8 threads of the signing runs.
METAL_START_DEF ?= $(ECO_FLOW)/final.def
METAL_START_DB ?= $(ECO_FLOW)/14_eco_route.odb
METAL_THREADS := 8

.PHONY: metal-start-check metal-start-check-selftest
metal-start-check:
	@echo "== metal eco: start layout $(METAL_START_DEF) against run r11"
	@test "$(THREADS)" = "$(METAL_THREADS)" || { echo "FAIL metal eco start: THREADS is $(THREADS), the start layouts are built at $(METAL_THREADS)"; exit 1; }
	@test -s $(METAL_START_DEF) || { echo "FAIL metal eco start: no $(METAL_START_DEF), run make eco-layout first"; exit 1; }
	@expected=$$(cut -d' ' -f1 metal_eco/start_def.sha256); found=$$(sha256sum $(METAL_START_DEF) | cut -d' ' -f1); \
	if [ "$$expected" = "$$found" ]; then echo "metal eco start: $(METAL_START_DEF) equals run r11's final DEF ($$found)"; \
	else echo "FAIL metal eco start: $(METAL_START_DEF) has digest $$found, run r11's is $$expected"; exit 1; fi

# The check must fail on a start layout with one cell moved by a site
metal-start-check-selftest:
	@echo "== metal eco: start check on a DEF with one cell moved"
	@mkdir -p $(METAL_DIR)/cases
	@python3 tests/cases/move_def_cell.py $(METAL_START_DEF) $(METAL_DIR)/cases/moved_cell.def
	@scripts/own/expect_failure.sh moved-cell $(METAL_DIR)/cases/start_check.log "FAIL metal eco start: .* has digest" \
	  $(MAKE) --no-print-directory metal-start-check METAL_START_DEF=$(METAL_DIR)/cases/moved_cell.def

# The metal ECO stage on the start database: spare cells rewired, touched nets routed again
METAL_FLOW := $(METAL_DIR)/pnr
METAL_SCRIPTS := flow/metal_eco.tcl

$(METAL_FLOW)/metal.sum: $(ECO_FLOW)/14_eco_route.odb metal_eco/start_def.sha256 $(METAL_SCRIPTS) $(FLOW_COMMON) FORCE
	@mkdir -p $(METAL_FLOW)/logs
	@{ sha256sum $(METAL_START_DEF) $(filter-out FORCE $(ECO_FLOW)/14_eco_route.odb,$^); echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "metal eco layout: inputs changed"; fi

$(METAL_FLOW)/15_metal_route.odb: $(METAL_FLOW)/metal.sum
	@$(MAKE) --no-print-directory metal-start-check
	@echo "== metal eco: spares rewired and routed on $(METAL_START_DB)"
	@start=$$(date +%s); \
	if env FLOW_DIR=$(METAL_FLOW) METAL_START_DB=$(METAL_START_DB) $(run_layout) flow/metal_eco.tcl > $(METAL_FLOW)/logs/metal.log 2>&1; then \
	  echo "metal eco $$(( $$(date +%s) - start )) s" > $(METAL_FLOW)/runtimes.txt; grep -hE '^(metal eco:|after the metal ECO)' $(METAL_FLOW)/logs/metal.log; \
	else tail -30 $(METAL_FLOW)/logs/metal.log; echo "FAIL metal eco: log in $(METAL_FLOW)/logs/metal.log"; exit 1; fi
	@ln -sf 15_metal_route.odb $(METAL_FLOW)/12_eco.odb

$(METAL_FLOW)/final.gds: $(METAL_FLOW)/15_metal_route.odb flow/merge_gds.py
	@echo "== metal eco: GDS"
	@klayout -zz -r flow/merge_gds.py -rd design_def=$(METAL_FLOW)/final.def -rd gds_out=$@ > $(METAL_FLOW)/logs/gds.log 2>&1 \
	  || { tail -20 $(METAL_FLOW)/logs/gds.log; echo "FAIL metal eco: GDS merge"; exit 1; }

$(METAL_FLOW)/layout.png: $(METAL_FLOW)/15_metal_route.odb flow/picture.py
	@env QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/picture.py -rd design_def=$(METAL_FLOW)/final.def -rd png_out=$@ \
	  -rd used_spares=$(METAL_FLOW)/used_spares.csv > $(METAL_FLOW)/logs/picture.log 2>&1 \
	  || { tail -20 $(METAL_FLOW)/logs/picture.log; echo "FAIL metal eco: picture"; exit 1; }

# Wiring that the ECO changed, by net and layer, for the record; the comparison must fail on a DEF
# cut off before its nets
$(METAL_FLOW)/wiring_changes.txt: $(METAL_FLOW)/15_metal_route.odb scripts/compare_def_wiring.py
	@python3 scripts/compare_def_wiring.py $(METAL_START_DEF) $(METAL_FLOW)/final.def > $@.new && mv $@.new $@ \
	  || { echo "FAIL metal eco: wiring comparison"; exit 1; }
	@cat $@

.PHONY: metal-wiring metal-wiring-selftest
metal-wiring: $(METAL_FLOW)/wiring_changes.txt
metal-wiring-selftest: $(METAL_FLOW)/15_metal_route.odb
	@mkdir -p $(METAL_DIR)/cases
	@sed '/^NETS /,$$d' $(METAL_FLOW)/final.def > $(METAL_DIR)/cases/no_nets.def
	@scripts/own/expect_failure.sh def-without-nets $(METAL_DIR)/cases/wiring.log "no NETS section" \
	  python3 scripts/compare_def_wiring.py $(METAL_START_DEF) $(METAL_DIR)/cases/no_nets.def

.PHONY: metal-layout metal-gds metal-picture
metal-layout: $(METAL_FLOW)/15_metal_route.odb
metal-gds: $(METAL_FLOW)/final.gds metal-synth metal-wiring
metal-picture: $(METAL_FLOW)/layout.png

# Scan chain lengths of the metal ECO layout: release 1.2's, with the record register after the
# lock register at the end of chain 10
$(METAL_FLOW)/chains.txt: $(METAL_FLOW)/15_metal_route.odb $(ECO_FLOW)/chains.txt
	@awk '$$3 == "10:" { $$4 = $$4 + 1 } { print }' $(ECO_FLOW)/chains.txt > $@
	@test $$(wc -l < $@) -eq 16 || { echo "FAIL metal eco: no chain report of release 1.2 in $(ECO_FLOW)"; exit 1; }

# The project's own checks and the hand-off views, on the metal ECO layout and its patched RTL
METAL_SIGNOFF_OUT := $(BUILD)/signoff/hornblende_dmc_metal
METAL_OWN = OWN_FLOW=$(METAL_FLOW) OWN_DIR=$(METAL_DIR)/own OWN_NETLIST=$(METAL_SYNTH_DIR)/$(DESIGN_TOP).v \
	OWN_CHAIN_REPORT=$(METAL_FLOW)/chains.txt OWN_DESIGN=$(METAL_DIR)/design.json \
	OWN_SIGNOFF_PARASITICS=$(METAL_SIGNOFF_OUT)/parasitics OWN_IR_DIR=$(METAL_SIGNOFF_OUT)/ir

.PHONY: metal-own-checks metal-views
metal-own-checks: $(METAL_FLOW)/chains.txt
	@$(MAKE) --no-print-directory own-checks $(METAL_OWN)

metal-views:
	@$(MAKE) --no-print-directory views views-check FLOW_DIR=$(METAL_FLOW) VIEWS_DIR=$(METAL_DIR)/views

# Each release 1.3 test must fail on the fault it was written for: every patch in
# tests/cases/metal_eco names its run (test=NAME) in its first lines, and is applied to a copy of
# the patched sources
METAL_FAULTS := $(sort $(wildcard tests/cases/metal_eco/*.patch))
.PHONY: metal-test-faults
metal-test-faults: metal-src
	@caught=0; missed=0; for fault in $(METAL_FAULTS); do \
	  name=$$(basename $$fault .patch); test=$$(grep -m1 -o 'test=[a-z_]*' $$fault | sed 's/test=//'); \
	  copy=$(METAL_DIR)/faults/$$name; rm -rf $$copy && mkdir -p $$copy && cp -r $(METAL_SRC)/. $$copy/; \
	  if [ -z "$$test" ] || ! patch -p1 -s -d $$copy < $$fault; then echo "missed $$name: no run named, or the patch does not apply"; missed=$$((missed + 1)); continue; fi; \
	  $(MAKE) --no-print-directory -C $$copy -f tb/bench.mk bench-run TEST=$$test BUILD=$(abspath $(METAL_DIR))/faults/$$name/build > $$copy/run.log 2>&1; \
	  if grep -q '^BENCH FAIL' $$copy/run.log; then caught=$$((caught + 1)); echo "caught $$name by test=$$test: $$(grep -m1 'BENCH ERROR' $$copy/run.log)"; \
	  else missed=$$((missed + 1)); echo "missed $$name: test=$$test did not fail, see $$copy/run.log"; fi; \
	done; echo "release 1.3 test faults: $$caught caught, $$missed missed"; test $$missed -eq 0
