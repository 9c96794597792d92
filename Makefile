# Hornblende-DMC build

.DEFAULT_GOAL := help
SHELL := /bin/bash
BUILD := build

help:
	@echo "targets: model bench synth floorplan place ci signoff"

-include tools/tools.mk
-include tools/unit.mk
-include flow/flow.mk
-include model/model.mk
-include tb/bench.mk
-include scripts/checks.mk
-include scripts/own.mk

.PHONY: help
