include tools/checks.mk

CHECKS := $(BUILD)/checks

# INPUTS
# Every check takes each level's final database, netlist and SPEF, with the
# clock trees, the hold buffers and the ECO that follow scan stitching. The
# ECO2 top is checked with ECO1's lane (LANE_BUILD).
SCAN_STAGE ?= final
SCAN_TOP_NETLIST ?= $(BUILD)/ppg_top/$(SCAN_STAGE).v
SCAN_LANE_NETLIST ?= $(LANE_BUILD)/ppg_lane/$(SCAN_STAGE).v
SCAN_TOP_CHAINS ?= $(BUILD)/ppg_top/reports/scan_chains.txt
SCAN_LANE_CHAINS ?= $(LANE_BUILD)/ppg_lane/reports/scan_chains.txt

RESET_STAGE ?= final
RESET_TOP_NETLIST ?= $(BUILD)/ppg_top/$(RESET_STAGE).v
RESET_LANE_NETLIST ?= $(LANE_BUILD)/ppg_lane/$(RESET_STAGE).v

CHECK_STAGE ?= final
CHECK_TOP_NETLIST ?= $(BUILD)/ppg_top/$(CHECK_STAGE).v
CHECK_LANE_NETLIST ?= $(LANE_BUILD)/ppg_lane/$(CHECK_STAGE).v
CHECK_TOP_DB ?= $(BUILD)/ppg_top/$(CHECK_STAGE).odb
CHECK_LANE_DB ?= $(LANE_BUILD)/ppg_lane/$(CHECK_STAGE).odb
CHECK_LANE_VIEWS ?= $(LANE_BUILD)/ppg_lane/views
CHECK_TOP_DEF ?= $(BUILD)/ppg_top/$(CHECK_STAGE).def

# PARASITICS
# The final layouts are timed with the hand-off parasitics, which are
# extracted from the final DEF as sign-off extracts them. The router's own
# final.spef gives the wires about 10% more capacitance, and read the
# 1.25 GHz ECO top 21 ps worse than sign-off on a path inside the top. One
# model serves every corner. The check fails on a file older than its
# netlist, so make them with the views after every layout run.
check_spef = $(if $(filter final,$(CHECK_STAGE)),$(call level_build,$(1))/$(1)/views/$(1)_slow.spef,$(call level_build,$(1))/$(1)/$(CHECK_STAGE).spef)
CHECK_TOP_SPEF ?= $(call check_spef,ppg_top)
CHECK_LANE_SPEF ?= $(call check_spef,ppg_lane)

# CELL MODELS
# The kit models only its RVT cells. The LVT and SLVT names get copies of
# them, and the shared primitives come first, where every model can see them.
CHECK_CELLS := $(CHECKS)/models/asap7_cells.v
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

$(CHECK_CELLS): $(CELL_MODELS)
	@mkdir -p $(@D)
	@{ sed -n '/^primitive/,/^endprimitive/p' $(filter %INVBUF_RVT_TT_201020.v,$^); \
	  for model in $^; do for flavour in R L SL; do \
	    sed "/^primitive/,/^endprimitive/d; s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model; \
	  done; done; } > $@

# SCAN SHIFT THROUGH EVERY CHAIN
# Lengths come from the stitch reports: the top's chains 0 to 3, then lane
# K's chain j as chain 4+4K+j.
scan_lengths = $(shell awk 'NR > 1 {print "+length" $$1 "=" $$2}' $(SCAN_TOP_CHAINS) 2>/dev/null; \
	for lane in 0 1 2 3; do awk -v lane=$$lane 'NR > 1 {print "+length" (4 + 4 * lane + $$1) "=" $$2}' \
	$(SCAN_LANE_CHAINS) 2>/dev/null; done)
scan_flops = +top_flops=$$(grep -cE '^ *SDF[A-Za-z0-9_]+ ' $(1)) +lane_flops=$$(grep -cE '^ *SDF[A-Za-z0-9_]+ ' $(2))

# $(call scan_run,TOP NETLIST,LANE NETLIST,LOG)
scan_run = $(call check_simulate,scan_shift_tb,$(CHECK_CELLS) tb/fakeram_256x64.sv $(2) $(1) \
	scripts/scan_shift_tb.sv,$(scan_lengths) $(call scan_flops,$(1),$(2)),$(3))

check-scan: $(CHECK_CELLS)
	@mkdir -p $(CHECKS)/scan
	@echo "scan shift, $(SCAN_TOP_NETLIST) with $(SCAN_LANE_NETLIST)"
	@$(call scan_run,$(SCAN_TOP_NETLIST),$(SCAN_LANE_NETLIST),$(CHECKS)/scan/shift.log)
	@sh scripts/verdict.sh $(CHECKS)/scan/shift.log

# FOUR-STATE RESET
# $(call reset_run,TOP NETLIST,LANE NETLIST,LOG)
reset_run = $(call check_simulate,reset_tb,$(CHECK_CELLS) tb/fakeram_256x64.sv $(2) $(1) scripts/reset_tb.sv,,$(3))

check-reset: $(CHECK_CELLS)
	@mkdir -p $(CHECKS)/reset
	@echo "reset from X, $(RESET_TOP_NETLIST) with $(RESET_LANE_NETLIST)"
	@$(call reset_run,$(RESET_TOP_NETLIST),$(RESET_LANE_NETLIST),$(CHECKS)/reset/reset.log)
	@grep -A1 '^checked:' $(CHECKS)/reset/reset.log || true
	@sh scripts/verdict.sh $(CHECKS)/reset/reset.log

# TIMING
# Runs are named LEVEL.MODE.CORNER. A lane run reads the lane's database
# alone with its SPEF, a top run the top's netlist with the lanes' linked in
# and each level's SPEF. With CHECK_LANE_SPEF empty a lane run extracts a
# routed database and estimates a placed one.
corner_code = $(if $(filter fast,$(1)),FF,SS)
mode_sdc = $(if $(filter shift,$(2)),$($(1)_SHIFT_SDC),$($(1)_SDC))
run_level = $(word 1,$(subst ., ,$(1)))
run_mode = $(word 2,$(subst ., ,$(1)))
run_corner = $(word 3,$(subst ., ,$(1)))

# $(call timing_settings,RUN,EDIT)
timing_settings = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SETUP_UNCERTAINTY=$(SETUP_UNCERTAINTY) CHECK_CORNER=$(call run_corner,$(1)) CHECK_MODE=$(call run_mode,$(1)) \
	CHECK_LIBS="$(call corner_libs,$(call corner_code,$(call run_corner,$(1)))) $(SRAM_LIB)" \
	CHECK_SDC=$(call mode_sdc,$(call run_level,$(1)),$(call run_mode,$(1))) CHECK_EDIT=$(2) \
	$(if $(filter ppg_lane,$(call run_level,$(1))),CHECK_DB=$(CHECK_LANE_DB) CHECK_SPEF=$(CHECK_LANE_SPEF), \
	CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) CHECK_LANE_SPEF=$(CHECK_LANE_SPEF))

FLAT_RUNS := ppg_top.func.slow ppg_top.func.fast ppg_top.shift.slow ppg_top.shift.fast
WINDOW_RUNS := ppg_lane.func.slow ppg_lane.func.fast ppg_top.func.slow ppg_top.func.fast
CLOCK_RUNS := ppg_lane.func.slow ppg_lane.func.fast ppg_top.func.slow ppg_top.func.fast

$(CHECKS)/flat/%.log: FORCE
	@mkdir -p $(@D)
	@$(call check_layout,scripts/flat_timing.tcl,$(call timing_settings,$*),$@)

# The window of the top is timed as sign-off times it, on the top's database
# with each lane by its timing view of the corner. Each run leaves a row a
# lane for the window reports.
# $(call window_settings,RUN,EDIT)
window_settings = $(if $(filter ppg_top,$(call run_level,$(1))),PLATFORM_DIR=$(PLATFORM_DIR) \
	CHECK_SETUP_UNCERTAINTY=$(SETUP_UNCERTAINTY) \
	CHECK_CORNER=$(call run_corner,$(1)) CHECK_MODE=$(call run_mode,$(1)) \
	CHECK_LIBS="$(call corner_libs,$(call corner_code,$(call run_corner,$(1)))) $(SRAM_LIB) \
	$(CHECK_LANE_VIEWS)/ppg_lane_$(call run_corner,$(1)).lib" \
	CHECK_SDC=$(call mode_sdc,ppg_top,$(call run_mode,$(1))) CHECK_EDIT=$(2) \
	CHECK_DB=$(CHECK_TOP_DB) CHECK_SPEF=$(CHECK_TOP_SPEF),$(call timing_settings,$(1),$(2)))

$(CHECKS)/window/%.log: FORCE
	@mkdir -p $(@D)
	@rm -rf $(CHECKS)/window/$*.parts
	@$(call check_layout,scripts/window.tcl,$(call window_settings,$*) WINDOW_PARTS=$(CHECKS)/window/$*.parts,$@)

$(CHECKS)/clocks/%.log: FORCE
	@mkdir -p $(@D)
	@$(call check_layout,scripts/clock_tree.tcl,$(call timing_settings,$*),$@)

check-flat-timing: $(addprefix $(CHECKS)/flat/,$(addsuffix .log,$(FLAT_RUNS)))
	@echo "flat timing, $(CHECK_TOP_NETLIST) with $(CHECK_LANE_NETLIST)"
	@sh scripts/verdict.sh $^

check-window: $(addprefix $(CHECKS)/window/,$(addsuffix .log,$(WINDOW_RUNS)))
	@echo "output window, $(CHECK_LANE_DB) and $(CHECK_TOP_DB)"
	@sh scripts/verdict.sh $^

# WINDOW REPORTS
# One report a lane, from the top's runs at SS and FF, written also where a
# lane misses its window, so that the report shows the miss.
WINDOW_REPORTS ?= $(HANDOFF_RECORDS)
WINDOW_REPORT_RUNS := ppg_top.func.slow ppg_top.func.fast

window-reports: $(addprefix $(CHECKS)/window/,$(addsuffix .log,$(WINDOW_REPORT_RUNS)))
	@mkdir -p $(WINDOW_REPORTS)
	@set -e; for lane in 0 1 2 3; do \
		cat $(CHECKS)/window/ppg_top.func.slow.parts/window_lane$$lane.head \
			$(foreach run,$(WINDOW_REPORT_RUNS),$(CHECKS)/window/$(run).parts/window_lane$$lane.$(call run_corner,$(run))) \
			> $(WINDOW_REPORTS)/window_lane$$lane.txt.new; \
		mv $(WINDOW_REPORTS)/window_lane$$lane.txt.new $(WINDOW_REPORTS)/window_lane$$lane.txt; \
		echo "$(WINDOW_REPORTS)/window_lane$$lane.txt"; \
	done
	@sh scripts/verdict.sh $^

check-clocks: $(addprefix $(CHECKS)/clocks/,$(addsuffix .log,$(CLOCK_RUNS)))
	@echo "clock trees, $(CHECK_LANE_DB) and $(CHECK_TOP_NETLIST)"
	@sh scripts/verdict.sh $^

# UTILIZATION AND SLVT
$(CHECKS)/cells/%.log: FORCE
	@mkdir -p $(@D)
	@$(call check_layout,scripts/cell_usage.tcl,CHECK_DB=$(if $(filter ppg_lane,$*),$(CHECK_LANE_DB),$(CHECK_TOP_DB)),$@)

check-cells: $(CHECKS)/cells/ppg_lane.log $(CHECKS)/cells/ppg_top.log
	@echo "cells, $(CHECK_LANE_DB) and $(CHECK_TOP_DB)"
	@sh scripts/verdict.sh $^

# FLOORPLAN AND SPARE CELLS
# The floorplan check of the flow, on each level's final database, where it
# also measures each spare flop's distance to its leaf buffer. The released
# lane may fill at most 62.40% of its core. An ECO lane adds its cells to
# that base and is held to the cell script's band, 62% +/- 1.
CHECK_UTILIZATION_LIMIT := $(if $(ECO),63.00)
$(CHECKS)/floorplan/%.log: FORCE
	@mkdir -p $(@D)
	@$(call check_layout,scripts/check_floorplan.tcl,$(call layout_env,$*) CHECK_UTILIZATION_LIMIT=$(CHECK_UTILIZATION_LIMIT) \
		STAGE_IN=$(if $(filter ppg_lane,$*),$(CHECK_LANE_DB),$(CHECK_TOP_DB)),$@)

check-floorplan: $(CHECKS)/floorplan/ppg_lane.log $(CHECKS)/floorplan/ppg_top.log
	@echo "floorplan and spare cells, $(CHECK_LANE_DB) and $(CHECK_TOP_DB)"
	@grep -h '^spares:' $^
	@sh scripts/verdict.sh $^

# ALL CHECKS
# Each runs to its end, and the target fails if any of them failed.
CHECK_TARGETS := check-scan check-reset check-flat-timing check-window check-clocks check-cells check-floorplan

checks:
	@$(MAKE) -k --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(CHECK_TARGETS)

# BAD INPUTS
# Every check must fail on its own bad input from tests/checks. The timing
# edits go into the lane's database or the top's, the SLVT swap into the
# top's, whose utilization is not judged, and the pin order check reads a
# copy of the top's DEF with two pins swapped.
BAD := $(CHECKS)/bad

check-bad-inputs: $(CHECK_CELLS)
	@mkdir -p $(BAD)
	@sed -f tests/checks/scan_broken_chain.sed $(SCAN_LANE_NETLIST) > $(BAD)/scan_lane.v
	@$(call scan_run,$(SCAN_TOP_NETLIST),$(BAD)/scan_lane.v,$(BAD)/scan.log)
	@sed -f tests/checks/reset_undriven_bvalid.sed $(RESET_TOP_NETLIST) > $(BAD)/reset_top.v
	@$(call reset_run,$(BAD)/reset_top.v,$(RESET_LANE_NETLIST),$(BAD)/reset.log)
	@$(call check_layout,scripts/flat_timing.tcl,$(call timing_settings,ppg_lane.func.slow,tests/checks/flat_loaded_output.tcl),$(BAD)/flat.log)
	@$(call check_layout,scripts/flat_timing.tcl,$(call timing_settings,ppg_lane.func.slow,tests/checks/flat_unclocked_register.tcl),$(BAD)/flat_untimed.log)
	@$(call check_layout,scripts/window.tcl,$(call window_settings,ppg_lane.func.slow,tests/checks/window_loaded_bit.tcl),$(BAD)/window.log)
	@$(call check_layout,scripts/window.tcl,$(call window_settings,ppg_top.func.fast,tests/checks/window_late_top_fclk.tcl),$(BAD)/window_top.log)
	@$(call check_layout,scripts/clock_tree.tcl,$(call timing_settings,ppg_lane.func.slow,tests/checks/clock_late_flop.tcl),$(BAD)/clocks.log)
	@$(call check_layout,scripts/clock_tree.tcl,$(call timing_settings,ppg_top.func.slow,tests/checks/clock_late_axi_flop.tcl),$(BAD)/clocks_axi.log)
	@$(call check_layout,scripts/cell_usage.tcl,CHECK_DB=$(CHECK_TOP_DB) CHECK_EDIT=tests/checks/cells_slvt_swap.tcl,$(BAD)/cells.log)
	@sed -f tests/checks/south_pins_swapped.sed $(CHECK_TOP_DEF) > $(BAD)/south_pins.def
	@python3 flow/south_pins.py $(BAD)/south_pins.def $(BAD)/south_pins.csv > $(BAD)/south_pins.log 2>&1; \
		echo $$? > $(BAD)/south_pins.log.status
	@$(call check_layout,scripts/check_floorplan.tcl,$(call layout_env,ppg_top) STAGE_IN=$(CHECK_TOP_DB) \
		CHECK_EDIT=tests/checks/floorplan_far_spare_flop.tcl,$(BAD)/floorplan.log)
	@sh scripts/verdict.sh --bad $(addprefix $(BAD)/,scan.log reset.log flat.log flat_untimed.log window.log window_top.log clocks.log clocks_axi.log cells.log south_pins.log floorplan.log)

.PHONY: checks check-bad-inputs window-reports check-floorplan $(CHECK_TARGETS)
