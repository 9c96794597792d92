# Layout flow: one database per stage, redone when the content of its inputs changes

DESIGN_JSON ?= design.json
FLOW_DIR ?= $(BUILD)/pnr
SYNTH_DIR ?= $(BUILD)/syn
DESIGN_TOP := hornblende_dmc
QUEUE_DEPTH ?=
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
RTL_HEADERS = $(foreach folder,$(RTL_INCLUDES),$(wildcard $(folder)/*.vh))
SYNTH_PARAMETERS = $(if $(QUEUE_DEPTH),QUEUE_DEPTH=$(QUEUE_DEPTH))
# A speed grade's settings file and clock, empty for the 140 MHz grade; their content and values
# join every stage's digest
GRADE_SETTINGS ?=
CORE_PERIOD ?=
CORE_SETUP_UNCERTAINTY ?=
GRADE_TAG = $(if $(CORE_PERIOD),core period $(CORE_PERIOD) uncertainty $(CORE_SETUP_UNCERTAINTY))
# The SRAM macro of a release that replaces the 256x64, empty for releases 1.0 to 2.0; it joins the
# synthesis digest and reaches synthesis and the GDS merge by the environment
SRAM_MASTER ?=
SRAM_TAG = $(if $(SRAM_MASTER),sram $(SRAM_MASTER))
FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(GRADE_SETTINGS)
CONSTRAINTS := $(wildcard constraints/*.sdc)

export FLOW_DIR SYNTH_DIR DESIGN_TOP THREADS
ifneq ($(CORE_PERIOD),)
export GRADE_SETTINGS CORE_PERIOD CORE_SETUP_UNCERTAINTY
endif
ifneq ($(SRAM_MASTER),)
export SRAM_MASTER
endif
export FLOW_HOME ?= /opt/orfs/flow

# Write the digest of a stage's inputs; the file is touched only when the digest changes
define stage_sum
	@mkdir -p $(FLOW_DIR)/logs
	@{ sha256sum $(filter-out FORCE,$(2)); echo '$(3)'; } > $(FLOW_DIR)/$(1).sum.new
	@if cmp -s $(FLOW_DIR)/$(1).sum.new $(FLOW_DIR)/$(1).sum; then rm $(FLOW_DIR)/$(1).sum.new; \
	else mv $(FLOW_DIR)/$(1).sum.new $(FLOW_DIR)/$(1).sum; echo "$(1): inputs changed"; fi
endef

# Run one step, keep its log, and record its runtime
define run_step
	@echo "== $(1)"
	@start=$$(date +%s); \
	if $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/runtimes.txt; \
	  grep -hE '^(synthesized|outline|top band|placed |fence|timing setup|[a-z_ ]+: setup WNS|cells|area|scan|power grid|chain|density|lane|check)' $(FLOW_DIR)/logs/$(1).log || true; \
	else tail -40 $(FLOW_DIR)/logs/$(1).log; echo "$(1) failed, log in $(FLOW_DIR)/logs/$(1).log"; exit 1; fi
endef

# Synthesis
$(FLOW_DIR)/1_synth.sum: $(DESIGN_JSON) $(RTL_FILES) $(RTL_HEADERS) tools/synth.tcl $(CONSTRAINTS) FORCE
	$(call stage_sum,1_synth,$^,$(TOOL_VERSIONS) $(SYNTH_PARAMETERS) $(GRADE_TAG)$(if $(SRAM_TAG), $(SRAM_TAG)))

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(FLOW_DIR)/1_synth.sum
	$(call run_step,1_synth,env SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_SDC=constraints/hornblende_dmc_func.sdc $(run_synthesis))

# A layout stage: name, inputs, script
define layout_stage
$(FLOW_DIR)/$(1).sum: $(2) $(3) $(FLOW_COMMON) FORCE
	$$(call stage_sum,$(1),$$^,$(TOOL_VERSIONS) $(GRADE_TAG))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum
	$$(call run_step,$(1),$$(run_layout) $(3))
endef

# The floorplan script: release 1.1's, unless a release names its own
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
$(eval $(call layout_stage,2_floorplan,$(SYNTH_DIR)/$(DESIGN_TOP).v $(CONSTRAINTS) flow/floorplan_procs.tcl,$(FLOORPLAN_SCRIPT)))
$(eval $(call layout_stage,3_pdn,$(FLOW_DIR)/2_floorplan.odb,flow/pdn.tcl))
$(eval $(call layout_stage,4_scan,$(FLOW_DIR)/3_pdn.odb,flow/scan_swap.tcl))
$(eval $(call layout_stage,5_global_place,$(FLOW_DIR)/4_scan.odb flow/scan_stitch.tcl flow/lanes.tcl flow/ties.tcl flow/fanout_trees.tcl $(CONSTRAINTS),flow/global_place.tcl))
$(eval $(call layout_stage,6_detail_place,$(FLOW_DIR)/5_global_place.odb $(CONSTRAINTS),flow/detail_place.tcl))
$(eval $(call layout_stage,7_cts,$(FLOW_DIR)/6_detail_place.odb flow/fanout_trees.tcl flow/command_clock.tcl flow/clock_sides.tcl flow/clock_balance.tcl flow/sram_clock.tcl flow/lane_shift_clock.tcl $(CONSTRAINTS),flow/cts.tcl))
$(eval $(call layout_stage,8_global_route,$(FLOW_DIR)/7_cts.odb flow/spares.tcl $(CONSTRAINTS),flow/global_route.tcl))
$(eval $(call layout_stage,9_detail_route,$(FLOW_DIR)/8_global_route.odb,flow/detail_route.tcl))
$(eval $(call layout_stage,10_antenna,$(FLOW_DIR)/9_detail_route.odb,flow/antenna.tcl))
$(eval $(call layout_stage,11_fill,$(FLOW_DIR)/10_antenna.odb $(CONSTRAINTS),flow/fill.tcl))
$(eval $(call layout_stage,12_eco,$(FLOW_DIR)/11_fill.odb $(wildcard eco/*.tcl) flow/window_gates.tcl flow/clock_sides.tcl flow/clock_eco.tcl flow/lane_shift_clock.tcl tools/routed_repair.tcl $(CONSTRAINTS),flow/eco.tcl))

# GDS merge of the final layout with the kit's cells and SRAM
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/12_eco.odb flow/merge_gds.py
	$(call run_step,gds,klayout -zz -r flow/merge_gds.py -rd design_def=$(FLOW_DIR)/final.def -rd gds_out=$@)

.PHONY: synth floorplan place route layout gds FORCE
synth: $(SYNTH_DIR)/$(DESIGN_TOP).v
floorplan: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/6_detail_place.odb
route: $(FLOW_DIR)/11_fill.odb
layout: $(FLOW_DIR)/12_eco.odb
gds: $(FLOW_DIR)/final.gds
FORCE:

# Floorplan picture, drawn by KLayout from the final DEF, which the ECO stage writes
# KLayout runs with its Qt platform offscreen rather than with -zz, because the labels need Qt's fonts.
$(FLOW_DIR)/layout.png: $(FLOW_DIR)/12_eco.odb $(wildcard $(FLOW_DIR)/final.def) flow/picture.py
	@mkdir -p $(FLOW_DIR)/logs
	$(call run_step,picture,env QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/picture.py -rd design_def=$(FLOW_DIR)/final.def -rd png_out=$@)

.PHONY: picture
picture: $(FLOW_DIR)/layout.png

# Violating setup endpoints of a saved stage by class, with the worst path of each class:
# make endpoints REPORT_STAGE=6_detail_place [REPORT_LIMIT=0.1]
REPORT_STAGE ?= 6_detail_place
REPORT_LIMIT ?= 0.0
.PHONY: endpoints
endpoints:
	@test -s $(FLOW_DIR)/$(REPORT_STAGE).odb || { echo "FAIL endpoints: no $(FLOW_DIR)/$(REPORT_STAGE).odb"; exit 1; }
	@mkdir -p $(FLOW_DIR)/reports
	@env REPORT_STAGE=$(REPORT_STAGE) REPORT_LIMIT=$(REPORT_LIMIT) REPORT_PATHS=1 $(run_layout) flow/report_endpoints.tcl \
	  > $(FLOW_DIR)/reports/endpoints_$(REPORT_STAGE).log 2>&1 || { tail -5 $(FLOW_DIR)/reports/endpoints_$(REPORT_STAGE).log; exit 1; }
	@sed -n '/^endpoints of/,$$p' $(FLOW_DIR)/reports/endpoints_$(REPORT_STAGE).log > $(FLOW_DIR)/reports/endpoints_$(REPORT_STAGE).txt
	@sed -n '/^endpoints of/,/^== full/p' $(FLOW_DIR)/reports/endpoints_$(REPORT_STAGE).txt | grep -v '^== full'
