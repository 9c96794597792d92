# Hornblende-DMC build

.DEFAULT_GOAL := help
SHELL := /bin/bash
BUILD := build

help:
	@echo "targets: ci bench unit model synth floorplan place route gds signoff views views-check abstract-compare doc-tables picture cell-report"

-include tools/tools.mk
-include tools/unit.mk
-include flow/flow.mk
-include flow/views.mk
-include model/model.mk
-include tb/bench.mk
-include scripts/checks.mk
-include scripts/own.mk
-include scripts/doc.mk

.PHONY: help

# Sign-off of the level: the layout to GDS, the sign-off command, the project's own checks, then
# the hand-off views and their read-back. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: gds
	python3 scripts/feed_points.py $(FLOW_DIR)/final.def signoff/hornblende_dmc_feeds.toml
	signoff run signoff/hornblende_dmc.toml -j 8 $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks; own=$$?; \
	$(MAKE) --no-print-directory views views-check; views=$$?; \
	echo "sign-off command exit $$status, own checks exit $$own, views exit $$views"; test $$status -eq 0 -a $$own -eq 0 -a $$views -eq 0
