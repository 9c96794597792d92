# Release 1.4: release 1.3's function with its port defects mended, a new implementation at 140 MHz
#
# The RTL is release 1.3's (release 1.1's sources with the patches of releases 1.2 and 1.3 on a
# copy), copied into the release's own build folder, with the mends and their tests in fixes/
# applied in order on top. The whole flow then runs again in that folder at 140 MHz, from synthesis
# to fill, with release 1.2's spare clusters placed before global routing and the closure steps of
# the 160 MHz grade (capture regions, SRAM clock lead, clock root in the spine, balances of the
# command generator's gates and of each read strobe, lane tree sizing): flow/settings_160.tcl is
# read after release 1.1's settings. Trial t140 ran those steps on release 1.3's RTL at 7.142 ns
# and passed the sign-off command's timing group (setup +0.262 ns, hold +0.044 ns).
FIX_DIR ?= $(BUILD)/fixes
FIX_SRC := $(FIX_DIR)/src
FIX_PATCHES := fixes/rtl.patch fixes/tb.patch
FIX_SETTINGS := flow/settings_160.tcl
FIX_PERIOD := 7.142
FIX_UNCERTAINTY := 0.214
FIX_FLOW := $(FIX_DIR)/pnr
FIX_SYNTH_DIR := $(FIX_DIR)/syn

# The flow's targets in the release's folder
FIX_MAKE = $(MAKE) --no-print-directory FIX_SUB=1 BUILD=$(FIX_DIR) FLOW_DIR=$(FIX_FLOW) SYNTH_DIR=$(FIX_SYNTH_DIR) \
	DESIGN_JSON=$(FIX_DIR)/design.json FIX_DIR=$(FIX_DIR) \
	GRADE_SETTINGS=$(FIX_SETTINGS) CORE_PERIOD=$(FIX_PERIOD) CORE_SETUP_UNCERTAINTY=$(FIX_UNCERTAINTY)

# The copy is made by the calling make alone: in the flow's own make, which runs in the release's
# folder, its prerequisites would name release 1.3's folders under that one
ifndef FIX_SUB
$(FIX_DIR)/src.sum: $(METAL_DIR)/design.json $(FIX_PATCHES) scripts/eco_design.py FORCE
	@mkdir -p $(FIX_DIR)
	@{ cat $(METAL_DIR)/src.sum; sha256sum $(filter-out FORCE $(METAL_DIR)/design.json,$^); } > $@.new
	@if cmp -s $@.new $@ && test -s $(FIX_DIR)/design.json; then rm $@.new; else mv $@.new $@; echo "release 1.4: sources or patches changed"; fi

# Copy release 1.3's patched sources and apply the mends and their tests
$(FIX_DIR)/design.json: $(FIX_DIR)/src.sum
	@echo "== release 1.4: patched copy in $(FIX_SRC)"
	@rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)
	@cp -r $(METAL_SRC)/. $(FIX_SRC)/
	@for patch in $(FIX_PATCHES); do echo "release 1.4: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(FIX_SRC) < $$patch || { echo "FAIL release 1.4: $$patch does not apply"; exit 1; }; done
	@python3 scripts/eco_design.py $(FIX_SRC)/design.json $(FIX_SRC) $@
endif

.PHONY: fixes-src fixes-bench fixes-bench-run fixes-synth fixes-place fixes-cts fixes-global-route fixes-layout fixes-gds fixes-picture fixes-equivalence
fixes-src: $(FIX_DIR)/design.json

# The twelve runs of the copy's bench
FIX_BENCH_DIR := $(abspath $(FIX_DIR))/bench
fixes-bench: fixes-src
	@echo "== release 1.4: testbench runs of the patched copy"
	@$(MAKE) --no-print-directory -C $(FIX_SRC) -f tb/bench.mk bench BUILD=$(FIX_BENCH_DIR)

# One run: make fixes-bench-run TEST=apb [ARGS=+seed=5]
fixes-bench-run: fixes-src
	@$(MAKE) --no-print-directory -C $(FIX_SRC) -f tb/bench.mk bench-run BUILD=$(FIX_BENCH_DIR) TEST=$(TEST) ARGS="$(ARGS)"

fixes-synth: fixes-src
	@$(FIX_MAKE) synth
fixes-place: fixes-src
	@$(FIX_MAKE) place
fixes-cts: fixes-src
	@$(FIX_MAKE) $(FIX_FLOW)/7_cts.odb
fixes-global-route: fixes-src
	@$(FIX_MAKE) $(FIX_FLOW)/8_global_route.odb
fixes-layout: fixes-src
	@$(FIX_MAKE) layout
fixes-gds: fixes-src
	@$(FIX_MAKE) gds
fixes-picture: fixes-src
	@$(FIX_MAKE) picture
fixes-equivalence: fixes-src
	@$(FIX_MAKE) equivalence

# The project's own checks and the hand-off views on the release's layout. The own checks read the
# sign-off command's parasitics and currents of the release's configuration. The abstract is
# compared with release 1.0's, built once in the main folder.
FIX_SIGNOFF_OUT := $(BUILD)/signoff/hornblende_dmc_fixes
FIX_OWN = OWN_DESIGN=$(FIX_DIR)/design.json OWN_CHAIN_REPORT=$(FIX_FLOW)/logs/5_global_place.log \
	OWN_SIGNOFF_PARASITICS=$(FIX_SIGNOFF_OUT)/parasitics OWN_IR_DIR=$(FIX_SIGNOFF_OUT)/ir OWN_RACE_CHECK='own-window-race own-burst-windows'
FIX_ABSTRACT := ABSTRACT_RELEASE_DIR=$(abspath $(BUILD))/release_1_0

.PHONY: fixes-own-checks fixes-views fixes-views-selftest fixes-abstract-compare fixes-endpoints
fixes-own-checks: fixes-src
	@$(FIX_MAKE) own-checks $(FIX_OWN)
fixes-views: fixes-src
	@$(MAKE) --no-print-directory $(G160_ABSTRACT_REFERENCE)
	@$(FIX_MAKE) views views-check abstract-compare VIEWS_DIR=$(FIX_DIR)/views $(FIX_ABSTRACT)
fixes-views-selftest: fixes-src
	@$(FIX_MAKE) views-selftest VIEWS_DIR=$(FIX_DIR)/views
fixes-abstract-compare: fixes-src
	@$(FIX_MAKE) abstract-compare VIEWS_DIR=$(FIX_DIR)/views $(FIX_ABSTRACT)

# Violating endpoints of one of the release's stages by class: make fixes-endpoints REPORT_STAGE=7_cts
fixes-endpoints:
	@$(FIX_MAKE) endpoints REPORT_STAGE=$(REPORT_STAGE) REPORT_LIMIT=$(REPORT_LIMIT)

# Each test of the mends must fail on a design with its defect, in tests/cases/fixes
# (bench_faults, scripts/checks.mk). The tests must also fail on release 1.3's RTL, which has every
# defect: the copy with the tests alone must fail each run that FIX_BEFORE_RUNS names.
FIX_FAULTS ?= $(sort $(wildcard tests/cases/fixes/*.patch))
FIX_FAULT_DIR = $(abspath $(FIX_DIR))/faults
FIX_BEFORE_RUNS ?= strobe commit reset_mem collide scrub

.PHONY: fixes-test-faults fixes-before
fixes-test-faults: fixes-src
	$(call bench_faults,1.4,$(FIX_FAULTS),$(FIX_SRC),$(FIX_FAULT_DIR),)

fixes-before: metal-src
	@copy=$(FIX_FAULT_DIR)/before; rm -rf $$copy && mkdir -p $$copy/src && cp -r $(METAL_SRC)/. $$copy/src/; \
	patch -p1 --no-backup-if-mismatch -s -d $$copy/src < fixes/tb.patch || { echo "FAIL release 1.4: fixes/tb.patch does not apply to release 1.3"; exit 1; }; \
	echo "== release 1.4 tests on release 1.3's RTL, each run expected to fail"; \
	$(MAKE) --no-print-directory -C $$copy/src -f tb/bench.mk bench-build BUILD=$$copy > $$copy/build.log 2>&1 || { echo "FAIL release 1.4: the bench does not build, see $$copy/build.log"; exit 1; }; \
	passed=0; for test in $(FIX_BEFORE_RUNS); do \
	  timeout 900 $(MAKE) --no-print-directory -C $$copy/src -f tb/bench.mk bench-run TEST=$$test BUILD=$$copy > $$copy/run.$$test.log 2>&1; \
	  if grep -qE '^(BENCH FAIL|%Error)' $$copy/run.$$test.log; then echo "release 1.3 fails test=$$test: $$(grep -m1 -E '^(BENCH ERROR|%Error)' $$copy/run.$$test.log | cut -c1-160)"; \
	  else echo "release 1.3 does not fail test=$$test, see $$copy/run.$$test.log"; passed=$$((passed + 1)); fi; \
	done; test $$passed -eq 0

# Tests that reach inside the design: a synchronizer's first stage resolving one edge late, and
# the write-data FIFO's pushes at a memory reset. The sign-off bench may not reach inside the
# design, so they run in a copy of their own with fixes/tb_inside.patch on top of the release's
# bench, and their faults in tests/cases/fixes_inside are caught there.
FIX_INSIDE_DIR := $(abspath $(FIX_DIR))/inside
FIX_INSIDE_RUNS ?= commit reset_core reset_mem reset_apb reset_min
FIX_INSIDE_FAULTS ?= $(sort $(wildcard tests/cases/fixes_inside/*.patch))

.PHONY: fixes-inside-src fixes-inside-bench fixes-inside-faults
fixes-inside-src: fixes-src
	@rm -rf $(FIX_INSIDE_DIR)/src && mkdir -p $(FIX_INSIDE_DIR)/src && cp -r $(FIX_SRC)/. $(FIX_INSIDE_DIR)/src/
	@patch -p1 --no-backup-if-mismatch -s -d $(FIX_INSIDE_DIR)/src < fixes/tb_inside.patch \
	  || { echo "FAIL release 1.4: fixes/tb_inside.patch does not apply"; exit 1; }

fixes-inside-bench: fixes-inside-src
	@echo "== release 1.4: runs that reach inside the design, in a copy of their own"
	@$(MAKE) --no-print-directory -C $(FIX_INSIDE_DIR)/src -f tb/bench.mk bench BUILD=$(FIX_INSIDE_DIR) BENCH_RUNS="$(FIX_INSIDE_RUNS)"

fixes-inside-faults: fixes-inside-src
	$(call bench_faults,1.4,$(FIX_INSIDE_FAULTS),$(FIX_INSIDE_DIR)/src,$(FIX_INSIDE_DIR)/faults,)

# The test faults, the runs on release 1.3's RTL and the inside runs, four builds side by side:
# each bench build takes about 11 minutes, so in a row they outlast the sign-off command's run
FIX_FAULT_GROUP_0 = $(wordlist 1,4,$(FIX_FAULTS))
FIX_FAULT_GROUP_1 = $(wordlist 5,8,$(FIX_FAULTS))
FIX_FAULT_GROUP_2 = $(wordlist 9,11,$(FIX_FAULTS))
FIX_FAULT_GROUP_3 = $(wordlist 12,99,$(FIX_FAULTS))
.PHONY: fixes-faults-parallel fixes-faults-group-0 fixes-faults-group-1 fixes-faults-group-2 fixes-faults-group-3
fixes-faults-parallel: fixes-faults-group-0 fixes-faults-group-1 fixes-faults-group-2 fixes-faults-group-3 fixes-before fixes-inside-all
# The groups call the fault runs directly, so that the patched copy is checked once, by this make,
# and never rewritten while another group copies it
fixes-faults-group-0 fixes-faults-group-1 fixes-faults-group-2 fixes-faults-group-3: fixes-faults-group-%: fixes-src
	$(call bench_faults,1.4,$(FIX_FAULT_GROUP_$*),$(FIX_SRC),$(FIX_FAULT_DIR),)

.PHONY: fixes-inside-all
fixes-inside-all: fixes-inside-bench fixes-inside-faults

# Floorplan and scan targets on the release's placed database and settings, and the same check on
# a copy with planted faults
.PHONY: fixes-check-floorplan fixes-check-floorplan-faults
fixes-check-floorplan: fixes-src
	@$(FIX_MAKE) check-floorplan CHECK_RELEASE_SETTINGS=$(FIX_SETTINGS)
fixes-check-floorplan-faults: fixes-place
	@$(FIX_MAKE) check-floorplan-faults

# Registers of clk_core that the memory reset reaches without resetting them, each of which must be
# in the allowed list. Release 1.3's sources, with the same list, must fail.
FIX_REACH_DIR := $(FIX_DIR)/reach
FIX_REACH_ALLOWED := scripts/reset_reach_allowed.txt
FIX_REACH_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
fix_reset_reach = python3 scripts/reset_reach.py $(1) --reset mem_rst_n --clock clk_core --allowed $(FIX_REACH_ALLOWED) \
	$(addprefix --liberty ,$(FIX_REACH_LIBERTY)) --out $(2)

.PHONY: fixes-reset-reach fixes-reset-reach-before
fixes-reset-reach: fixes-src
	@echo "== release 1.4: registers of clk_core that the memory reset reaches"
	@$(call fix_reset_reach,$(FIX_SRC)/design.json,$(FIX_REACH_DIR)/after)

fixes-reset-reach-before: metal-src
	@echo "== release 1.3: the same check and list, expected to fail"
	@scripts/own/expect_failure.sh release-1.3 $(FIX_REACH_DIR)/before.log 'FAIL reset reach: [0-9]* registers of clk_core .* are not in' \
	  $(call fix_reset_reach,$(METAL_SRC)/design.json,$(FIX_REACH_DIR)/before) \
	  && grep -h '^mem_rst_n reaches' $(FIX_REACH_DIR)/before/reach.txt

# Tables of the integration notes from release 1.4's views and own checks
.PHONY: fixes-doc-tables
fixes-doc-tables:
	@$(FIX_MAKE) doc-tables VIEWS_DIR=$(FIX_DIR)/views OWN_DIR=$(FIX_DIR)/own
