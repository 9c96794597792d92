# Testbench build and runs

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := hornblende_dmc_tb
BENCH_FILES := tb/dmc_bench_pkg.sv tb/dmc_reference_model.sv tb/ddr_device_model.sv \
	tb/dmc_client_driver.sv tb/dmc_apb_driver.sv tb/hornblende_dmc_tb.sv
BENCH_RUNS := workload ecc collide rmw strobe commit reset_core reset_mem reset_apb reset_min apb scrub
BENCH_PERIOD_NS := 7.142
BENCH_SRAM_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_PROGRAM := $(BENCH_DIR)/obj/bench

BENCH_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 4 --build-jobs 4 \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	--x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= -Irtl --top-module $(BENCH_TOP)

.PHONY: bench bench-build bench-run bench-selftest

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_FILES) $(BENCH_RTL) design.json
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building with Verilator"
	verilator $(BENCH_VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/obj -o bench \
		$(BENCH_CELL_MODELS) $(BENCH_SRAM_MODEL) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| (grep -m 5 -A 3 '%Error' $(BENCH_DIR)/build.log; exit 1)

# Run every test; each prints its verdict and wall time, and the target fails if any run fails
bench: $(BENCH_PROGRAM)
	@failed=0; total_start=$$(date +%s.%N); \
	for test in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		$(BENCH_PROGRAM) +verilator+seed+1 +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/run.$$test.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/run.$$test.log | tail -1); \
		[ -n "$$verdict" ] || verdict=$$(grep -m 1 '%Error' $(BENCH_DIR)/run.$$test.log); \
		[ -n "$$verdict" ] || verdict="no verdict"; \
		[ "$$verdict" = "BENCH PASS" ] || failed=1; \
		printf 'bench: %-12s %6.2f s  %s\n' "$$test" "$$seconds" "$$verdict"; \
		grep -h '^FIGURE' $(BENCH_DIR)/run.$$test.log | sed 's/^/bench:   /'; \
	done; \
	printf 'bench: all runs %.2f s\n' "$$(echo "$$(date +%s.%N) - $$total_start" | bc)"; \
	exit $$failed

# One run: make bench-run TEST=ecc [ARGS=+seed=5]
bench-run: $(BENCH_PROGRAM)
	$(BENCH_PROGRAM) +verilator+seed+1 +test=$(TEST) $(ARGS) +period_ns=$(BENCH_PERIOD_NS) | tee $(BENCH_DIR)/run.$(TEST).log

# The bench must fail when the design writes or returns a wrong bit
bench-selftest: $(BENCH_PROGRAM)
	@failed=0; \
	for fault in write_data response_data; do \
		$(BENCH_PROGRAM) +verilator+seed+1 +test=ecc +bench_fault=$$fault +period_ns=$(BENCH_PERIOD_NS) \
			> $(BENCH_DIR)/selftest.$$fault.log 2>&1; \
		if grep -q '^BENCH FAIL' $(BENCH_DIR)/selftest.$$fault.log; then \
			echo "bench: fault $$fault caught: $$(grep -m 1 'BENCH ERROR' $(BENCH_DIR)/selftest.$$fault.log)"; \
		else \
			echo "bench: fault $$fault NOT caught"; failed=1; \
		fi; \
	done; \
	exit $$failed
