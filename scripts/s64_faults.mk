# Release 3.0 faults and queue depth check

# Each release 3.0 fault in tests/cases/s64 must fail the bench with the 64x64 SRAM model
# (bench_faults, scripts/checks.mk).
S64_FAULTS ?= $(sort $(wildcard tests/cases/s64/*.patch))
S64_FAULT_DIR = $(abspath $(S64_DIR))/faults

.PHONY: s64-test-faults s64-depth-check
s64-test-faults: s64-src
	$(call bench_faults,3.0,$(S64_FAULTS),$(S64_SRC),$(S64_FAULT_DIR),BENCH_SRAM_MODEL="$(S64_SRAM_MODEL)")

# Queue depths. Synthesis and the bench's simulator must build the derivative at a depth whose queue
# fits the 64-word client SRAM, and stop with the elaboration check's message at a depth whose queue
# does not. Synthesis is the flow's own step with the depth on its command line. The simulator
# elaborates the bench with the bench's flags, without compiling it, on a copy of the sources whose
# default depth is changed, since the bench sets no depth of its own on the design.
S64_DEPTHS_FIT ?= 8
S64_DEPTHS_OVER ?= 9 16
S64_DEPTH_DIR = $(abspath $(S64_DIR))/depth

s64-depth-check: s64-src
	@wrong=0; for depth in $(S64_DEPTHS_FIT) $(S64_DEPTHS_OVER); do \
	  expect=stop; case " $(S64_DEPTHS_FIT) " in *" $$depth "*) expect=build;; esac; \
	  message="QUEUE_DEPTH $$depth needs $$((depth * 8)) words of a client SRAM"; \
	  copy=$(S64_DEPTH_DIR)/$$depth; rm -rf $$copy && mkdir -p $$copy/src; \
	  echo "release 3.0 depth $$depth: synthesis, expected to $$expect"; \
	  $(S64_MAKE) synth QUEUE_DEPTH=$$depth FLOW_DIR=$$copy/pnr SYNTH_DIR=$$copy/syn > $$copy/synthesis.log 2>&1; status=$$?; \
	  if [ $$expect = build ] && [ $$status -eq 0 ] && [ -s $$copy/syn/hornblende_dmc.v ]; then \
	    echo "release 3.0 depth $$depth: synthesis built $$copy/syn/hornblende_dmc.v"; \
	  elif [ $$expect = stop ] && [ $$status -ne 0 ] && grep -q "$$message" $$copy/pnr/logs/1_synth.log; then \
	    echo "release 3.0 depth $$depth: synthesis stopped: $$(grep -m1 -o "$$message.*" $$copy/pnr/logs/1_synth.log)"; \
	  else \
	    echo "release 3.0 depth $$depth: synthesis did not $$expect (exit $$status), see $$copy/synthesis.log"; wrong=$$((wrong + 1)); fi; \
	  cp -r $(S64_SRC)/. $$copy/src/; \
	  sed -i "s/parameter QUEUE_DEPTH = [0-9]*/parameter QUEUE_DEPTH = $$depth/" $$copy/src/rtl/hornblende_dmc.v; \
	  if ! grep -q "parameter QUEUE_DEPTH = $$depth\$$" $$copy/src/rtl/hornblende_dmc.v; then \
	    echo "release 3.0 depth $$depth: the copy's default depth could not be set"; wrong=$$((wrong + 1)); continue; fi; \
	  echo "release 3.0 depth $$depth: the bench's simulator, expected to $$expect"; \
	  $(MAKE) --no-print-directory -C $$copy/src -f tb/bench.mk bench-build BUILD=$$copy BENCH_SRAM_MODEL="$(S64_SRAM_MODEL)" \
	    BENCH_VERILATOR_FLAGS="$(filter-out --binary,$(BENCH_VERILATOR_FLAGS)) --lint-only" > $$copy/simulator.log 2>&1; status=$$?; \
	  if [ $$expect = build ] && [ $$status -eq 0 ] && ! grep -q "$$message" $$copy/bench/build.log; then \
	    echo "release 3.0 depth $$depth: the simulator elaborated the bench"; \
	  elif [ $$expect = stop ] && [ $$status -ne 0 ] && grep -q "$$message" $$copy/bench/build.log; then \
	    echo "release 3.0 depth $$depth: the simulator stopped: $$(grep -m1 -o "$$message[^\"]*" $$copy/bench/build.log)"; \
	  else \
	    echo "release 3.0 depth $$depth: the simulator did not $$expect (exit $$status), see $$copy/bench/build.log"; wrong=$$((wrong + 1)); fi; \
	done; echo "release 3.0 depth check: $$wrong wrong"; test $$wrong -eq 0
