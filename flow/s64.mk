# Release 3.0: the derivative with six 64x64 SRAMs, a new implementation of release 1.4's function
#
# The RTL is release 1.4's (release 1.1's sources with the patches of releases 1.2 and 1.3 and
# release 1.4's mends on a copy), copied into the derivative's own build folder, with the derivative's RTL patches in s64/
# applied in order on top. The whole flow then runs again in that folder at 140 MHz: the same stage
# scripts and constraints, with the derivative's settings file flow/settings_s64.tcl read after
# release 1.1's, and the 64x64 SRAM's views in place of the 256x64's.
S64_DIR ?= $(BUILD)/s64
S64_SRC := $(S64_DIR)/src
S64_PATCHES := $(sort $(wildcard s64/*.patch))
S64_SETTINGS := flow/settings_s64.tcl
S64_PERIOD := 7.142
S64_UNCERTAINTY := 0.214
S64_SRAM := RM_IHPSG13_1P_64x64_c2_bm_bist
S64_FLOW := $(S64_DIR)/pnr
S64_SYNTH_DIR := $(S64_DIR)/syn
S64_SRAM_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(S64_SRAM).v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The flow's targets in the derivative's folder
S64_MAKE = $(MAKE) --no-print-directory S64_SUB=1 BUILD=$(S64_DIR) FLOW_DIR=$(S64_FLOW) SYNTH_DIR=$(S64_SYNTH_DIR) \
	DESIGN_JSON=$(S64_DIR)/design.json S64_DIR=$(S64_DIR) SRAM_MASTER=$(S64_SRAM) FLOORPLAN_SCRIPT=flow/floorplan_s64.tcl \
	GRADE_SETTINGS=$(S64_SETTINGS) CORE_PERIOD=$(S64_PERIOD) CORE_SETUP_UNCERTAINTY=$(S64_UNCERTAINTY)

# The copy is made by the calling make alone: in the flow's own make, which runs in the
# derivative's folder, its prerequisites would name release 1.4's folders under that one
ifndef S64_SUB
$(S64_DIR)/src.sum: $(FIX_DIR)/design.json $(S64_PATCHES) scripts/eco_design.py FORCE
	@mkdir -p $(S64_DIR)
	@{ cat $(FIX_DIR)/src.sum; sha256sum $(filter-out FORCE $(FIX_DIR)/design.json,$^); } > $@.new
	@if cmp -s $@.new $@ && test -s $(S64_DIR)/design.json; then rm $@.new; else mv $@.new $@; echo "release 3.0: sources or patches changed"; fi

# Copy release 1.4's patched sources and apply the derivative's patches
$(S64_DIR)/design.json: $(S64_DIR)/src.sum
	@echo "== release 3.0: patched copy in $(S64_SRC)"
	@rm -rf $(S64_SRC) && mkdir -p $(S64_SRC)
	@cp -r $(FIX_SRC)/. $(S64_SRC)/
	@for patch in $(S64_PATCHES); do echo "release 3.0: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(S64_SRC) < $$patch || { echo "FAIL release 3.0: $$patch does not apply"; exit 1; }; done
	@python3 scripts/eco_design.py $(S64_SRC)/design.json $(S64_SRC) $@
endif

.PHONY: s64-src s64-bench s64-bench-run s64-synth s64-floorplan s64-place s64-cts s64-global-route s64-layout s64-gds s64-picture s64-equivalence
s64-src: $(S64_DIR)/design.json

# The twelve runs of the copy's bench with the 64x64 SRAM's model
S64_BENCH_DIR := $(abspath $(S64_DIR))/bench
s64-bench: s64-src
	@echo "== release 3.0: testbench runs of the copy with the 64x64 SRAM model"
	@$(MAKE) --no-print-directory -C $(S64_SRC) -f tb/bench.mk bench BUILD=$(S64_BENCH_DIR) BENCH_SRAM_MODEL="$(S64_SRAM_MODEL)"

# One run: make s64-bench-run TEST=apb [ARGS=+seed=5]
s64-bench-run: s64-src
	@$(MAKE) --no-print-directory -C $(S64_SRC) -f tb/bench.mk bench-run BUILD=$(S64_BENCH_DIR) BENCH_SRAM_MODEL="$(S64_SRAM_MODEL)" TEST=$(TEST) ARGS="$(ARGS)"

s64-synth: s64-src
	@$(S64_MAKE) synth
s64-floorplan: s64-src
	@$(S64_MAKE) floorplan
s64-place: s64-src
	@$(S64_MAKE) place
s64-cts: s64-src
	@$(S64_MAKE) $(S64_FLOW)/7_cts.odb
s64-global-route: s64-src
	@$(S64_MAKE) $(S64_FLOW)/8_global_route.odb
s64-layout: s64-src
	@$(S64_MAKE) layout
s64-gds: s64-src
	@$(S64_MAKE) gds
s64-picture: s64-src
	@$(S64_MAKE) picture
s64-equivalence: s64-src
	@$(S64_MAKE) equivalence
