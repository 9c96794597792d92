# Hornblende-DMC build

.DEFAULT_GOAL := help
SHELL := /bin/bash
BUILD := build

help:
	@echo "targets: ci bench unit model synth floorplan place route gds signoff"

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

# Sign-off of the level: the layout to GDS, the sign-off command, then the project's own checks
.PHONY: signoff
signoff: gds
	python3 scripts/feed_points.py $(FLOW_DIR)/final.def signoff/hornblende_dmc_feeds.toml
	signoff run signoff/hornblende_dmc.toml -j 8; status=$$?; \
	$(MAKE) --no-print-directory own-checks; own=$$?; \
	echo "sign-off command exit $$status, own checks exit $$own"; test $$status -eq 0 -a $$own -eq 0
