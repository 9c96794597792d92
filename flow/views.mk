# Hand-off views of the routed block, and their read-back check

VIEWS_DIR ?= $(BUILD)/views
VIEWS_CORNERS ?= slow typical fast

# Liberty name and extraction corner of each corner
views_library_slow := slow_1p08V_125C
views_library_typical := typ_1p20V_25C
views_library_fast := fast_1p32V_m40C
views_rc_slow := max
views_rc_typical := nom
views_rc_fast := min

# The platform's rules hold nominal RC only, so the max and min SPEF scale its capacitance by 12%,
# as the sign-off command's slow and fast corners do. Resistance stays nominal.
views_capacitance_max := 1.12
views_capacitance_min := 0.88

VIEWS_FILES = gds/$(DESIGN_TOP).gds verilog/$(DESIGN_TOP).v verilog/$(DESIGN_TOP).pg.v lef/$(DESIGN_TOP).lef \
	$(foreach corner,$(VIEWS_CORNERS),lib/$(DESIGN_TOP)_$(views_library_$(corner)).lib spef/$(DESIGN_TOP).$(views_rc_$(corner)).spef) \
	sdc/$(DESIGN_TOP)_func.sdc sdc/$(DESIGN_TOP)_shift.sdc

# Run one step of the views, keep its log and its runtime
define views_step
	@echo "== views: $(1)"
	@start=$$(date +%s%3N); \
	if $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1; then \
	  elapsed=$$(( $$(date +%s%3N) - start )); printf "%s %d.%d s\n" $(1) $$((elapsed / 1000)) $$((elapsed % 1000 / 100)) >> $(VIEWS_DIR)/runtimes.txt; \
	  grep -hE '^(view |abstract:|model constraints|liberty:|\S+\.spef: )' $(VIEWS_DIR)/logs/$(1).log || true; \
	else tail -20 $(VIEWS_DIR)/logs/$(1).log; echo "FAIL views: step $(1), log in $(VIEWS_DIR)/logs/$(1).log"; exit 1; fi
endef

views_spef = python3 flow/scale_spef.py $(VIEWS_DIR)/spef/$(DESIGN_TOP).nom.spef $(VIEWS_DIR)/spef/$(DESIGN_TOP).$(1).spef \
	--capacitance $(views_capacitance_$(1))
views_liberty = env VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$(1) VIEWS_LIBRARY=$(views_library_$(1)) VIEWS_RC=$(views_rc_$(1)) \
	$(run_layout) flow/write_timing_model.tcl

# The routed layout is not a prerequisite, so that the views never start the flow
.PHONY: views views-check views-selftest abstract-compare abstract-compare-selftest abstract-order-selftest
views:
	@test -s $(FLOW_DIR)/12_eco.odb -a -s $(FLOW_DIR)/final.gds || { echo "FAIL views: no routed layout in $(FLOW_DIR), run make gds first"; exit 1; }
	@rm -rf $(addprefix $(VIEWS_DIR)/,gds verilog lef lib spef sdc work logs check cases runtimes.txt sizes.txt source.sha256)
	@mkdir -p $(addprefix $(VIEWS_DIR)/,gds verilog lef lib spef sdc work logs)
	@sha256sum $(FLOW_DIR)/12_eco.odb $(FLOW_DIR)/final.gds > $(VIEWS_DIR)/source.sha256
	$(call views_step,gds,cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/gds/$(DESIGN_TOP).gds)
	$(call views_step,netlist_abstract_constraints,env VIEWS_DIR=$(VIEWS_DIR) $(run_layout) flow/write_views.tcl)
	$(call views_step,spef_max,$(call views_spef,max))
	$(call views_step,spef_min,$(call views_spef,min))
	$(call views_step,liberty_slow,$(call views_liberty,slow))
	$(call views_step,liberty_typical,$(call views_liberty,typical))
	$(call views_step,liberty_fast,$(call views_liberty,fast))
	@cd $(VIEWS_DIR) && ls -l $(VIEWS_FILES) | awk '{ printf "%-36s %10d bytes\n", $$9, $$5 }' | tee sizes.txt
	@echo "views of $(FLOW_DIR) written to $(VIEWS_DIR)"

# Read-back: the abstract against the routed layout, then the port timing of a top that holds the
# block as its model against the flat timing of the routed layout, at each corner. The sessions run
# without the grade's clock variables, as an integrator's tool would, and the slow top session
# holds the delivered core period and uncertainty to the design's.
VIEWS_CHECK_OUT ?= $(VIEWS_DIR)/check
VIEWS_CORE_PERIOD = $(shell python3 -c 'import json, sys; print(*[c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"])' $(DESIGN_JSON))

# Largest difference in ps between the model's port timing and flat timing. Interpolation in the
# model's slew and load tables leaves 12 ps at most on this block, and a model that is off by 25 ps
# still leaves half of the 50 ps hold uncertainty between a hidden miss and silicon.
VIEWS_BOUND_PS ?= 25
VIEWS_ABSTRACT ?= $(VIEWS_DIR)/lef/$(DESIGN_TOP).lef
VIEWS_LIBERTY_slow ?= $(VIEWS_DIR)/lib/$(DESIGN_TOP)_$(views_library_slow).lib
VIEWS_LIBERTY_typical ?= $(VIEWS_DIR)/lib/$(DESIGN_TOP)_$(views_library_typical).lib
VIEWS_LIBERTY_fast ?= $(VIEWS_DIR)/lib/$(DESIGN_TOP)_$(views_library_fast).lib

views_session = echo "views check: $(1) at $(2)"; env -u CORE_PERIOD -u CORE_SETUP_UNCERTAINTY VIEWS_CORE_PERIOD=$(VIEWS_CORE_PERIOD) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK=$(1) VIEWS_CORNER=$(2) VIEWS_RC=$(views_rc_$(2)) \
	VIEWS_ABSTRACT=$(VIEWS_ABSTRACT) VIEWS_LIBERTY=$(VIEWS_LIBERTY_$(2)) VIEWS_FIGURES=$(VIEWS_CHECK_OUT)/$(1)_$(2).txt \
	$(run_layout) scripts/check_views.tcl > $(VIEWS_CHECK_OUT)/$(1)_$(2).log 2>&1 \
	|| { grep -h '^FAIL' $(VIEWS_CHECK_OUT)/$(1)_$(2).log || tail -5 $(VIEWS_CHECK_OUT)/$(1)_$(2).log; echo "FAIL views: the $(1) session at $(2) failed"; false; }

views-check:
	@echo "== read-back of the views in $(VIEWS_DIR)"
	@rm -rf $(VIEWS_CHECK_OUT) && mkdir -p $(VIEWS_CHECK_OUT)
	@status=0; for file in $(VIEWS_FILES); do \
	  if [ ! -s $(VIEWS_DIR)/$$file ]; then echo "FAIL views: $$file is missing or empty"; status=1; fi; done; \
	if [ -s $(VIEWS_DIR)/source.sha256 ] && [ "$$(sha256sum $(FLOW_DIR)/12_eco.odb $(FLOW_DIR)/final.gds 2>/dev/null | cut -d' ' -f1)" = \
	  "$$(cut -d' ' -f1 $(VIEWS_DIR)/source.sha256)" ]; then :; \
	else echo "FAIL views: they were not written from the layout now in $(FLOW_DIR)"; status=1; fi; \
	{ $(call views_session,abstract,slow) && grep -h '^abstract' $(VIEWS_CHECK_OUT)/abstract_slow.log; } || status=1; \
	python3 scripts/check_spef.py $(VIEWS_DIR)/spef/$(DESIGN_TOP).nom.spef \
	  $(foreach rc,max min,$(VIEWS_DIR)/spef/$(DESIGN_TOP).$(rc).spef:$(views_capacitance_$(rc))) || status=1; \
	{ $(call views_session,route,slow) && grep -h '^route' $(VIEWS_CHECK_OUT)/route_slow.log; } || status=1; \
	{ $(call views_session,physical,slow) && grep -h '^physical' $(VIEWS_CHECK_OUT)/physical_slow.log; } || status=1; \
	$(foreach corner,$(VIEWS_CORNERS),$(foreach side,flat top netlist,$(call views_session,$(side),$(corner)) || status=1;)) \
	python3 scripts/compare_views.py $(VIEWS_CHECK_OUT) --corners "$(VIEWS_CORNERS)" --bound-ps $(VIEWS_BOUND_PS) \
	  --rst $(VIEWS_CHECK_OUT)/differences.rst || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL views: read-back of $(VIEWS_DIR)"; else echo "PASS views: read-back of $(VIEWS_DIR)"; fi; exit $$status

# The check must fail on a slow Liberty with the clock-to-output arcs of one port 5% slower, on an
# abstract with one pin moved by a pitch and an obstruction on TopMetal2, on a max SPEF without
# one net's parasitics, and on constraints that take the core clock from the environment
VIEWS_CASES := $(VIEWS_DIR)/cases
views-selftest:
	@echo "== views check on a Liberty with one arc scaled, and on a broken abstract"
	@mkdir -p $(VIEWS_CASES)
	@python3 tests/cases/scale_liberty_arc.py $(VIEWS_LIBERTY_slow) $(VIEWS_CASES)/scaled_arc.lib --pin 'client2_rsp_data[17]' --factor 1.05
	@python3 tests/cases/break_abstract.py $(VIEWS_ABSTRACT) $(VIEWS_CASES)/broken.lef --pin 'dram_dq_out[17]'
	@caught=0; \
	scripts/own/expect_failure.sh scaled-arc $(VIEWS_CASES)/scaled_arc.log 'FAIL views: slow client2_rsp_data\[17\]: setup differs' \
	  $(MAKE) --no-print-directory views-check VIEWS_CORNERS=slow VIEWS_LIBERTY_slow=$(VIEWS_CASES)/scaled_arc.lib \
	  VIEWS_CHECK_OUT=$(VIEWS_CASES)/scaled_arc && caught=$$((caught + 1)); \
	scripts/own/expect_failure.sh moved-pin $(VIEWS_CASES)/broken_abstract.log 'FAIL views: pin dram_dq_out\[17\]: the layout' \
	  $(MAKE) --no-print-directory views-check VIEWS_CORNERS=slow VIEWS_ABSTRACT=$(VIEWS_CASES)/broken.lef \
	  VIEWS_CHECK_OUT=$(VIEWS_CASES)/broken_abstract && caught=$$((caught + 1)); \
	grep -h '^FAIL views: obstruction on TopMetal2' $(VIEWS_CASES)/broken_abstract.log && caught=$$((caught + 1)); \
	rm -rf $(VIEWS_CASES)/no_parasitics && mkdir -p $(VIEWS_CASES)/no_parasitics && cp -r $(addprefix $(VIEWS_DIR)/,gds verilog lef lib spef sdc source.sha256) $(VIEWS_CASES)/no_parasitics/ && \
	python3 tests/cases/drop_spef_net.py $(VIEWS_DIR)/spef/$(DESIGN_TOP).max.spef $(VIEWS_CASES)/no_parasitics/spef/$(DESIGN_TOP).max.spef 'scan_out[10]' && \
	scripts/own/expect_failure.sh dropped-net $(VIEWS_CASES)/no_parasitics.log 'FAIL views: the max SPEF leaves 1 drivers without parasitics' \
	  $(MAKE) --no-print-directory views-check VIEWS_CORNERS=slow VIEWS_DIR=$(VIEWS_CASES)/no_parasitics && caught=$$((caught + 1)); \
	rm -rf $(VIEWS_CASES)/environment_clock && mkdir -p $(VIEWS_CASES)/environment_clock && cp -r $(addprefix $(VIEWS_DIR)/,gds verilog lef lib spef sdc source.sha256) $(VIEWS_CASES)/environment_clock/ && \
	python3 tests/cases/unresolve_sdc.py constraints/$(DESIGN_TOP)_func.sdc $(VIEWS_DIR)/sdc/$(DESIGN_TOP)_func.sdc $(VIEWS_CASES)/environment_clock/sdc/$(DESIGN_TOP)_func.sdc && \
	scripts/own/expect_failure.sh environment-clock $(VIEWS_CASES)/environment_clock.log 'FAIL views: the delivered constraints read the environment' \
	  $(MAKE) --no-print-directory views-check VIEWS_CORNERS=slow VIEWS_DIR=$(VIEWS_CASES)/environment_clock && caught=$$((caught + 1)); \
	echo "views self-test: $$caught of 5 faults caught"; test $$caught -eq 5

# Abstract against release 1.0, whose outline, pins and supply pins the block keeps. The release
# abstract is built once from its own commit in its own build folder.
ABSTRACT_RELEASE := 4d03819
ABSTRACT_RELEASE_DIR ?= $(abspath $(BUILD))/release_1_0
ABSTRACT_REFERENCE ?= $(ABSTRACT_RELEASE_DIR)/$(DESIGN_TOP).lef

# The release's flow must not see this build's folders, which flow.mk exports, nor the variables
# given to this make, so they are taken out of its environment. Only a dry run is passed on.
$(ABSTRACT_RELEASE_DIR)/$(DESIGN_TOP).lef:
	@echo "== release 1.0 abstract from commit $(ABSTRACT_RELEASE), built in $(ABSTRACT_RELEASE_DIR)"
	@rm -rf $(ABSTRACT_RELEASE_DIR)/src && mkdir -p $(ABSTRACT_RELEASE_DIR)/src
	@set -o pipefail; git archive $(ABSTRACT_RELEASE) | tar -x -C $(ABSTRACT_RELEASE_DIR)/src
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u FLOW_DIR -u SYNTH_DIR -u VIEWS_DIR -u GRADE_SETTINGS -u CORE_PERIOD -u CORE_SETUP_UNCERTAINTY \
	  $(MAKE) $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n) -C $(ABSTRACT_RELEASE_DIR)/src gds views BUILD=$(ABSTRACT_RELEASE_DIR)/build THREADS=$(THREADS)
	cp $(ABSTRACT_RELEASE_DIR)/build/views/lef/$(DESIGN_TOP).lef $@

# The current abstract is required, not made, so that the comparison never starts the flow. A
# release in an outline of its own sets ABSTRACT_COMPARE_FLAGS=--pin-order, which compares pin
# names, directions, layers, edges and order but not the outline or the pins' positions.
ABSTRACT_COMPARE_FLAGS ?=
abstract-compare: $(ABSTRACT_REFERENCE)
	@echo "== abstract of $(VIEWS_DIR) against release 1.0"
	@test -s $(VIEWS_ABSTRACT) || { echo "FAIL abstract: no abstract at $(VIEWS_ABSTRACT), run make views first"; exit 1; }
	@python3 scripts/compare_abstracts.py $(VIEWS_ABSTRACT) $(ABSTRACT_REFERENCE)$(if $(ABSTRACT_COMPARE_FLAGS), $(ABSTRACT_COMPARE_FLAGS))

# The comparison must pass the abstract against itself, and fail on a copy with one signal pin
# moved by a track, on one with a larger outline and on one with a statement that it does not read
ABSTRACT_CASES := $(BUILD)/abstract_cases
ABSTRACT_TECH_LEF := $(KIT_LIB)/sg13g2_stdcell/lef/sg13g2_tech.lef
abstract-compare-selftest:
	@echo "== abstract comparison on a moved pin, a larger outline and an unknown statement"
	@test -s $(VIEWS_ABSTRACT) || { echo "FAIL abstract: no abstract at $(VIEWS_ABSTRACT), run make views first"; exit 1; }
	@rm -rf $(ABSTRACT_CASES) && mkdir -p $(ABSTRACT_CASES)
	@python3 tests/cases/alter_abstract.py $(VIEWS_ABSTRACT) $(ABSTRACT_CASES)/moved_pin.lef --move-pin 'apb_paddr[3]' --tech-lef $(ABSTRACT_TECH_LEF)
	@python3 tests/cases/alter_abstract.py $(VIEWS_ABSTRACT) $(ABSTRACT_CASES)/larger_outline.lef --grow-size 0.48
	@python3 tests/cases/alter_abstract.py $(VIEWS_ABSTRACT) $(ABSTRACT_CASES)/unknown_statement.lef --unknown-statement 'dram_cke'
	@python3 scripts/compare_abstracts.py $(VIEWS_ABSTRACT) $(VIEWS_ABSTRACT) > $(ABSTRACT_CASES)/itself.log 2>&1 \
	  || { tail -3 $(ABSTRACT_CASES)/itself.log; echo "FAIL abstract: the abstract differs from itself"; exit 1; }
	@caught=0; \
	scripts/own/expect_failure.sh moved-pin $(ABSTRACT_CASES)/moved_pin.log 'difference: pin apb_paddr\[3\]: shape missing now' \
	  python3 scripts/compare_abstracts.py $(ABSTRACT_CASES)/moved_pin.lef $(VIEWS_ABSTRACT) && caught=$$((caught + 1)); \
	scripts/own/expect_failure.sh larger-outline $(ABSTRACT_CASES)/larger_outline.log 'difference: outline: SIZE' \
	  python3 scripts/compare_abstracts.py $(ABSTRACT_CASES)/larger_outline.lef $(VIEWS_ABSTRACT) && caught=$$((caught + 1)); \
	scripts/own/expect_failure.sh unknown-statement $(ABSTRACT_CASES)/unknown_statement.log 'FAIL abstract: cannot read the current abstract: .*TAPERRULE' \
	  python3 scripts/compare_abstracts.py $(ABSTRACT_CASES)/unknown_statement.lef $(VIEWS_ABSTRACT) && caught=$$((caught + 1)); \
	echo "abstract comparison self-test: $$caught of 3 faults caught"; test $$caught -eq 3

# The pin order comparison must pass the abstract scaled to another outline, and fail on a copy
# with two neighbouring lane pins swapped and on one with a client pin on the bottom edge
abstract-order-selftest:
	@echo "== pin order comparison on a scaled outline, two swapped pins and a pin on the wrong edge"
	@test -s $(VIEWS_ABSTRACT) || { echo "FAIL abstract: no abstract at $(VIEWS_ABSTRACT), run make views first"; exit 1; }
	@test -s $(ABSTRACT_REFERENCE) || { echo "FAIL abstract: no reference abstract at $(ABSTRACT_REFERENCE)"; exit 1; }
	@rm -rf $(ABSTRACT_CASES)/order && mkdir -p $(ABSTRACT_CASES)/order
	@python3 tests/cases/own/reorder_abstract.py $(VIEWS_ABSTRACT) $(ABSTRACT_CASES)/order/scaled.lef --scale 0.87
	@python3 tests/cases/own/reorder_abstract.py $(VIEWS_ABSTRACT) $(ABSTRACT_CASES)/order/swapped.lef --swap-pins 'dram_dq_out[3]' 'dram_dq_out[4]'
	@python3 tests/cases/own/reorder_abstract.py $(VIEWS_ABSTRACT) $(ABSTRACT_CASES)/order/flipped.lef --flip-pin 'client1_req_addr[5]'
	@python3 scripts/compare_abstracts.py --pin-order $(ABSTRACT_CASES)/order/scaled.lef $(ABSTRACT_REFERENCE) > $(ABSTRACT_CASES)/order/scaled.log 2>&1 \
	  || { grep -h '^difference' $(ABSTRACT_CASES)/order/scaled.log | head -5; echo "FAIL abstract: the pin order comparison failed a scaled outline"; exit 1; }
	@caught=0; \
	scripts/own/expect_failure.sh swapped-pins $(ABSTRACT_CASES)/order/swapped.log 'difference: order on the bottom edge' \
	  python3 scripts/compare_abstracts.py --pin-order $(ABSTRACT_CASES)/order/swapped.lef $(ABSTRACT_REFERENCE) && caught=$$((caught + 1)); \
	scripts/own/expect_failure.sh wrong-edge $(ABSTRACT_CASES)/order/flipped.log 'difference: pin client1_req_addr\[5\]: edge top in the reference, bottom now' \
	  python3 scripts/compare_abstracts.py --pin-order $(ABSTRACT_CASES)/order/flipped.lef $(ABSTRACT_REFERENCE) && caught=$$((caught + 1)); \
	echo "pin order comparison self-test: $$caught of 2 faults caught, the scaled outline passed"; test $$caught -eq 2
