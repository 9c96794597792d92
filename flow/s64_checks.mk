# Own checks, hand-off views and floorplan check of release 3.0
#
# They run on the derivative's layout in its own folder through its flow make, which names the
# 64x64 SRAM. The own checks read the sign-off command's parasitics and currents of the
# derivative's configuration, and hold the die and core to the outline fixed in its settings file.
# The abstract is compared with release 1.0's for pin names, directions, layers, edges and order
# only, since its outline and pin positions differ by design.
S64_SIGNOFF_OUT := $(BUILD)/signoff/hornblende_dmc_s64
S64_OWN = OWN_DESIGN=$(S64_DIR)/design.json OWN_CHAIN_REPORT=$(S64_FLOW)/logs/5_global_place.log \
	OWN_SIGNOFF_PARASITICS=$(S64_SIGNOFF_OUT)/parasitics OWN_IR_DIR=$(S64_SIGNOFF_OUT)/ir OWN_OUTLINE_SETTINGS=$(S64_SETTINGS)
S64_ABSTRACT := ABSTRACT_RELEASE_DIR=$(abspath $(BUILD))/release_1_0 ABSTRACT_COMPARE_FLAGS=--pin-order

.PHONY: s64-own-checks s64-views s64-abstract-compare s64-abstract-order-selftest s64-check-floorplan
s64-own-checks: s64-src
	@$(S64_MAKE) own-checks $(S64_OWN)

# Release 1.0's abstract is built by this make, outside the derivative's variables, which its own
# flow must not see
S64_ABSTRACT_REFERENCE := $(abspath $(BUILD))/release_1_0/$(DESIGN_TOP).lef
s64-views: s64-src
	@$(MAKE) --no-print-directory $(S64_ABSTRACT_REFERENCE)
	@$(S64_MAKE) views views-check abstract-compare VIEWS_DIR=$(S64_DIR)/views $(S64_ABSTRACT)
s64-abstract-compare: s64-src
	@$(MAKE) --no-print-directory $(S64_ABSTRACT_REFERENCE)
	@$(S64_MAKE) abstract-compare VIEWS_DIR=$(S64_DIR)/views $(S64_ABSTRACT)

# The pin order comparison on bad copies of the derivative's abstract
s64-abstract-order-selftest: s64-src
	@$(MAKE) --no-print-directory $(S64_ABSTRACT_REFERENCE)
	@$(S64_MAKE) abstract-order-selftest VIEWS_DIR=$(S64_DIR)/views $(S64_ABSTRACT)

# Floorplan and scan targets on the derivative's placed database and settings
s64-check-floorplan: s64-src
	@$(S64_MAKE) check-floorplan CHECK_RELEASE_SETTINGS=$(S64_SETTINGS)

# The same check must fail on a copy with client 2's SRAM turned over and the old-burst SRAM moved
# out of the column. The other planted faults of the floorplan check hold for the derivative too.
S64_CHECK_DIR := $(S64_DIR)/checks
S64_COLUMN_FAULTS := "u_sram_client2 is MX, not R0" "SRAM column centre is not aligned"
.PHONY: s64-check-floorplan-faults
s64-check-floorplan-faults: s64-place
	@echo "== floorplan check on the derivative's layout with its SRAM column broken"
	@mkdir -p $(S64_CHECK_DIR)
	@SRAM_MASTER=$(S64_SRAM) CASE_INPUT=$(S64_FLOW)/6_detail_place.odb CASE_OUTPUT=$(S64_CHECK_DIR)/column_faults.odb \
	  $(run_layout) tests/cases/own/column_faults.tcl > $(S64_CHECK_DIR)/column_faults_setup.log 2>&1 \
	  || { tail -20 $(S64_CHECK_DIR)/column_faults_setup.log; exit 1; }
	@if SRAM_MASTER=$(S64_SRAM) CHECK_RELEASE_SETTINGS=$(S64_SETTINGS) CHECK_DB=$(S64_CHECK_DIR)/column_faults.odb \
	  $(run_layout) scripts/check_floorplan.tcl > $(S64_CHECK_DIR)/column_faults.log 2>&1; then echo "the check passed a faulty layout"; exit 1; fi
	@caught=0; missed=0; for message in $(S64_COLUMN_FAULTS); do \
	  if grep -q "^FAIL.*$$message" $(S64_CHECK_DIR)/column_faults.log; then caught=$$((caught + 1)); echo "caught: $$message"; \
	  else missed=$$((missed + 1)); echo "missed: $$message"; fi; done; \
	echo "planted column faults: $$caught caught, $$missed missed"; test $$missed -eq 0

# Tables of the integration notes from the derivative's views and own checks, in a folder of their
# own beside those of releases 1.1 to 2.0, whose pin positions differ
S64_DOC_GENERATED := doc/generated/s64
.PHONY: s64-doc-tables
s64-doc-tables:
	@$(S64_MAKE) doc-tables VIEWS_DIR=$(S64_DIR)/views OWN_DIR=$(S64_DIR)/own DOC_GENERATED=$(S64_DOC_GENERATED)

# Power of the derivative's sign-off run by unit, cell class and clock; a report for the run records
.PHONY: s64-power-report
s64-power-report:
	@$(S64_MAKE) power-report POWER_INSTANCES=$(S64_SIGNOFF_OUT)/power/instances.tsv
