# Unit tests of the core datapath on the simulator

UNIT_DIR := $(BUILD)/unit
UNIT_SEEDS ?= 1 2 3
UNIT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_KIT_MODELS := $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
UNIT_KIT_CELLS := $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

ECC_UNIT_FILES := tests/unit/ecc_pair_tb.sv rtl/dmc_ecc_encode.v rtl/dmc_ecc_correct.v
CORE_UNIT_FILES := tests/unit/core_path_tb.sv rtl/dmc_client.v rtl/dmc_rdata_path.v rtl/dmc_rmw.v \
  rtl/dmc_wdata_path.v rtl/dmc_ecc_encode.v rtl/dmc_ecc_correct.v rtl/dmc_sram_256x64.v rtl/dmc_clock_gate.v
PLANNER_UNIT_FILES := tests/unit/planner_tb.sv rtl/dmc_planner.v rtl/dmc_scrubber.v rtl/dmc_sync.v rtl/dmc_clock_gate.v

# Zero-delay runs: the kit models' timing checks are left out
unit_sim = $(SIMULATOR) sim +incdir+rtl -nospecify

.PHONY: unit
unit:
	@mkdir -p $(UNIT_DIR)
	@echo "== unit test ecc_pair_tb"
	@$(unit_sim) $(ECC_UNIT_FILES) --top ecc_pair_tb --seed 1 > $(UNIT_DIR)/ecc_pair.log 2>&1; status=$$?; \
	  tail -3 $(UNIT_DIR)/ecc_pair.log; \
	  if [ $$status -ne 0 ] || ! grep -q "ECC PAIR PASS" $(UNIT_DIR)/ecc_pair.log; then echo "unit test ecc_pair_tb: FAIL"; exit 1; fi
	@for seed in $(UNIT_SEEDS); do \
	  echo "== unit test core_path_tb, seed $$seed"; \
	  $(unit_sim) $(CORE_UNIT_FILES) $(UNIT_KIT_MODELS) -v $(UNIT_KIT_CELLS) --top core_path_tb --seed $$seed \
	    > $(UNIT_DIR)/core_path_$$seed.log 2>&1; status=$$?; \
	  grep -v "^beat" $(UNIT_DIR)/core_path_$$seed.log | tail -2; \
	  if [ $$status -ne 0 ] || ! grep -q "CORE PATH PASS" $(UNIT_DIR)/core_path_$$seed.log; then echo "unit test core_path_tb: FAIL"; exit 1; fi; \
	done
	@echo "== unit test planner_tb"
	@$(unit_sim) $(PLANNER_UNIT_FILES) $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(UNIT_KIT_CELLS) --top planner_tb --seed 1 > $(UNIT_DIR)/planner.log 2>&1; status=$$?; \
	  tail -3 $(UNIT_DIR)/planner.log; \
	  if [ $$status -ne 0 ] || ! grep -q "PLANNER PASS" $(UNIT_DIR)/planner.log; then echo "unit test planner_tb: FAIL"; exit 1; fi
	@echo "unit tests: passed"
