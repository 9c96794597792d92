# Own sign-off scripts, for the targets that the sign-off command does not measure

OWN_DIR := $(BUILD)/own
OWN_SCRIPTS := scripts/own
OWN_CASES := tests/cases/own
OWN_FLOW := $(BUILD)/pnr
OWN_PYTHON := python3

# Latest layout database of the flow. The final DEF holds the same layout, but the router stops
# reading it at the generated via rules of the grid, so the database is read instead.
OWN_STAGES := 12_eco 11_fill 10_antenna 9_detail_route 8_global_route 7_cts 6_detail_place
OWN_LAYOUT ?= $(firstword $(foreach stage,$(OWN_STAGES),$(wildcard $(OWN_FLOW)/$(stage).odb)) $(OWN_FLOW)/12_eco.odb)
OWN_NETLIST ?= $(BUILD)/syn/hornblende_dmc.v
OWN_CHAIN_REPORT ?= $(wildcard $(OWN_FLOW)/logs/5_global_place.log)
OWN_EXPECT := $(OWN_SCRIPTS)/expect_failure.sh

# Simulator command templates
include tools/own.mk
OWN_SIMULATION := --simulate '$(own_simulate)' --library '$(own_library)'

.PHONY: own-checks own-selftest own-utilization own-scan own-reset own-latency own-clocks own-lanes own-read-window own-window-race own-burst-windows own-current own-selftest-utilization own-selftest-scan own-selftest-reset own-selftest-latency own-selftest-clocks own-selftest-lanes own-selftest-read-window own-selftest-window-race own-selftest-burst-windows own-selftest-current

# A release whose read lanes copy the read window (release 1.4 on) sets OWN_RACE_CHECK to own-window-race,
# and to own-window-race own-burst-windows where the lanes also copy the burst windows
OWN_RACE_CHECK ?=
OWN_CHECKS := own-scan own-reset own-latency own-clocks own-lanes own-read-window $(OWN_RACE_CHECK) own-current own-utilization
OWN_SELFTESTS := $(patsubst own-%,own-selftest-%,$(OWN_CHECKS))

# Run every check, or every bad input, to the end and count the results
own-checks:
	@passed=0; failed=0; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$$check failed"; fi; done; \
	echo "own checks: $$passed passed, $$failed failed"; test $$failed -eq 0

own-selftest:
	@caught=0; missed=0; for case in $(OWN_SELFTESTS); do \
	  if $(MAKE) --no-print-directory $$case; then caught=$$((caught + 1)); else missed=$$((missed + 1)); echo "$$case missed"; fi; done; \
	echo "own self-test: $$caught targets caught their bad inputs, $$missed missed"; test $$missed -eq 0

$(OWN_DIR) $(OWN_DIR)/cases:
	@mkdir -p $@

# Outline against the one fixed at RTL freeze, lane region density, and utilization as a figure. An
# implementation in an outline of its own gives the settings file that fixes it in OWN_OUTLINE_SETTINGS.
OWN_OUTLINE_SETTINGS ?=
own_outline = $(if $(OWN_OUTLINE_SETTINGS),OWN_OUTLINE_SETTINGS=$(OWN_OUTLINE_SETTINGS) )

own-utilization: | $(OWN_DIR)
	@echo "== utilization of $(OWN_LAYOUT)"
	@$(own_outline)OWN_LAYOUT=$(OWN_LAYOUT) OWN_NETLIST=$(OWN_NETLIST) $(run_layout) $(OWN_SCRIPTS)/utilization.tcl > $(OWN_DIR)/utilization.log 2>&1; status=$$?; \
	grep -E '^(FAIL|PASS|outline|layout|netlist|region|reading|Error)' $(OWN_DIR)/utilization.log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(OWN_DIR)/utilization.log; then echo "FAIL utilization: the check did not run, see $(OWN_DIR)/utilization.log"; fi; exit $$status

own-selftest-utilization: | $(OWN_DIR)/cases
	@echo "== utilization check on a layout with a wider die"
	@CASE_INPUT=$(OWN_LAYOUT) CASE_OUTPUT=$(OWN_DIR)/cases/other_outline.odb $(run_layout) $(OWN_CASES)/other_outline.tcl > $(OWN_DIR)/cases/other_outline_setup.log 2>&1 \
	  || { tail -5 $(OWN_DIR)/cases/other_outline_setup.log; exit 1; }
	@$(own_outline)OWN_LAYOUT=$(OWN_DIR)/cases/other_outline.odb OWN_NETLIST=$(OWN_NETLIST) $(OWN_EXPECT) other-outline $(OWN_DIR)/cases/other_outline.log \
	  "FAIL outline: the die" $(run_layout) $(OWN_SCRIPTS)/utilization.tcl
	@echo "== utilization check on a crowded lane region"
	@CASE_INPUT=$(OWN_LAYOUT) CASE_OUTPUT=$(OWN_DIR)/cases/crowded_lane.odb $(run_layout) $(OWN_CASES)/crowded_lane.tcl > $(OWN_DIR)/cases/crowded_lane_setup.log 2>&1 \
	  || { tail -5 $(OWN_DIR)/cases/crowded_lane_setup.log; exit 1; }
	@$(own_outline)OWN_LAYOUT=$(OWN_DIR)/cases/crowded_lane.odb OWN_NETLIST=$(OWN_NETLIST) $(OWN_EXPECT) crowded-lane $(OWN_DIR)/cases/crowded_lane.log \
	  "region lane3 is" $(run_layout) $(OWN_SCRIPTS)/utilization.tcl

# Scan shift through every chain of the layout's netlist, written afresh unless one is given
OWN_SCAN_NETLIST ?=
own_scan_netlist = $(or $(OWN_SCAN_NETLIST),$(OWN_DIR)/scan/netlist.v)

define own_write_netlist
	@mkdir -p $(OWN_DIR)/scan
	@$(if $(OWN_SCAN_NETLIST),echo "netlist given: $(OWN_SCAN_NETLIST)",OWN_LAYOUT=$(OWN_LAYOUT) OWN_NETLIST_OUT=$(OWN_DIR)/scan/netlist.v \
	  $(run_layout) $(OWN_SCRIPTS)/write_netlist.tcl > $(OWN_DIR)/scan/netlist.log 2>&1 \
	  || { tail -3 $(OWN_DIR)/scan/netlist.log; echo "FAIL scan shift: no netlist from $(OWN_LAYOUT)"; exit 1; })
endef

own-scan:
	@echo "== scan shift on the netlist of $(or $(OWN_SCAN_NETLIST),$(OWN_LAYOUT))"
	$(own_write_netlist)
	@$(OWN_PYTHON) $(OWN_SCRIPTS)/scan_shift.py $(own_scan_netlist) --out $(OWN_DIR)/scan $(OWN_SIMULATION) $(if $(OWN_CHAIN_REPORT),--chain-report $(OWN_CHAIN_REPORT))

own-selftest-scan: | $(OWN_DIR)/cases
	@echo "== scan shift on a netlist with one scan connection cut"
	$(own_write_netlist)
	@$(OWN_PYTHON) $(OWN_CASES)/cut_scan_chain.py $(own_scan_netlist) $(OWN_DIR)/cases/cut_chain.v
	@$(OWN_EXPECT) cut-chain $(OWN_DIR)/cases/cut_chain.log "no delay carries the pattern" \
	  $(OWN_PYTHON) $(OWN_SCRIPTS)/scan_shift.py $(OWN_DIR)/cases/cut_chain.v --out $(OWN_DIR)/cases/cut_chain $(OWN_SIMULATION)

# Control outputs and clock gate enables after the minimum resets, from an unknown start, on the RTL,
# first with the ports idle and then with a write and a read on each client port and APB transfers.
# The functional bench's device model answers the reads.
OWN_DESIGN ?= design.json
# A speed grade's core period, where one is set, reaches the RTL benches as +period_ns
OWN_RTL_SIM = $(OWN_PYTHON) $(OWN_SCRIPTS)/simulate_rtl.py --design $(OWN_DESIGN) $(OWN_SIMULATION) $(if $(CORE_PERIOD),--plusarg period_ns=$(CORE_PERIOD))
OWN_RESET_DEVICES = $(foreach file,dmc_bench_pkg dmc_reference_model ddr_device_model,--support tb/$(file).sv)
OWN_RESET_SIM = $(OWN_RTL_SIM) $(OWN_RESET_DEVICES) $(OWN_SCRIPTS)/reset_x_tb.sv --name reset --top reset_x_tb

own-reset: | $(OWN_DIR)
	@echo "== control outputs after reset, from an unknown start"
	@$(OWN_RESET_SIM) --log $(OWN_DIR)/reset/reset.log

own-selftest-reset: | $(OWN_DIR)/cases
	@echo "== reset check with the memory reset left out"
	@$(OWN_EXPECT) memory-reset-left-out $(OWN_DIR)/cases/memory_reset_left_out.log "unknown: dram_" \
	  $(OWN_RESET_SIM) --log $(OWN_DIR)/cases/memory_reset_left_out_sim.log --plusarg own_skip_reset=mem_rst_n
	@echo "== reset check with a clock gate enable taken from a register without reset"
	@$(OWN_PYTHON) $(OWN_CASES)/unreset_enable.py rtl/dmc_client.v $(OWN_DIR)/cases/unreset_enable_client.v
	@$(OWN_EXPECT) unreset-enable $(OWN_DIR)/cases/unreset_enable.log "unknown: clock gate enable at .*u_flag_gate" \
	  $(OWN_RESET_SIM) --log $(OWN_DIR)/cases/unreset_enable_sim.log --replace rtl/dmc_client.v=$(OWN_DIR)/cases/unreset_enable_client.v
	@echo "== reset check with a clock gate enable that takes a register without reset on each request"
	@$(OWN_PYTHON) $(OWN_CASES)/unreset_request_enable.py rtl/dmc_client.v $(OWN_DIR)/cases/unreset_request_enable_client.v
	@$(OWN_EXPECT) unreset-request-enable $(OWN_DIR)/cases/unreset_request_enable.log "unknown: clock gate enable at .*u_flag_gate.* in the request phase" \
	  $(OWN_RESET_SIM) --log $(OWN_DIR)/cases/unreset_request_enable_sim.log --replace rtl/dmc_client.v=$(OWN_DIR)/cases/unreset_request_enable_client.v

# Clock insertion, skew and clock-tree slew of the routed layout, by mode and corner
OWN_SIGNOFF_PARASITICS ?= $(BUILD)/signoff/hornblende_dmc/parasitics
OWN_TIMING = $(OWN_PYTHON) $(OWN_SCRIPTS)/timing_runs.py --run '$(run_layout)' --signoff-parasitics $(OWN_SIGNOFF_PARASITICS)

own-clocks: | $(OWN_DIR)
	@echo "== clock insertion, skew and slew of $(OWN_LAYOUT)"
	@$(OWN_TIMING) $(OWN_SCRIPTS)/clock_tree.tcl --name clocks --layout $(OWN_LAYOUT) --out $(OWN_DIR)/clocks

# Parasitics of the layout, for the bad inputs that load one net. The layout is not a prerequisite,
# so that a check never starts the flow.
define own_case_parasitics
	@mkdir -p $(OWN_DIR)/cases
	@if [ ! $(OWN_DIR)/cases/layout.spef -nt $(OWN_LAYOUT) ]; then \
	  OWN_LAYOUT=$(OWN_LAYOUT) OWN_SPEF=$(OWN_DIR)/cases/layout.spef $(run_layout) $(OWN_SCRIPTS)/extract.tcl > $(OWN_DIR)/cases/layout_extract.log 2>&1 \
	  || { tail -5 $(OWN_DIR)/cases/layout_extract.log; exit 1; }; fi
endef

own-selftest-clocks:
	@echo "== clock check on parasitics with 0.5 pF on a strobe net of lane 3"
	$(own_case_parasitics)
	@mkdir -p $(OWN_DIR)/cases/loaded_lane
	@$(OWN_PYTHON) $(OWN_CASES)/loaded_net.py $(OWN_DIR)/cases/layout.spef $(OWN_DIR)/cases/loaded_lane/slow_1p08V_125C.spef --lane-strobe 3
	@$(OWN_EXPECT) loaded-lane-net $(OWN_DIR)/cases/loaded_lane.log "FAIL func slow dqs_rd3: skew" \
	  $(OWN_PYTHON) $(OWN_SCRIPTS)/timing_runs.py --run '$(run_layout)' --signoff-parasitics $(OWN_DIR)/cases/loaded_lane \
	  $(OWN_SCRIPTS)/clock_tree.tcl --name clocks --layout $(OWN_LAYOUT) --out $(OWN_DIR)/cases/loaded_lane --modes func --corners slow
	@echo "== clock check with a clock-path slew limit of 50 ps"
	@OWN_EXTRA_SDC=$(OWN_CASES)/clock_slew_limit.sdc $(OWN_EXPECT) clock-slew-limit $(OWN_DIR)/cases/clock_slew_limit.log "FAIL func typical slew" \
	  $(OWN_TIMING) $(OWN_SCRIPTS)/clock_tree.tcl --name clocks --layout $(OWN_LAYOUT) --out $(OWN_DIR)/cases/clock_slew_limit --modes func --corners typical

# Per-lane write offsets and read strobe insertion at both corners, and the table for the documents
own-lanes: | $(OWN_DIR)
	@echo "== lane offsets and read strobe insertion of $(OWN_LAYOUT)"
	@$(OWN_TIMING) $(OWN_SCRIPTS)/lane_offsets.tcl --name lanes --layout $(OWN_LAYOUT) --out $(OWN_DIR)/lanes --modes func --corners "slow fast"; status=$$?; \
	$(OWN_PYTHON) $(OWN_SCRIPTS)/lane_table.py $(OWN_DIR)/lanes/figures.txt $(OWN_DIR)/lane_table.rst || status=1; exit $$status

own-selftest-lanes:
	@echo "== lane check on parasitics with 2 pF on dram_dq_out[17] of lane 2"
	$(own_case_parasitics)
	@mkdir -p $(OWN_DIR)/cases/loaded_dq
	@$(OWN_PYTHON) $(OWN_CASES)/loaded_net.py $(OWN_DIR)/cases/layout.spef $(OWN_DIR)/cases/loaded_dq/fast_1p32V_m40C.spef --net 'dram_dq_out[17]' --picofarads 2.0
	@$(OWN_EXPECT) loaded-dq $(OWN_DIR)/cases/loaded_dq.log "FAIL fast lane 2" \
	  $(OWN_PYTHON) $(OWN_SCRIPTS)/timing_runs.py --run '$(run_layout)' --signoff-parasitics $(OWN_DIR)/cases/loaded_dq \
	  $(OWN_SCRIPTS)/lane_offsets.tcl --name lanes --layout $(OWN_LAYOUT) --out $(OWN_DIR)/cases/loaded_dq --modes func --corners fast

# Hold of the falling-edge read window to dram_rd_en at the fast corner, timed without the duty
# latency and the hold exception that the func constraints give it
OWN_WINDOW = env OWN_WINDOW_SDC=$(1)/func_window.sdc $(OWN_TIMING) $(OWN_SCRIPTS)/read_window.tcl --name 'read window' \
  --layout $(OWN_LAYOUT) --out $(1) --modes func --corners fast

own-read-window: | $(OWN_DIR)
	@echo "== read window hold of $(OWN_LAYOUT)"
	@$(call OWN_WINDOW,$(OWN_DIR)/read_window)

own-selftest-read-window: | $(OWN_DIR)/cases
	@echo "== read window check with dram_rd_en held 3 ns past the clk_mem fall"
	@OWN_EXTRA_SDC=$(OWN_CASES)/read_window_hold.sdc $(OWN_EXPECT) read-window-hold $(OWN_DIR)/cases/read_window_hold.log \
	  "FAIL read window: hold slack" $(call OWN_WINDOW,$(OWN_DIR)/cases/read_window_hold)

# Race of each read lane's window copies against the strobe edge that a window close makes, at
# both corners
OWN_RACE = $(OWN_TIMING) $(OWN_SCRIPTS)/window_race.tcl --name 'window race' --layout $(OWN_LAYOUT) --out $(1) --modes func --corners "slow fast"

own-window-race: | $(OWN_DIR)
	@echo "== window copies' race of $(OWN_LAYOUT)"
	@$(call OWN_RACE,$(OWN_DIR)/window_race)

own-selftest-window-race: | $(OWN_DIR)/cases
	@echo "== window race on parasitics with 0.3 pF on lane 5's rising-edge window copy"
	$(own_case_parasitics)
	@mkdir -p $(OWN_DIR)/cases/loaded_copy
	@$(OWN_PYTHON) $(OWN_CASES)/loaded_net.py $(OWN_DIR)/cases/layout.spef $(OWN_DIR)/cases/loaded_copy/fast_1p32V_m40C.spef --net 'u_rd_lane5.window_rise_q' --picofarads 0.3
	@$(OWN_EXPECT) loaded-copy $(OWN_DIR)/cases/loaded_copy.log "FAIL window race: fast lane 5 rise-edge copy sets up" \
	  $(OWN_PYTHON) $(OWN_SCRIPTS)/timing_runs.py --run '$(run_layout)' --signoff-parasitics $(OWN_DIR)/cases/loaded_copy \
	  $(OWN_SCRIPTS)/window_race.tcl --name 'window race' --layout $(OWN_LAYOUT) --out $(OWN_DIR)/cases/loaded_copy --modes func --corners fast

# Burst windows of each read lane against the strobe edges at both ends of the phase range and the
# fall of a floating pulse, at both corners. OWN_BURST_TABLE names another table of the lanes' copies.
OWN_BURST_TABLE ?=
OWN_BURST = env OWN_BURST_TABLE=$(OWN_BURST_TABLE) $(OWN_PYTHON) $(OWN_SCRIPTS)/timing_runs.py --run '$(run_layout)' --signoff-parasitics $(2) \
  $(OWN_SCRIPTS)/burst_windows.tcl --name 'burst windows' --layout $(OWN_LAYOUT) --out $(1) --modes func --corners "$(3)"

own-burst-windows: | $(OWN_DIR)
	@echo "== read lanes' burst windows of $(OWN_LAYOUT)"
	@rm -f $(OWN_DIR)/burst_windows/figures.txt
	@$(call OWN_BURST,$(OWN_DIR)/burst_windows,$(OWN_SIGNOFF_PARASITICS),slow fast); status=$$?; \
	count=$$(cat $(OWN_DIR)/burst_windows/figures.txt 2>/dev/null | grep -c margin_low); \
	if [ $$count -ne 10 ]; then echo "FAIL burst windows: $$count of 10 figures (5 items, 2 corners) in $(OWN_DIR)/burst_windows/figures.txt"; status=1; fi; exit $$status

# The loaded copy must be the rising window's opening copy of the table in use
OWN_BURST_LOADED ?= burst_rise_q

own-selftest-burst-windows: | $(OWN_DIR)/cases
	@echo "== burst windows on parasitics with 3 pF on lane 5's $(OWN_BURST_LOADED)"
	$(own_case_parasitics)
	@mkdir -p $(OWN_DIR)/cases/loaded_burst
	@$(OWN_PYTHON) $(OWN_CASES)/loaded_net.py $(OWN_DIR)/cases/layout.spef $(OWN_DIR)/cases/loaded_burst/slow_1p08V_125C.spef --net 'u_rd_lane5.$(OWN_BURST_LOADED)' --picofarads 3.0
	@$(OWN_EXPECT) loaded-burst-copy $(OWN_DIR)/cases/loaded_burst.log "FAIL burst windows: slow lane 5 rise_open margin" \
	  $(call OWN_BURST,$(OWN_DIR)/cases/loaded_burst,$(OWN_DIR)/cases/loaded_burst,slow)
	@echo "== burst windows on parasitics with 20 pF on a strobe net of lane 5"
	@mkdir -p $(OWN_DIR)/cases/late_strobe
	@$(OWN_PYTHON) $(OWN_CASES)/loaded_net.py $(OWN_DIR)/cases/layout.spef $(OWN_DIR)/cases/late_strobe/slow_1p08V_125C.spef --lane-strobe 5 --picofarads 20.0
	@$(OWN_EXPECT) late-burst-strobe $(OWN_DIR)/cases/late_strobe.log "FAIL burst windows: slow lane 5 [a-z]*_close margin" \
	  $(call OWN_BURST,$(OWN_DIR)/cases/late_strobe,$(OWN_DIR)/cases/late_strobe,slow)

# Current density in the grid, from the currents of the sign-off run's static IR analysis
OWN_IR_DIR ?= $(BUILD)/signoff/hornblende_dmc/ir
OWN_IR_LAYOUT ?= $(OWN_FLOW)/12_eco.odb
own_currents = $(wildcard $(OWN_IR_DIR)/*.current.csv)

define own_current_density
	@OWN_LAYOUT=$(1) OWN_CURRENTS="$(2)" $(run_layout) $(OWN_SCRIPTS)/current_density.tcl > $(3) 2>&1; status=$$?; \
	grep -E '^(FAIL|PASS|DC limits|net|no |Error)' $(3) | head -40; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(3); then echo "FAIL current density: the check did not run, see $(3)"; fi; exit $$status
endef

own-current: | $(OWN_DIR)
	@echo "== current density in the grid of $(OWN_IR_LAYOUT)"
	@if [ -z "$(own_currents)" ]; then echo "FAIL current density: no $(OWN_IR_DIR)/NET.current.csv, so the sign-off run's ir check has not run"; exit 1; fi
	$(call own_current_density,$(OWN_IR_LAYOUT),$(own_currents),$(OWN_DIR)/current_density.log)

own-selftest-current: | $(OWN_DIR)/cases
	@echo "== current density check on a current file with one overdriven segment"
	@mkdir -p $(OWN_DIR)/cases/overdriven
	@name=VDD.current.csv; if [ -n "$(own_currents)" ]; then name=$(notdir $(firstword $(own_currents))); \
	  cp $(firstword $(own_currents)) $(OWN_DIR)/cases/grid.current.csv; layout=$(OWN_IR_LAYOUT); \
	else echo "no sign-off current file: taking the currents of $(OWN_LAYOUT) from its own grid analysis"; layout=$(OWN_LAYOUT); \
	  CASE_INPUT=$(OWN_LAYOUT) CASE_OUTPUT=$(OWN_DIR)/cases/grid.current.csv $(run_layout) $(OWN_CASES)/grid_currents.tcl > $(OWN_DIR)/cases/grid_currents.log 2>&1 \
	  || { tail -5 $(OWN_DIR)/cases/grid_currents.log; exit 1; }; fi; \
	planted=$$($(OWN_PYTHON) $(OWN_CASES)/overdriven_segment.py $(OWN_DIR)/cases/grid.current.csv $(OWN_DIR)/cases/overdriven/$$name) && \
	echo "$$planted" && OWN_LAYOUT=$$layout OWN_CURRENTS=$(OWN_DIR)/cases/overdriven/$$name $(OWN_EXPECT) overdriven-segment \
	  $(OWN_DIR)/cases/overdriven_segment.log "$${planted%%:*}" $(run_layout) $(OWN_SCRIPTS)/current_density.tcl

# Read latency from the read crossing's exit to the client ports, on the RTL
OWN_LATENCY_SIM = $(OWN_RTL_SIM) $(OWN_SCRIPTS)/read_latency_tb.sv --name latency --top read_latency_tb

own-latency: | $(OWN_DIR)
	@echo "== read latency from the read crossing's exit to the client ports"
	@$(OWN_LATENCY_SIM) --log $(OWN_DIR)/latency/latency.log

own-selftest-latency: | $(OWN_DIR)/cases
	@echo "== latency check with the measured responses delayed by a cycle"
	@$(OWN_EXPECT) delayed-response $(OWN_DIR)/cases/delayed_response.log "FAIL latency: worst 5 core cycles" \
	  $(OWN_LATENCY_SIM) --log $(OWN_DIR)/cases/delayed_response_sim.log --plusarg own_delay_response

# Launch paths of every write lane by part (clock, clock to output, cells, wires), at both corners,
# on the router's nominal extraction of the layout; a report for the run records, not a check
.PHONY: lane-paths
lane-paths: | $(OWN_DIR)
	@echo "== write launch paths of $(OWN_LAYOUT)"
	@OWN_LAYOUT=$(OWN_LAYOUT) OWN_SPEF=$(OWN_DIR)/lane_paths.spef $(run_layout) $(OWN_SCRIPTS)/extract.tcl > $(OWN_DIR)/lane_paths_extract.log 2>&1 \
	  || { tail -5 $(OWN_DIR)/lane_paths_extract.log; exit 1; }
	@for corner in slow fast; do OWN_CORNER=$$corner OWN_LAYOUT=$(OWN_LAYOUT) OWN_SPEF=$(OWN_DIR)/lane_paths.spef \
	  $(run_layout) $(OWN_SCRIPTS)/lane_paths.tcl > $(OWN_DIR)/lane_paths_$$corner.log 2>&1 || { tail -5 $(OWN_DIR)/lane_paths_$$corner.log; exit 1; }; done
	@grep -h '^dram_' $(OWN_DIR)/lane_paths_slow.log $(OWN_DIR)/lane_paths_fast.log > $(OWN_DIR)/lane_paths.txt
	@$(OWN_PYTHON) $(OWN_SCRIPTS)/lane_paths_table.py $(OWN_DIR)/lane_paths.txt

# Power of the sign-off run by unit, cell class and clock; a report for the run records, not a check
POWER_INSTANCES ?= $(BUILD)/signoff/hornblende_dmc/power/instances.tsv
POWER_NETLIST ?= $(OWN_FLOW)/final.v
POWER_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(or $(SRAM_MASTER),RM_IHPSG13_1P_256x64_c2_bm_bist)_typ_1p20V_25C.lib

.PHONY: power-report
power-report: | $(OWN_DIR)
	@echo "== power of $(POWER_INSTANCES) by unit, cell class and clock"
	@$(OWN_PYTHON) scripts/power_report.py $(POWER_INSTANCES) $(POWER_NETLIST) --liberty $(POWER_LIBERTY) --out $(OWN_DIR)/power_report.rst
