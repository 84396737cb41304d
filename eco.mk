# FUNCTIONAL ECO
# make ECO=eco1 ppg_lane ppg_top builds the ECO levels in build/eco1, or in build/1g25/eco1 with
# GRADE=1g25. The released levels of the grade (build or build/1g25) are built first and stay as they
# are: each ECO level starts from its released final database (the lane) or final DEF (the top), and
# adds the cones that differ between the released netlist and the patched copy's synthesis. ECO3 is
# made the same way from ECO1's lane and ECO2's top of the grade.
ifneq ($(ECO),)
RELEASED := build$(if $(GRADE),/$(GRADE))

# PATCHED COPY
ECO_COPIED := rtl tb model tests/lane
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))

ifeq ($(ECO),eco1)
$(ECO_SRC)/stamps/copy: $(ECO_PATCHES) $(sort $(shell find $(ECO_COPIED) -type f)) FORCE
	$(call stamp,$(ECO_COPIED))
$(ECO_SRC)/applied: $(ECO_SRC)/stamps/copy
	@echo "$(ECO): patched copy"
	@rm -rf $(addprefix $(ECO_SRC)/,rtl tb model tests)
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/
	@cp -r tests/lane $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@
else
# ECO2 copies ECO1's patched copy of the same grade and applies its own patches to it, and ECO3 does so
# with ECO2's. The stamp holds everything that the copy follows from: the released sources and the
# patches of every ECO up to this one.
ECO_PREVIOUS := $(word $(words $(ECO_CHAIN)),x $(ECO_CHAIN))
ECO_BASE_SRC := $(RELEASED)/$(ECO_PREVIOUS)/src
$(ECO_BASE_SRC)/applied: FORCE
	@$(MAKE) --no-print-directory ECO=$(ECO_PREVIOUS) $@
$(ECO_SRC)/stamps/copy: $(ECO_PATCHES) $(sort $(foreach eco,$(filter-out $(ECO),$(ECO_CHAIN)),$(wildcard eco/$(eco)/*.patch))) \
		$(sort $(shell find $(ECO_COPIED) -type f)) $(ECO_BASE_SRC)/applied FORCE
	$(call stamp,$(ECO_COPIED))
$(ECO_SRC)/applied: $(ECO_SRC)/stamps/copy
	@echo "$(ECO): patched copy"
	@rm -rf $(addprefix $(ECO_SRC)/,rtl tb model tests)
	@mkdir -p $(ECO_SRC)
	@cp -r $(addprefix $(ECO_BASE_SRC)/,rtl tb model tests) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@
endif
$(sort $(LANE_RTL) $(TOP_RTL)): $(ECO_SRC)/applied ;

# ERROR WORD
# Each lane's error request and write pointer at their first synchronizer flops, flat at SS and FF,
# against the range of words that the specification allows
ERROR_WORD_RUNS := ppg_top.func.slow ppg_top.func.fast
$(CHECKS)/error_word/%.log: FORCE
	@mkdir -p $(@D)
	@$(call check_layout,scripts/error_word.tcl,$(call timing_settings,$*),$@)
check-error-word: $(addprefix $(CHECKS)/error_word/,$(addsuffix .log,$(ERROR_WORD_RUNS)))
	@sh scripts/verdict.sh $^
CHECK_TARGETS += check-error-word

check-error-word-bad:
	@mkdir -p $(BAD)
	@$(call check_layout,scripts/error_word.tcl,$(call timing_settings,ppg_top.func.slow,tests/checks/error_word_late_request.tcl),$(BAD)/error_word.log)
	@sh scripts/verdict.sh --bad $(BAD)/error_word.log
.PHONY: check-error-word check-error-word-bad

# ECO2 is made in metal only, from the ECO1 top's layout, by stages of its own. The layout rules below
# serve ECO1 and ECO3.
ifneq ($(filter eco1 eco3,$(ECO)),)

# START LEVELS
# ECO1 starts from the released levels, ECO3 from ECO1's lane and ECO2's top.
ECO_FROM_ppg_lane := $(RELEASED)$(if $(filter eco3,$(ECO)),/eco1)
ECO_FROM_ppg_top := $(RELEASED)$(if $(filter eco3,$(ECO)),/eco2)
RELEASED_FILES := $(addprefix $(ECO_FROM_ppg_lane)/ppg_lane/,final.odb final.def final.v) \
	$(addprefix $(ECO_FROM_ppg_top)/ppg_top/,final.def final.v)
released:
ifeq ($(ECO),eco1)
	@$(MAKE) --no-print-directory ECO= ppg_lane ppg_top
else
	@$(MAKE) --no-print-directory ECO=eco1 ppg_lane ppg_top
	@$(MAKE) --no-print-directory ECO=eco2 ppg_top
endif
$(RELEASED_FILES): released ;
.PHONY: released

# STAGES
# 2_start reads the start level, 3_patch adds the changed cones with their places, pins, clocks and
# scan, and 4_route routes what the patch changed, repairs with new and resized cells only, and fills.
ECO_START_ppg_lane := $(ECO_FROM_ppg_lane)/ppg_lane/final.odb
ECO_START_ppg_top := $(ECO_FROM_ppg_top)/ppg_top/final.def
ECO_PINS_ppg_lane := $(wildcard $(ECO_DIR)/ppg_lane.pins.tcl)
ECO_PINS_ppg_top :=

# ECO3 mends enables and similar nets that feed many registers: the patch script gives such a net a new
# driver where that serves, and leaves the released cones in place. The copies' enable in the register
# file changes only under one write address and a failed seed check, which random bits don't reach, so
# the solver decides every register input there.
ECO_PATCH_ENV_ppg_lane := $(if $(filter eco3,$(ECO)),ECO_DRIVE_AGAIN=1)
ECO_PATCH_ENV_ppg_top := $(if $(filter eco3,$(ECO)),ECO_DRIVE_AGAIN=1 ECO_SAT_SCOPE="u_regs.*")

# ECO2's top holds spare cells that its binding took. The patch script treats them as logic, and the
# spare flop under the name of the register that it holds.
ifeq ($(ECO),eco3)
ECO_BOUND_ppg_top := $(BUILD)/ppg_top/bound_spares.txt
$(ECO_FROM_ppg_top)/ppg_top/3_spares.record: released ;
$(ECO_BOUND_ppg_top): $(ECO_FROM_ppg_top)/ppg_top/3_spares.record
	@mkdir -p $(@D)
	@echo 'source $<; foreach entry $$used { lassign $$entry name master role; \
		puts "$$name [expr {[lindex $$role 0] eq "register" ? [lindex $$role 1] : "-"}]" }' | tclsh > $@.new
	@mv $@.new $@
endif

define eco_rules
$(BUILD)/$(1)/stamps/2_start: $(ECO_START_$(1)) $(ECO_FROM_$(1))/$(1)/final.v flow/eco_start.tcl $($(1)_MACRO_LEFS) FORCE
	$$(call stamp,)
$(BUILD)/$(1)/2_start.odb: $(BUILD)/$(1)/stamps/2_start
	$$(call layout_stage,$(1),2_start,1_synth.v,eco_start,START_IN=$(ECO_START_$(1)))

$(BUILD)/$(1)/stamps/patch: $(ECO_FROM_$(1))/$(1)/final.v $(BUILD)/$(1)/1_synth.v flow/eco_patch.py $($(1)_MACRO_LIBS) \
		$(ECO_BOUND_$(1)) FORCE
	$$(call stamp,$(SYNTH_LIBS) $(ECO_PATCH_ENV_$(1)))
$(BUILD)/$(1)/patch.tcl: $(BUILD)/$(1)/stamps/patch
	@echo "$(1): patch"
	@$(ECO_PATCH_ENV_$(1)) $(if $(ECO_BOUND_$(1)),ECO_BOUND=$(ECO_BOUND_$(1))) python3 flow/eco_patch.py $(ECO_FROM_$(1))/$(1)/final.v \
		$(BUILD)/$(1)/1_synth.v $(1) $$@ "scan_out*" \
		$(SYNTH_LIBS) $($(1)_MACRO_LIBS) > $(BUILD)/$(1)/logs/patch.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/logs/patch.log; exit 1; }
	@head -1 $(BUILD)/$(1)/logs/patch.log

$(BUILD)/$(1)/stamps/3_patch: $(BUILD)/$(1)/2_start.odb $(BUILD)/$(1)/patch.tcl $(FLOW_COMMON) flow/functional_eco.tcl \
		$(ECO_PINS_$(1)) $(call sdc_files,$(1)) FORCE
	$$(call stamp,$$(call layout_settings,$(1)))
$(BUILD)/$(1)/3_patch.odb $(BUILD)/$(1)/3_patch.nets $(BUILD)/$(1)/3_patch.cells &: $(BUILD)/$(1)/stamps/3_patch
	$$(call layout_stage,$(1),3_patch,2_start.odb,functional_eco,ECO=$(ECO) ECO_PATCH=$(BUILD)/$(1)/patch.tcl \
		ECO_PINS=$(ECO_PINS_$(1)))

$(BUILD)/$(1)/stamps/4_route: $(BUILD)/$(1)/3_patch.odb $(BUILD)/$(1)/3_patch.nets $(BUILD)/$(1)/3_patch.cells $(FLOW_COMMON) flow/eco_route.tcl \
		$(call sdc_files,$(1)) $($(1)_FAST_MACRO_LIBS) FORCE
	$$(call stamp,$$(call layout_settings,$(1)))
$(BUILD)/$(1)/4_route.odb $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: \
		$(BUILD)/$(1)/stamps/4_route
	$$(call layout_stage,$(1),4_route,3_patch.odb,eco_route,$$(call corner_env,$(1)) ECO_NETS=$(BUILD)/$(1)/3_patch.nets \
		ECO_CELLS=$(BUILD)/$(1)/3_patch.cells)
endef

$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# PICTURE
# Each ECO level with the cells that its released layout does not hold in red
$(BUILD)/%/reports/eco_cells.png: $(BUILD)/%/final.def flow/eco_picture.py
	@mkdir -p $(@D)
	$(STREAM_CMD) -rd def_file=$< -rd start_def=$(ECO_START_DEF_$*) \
		-rd lefs="$(CELL_LEFS) $($*_MACRO_LEFS)" -rd image=$@ -r flow/eco_picture.py
ECO_START_DEF_ppg_lane := $(ECO_FROM_ppg_lane)/ppg_lane/final.def
ECO_START_DEF_ppg_top := $(ECO_FROM_ppg_top)/ppg_top/final.def

# The ECO lane's picture in its run record (runs/images/15-eco1-lane.png for the 1.1667 GHz grade,
# runs/images/18-eco1-1g25-lane.png for the 1.25 GHz grade) is generated here and committed with this
# rule, and ECO3's pictures of both levels (runs/images/23-eco3[-1g25]-lane.png and -top.png) as well.
ifeq ($(ECO),eco1)
ECO_PICTURE := runs/images/$(if $(GRADE),18-eco1-$(GRADE)-lane.png,15-eco1-lane.png)
eco-picture: $(BUILD)/ppg_lane/reports/eco_cells.png
	cp $< $(ECO_PICTURE)
else
eco-picture: $(BUILD)/ppg_lane/reports/eco_cells.png $(BUILD)/ppg_top/reports/eco_cells.png
	cp $(BUILD)/ppg_lane/reports/eco_cells.png runs/images/23-eco3$(if $(GRADE),-$(GRADE))-lane.png
	cp $(BUILD)/ppg_top/reports/eco_cells.png runs/images/23-eco3$(if $(GRADE),-$(GRADE))-top.png
endif
.PHONY: eco-picture

# PATHS THROUGH THE NEW LOGIC
# The worst setup and hold path through the ECO's cells at SS and FF, timed
# flat across the levels as the own flat timing check times them, and the
# read-back paths into axi_rdata through them
ECO_CELL_PATTERNS := $(ECO)_* $(if $(filter eco1,$(ECO)),u_error.* u_regs.error_request* u_regs.u_error_ack_sync.*)
$(CHECKS)/eco/paths_%.txt: $(CHECK_CELLS) FORCE
	@mkdir -p $(@D)
	@$(call check_layout,scripts/eco_paths.tcl,$(call timing_settings,ppg_top.func.$*) ECO_CELLS="$(ECO_CELL_PATTERNS)",$@)
	@grep -e 'ECO cells' -e '^read-back' -e 'FAIL$$' $@ || echo "$@: no result"
	@exit $$(cat $@.status)
eco-paths: $(CHECKS)/eco/paths_slow.txt $(CHECKS)/eco/paths_fast.txt
.PHONY: eco-paths
ifeq ($(ECO),eco1)
# The top bench's error test error_sources, edited to saturate the codes that its errors change, must
# fail on the saturation assertion.
check-bench-bad: $(ECO_SRC)/applied
	@rm -rf $(BAD)/bench
	@mkdir -p $(BAD)/bench
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(BAD)/bench/
	@sed -i -f tests/checks/bench_error_saturated.sed $(BAD)/bench/tb/ppg_tb.sv
	@cmp -s $(ECO_SRC)/tb/ppg_tb.sv $(BAD)/bench/tb/ppg_tb.sv && { echo "the bad input's edit did not apply"; exit 1; } || true
	@cd $(BAD)/bench && sh $(CURDIR)/tools/bench.sh +test=error_sources > run.txt 2>&1; \
	line=$$(grep -m1 'saturates the FIR' build/bench/*/error_sources.log); \
	if [ -n "$$line" ]; then echo "$$line  FAIL"; echo "0 passed, 1 failed"; \
	else echo "error_sources: no saturation reported  pass"; echo "1 passed, 0 failed"; fi > ../bench.log; \
	echo 0 > ../bench.log.status
	@sh scripts/verdict.sh --bad $(BAD)/bench.log
else
# Each of ECO3's three tests, run on the grade's ECO2 RTL, where the faults stand, must fail on its own
# message.
ECO3_TESTS := seed_guard first_update divided_clock
ECO3_FAULT_seed_guard := seed guard: PRBS lane stuck or off the model
ECO3_FAULT_first_update := first-word update: run split between old and new settings
ECO3_FAULT_divided_clock := divided clock: STORE_CMD response off the chip's cycle
check-bench-bad: $(ECO_SRC)/applied $(ECO_BASE_SRC)/applied
	@rm -rf $(BAD)/bench
	@mkdir -p $(BAD)/bench
	@cp -r $(ECO_BASE_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(BAD)/bench/
	@$(foreach test,$(ECO3_TESTS),cd $(BAD)/bench && sh $(CURDIR)/tools/bench.sh +test=$(test) > run_$(test).txt 2>&1; \
	line=$$(grep -m1 -F "$(ECO3_FAULT_$(test))" build/bench/*/$(test).log); \
	if [ -n "$$line" ]; then echo "$$line  FAIL"; echo "0 passed, 1 failed"; \
	else echo "$(test): its fault is not reported  pass"; echo "1 passed, 0 failed"; fi > ../bench_$(test).log; \
	echo 0 > ../bench_$(test).log.status; cd $(CURDIR);)
	@sh scripts/verdict.sh --bad $(addprefix $(BAD)/bench_,$(addsuffix .log,$(ECO3_TESTS)))
endif

# The patch script skips only free spare cells. With one spare inverter's input moved off its tie cell
# in the released lane netlist, it must stop on that spare.
check-spare-skip-bad: $(ECO_FROM_ppg_lane)/ppg_lane/final.v $(BUILD)/ppg_lane/1_synth.v
	@mkdir -p $(BAD)
	@sed -f tests/checks/eco_spare_in_use.sed $(ECO_FROM_ppg_lane)/ppg_lane/final.v > $(BAD)/spare_released.v
	@cmp -s $(ECO_FROM_ppg_lane)/ppg_lane/final.v $(BAD)/spare_released.v && { echo "the bad input's edit did not apply"; exit 1; } || true
	@python3 flow/eco_patch.py $(BAD)/spare_released.v $(BUILD)/ppg_lane/1_synth.v ppg_lane $(BAD)/spare_patch.tcl "scan_out*" \
		$(SYNTH_LIBS) > $(BAD)/spare_patch.txt 2>&1; \
	line=$$(grep -m1 'spare spare_g0_inv0 is in use' $(BAD)/spare_patch.txt); \
	if [ -n "$$line" ]; then echo "$$line  FAIL"; echo "0 passed, 1 failed"; \
	else echo "spare_g0_inv0: the patch script did not stop on it  pass"; echo "1 passed, 0 failed"; fi > $(BAD)/spare_skip.log; \
	echo 0 > $(BAD)/spare_skip.log.status
	@sh scripts/verdict.sh --bad $(BAD)/spare_skip.log

check-bad-inputs: check-error-word-bad check-bench-bad check-spare-skip-bad
.PHONY: check-bench-bad check-spare-skip-bad
else
# METAL-ONLY STAGE
# ECO2 starts from the ECO1 top of its grade as routed. The patch stage maps the changed cones onto the
# spare cells' types, and 3_spares binds them to free spares and takes up the wires of the nets whose
# pins changed. A spare gate is taken only within SPARE_REACH um of its inputs' drivers and
# loads, which spans the three spare groups in the register file (42 um apart on release 1.4).
ECO_BASE := $(RELEASED)/eco1/ppg_top
SPARE_REACH := 60

# The binding keeps every scan chain as ECO1 stitched it, so the scan check takes the ECO1 top's
# chain lengths and fails if a chain of the ECO2 netlist differs from them.
SCAN_TOP_CHAINS := $(ECO_BASE)/reports/scan_chains.txt

$(BUILD)/ppg_top/stamps/patch: $(ECO_BASE)/final.v $(BUILD)/ppg_top/1_synth.v flow/spare_map.py flow/eco_patch.py \
		$(ppg_top_MACRO_LIBS) FORCE
	$(call stamp,$(SYNTH_LIBS))
$(BUILD)/ppg_top/spare_patch.tcl: $(BUILD)/ppg_top/stamps/patch
	@echo "ppg_top: patch"
	@mkdir -p $(BUILD)/ppg_top/logs
	@python3 flow/spare_map.py $(ECO_BASE)/final.v $(BUILD)/ppg_top/1_synth.v ppg_top $@ "scan_out*" \
		$(SYNTH_LIBS) $(ppg_top_MACRO_LIBS) > $(BUILD)/ppg_top/logs/patch.log 2>&1 \
		|| { tail -20 $(BUILD)/ppg_top/logs/patch.log; exit 1; }
	@grep -v '^  ' $(BUILD)/ppg_top/logs/patch.log

$(BUILD)/ppg_top/stamps/3_spares: $(ECO_BASE)/final.odb $(BUILD)/ppg_top/spare_patch.tcl $(FLOW_COMMON) flow/spare_eco.tcl \
		$(call sdc_files,ppg_top) $(ppg_top_FAST_MACRO_LIBS) FORCE
	$(call stamp,$(call layout_settings,ppg_top) $(SPARE_REACH))
$(addprefix $(BUILD)/ppg_top/3_spares,.odb .def .nets .record) &: $(BUILD)/ppg_top/stamps/3_spares
	$(call layout_stage,ppg_top,3_spares,../../eco1/ppg_top/final.odb,spare_eco,$(call corner_env,ppg_top) \
		SPARE_PATCH=$(BUILD)/ppg_top/spare_patch.tcl SPARE_REACH=$(SPARE_REACH) ECO=$(ECO))

# 4_wires routes the changed nets in a session of its own in which every other net is special, so
# that no other wire moves, and 5_final checks, reports and writes the final files.
$(BUILD)/ppg_top/stamps/4_wires: $(addprefix $(BUILD)/ppg_top/3_spares,.def .nets) flow/spare_route.tcl FORCE
	$(call stamp,$(call layout_settings,ppg_top))
$(BUILD)/ppg_top/4_wires.odb: $(BUILD)/ppg_top/stamps/4_wires
	$(call layout_stage,ppg_top,4_wires,3_spares.def,spare_route,SPARE_NETS=$(BUILD)/ppg_top/3_spares.nets)

$(BUILD)/ppg_top/stamps/5_final: $(BUILD)/ppg_top/4_wires.odb $(BUILD)/ppg_top/3_spares.record $(FLOW_COMMON) \
		flow/spare_final.tcl $(call sdc_files,ppg_top) $(ppg_top_FAST_MACRO_LIBS) FORCE
	$(call stamp,$(call layout_settings,ppg_top))
$(addprefix $(BUILD)/ppg_top/,5_final.odb final.odb final.def final.v final.spef) &: $(BUILD)/ppg_top/stamps/5_final
	$(call layout_stage,ppg_top,5_final,4_wires.odb,spare_final,$(call corner_env,ppg_top) \
		SPARE_RECORD=$(BUILD)/ppg_top/3_spares.record SPARE_REACH=$(SPARE_REACH))
	@cat $(BUILD)/ppg_top/reports/spares.txt

# PICTURE
# The ECO2 top around its change: the spare cells that it uses in red and the wires of every net whose
# routing differs from the ECO1 top's in blue, with the count of those nets in spare_wires.txt
$(BUILD)/ppg_top/reports/spare_wires.png: $(BUILD)/ppg_top/final.def $(ECO_BASE)/final.def flow/spare_wires_picture.py
	$(STREAM_CMD) -rd def_file=$< -rd start_def=$(ECO_BASE)/final.def -rd lefs="$(CELL_LEFS) $(ppg_top_MACRO_LEFS)" \
		-rd image=$@ -r flow/spare_wires_picture.py > $(BUILD)/ppg_top/reports/spare_wires.txt
	@head -1 $(BUILD)/ppg_top/reports/spare_wires.txt
# The run record "Release 1.5" shows each grade's picture, generated here and committed with this rule.
ECO2_PICTURE := runs/images/22-eco2$(if $(GRADE),-$(GRADE))-wires.png
eco-picture: $(BUILD)/ppg_top/reports/spare_wires.png
	cp $< $(ECO2_PICTURE)
.PHONY: eco-picture

# PATHS THROUGH THE NEW LOGIC
# The worst path through the spare cells that ECO2 took to each endpoint of its logic (the new register,
# the axi_rdata[1] register and sram_marker), and to the ports axi_rdata[1] and marker_out that those
# registers feed: setup at SS and hold at FF, timed flat across the levels with the hand-off parasitics
# as the own flat timing check times them. make handoff keeps both in the hand-off records.
ECO2_KINDS_slow := max
ECO2_KINDS_fast := min
$(CHECKS)/eco/paths_%.txt: $(BUILD)/ppg_top/3_spares.record $(CHECK_TOP_SPEF) FORCE
	@mkdir -p $(@D)
	@$(call check_layout,scripts/eco2_paths.tcl,$(call timing_settings,ppg_top.func.$*) \
		SPARE_RECORD=$(BUILD)/ppg_top/3_spares.record CHECK_KINDS=$(ECO2_KINDS_$*),$@)
	@sed -n '/^SUMMARY/,$$p' $@
eco-paths: $(CHECKS)/eco/paths_slow.txt $(CHECKS)/eco/paths_fast.txt
	@sh scripts/verdict.sh $^
.PHONY: eco-paths

# BAD INPUT
# The marker test marker_loops, on an RTL copy whose marker once keeps a second mark, must fail on the
# number of marker pulses.
check-bench-bad: $(ECO_SRC)/applied
	@rm -rf $(BAD)/bench
	@mkdir -p $(BAD)/bench
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(BAD)/bench/
	@sed -i -f tests/checks/marker_second_pulse.sed $(BAD)/bench/rtl/top/ppg_pattern_store.v
	@cmp -s $(ECO_SRC)/rtl/top/ppg_pattern_store.v $(BAD)/bench/rtl/top/ppg_pattern_store.v && { echo "the bad input's edit did not apply"; exit 1; } || true
	@cd $(BAD)/bench && sh $(CURDIR)/tools/bench.sh +test=marker_loops > run.txt 2>&1; \
	line=$$(grep -m1 'marker once: [2-9] pulses' build/bench/*/marker_loops.log); \
	if [ -n "$$line" ]; then echo "$$line  FAIL"; echo "0 passed, 1 failed"; \
	else echo "marker_loops: no second pulse reported  pass"; echo "1 passed, 0 failed"; fi > ../bench.log; \
	echo 0 > ../bench.log.status
	@sh scripts/verdict.sh --bad $(BAD)/bench.log

# The binding with a reach of 1 um, within which no spare of any kind lies, must stop on the first
# spare that it looks for and name it.
check-spare-reach-bad: $(ECO_BASE)/final.odb $(BUILD)/ppg_top/spare_patch.tcl
	@rm -rf $(BAD)/reach
	@mkdir -p $(BAD)/reach
	@$(call layout_env,ppg_top) $(call corner_env,ppg_top) STAGE=3_spares STAGE_IN=$(ECO_BASE)/final.odb \
		STAGE_OUT=$(BAD)/reach/3_spares.odb RESULTS=$(BAD)/reach REPORTS=$(BAD)/reach \
		SPARE_PATCH=$(BUILD)/ppg_top/spare_patch.tcl SPARE_REACH=1 ECO=$(ECO) \
		$(LAYOUT_CMD) flow/spare_eco.tcl > $(BAD)/reach/3_spares.log 2>&1; \
	line=$$(grep -m1 -o 'no free [a-z]* spare within 1 um of .*' $(BAD)/reach/3_spares.log); \
	if [ -n "$$line" ] && [ ! -e $(BAD)/reach/3_spares.def ]; then echo "$$line  FAIL"; echo "0 passed, 1 failed"; \
	else echo "reach of 1 um: the binding did not stop  pass"; echo "1 passed, 0 failed"; fi > $(BAD)/spare_reach.log; \
	echo 0 > $(BAD)/spare_reach.log.status
	@sh scripts/verdict.sh --bad $(BAD)/spare_reach.log

# With 400 fF on every net that a spare drives, the setup paths through the new logic must fail.
check-eco-paths-bad: $(BUILD)/ppg_top/3_spares.record
	@mkdir -p $(BAD)
	@$(call check_layout,scripts/eco2_paths.tcl,$(call timing_settings,ppg_top.func.slow,tests/checks/eco2_loaded_spares.tcl) \
		SPARE_RECORD=$(BUILD)/ppg_top/3_spares.record CHECK_KINDS=max,$(BAD)/eco_paths.log)
	@sh scripts/verdict.sh --bad $(BAD)/eco_paths.log

check-bad-inputs: check-error-word-bad check-bench-bad check-spare-reach-bad check-eco-paths-bad
.PHONY: check-bench-bad check-spare-reach-bad check-eco-paths-bad
endif
endif
