# Hornblende-DMC build

.DEFAULT_GOAL := help
SHELL := /bin/bash
BUILD := build

help:
	@echo "targets: ci bench unit model synth floorplan place route gds signoff views views-check abstract-compare doc-tables picture cell-report eco-src eco-bench eco-synth eco-start-check eco-layout eco-gds eco-own-checks eco-views signoff-1.2 signoff-1.3 signoff-1.4 signoff-3.0 fixes-src fixes-bench fixes-synth fixes-place fixes-layout fixes-gds fixes-picture fixes-equivalence fixes-own-checks fixes-views fixes-test-faults fixes-before metal-src metal-bench metal-synth metal-start-check metal-layout metal-gds metal-own-checks metal-views metal-test-faults proof-bench proof-tags-empty proof-faults g160-src g160-bench g160-synth g160-place g160-cts g160-global-route g160-layout g160-gds g160-picture g160-equivalence g160-own-checks g160-views g160-abstract-compare signoff-2.1 s64-src s64-bench s64-synth s64-floorplan s64-place s64-cts s64-global-route s64-layout s64-gds s64-picture s64-equivalence s64-own-checks s64-views s64-abstract-compare s64-test-faults s64-depth-check"

-include tools/tools.mk
-include tools/unit.mk
-include flow/flow.mk
-include flow/views.mk
-include model/model.mk
-include tb/bench.mk
-include scripts/checks.mk
-include scripts/own.mk
-include scripts/doc.mk
-include flow/functional_eco.mk
-include flow/metal_eco.mk
-include flow/fixes.mk
-include flow/grade160.mk
-include flow/s64.mk
-include flow/s64_checks.mk
-include scripts/s64_faults.mk
-include proof/proof.mk

.PHONY: help

# Sign-off of release 1.4, the design at 140 MHz with release 1.3's port defects mended: a new
# implementation from synthesis in its own folder, with release 1.0's abstract built beside it for
# the comparison. It is judged with the sign-off command, the project's own checks, the hand-off
# views with their read-back and the abstract against release 1.0's, and the tests of the mends on
# designs that keep each defect and on release 1.3's RTL. The layouts repeat exactly only at a
# fixed thread count, so the target pins 8 threads. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff_logs
.PHONY: signoff signoff-1.4 signoff-3.0 signoff-2.1 signoff-1.3 signoff-1.2
signoff: signoff-1.4
signoff-1.4: override THREADS = 8
signoff-1.4:
	@mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory THREADS=$(THREADS) $(G160_ABSTRACT_REFERENCE) > $(SIGNOFF_LOGS)/release_1_0.log 2>&1 & reference=$$!; \
	$(MAKE) --no-print-directory THREADS=$(THREADS) fixes-gds fixes-picture > $(SIGNOFF_LOGS)/fixes_layout.log 2>&1; layout=$$?; \
	wait $$reference; reference=$$?; cat $(SIGNOFF_LOGS)/fixes_layout.log; \
	test $$layout -eq 0 || { echo "release 1.4: layout failed"; exit 1; }; \
	test $$reference -eq 0 || { tail -20 $(SIGNOFF_LOGS)/release_1_0.log; echo "release 1.0: abstract failed"; exit 1; }
	python3 scripts/feed_points.py $(FIX_FLOW)/final.def signoff/hornblende_dmc_feeds.toml
	@{ $(MAKE) --no-print-directory THREADS=$(THREADS) fixes-views > $(SIGNOFF_LOGS)/fixes_views.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/fixes_views.status; \
	  $(MAKE) --no-print-directory -j 4 THREADS=$(THREADS) fixes-faults-parallel > $(SIGNOFF_LOGS)/fixes_faults.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/fixes_faults.status; } & checks=$$!; \
	signoff run signoff/hornblende_dmc_fixes.toml -j 8 $(SIGNOFF_FLAGS); status=$$?; \
	wait $$checks; cat $(SIGNOFF_LOGS)/fixes_views.log $(SIGNOFF_LOGS)/fixes_faults.log; \
	views=$$(cat $(SIGNOFF_LOGS)/fixes_views.status); faults=$$(cat $(SIGNOFF_LOGS)/fixes_faults.status); \
	$(MAKE) --no-print-directory THREADS=$(THREADS) fixes-own-checks; own=$$?; \
	echo "release 1.4: sign-off command exit $$status, own checks exit $$own, views and abstract exit $$views, test faults exit $$faults"; \
	test $$status -eq 0 -a $$own -eq 0 -a $$views -eq 0 -a $$faults -eq 0

# Sign-off of release 3.0, the derivative with six 64x64 SRAMs, and of release 2.1, the 160 MHz
# grade, each on release 1.4's RTL: the layout in its own folder, with release 1.0's abstract built
# beside it for the comparison, then the sign-off command, the project's own checks, and the
# hand-off views with their read-back and the abstract against release 1.0's. The derivative's
# supply feed points follow its own outline. The layouts repeat exactly only at a fixed thread
# count, so the targets pin 8 threads. SIGNOFF_FLAGS takes --record or --release.
define derived_signoff
	@mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory THREADS=$(THREADS) $(G160_ABSTRACT_REFERENCE) > $(SIGNOFF_LOGS)/release_1_0.log 2>&1 & reference=$$!; \
	$(MAKE) --no-print-directory THREADS=$(THREADS) $(1)-gds $(1)-picture > $(SIGNOFF_LOGS)/$(1)_layout.log 2>&1; layout=$$?; \
	wait $$reference; reference=$$?; cat $(SIGNOFF_LOGS)/$(1)_layout.log; \
	test $$layout -eq 0 || { echo "release $(2): layout failed"; exit 1; }; \
	test $$reference -eq 0 || { tail -20 $(SIGNOFF_LOGS)/release_1_0.log; echo "release 1.0: abstract failed"; exit 1; }
	python3 scripts/feed_points.py $(3)/final.def $(4)
	@$(MAKE) --no-print-directory THREADS=$(THREADS) $(1)-views > $(SIGNOFF_LOGS)/$(1)_views.log 2>&1 & views=$$!; \
	signoff run $(5) -j 8 $(SIGNOFF_FLAGS); status=$$?; \
	wait $$views; views=$$?; cat $(SIGNOFF_LOGS)/$(1)_views.log; \
	$(MAKE) --no-print-directory THREADS=$(THREADS) $(1)-own-checks; own=$$?; \
	echo "release $(2): sign-off command exit $$status, own checks exit $$own, views and abstract exit $$views"; \
	test $$status -eq 0 -a $$own -eq 0 -a $$views -eq 0
endef

signoff-3.0: override THREADS = 8
signoff-3.0:
	$(call derived_signoff,s64,3.0,$(S64_FLOW),signoff/hornblende_dmc_s64_feeds.toml,signoff/hornblende_dmc_s64.toml)

signoff-2.1: override THREADS = 8
signoff-2.1:
	$(call derived_signoff,g160,2.1,$(G160_FLOW),signoff/hornblende_dmc_feeds.toml,signoff/hornblende_dmc_160.toml)

# Sign-off of release 1.3, as run r13 made it. Release 1.1's layout and release 1.2's ECO layout are rebuilt and each
# checked against its run's digest, then the metal-only ECO of release 1.3 is made on release 1.2's
# routed database and judged with the sign-off command, the project's own checks, the hand-off
# views and their read-back, and the release 1.3 test faults. The layouts repeat exactly only at
# a fixed thread count, so both sign-off targets pin 8 threads. SIGNOFF_FLAGS takes --record or
# --release.
signoff-1.3: override THREADS = 8
signoff-1.3: gds
	@mkdir -p $(SIGNOFF_LOGS)
	python3 scripts/feed_points.py $(FLOW_DIR)/final.def signoff/hornblende_dmc_feeds.toml
	@$(MAKE) --no-print-directory THREADS=$(THREADS) eco-gds eco-picture metal-gds metal-picture > $(SIGNOFF_LOGS)/metal_layout.log 2>&1; layout=$$?; \
	cat $(SIGNOFF_LOGS)/metal_layout.log; test $$layout -eq 0 || { echo "release 1.3: layouts failed"; exit 1; }
	@$(MAKE) --no-print-directory THREADS=$(THREADS) metal-start-check-selftest metal-wiring-selftest
	@{ $(MAKE) --no-print-directory THREADS=$(THREADS) metal-views > $(SIGNOFF_LOGS)/metal_views.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/metal_views.status; \
	  $(MAKE) --no-print-directory THREADS=$(THREADS) metal-test-faults > $(SIGNOFF_LOGS)/metal_faults.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/metal_faults.status; } & checks=$$!; \
	signoff run signoff/hornblende_dmc_metal.toml -j 8 $(SIGNOFF_FLAGS); status=$$?; \
	wait $$checks; cat $(SIGNOFF_LOGS)/metal_views.log $(SIGNOFF_LOGS)/metal_faults.log; \
	views=$$(cat $(SIGNOFF_LOGS)/metal_views.status); faults=$$(cat $(SIGNOFF_LOGS)/metal_faults.status); \
	$(MAKE) --no-print-directory THREADS=$(THREADS) metal-own-checks; own=$$?; \
	echo "release 1.3: sign-off command exit $$status, own checks exit $$own, views exit $$views, test faults exit $$faults"; \
	test $$status -eq 0 -a $$own -eq 0 -a $$views -eq 0 -a $$faults -eq 0

# Sign-off of releases 1.1 and 1.2, as run r11 made it: release 1.1's layout to GDS with the sign-off command, the project's own
# checks and the hand-off views and their read-back, then the same for the functional ECO of release
# 1.2 on that layout. The ECO's layout is made while release 1.1 is judged, and release 1.1's own
# checks and views run while the ECO is judged. SIGNOFF_FLAGS takes --record or --release.
signoff-1.2: override THREADS = 8
signoff-1.2: gds
	@mkdir -p $(SIGNOFF_LOGS)
	python3 scripts/feed_points.py $(FLOW_DIR)/final.def signoff/hornblende_dmc_feeds.toml
	@$(MAKE) --no-print-directory THREADS=$(THREADS) eco-gds eco-picture > $(SIGNOFF_LOGS)/eco_layout.log 2>&1 & eco=$$!; \
	signoff run signoff/hornblende_dmc.toml -j 8 $(SIGNOFF_FLAGS); status=$$?; \
	wait $$eco; eco_layout=$$?; cat $(SIGNOFF_LOGS)/eco_layout.log; \
	{ $(MAKE) --no-print-directory THREADS=$(THREADS) own-checks > $(SIGNOFF_LOGS)/own.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/own.status; \
	  $(MAKE) --no-print-directory THREADS=$(THREADS) views views-check > $(SIGNOFF_LOGS)/views.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/views.status; } & checks=$$!; \
	eco_status=1; if [ $$eco_layout -eq 0 ]; then signoff run signoff/hornblende_dmc_eco.toml -j 8 $(SIGNOFF_FLAGS); eco_status=$$?; fi; \
	wait $$checks; cat $(SIGNOFF_LOGS)/own.log $(SIGNOFF_LOGS)/views.log; own=$$(cat $(SIGNOFF_LOGS)/own.status); views=$$(cat $(SIGNOFF_LOGS)/views.status); \
	$(MAKE) --no-print-directory THREADS=$(THREADS) eco-own-checks; eco_own=$$?; \
	$(MAKE) --no-print-directory THREADS=$(THREADS) eco-views; eco_views=$$?; \
	echo "release 1.1: sign-off command exit $$status, own checks exit $$own, views exit $$views"; \
	echo "release 1.2: ECO layout exit $$eco_layout, sign-off command exit $$eco_status, own checks exit $$eco_own, views exit $$eco_views"; \
	test $$status -eq 0 -a $$own -eq 0 -a $$views -eq 0 -a $$eco_layout -eq 0 -a $$eco_status -eq 0 -a $$eco_own -eq 0 -a $$eco_views -eq 0
