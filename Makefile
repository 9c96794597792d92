# Hornblende-DMC build

.DEFAULT_GOAL := help
SHELL := /bin/bash
BUILD := build

help:
	@echo "targets: ci bench unit model synth floorplan place route gds signoff views views-check abstract-compare doc-tables picture cell-report eco-src eco-bench eco-synth eco-start-check eco-layout eco-gds eco-own-checks eco-views"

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

.PHONY: help

# Sign-off of both levels: release 1.1's layout to GDS with the sign-off command, the project's own
# checks and the hand-off views and their read-back, then the same for the functional ECO of release
# 1.2 on that layout. The ECO's layout is made while release 1.1 is judged, and release 1.1's own
# checks and views run while the ECO is judged. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff_logs
.PHONY: signoff
signoff: gds
	@mkdir -p $(SIGNOFF_LOGS)
	python3 scripts/feed_points.py $(FLOW_DIR)/final.def signoff/hornblende_dmc_feeds.toml
	@$(MAKE) --no-print-directory eco-gds eco-picture > $(SIGNOFF_LOGS)/eco_layout.log 2>&1 & eco=$$!; \
	signoff run signoff/hornblende_dmc.toml -j 8 $(SIGNOFF_FLAGS); status=$$?; \
	wait $$eco; eco_layout=$$?; cat $(SIGNOFF_LOGS)/eco_layout.log; \
	{ $(MAKE) --no-print-directory own-checks > $(SIGNOFF_LOGS)/own.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/own.status; \
	  $(MAKE) --no-print-directory views views-check > $(SIGNOFF_LOGS)/views.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/views.status; } & checks=$$!; \
	eco_status=1; if [ $$eco_layout -eq 0 ]; then signoff run signoff/hornblende_dmc_eco.toml -j 8 $(SIGNOFF_FLAGS); eco_status=$$?; fi; \
	wait $$checks; cat $(SIGNOFF_LOGS)/own.log $(SIGNOFF_LOGS)/views.log; own=$$(cat $(SIGNOFF_LOGS)/own.status); views=$$(cat $(SIGNOFF_LOGS)/views.status); \
	$(MAKE) --no-print-directory eco-own-checks; eco_own=$$?; \
	$(MAKE) --no-print-directory eco-views; eco_views=$$?; \
	echo "release 1.1: sign-off command exit $$status, own checks exit $$own, views exit $$views"; \
	echo "release 1.2: ECO layout exit $$eco_layout, sign-off command exit $$eco_status, own checks exit $$eco_own, views exit $$eco_views"; \
	test $$status -eq 0 -a $$own -eq 0 -a $$views -eq 0 -a $$eco_layout -eq 0 -a $$eco_status -eq 0 -a $$eco_own -eq 0 -a $$eco_views -eq 0
