# TOOL COMMANDS
# Threads are pinned so that runs repeat and compare.
THREADS := 8

SYNTH_CMD  = gatesyn tools/synth.tcl
LAYOUT_CMD = laypnr -threads $(THREADS) -no_init -no_splash -exit
EQUIV_CMD  = eqcheck
SIGNOFF_CMD = signoff

# SYNTHESIS
# $(call synthesize,LEVEL), from the LEVEL_* variables of the Makefile
define synthesize
	SYNTH_TOP=$(1) \
	SYNTH_SOURCES="$($(1)_SOURCES)" \
	SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_SDC=$($(1)_SDC) \
	SDC_INCLUDE_DIR=/opt/signoff \
	SYNTH_LIBS="$(SYNTH_LIBS) $($(1)_MACRO_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RESULTS=$(BUILD)/$(1) \
	SYNTH_REPORTS=$(BUILD)/$(1)/reports \
	THREADS=$(THREADS) \
	$(SYNTH_CMD) > $(BUILD)/$(1)/logs/1_synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/1_synth.log; false)
endef

# EQUIVALENCE
# $(call equivalence,LEVEL,DATABASE): proves the database's netlist against
# the RTL. The checker refuses paths through links and inputs in its own
# folder, so it runs in the real build folder with its inputs one folder
# below. Scan outputs are taken off both sides, and scan_en is held low.
EQUIV_WALL_S := 3600

define equivalence
	@rm -rf $(BUILD)/$(1)/equivalence
	@mkdir -p $(BUILD)/$(1)/equivalence/in
	@gatesyn ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS) $($(1)_MACRO_LIBS)) \
		$(addprefix -I ,$(RTL_INCLUDES)) --remove-port scan_out \
		-o $(BUILD)/$(1)/equivalence/in/ref.v $($(1)_SOURCES) \
		> $(BUILD)/$(1)/logs/equivalence_ref.log 2>&1
	@cp -r $(BUILD)/$(1)/stages $(BUILD)/$(1)/equivalence/in/stages
	@$(call layout_env,$(1)) STAGE_IN=$(2) STAGE_OUT=$(BUILD)/$(1)/equivalence/in/net.v \
		$(LAYOUT_CMD) tools/equivalence_netlist.tcl > $(BUILD)/$(1)/logs/equivalence_netlist.log 2>&1
	@touch $(BUILD)/$(1)/equivalence/in/ref.v.boxes
	@( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS) $($(1)_MACRO_LIBS),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$($(1)_CLOCKS),'$(clock)'))]"; \
	  echo "hints: ['in/stages']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	) > $(BUILD)/$(1)/equivalence/job.yaml
	@cd $$(realpath $(BUILD)/$(1)/equivalence) && $(EQUIV_CMD) --config job.yaml \
		> ../logs/equivalence.log 2>&1; status=$$?; tail -5 ../logs/equivalence.log; exit $$status
endef
