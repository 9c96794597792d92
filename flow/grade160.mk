# Release 2.1: the 160 MHz speed grade, a new implementation of release 1.4's function
#
# The RTL is release 1.4's, made as for release 1.4 (release 1.1's sources with the patches of
# releases 1.2 and 1.3 and release 1.4's mends on a copy), copied into the grade's own build
# folder, with the grade's RTL patches in grade160/ applied in order on top. The whole flow then
# runs again in that folder with the core clock at 6.25 ns: the same stage scripts and
# constraints, with the grade's settings file flow/settings_160.tcl read after release 1.1's.
G160_DIR ?= $(BUILD)/g160
G160_SRC := $(G160_DIR)/src
G160_PATCHES := $(sort $(wildcard grade160/*.patch))
G160_SETTINGS := flow/settings_160.tcl
G160_PERIOD := 6.25
G160_UNCERTAINTY := 0.1875
G160_FLOW := $(G160_DIR)/pnr
G160_SYNTH_DIR := $(G160_DIR)/syn

# The flow's targets in the grade's folder
G160_MAKE = $(MAKE) --no-print-directory G160_SUB=1 BUILD=$(G160_DIR) FLOW_DIR=$(G160_FLOW) SYNTH_DIR=$(G160_SYNTH_DIR) \
	DESIGN_JSON=$(G160_DIR)/design.json G160_DIR=$(G160_DIR) \
	GRADE_SETTINGS=$(G160_SETTINGS) CORE_PERIOD=$(G160_PERIOD) CORE_SETUP_UNCERTAINTY=$(G160_UNCERTAINTY)

# The copy is made by the calling make alone: in the flow's own make, which runs in the grade's
# folder, its prerequisites would name release 1.4's folders under that one
ifndef G160_SUB
$(G160_DIR)/src.sum: $(FIX_DIR)/design.json $(G160_PATCHES) scripts/grade_design.py FORCE
	@mkdir -p $(G160_DIR)
	@{ cat $(FIX_DIR)/src.sum; sha256sum $(filter-out FORCE $(FIX_DIR)/design.json,$^); echo 'period $(G160_PERIOD)'; } > $@.new
	@if cmp -s $@.new $@ && test -s $(G160_DIR)/design.json; then rm $@.new; else mv $@.new $@; echo "grade 160: sources or patches changed"; fi

# Copy release 1.4's patched sources, apply the grade's patches, and describe the copy at 6.25 ns
$(G160_DIR)/design.json: $(G160_DIR)/src.sum
	@echo "== grade 160: patched copy in $(G160_SRC)"
	@rm -rf $(G160_SRC) && mkdir -p $(G160_SRC)
	@cp -r $(FIX_SRC)/. $(G160_SRC)/
	@for patch in $(G160_PATCHES); do echo "grade 160: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(G160_SRC) < $$patch || { echo "FAIL grade 160: $$patch does not apply"; exit 1; }; done
	@python3 scripts/eco_design.py $(G160_SRC)/design.json $(G160_SRC) $@.copy
	@python3 scripts/grade_design.py $@.copy $@ $(G160_PERIOD) && rm $@.copy
endif

.PHONY: g160-src g160-bench g160-bench-run g160-synth g160-place g160-cts g160-global-route g160-layout g160-gds g160-picture g160-equivalence
g160-src: $(G160_DIR)/design.json

# The twelve runs of the copy's bench at the grade's period
G160_BENCH_DIR := $(abspath $(G160_DIR))/bench
g160-bench: g160-src
	@echo "== grade 160: testbench runs of the copy at $(G160_PERIOD) ns"
	@$(MAKE) --no-print-directory -C $(G160_SRC) -f tb/bench.mk bench BUILD=$(G160_BENCH_DIR) BENCH_PERIOD_NS=$(G160_PERIOD)

# One run: make g160-bench-run TEST=apb [ARGS=+seed=5]
g160-bench-run: g160-src
	@$(MAKE) --no-print-directory -C $(G160_SRC) -f tb/bench.mk bench-run BUILD=$(G160_BENCH_DIR) BENCH_PERIOD_NS=$(G160_PERIOD) TEST=$(TEST) ARGS="$(ARGS)"

g160-synth: g160-src
	@$(G160_MAKE) synth
g160-place: g160-src
	@$(G160_MAKE) place
g160-cts: g160-src
	@$(G160_MAKE) $(G160_FLOW)/7_cts.odb
g160-global-route: g160-src
	@$(G160_MAKE) $(G160_FLOW)/8_global_route.odb
g160-layout: g160-src
	@$(G160_MAKE) layout
g160-gds: g160-src
	@$(G160_MAKE) gds
g160-picture: g160-src
	@$(G160_MAKE) picture
g160-equivalence: g160-src
	@$(G160_MAKE) equivalence

# The project's own checks and the hand-off views on the grade's layout. The own checks read the
# sign-off command's parasitics and currents of the grade's configuration; the RTL benches run at
# the grade's period. The abstract is compared with release 1.0's, built once in the main folder.
G160_SIGNOFF_OUT := $(BUILD)/signoff/hornblende_dmc_160
G160_OWN = OWN_DESIGN=$(G160_DIR)/design.json OWN_CHAIN_REPORT=$(G160_FLOW)/logs/5_global_place.log \
	OWN_SIGNOFF_PARASITICS=$(G160_SIGNOFF_OUT)/parasitics OWN_IR_DIR=$(G160_SIGNOFF_OUT)/ir OWN_RACE_CHECK='own-window-race own-burst-windows'
G160_ABSTRACT := ABSTRACT_RELEASE_DIR=$(abspath $(BUILD))/release_1_0

.PHONY: g160-own-checks g160-views g160-abstract-compare
g160-own-checks: g160-src
	@$(G160_MAKE) own-checks $(G160_OWN)
# Release 1.0's abstract is built by this make, outside the grade's variables, which its own flow
# must not see
G160_ABSTRACT_REFERENCE := $(abspath $(BUILD))/release_1_0/$(DESIGN_TOP).lef
g160-views: g160-src
	@$(MAKE) --no-print-directory $(G160_ABSTRACT_REFERENCE)
	@$(G160_MAKE) views views-check abstract-compare VIEWS_DIR=$(G160_DIR)/views $(G160_ABSTRACT)
g160-abstract-compare: g160-src
	@$(G160_MAKE) abstract-compare VIEWS_DIR=$(G160_DIR)/views $(G160_ABSTRACT)

# Violating endpoints of one of the grade's stages by class: make g160-endpoints REPORT_STAGE=7_cts
.PHONY: g160-endpoints
g160-endpoints:
	@$(G160_MAKE) endpoints REPORT_STAGE=$(REPORT_STAGE) REPORT_LIMIT=$(REPORT_LIMIT)

# Tables of the integration notes from the grade's views and own checks
.PHONY: g160-doc-tables
g160-doc-tables:
	@$(G160_MAKE) doc-tables VIEWS_DIR=$(G160_DIR)/views OWN_DIR=$(G160_DIR)/own
