# Read return proof

# The proof reads the read alignment, the read data path and the protocol checker from a copy
# of release 1.3's patched sources with proof/tb_protocol.patch applied. The sign-off command's
# bench may not reach inside the design, and the checker is bound into the read data path, so the
# checker runs in this copy's bench runs and not in the sign-off bench.
PROOF_DIR := $(abspath $(BUILD))/proof
PROOF_SRC ?= $(PROOF_DIR)/src
PROOF_SECONDS ?= 1200
PROOF_FAULTS := $(sort $(wildcard tests/cases/proof/*.patch))

.PHONY: proof-src proof-bench proof-tags-empty proof-faults

# Copy the release 1.3 sources and add the checker
proof-src: metal-src
	@rm -rf $(PROOF_DIR)/src && mkdir -p $(PROOF_DIR)/src && cp -r $(METAL_SRC)/. $(PROOF_DIR)/src/
	@patch -p1 --no-backup-if-mismatch -s -d $(PROOF_DIR)/src < proof/tb_protocol.patch \
	  || { echo "FAIL proof: proof/tb_protocol.patch does not apply"; exit 1; }
	@echo "proof: checker added to the copy in $(PROOF_DIR)/src"

# Every bench run of the copy with the read-done and tag protocol asserted
proof-bench: proof-src
	@echo "== proof: the twelve bench runs with the protocol checker"
	@$(MAKE) --no-print-directory -C $(PROOF_DIR)/src -f tb/bench.mk bench BUILD=$(PROOF_DIR)/bench

# Prove the invariant with PDR, and fail on anything but a pass, a time-out included
proof-tags-empty: proof-src
	@test -f $(PROOF_SRC)/tb/dmc_protocol_checker.sv || { echo "FAIL proof: no protocol checker in $(PROOF_SRC)"; exit 1; }
	@mkdir -p $(PROOF_DIR)
	@echo "proof: reading the read alignment, the read data path and the checker from $(PROOF_SRC)"
	@sed -e 's|@PROOF@|$(abspath proof)|g' -e 's|@SRC@|$(abspath $(PROOF_SRC))|g' proof/model.ys > $(PROOF_DIR)/model.ys
	@cd $(PROOF_DIR) && TMPDIR=/tmp yosys -q -l model.log model.ys || { echo "FAIL proof: model, log in $(PROOF_DIR)/model.log"; exit 1; }
	@python3 proof/gate_to_enable.py $(PROOF_DIR)/gated.il $(PROOF_DIR)/enabled.il || { echo "FAIL proof: clock gates"; exit 1; }
	@cp proof/tags_empty.sby $(PROOF_DIR)/tags_empty.sby
	@echo "proof: tags_empty invariant, abc pdr, at most $(PROOF_SECONDS) s"
	@cd $(PROOF_DIR) && TMPDIR=/tmp TERM=xterm timeout $(PROOF_SECONDS) sby -f tags_empty.sby pdr > tags_empty_pdr.log 2>&1; \
	  status=$$?; grep -E 'summary|DONE' $(PROOF_DIR)/tags_empty_pdr.log | sed 's/^SBY *[0-9:]* *//'; \
	  if [ $$status -eq 0 ] && grep -qx 'PASS.*' $(PROOF_DIR)/tags_empty_pdr/status; then echo "PASS proof: tags_empty"; \
	  else echo "FAIL proof: tags_empty (exit $$status, log in $(PROOF_DIR)/tags_empty_pdr.log)"; exit 1; fi

# Each fault in tests/cases/proof must be caught: a patch that names the proof must make the
# proof fail, and one that names a test run must make that run fail in the protocol checker
proof-faults: proof-src
	@caught=0; missed=0; for fault in $(PROOF_FAULTS); do \
	  name=$$(basename $$fault .patch); copy=$(PROOF_DIR)/faults/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(PROOF_SRC)/. $$copy/src/; \
	  if ! patch -p1 -s -d $$copy/src < $$fault; then echo "missed $$name: the patch does not apply"; missed=$$((missed + 1)); continue; fi; \
	  test=$$(grep -m1 -o 'test=[a-z_]*' $$fault | sed 's/test=//'); \
	  if [ -z "$$test" ]; then \
	    echo "proof: $$name, running the proof on the faulty copy"; \
	    sed -e 's|@PROOF@|$(abspath proof)|g' -e "s|@SRC@|$$copy/src|g" proof/model.ys > $$copy/model.ys; \
	    (cd $$copy && TMPDIR=/tmp yosys -q -l model.log model.ys) && python3 proof/gate_to_enable.py $$copy/gated.il $$copy/enabled.il > /dev/null; \
	    cp proof/tags_empty.sby $$copy/tags_empty.sby; \
	    (cd $$copy && TMPDIR=/tmp TERM=xterm timeout $(PROOF_SECONDS) sby -f tags_empty.sby pdr > proof.log 2>&1); \
	    if grep -qx 'FAIL.*' $$copy/tags_empty_pdr/status 2>/dev/null; then caught=$$((caught + 1)); \
	      echo "caught $$name by the proof: $$(grep -m1 'Assert failed' $$copy/proof.log | sed 's/^.*Assert failed/assert failed/')"; \
	    else missed=$$((missed + 1)); echo "missed $$name: the proof did not fail, see $$copy/proof.log"; fi; \
	  else \
	    echo "proof: $$name, running test=$$test on the faulty copy"; \
	    $(MAKE) --no-print-directory -C $$copy/src -f tb/bench.mk bench-run TEST=$$test BUILD=$$copy/build > $$copy/run.log 2>&1; \
	    if grep -q 'Assertion failed.*u_protocol_checker' $$copy/run.log; then caught=$$((caught + 1)); \
	      echo "caught $$name by test=$$test: $$(grep -m1 -o 'protocol: .*' $$copy/run.log)"; \
	    else missed=$$((missed + 1)); echo "missed $$name: test=$$test did not fail in the checker, see $$copy/run.log"; fi; \
	  fi; \
	done; echo "proof faults: $$caught caught, $$missed missed"; test $$missed -eq 0
