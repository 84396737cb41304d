# HAND-OFF CONSTRAINTS
# The delivered SDC of each level and mode is written from a timing session
# on the routed level, after the clock tree, with every port budget resolved
# to a plain input or output delay. Chip integration then needs none of the
# procedures that the project's own SDC sources.
HANDOFF_MODES := func shift
HANDOFF_VIEWS := slow typical fast
HANDOFF_LOGS ?= $(BUILD)/checks/handoff
SIGNOFF_DIR ?= build/signoff

handoff_source = $(if $(filter shift,$(2)),$($(1)_SHIFT_SDC),$($(1)_SDC))
handoff_sdc = $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc
handoff_sdcs = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach view,$(HANDOFF_VIEWS),\
	$(call handoff_sdc,$(level),$(mode),$(view)))))
handoff_view_libs = $(call gate_libs,$(if $(filter slow,$(2)),$(CELL_LIBS) $($(1)_MACRO_LIBS),$(if $(filter fast,$(2)),\
	$(FAST_CELL_LIBS) $($(1)_FAST_MACRO_LIBS),$(call corner_libs,TT) $($(1)_TYPICAL_MACRO_LIBS))))

# CLOCK GATES
# In the kit's clock gates only an unconditional arc carries the rising
# edge, beside a falling arc under "(ENA) + (!ENA * SE)". The timer drops
# the unconditional arc once a constant makes that condition true, as
# scan_mode does at SE in shift mode, so the registers behind the gate get
# no rising edge. Sign-off times through the gates. Both sessions below
# therefore read copies of the sequential views whose conditional arc
# carries no condition (flow/gate_arcs.awk), and chip integration must time
# shift mode so too.
GATE_LIB_DIR := $(BUILD)/gate_libs
gate_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(GATE_LIB_DIR)/$(notdir $(lib)),$(lib)))
$(GATE_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib flow/gate_arcs.awk
	@mkdir -p $(@D)
	@awk -f flow/gate_arcs.awk $< > $@

# Each file is written in a session of one corner with that corner's view
# parasitics, as sign-off times the level, in OpenROAD from the final DEF as
# sign-off reads it.
# $(call handoff_sdc_rule,LEVEL,MODE,VIEW)
define handoff_sdc_rule
$(call handoff_sdc,$(1),$(2),$(3)): $(BUILD)/$(1)/final.def $(BUILD)/$(1)/views/$(1)_$(3).spef $(call handoff_source,$(1),$(2)) \
		$(if $(filter func,$(2)),$(call sdc_files,$(1))) $(call handoff_view_libs,$(1),$(3)) flow/handoff_sdc.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "$(1): hand-off SDC of $(2) at $(3), $$@"
	@DESIGN=$(1) SDC_FILE=$(call handoff_source,$(1),$(2)) VIEW=$(3) \
		CELL_LIBS="$(call handoff_view_libs,$(1),$(3))" TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $($(1)_MACRO_LEFS)" \
		DEF_FILE=$(BUILD)/$(1)/final.def SPEF=$(BUILD)/$(1)/views/$(1)_$(3).spef HANDOFF_SDC=$$@ \
		$(EXTRACT_CMD) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1).$(2).$(3).write.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/$(1).$(2).$(3).write.log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach view,$(HANDOFF_VIEWS),\
	$(eval $(call handoff_sdc_rule,$(level),$(mode),$(view))))))

handoff-sdc: $(handoff_sdcs)

# CLEAN SESSIONS
# Runs are named LEVEL.MODE.CORNER. Each reads only what the hand-off holds:
# the level's netlist, the corner's Liberty (at the top with the lane's
# timing view) and SPEF, and the delivered SDC of the corner. Its worst
# setup and hold slacks must equal sign-off's figures of the same mode and
# corner within 1 ps, at SS, TT and FF, and only a clock's output port may
# end no timed path.

# The sessions run in OpenSTA. The router's timer gives no reconvergence
# credit for a clock port's driver and wire (2.2 ps of the window at the
# top) and read the lane's shift mode up to 20 ps off sign-off.
HANDOFF_STA_CMD = sta -threads $(CHECK_THREADS) -no_init -no_splash -exit

# $(call handoff_timing,SETTINGS,LOG)
define handoff_timing
	$(1) timeout $(CHECK_TIME_LIMIT) $(HANDOFF_STA_CMD) scripts/handoff_timing.tcl > $(2) 2>&1; echo $$? > $(2).status
endef

HANDOFF_RUNS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(level).$(mode).SS $(level).$(mode).TT $(level).$(mode).FF))

handoff_level = $(word 1,$(subst ., ,$(1)))
handoff_mode = $(word 2,$(subst ., ,$(1)))
handoff_corner = $(word 3,$(subst ., ,$(1)))
handoff_view = $(if $(filter FF,$(call handoff_corner,$(1))),fast,$(if $(filter TT,$(call handoff_corner,$(1))),typical,slow))

# HANDOFF_PARASITICS=signoff times with sign-off's own extraction instead of
# the delivered SPEF, which tells a fault of the SDC from one of the SPEF.
HANDOFF_PARASITICS ?= views
signoff_spef = $(SIGNOFF_DIR)/$(call handoff_level,$(1))$(SUFFIX)/parasitics/$(call handoff_corner,$(1)).spef
view_spef = $(BUILD)/$(call handoff_level,$(1))/views/$(call handoff_level,$(1))_$(call handoff_view,$(1)).spef
handoff_spef = $(if $(filter signoff,$(HANDOFF_PARASITICS)),$(call signoff_spef,$(1)),$(call view_spef,$(1)))

# $(call handoff_settings,RUN,SDC,REPORT)
handoff_settings = CHECK_DESIGN=$(call handoff_level,$(1)) CHECK_MODE=$(call handoff_mode,$(1)) \
	CHECK_CORNER=$(call handoff_corner,$(1)) \
	CHECK_KINDS="setup hold" \
	CHECK_LIBS="$(call gate_libs,$(call corner_libs,$(call handoff_corner,$(1)))) $(SRAM_LIB) \
	$(if $(filter ppg_top,$(call handoff_level,$(1))),$(LANE_VIEWS)/ppg_lane_$(call handoff_view,$(1)).lib)" \
	CHECK_NETLIST=$(BUILD)/$(call handoff_level,$(1))/final.v \
	CHECK_SPEF=$(call handoff_spef,$(1)) \
	CHECK_SDC=$(2) CHECK_REPORT=$(3) \
	CHECK_SIGNOFF_SDC=$(SIGNOFF_DIR)/$(call handoff_level,$(1))$(SUFFIX)/timing/$(call handoff_mode,$(1))/$(call handoff_corner,$(1))/effective.sdc

handoff_report = $(SIGNOFF_DIR)/$(call handoff_level,$(1))$(SUFFIX)/report.json
handoff_run_sdc = $(call handoff_sdc,$(call handoff_level,$(1)),$(call handoff_mode,$(1)),$(call handoff_view,$(1)))

# $(call handoff_run_rule,RUN)
define handoff_run_rule
$(HANDOFF_LOGS)/$(1).log: $(call handoff_run_sdc,$(1)) $(call gate_libs,$(call corner_libs,$(call handoff_corner,$(1)))) FORCE
	@mkdir -p $$(@D)
	@$$(call handoff_timing,$$(call handoff_settings,$(1),$(call handoff_run_sdc,$(1)),$$(call handoff_report,$(1))) \
		CHECK_HELD_SDC=$(HANDOFF_LOGS)/$(1).held.sdc,$$@)
endef
$(foreach run,$(HANDOFF_RUNS),$(eval $(call handoff_run_rule,$(run))))

check-handoff-sdc: $(addprefix $(HANDOFF_LOGS)/,$(addsuffix .log,$(HANDOFF_RUNS)))
	@echo "hand-off SDC in clean sessions, $(HANDOFF)"
	@sh scripts/verdict.sh $^

# BAD INPUTS
# The check must fail on the project's own SDC, which reads the sign-off
# procedures, on a delivered SDC with one output budget of the window moved
# by 5 ps, on a sign-off report without the figure, and on the top's shift
# mode at SS with the kit's own sequential views, whose worst slacks still
# equal sign-off's.
HANDOFF_BAD := $(HANDOFF_LOGS)/bad
HANDOFF_BAD_RUN := ppg_lane.func.SS
HANDOFF_KIT_RUN := ppg_top.shift.SS
kit_libs = $(subst $(GATE_LIB_DIR)/,$(LIB_DIR)/,$(1))

check-handoff-sdc-bad: $(call handoff_sdc,ppg_lane,func,slow) $(call handoff_run_sdc,$(HANDOFF_KIT_RUN)) \
		$(call gate_libs,$(call corner_libs,SS))
	@mkdir -p $(HANDOFF_BAD)
	@$(call handoff_timing,$(call handoff_settings,$(HANDOFF_BAD_RUN),$(ppg_lane_SDC),$(call handoff_report,$(HANDOFF_BAD_RUN))) \
		CHECK_HELD_SDC=$(HANDOFF_BAD)/sourced.held.sdc,$(HANDOFF_BAD)/sourced.log)
	@sed -f tests/checks/handoff_window_budget.sed $(call handoff_sdc,ppg_lane,func,slow) > $(HANDOFF_BAD)/window_budget.sdc
	@$(call handoff_timing,$(call handoff_settings,$(HANDOFF_BAD_RUN),$(HANDOFF_BAD)/window_budget.sdc,$(call handoff_report,$(HANDOFF_BAD_RUN))) \
		CHECK_HELD_SDC=$(HANDOFF_BAD)/window_budget.held.sdc,$(HANDOFF_BAD)/window_budget.log)
	@sed -f tests/checks/handoff_figure_missing.sed $(call handoff_report,$(HANDOFF_BAD_RUN)) > $(HANDOFF_BAD)/report.json
	@$(call handoff_timing,$(call handoff_settings,$(HANDOFF_BAD_RUN),$(call handoff_sdc,ppg_lane,func,slow),$(HANDOFF_BAD)/report.json) \
		CHECK_HELD_SDC=$(HANDOFF_BAD)/figure_missing.held.sdc,$(HANDOFF_BAD)/figure_missing.log)
	@$(call handoff_timing,$(call kit_libs,$(call handoff_settings,$(HANDOFF_KIT_RUN),$(call handoff_run_sdc,$(HANDOFF_KIT_RUN)),$(call handoff_report,$(HANDOFF_KIT_RUN)))) \
		CHECK_HELD_SDC=$(HANDOFF_BAD)/kit_gates.held.sdc,$(HANDOFF_BAD)/kit_gates.log)
	@sh scripts/verdict.sh --bad $(addprefix $(HANDOFF_BAD)/,sourced.log window_budget.log figure_missing.log kit_gates.log)

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-bad
