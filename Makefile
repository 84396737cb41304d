include tools/tools.mk

# SPEED GRADE
# GRADE=1g25 builds the 1.25 GHz grade in build/1g25, from the same scripts with that grade's constraints
# and sign-off configurations. Left empty, it builds the 1.1667 GHz grade in build.
GRADE ?=
ifneq ($(filter-out 1g25,$(GRADE)),)
$(error GRADE is empty or 1g25, not $(GRADE))
endif

# FUNCTIONAL ECO
# ECO=eco1 builds the ECO levels in build/eco1 from the released 1.1667 GHz databases in build, with the
# patched copy of the RTL and tests (eco.mk). With GRADE=1g25 it builds them in build/1g25/eco1 from the
# released databases of that grade in build/1g25, with the same patches and scripts. ECO=eco2 makes its
# patched copy from ECO1's copy of the same grade, in build/eco2 or build/1g25/eco2, and ECO=eco3 from
# ECO2's, in build/eco3 or build/1g25/eco3.
ECO ?=
ifneq ($(filter-out eco1 eco2 eco3,$(ECO)),)
$(error ECO is empty, eco1, eco2 or eco3, not $(ECO))
endif

SUFFIX := $(if $(GRADE),_$(GRADE))$(if $(ECO),_$(ECO))
BUILD := build$(if $(GRADE),/$(GRADE))$(if $(ECO),/$(ECO))
GRADE_FILE := constraints/grades/$(or $(GRADE),1g1667).tcl

# The window reports set the grade's setup uncertainty (ps) again, so that they do not rest on the
# constraints under test.
SETUP_UNCERTAINTY := $(if $(GRADE),24,25.7)
LEVELS := ppg_lane ppg_top

empty :=
space := $(empty) $(empty)
comma := ,

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach kind,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_*.lib*)))
CELL_LIBS := $(call corner_libs,SS)
FAST_CELL_LIBS := $(call corner_libs,FF)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB := $(LIB_DIR)/fakeram_256x64.lib

CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Flops without a scan twin, the scan flops themselves (swapped in after the
# floorplan), clock gates and latches stay out of synthesis. The smallest
# sizes are barred for pin access, as in the kit's own flow.
SMALL_CELLS := *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_LIBS := $(CELL_LIBS)
SYNTH_DONT_USE := DFFHQx4* DFFLQx4* SDF* ICG* DHL* DLL* $(SMALL_CELLS)
DONT_USE := DFFHQx4* DFFLQx4* ICG* DHL* $(SMALL_CELLS)

# LAYOUT SETTINGS
# Setup repair aims 20 ps past zero before the clock tree, for the wires and
# the tree still to come (times in ps).
MAX_FANOUT := 24
SETUP_MARGIN := 20

# Hold repair after the tree aims 10 ps past zero, since hold inside a lane
# reads a few ps worse in flat timing across the levels than in the lane.
# Setup repair on global routes aims 10 ps past zero, since the top read up
# to 14 ps worse once routed in detail.
HOLD_MARGIN := 10
ROUTE_SETUP_MARGIN := 10

# DESIGN
RTL_INCLUDES := rtl/common
COMMON_SOURCES := $(sort $(wildcard rtl/common/*.v rtl/common/*.sv))
RTL_HEADERS := $(sort $(wildcard rtl/common/*.vh))

LANE_RTL := $(sort $(wildcard rtl/lane/*.v rtl/lane/*.sv)) $(COMMON_SOURCES)
TOP_RTL := $(sort $(wildcard rtl/top/*.v rtl/top/*.sv)) $(COMMON_SOURCES)

# An ECO builds from its patched copy: the released files and those that its RTL patches add. ECO2's
# patches apply on top of ECO1's, and ECO3's on top of ECO2's.
ifneq ($(ECO),)
ECO_DIR := eco/$(ECO)
ECO_SRC := $(BUILD)/src
ECO_CHAIN := $(if $(filter eco2,$(ECO)),eco1)$(if $(filter eco3,$(ECO)),eco1 eco2) $(ECO)
ECO_PATCHED := $(shell sed -n 's|^+++ b/||p' $(foreach eco,$(ECO_CHAIN),eco/$(eco)/rtl.patch))
eco_copy = $(addprefix $(ECO_SRC)/,$(sort $(1) $(filter $(2),$(ECO_PATCHED))))
LANE_RTL := $(call eco_copy,$(LANE_RTL),rtl/lane/% rtl/common/%)
TOP_RTL := $(call eco_copy,$(TOP_RTL),rtl/top/% rtl/common/%)
RTL_INCLUDES := $(ECO_SRC)/rtl/common
endif

# ECO2 changes the top alone. It takes ECO1's lane of its grade, with that lane's constraints, for the
# top's macros and for the own checks.
LANE_BUILD := $(if $(filter eco2,$(ECO)),build$(if $(GRADE),/$(GRADE))/eco1,$(BUILD))
LANE_SUFFIX := $(SUFFIX:_eco2=_eco1)
level_build = $(if $(filter ppg_lane,$(1)),$(LANE_BUILD),$(BUILD))

ppg_lane_SOURCES ?= $(LANE_RTL)
ppg_lane_SDC ?= constraints/ppg_lane$(LANE_SUFFIX).func.sdc
ppg_lane_SHIFT_SDC ?= constraints/ppg_lane$(if $(ECO),_eco1).shift.sdc
ppg_lane_VIEWS_SDC ?= constraints/ppg_lane$(LANE_SUFFIX).views.sdc
ppg_lane_CLOCKS := clk_core tx_wclk
ppg_lane_MACRO_LEFS :=
ppg_lane_MACRO_LIBS :=
ppg_lane_TYPICAL_MACRO_LIBS :=
ppg_lane_FAST_MACRO_LIBS :=
ppg_lane_SIGNAL_LAYERS := M2-M6
ppg_lane_CLOCK_LAYERS := M4-M6
ppg_lane_PLACE_DENSITY := 0.70

ppg_top_SOURCES ?= $(TOP_RTL)
ppg_top_SDC ?= constraints/ppg_top$(SUFFIX).func.sdc
ppg_top_SHIFT_SDC ?= constraints/ppg_top$(if $(ECO),_$(ECO)).shift.sdc
ppg_top_VIEWS_SDC ?= constraints/ppg_top$(SUFFIX).views.sdc
ppg_top_CLOCKS := clk_core tx_wclk0 tx_wclk1 tx_wclk2 tx_wclk3
LANE_VIEWS := $(LANE_BUILD)/ppg_lane/views
ppg_top_MACRO_LEFS := $(SRAM_LEF) $(LANE_VIEWS)/ppg_lane.lef
ppg_top_MACRO_LIBS := $(SRAM_LIB) $(LANE_VIEWS)/ppg_lane_slow.lib
ppg_top_MACRO_GDS := $(LANE_VIEWS)/ppg_lane.gds
ppg_top_TYPICAL_MACRO_LIBS := $(SRAM_LIB) $(LANE_VIEWS)/ppg_lane_typical.lib
ppg_top_FAST_MACRO_LIBS := $(SRAM_LIB) $(LANE_VIEWS)/ppg_lane_fast.lib
ppg_top_SIGNAL_LAYERS := M2-M7
ppg_top_CLOCK_LAYERS := M4-M7
ppg_top_PLACE_DENSITY := 0.50

# A level's functional SDC reads the level's own constraints and the grade's figures, so a stage depends
# on all three files. ECO2's constraints also read ECO1's, and ECO3's those of both.
sdc_files = $(sort $($(1)_SDC) constraints/$(1).func.sdc $(GRADE_FILE) \
	$(if $(filter eco2,$(ECO)),$(wildcard constraints/$(1)_eco1.func.sdc constraints/$(1)$(SUFFIX:_eco2=_eco1).func.sdc)) \
	$(if $(filter eco3,$(ECO)),$(foreach eco,eco1 eco2,$(wildcard constraints/$(1)_$(eco).func.sdc \
	constraints/$(1)$(SUFFIX:_eco3=_$(eco)).func.sdc))))

# STAGES
# Each stage reads the database of the one before and writes its own. A stage
# is run again only when the content of one of its inputs changes: the stamp
# holds their sums and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

layout_env = DESIGN=$(1) FLOW_DIR=flow LEVEL_DIR=flow/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$($(1)_MACRO_LEFS)" \
	CELL_LIBS="$(CELL_LIBS)" MACRO_LIBS="$($(1)_MACRO_LIBS)" SDC_FILE=$($(1)_SDC) \
	DONT_USE="$(DONT_USE)" SIGNAL_LAYERS=$($(1)_SIGNAL_LAYERS) CLOCK_LAYERS=$($(1)_CLOCK_LAYERS) \
	PLACE_DENSITY=$($(1)_PLACE_DENSITY) MAX_FANOUT=$(MAX_FANOUT) SETUP_MARGIN=$(SETUP_MARGIN) \
	RESULTS=$(BUILD)/$(1) REPORTS=$(BUILD)/$(1)/reports SETUP_UNCERTAINTY=$(SETUP_UNCERTAINTY)

# Stages after the clock tree time the slow and fast corners together
corner_env = CORNERS="slow fast" FAST_CELL_LIBS="$(FAST_CELL_LIBS)" FAST_MACRO_LIBS="$($(1)_FAST_MACRO_LIBS)" \
	CLOCK_TREE_BUILT=1 HOLD_MARGIN=$(HOLD_MARGIN) ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN)

layout_settings = $(DONT_USE) $($(1)_SIGNAL_LAYERS) $($(1)_CLOCK_LAYERS) $($(1)_PLACE_DENSITY) \
	$(MAX_FANOUT) $(SETUP_MARGIN) $(LAYOUT_CMD)

# $(call layout_stage,LEVEL,STAGE,INPUT,SCRIPT[,MORE SETTINGS])
define layout_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(call layout_env,$(1)) $(5) STAGE=$(2) STAGE_IN=$(BUILD)/$(1)/$(3) STAGE_OUT=$(BUILD)/$(1)/$(2).odb \
		$(LAYOUT_CMD) flow/$(4).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/reports/times.txt
endef

FLOW_COMMON := flow/load.tcl flow/report.tcl

# Databases that the checks read, by default the last
EQUIVALENCE_STAGE ?= 8_repair
EARLY_STAGE ?= 8_repair

define level_rules
$(BUILD)/$(1)/stamps/1_synth: $($(1)_SOURCES) $(RTL_HEADERS) $(call sdc_files,$(1)) $($(1)_MACRO_LIBS) tools/synth.tcl tools/tools.mk FORCE
	$$(call stamp,$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_CMD))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/1_synth
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): 1_synth"
	@start=$$$$(date +%s); \
	$(call synthesize,$(1)); \
	echo "1_synth $$$$(( $$$$(date +%s) - start )) s" >> $(BUILD)/$(1)/reports/times.txt
	@cp $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/synth.v
	@cat $(BUILD)/$(1)/reports/synth_units.txt

ifeq ($(ECO),)
$(BUILD)/$(1)/stamps/2_floorplan: $(BUILD)/$(1)/1_synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/pin_rows.tcl \
		$(wildcard flow/$(1)/outline.tcl flow/$(1)/macros.tcl flow/$(1)/pins.tcl) $(call sdc_files,$(1)) $($(1)_MACRO_LEFS) FORCE
	$$(call stamp,$$(call layout_settings,$(1)))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/2_floorplan
	$$(call layout_stage,$(1),2_floorplan,1_synth.v,floorplan)

$(BUILD)/$(1)/stamps/3_scan_swap: $(BUILD)/$(1)/2_floorplan.odb $(FLOW_COMMON) flow/scan_swap.tcl $(call sdc_files,$(1)) FORCE
	$$(call stamp,$$(call layout_settings,$(1)))
$(BUILD)/$(1)/3_scan_swap.odb: $(BUILD)/$(1)/stamps/3_scan_swap
	$$(call layout_stage,$(1),3_scan_swap,2_floorplan.odb,scan_swap)

$(BUILD)/$(1)/stamps/4_tapcell: $(BUILD)/$(1)/3_scan_swap.odb $(FLOW_COMMON) flow/tapcell.tcl $(call sdc_files,$(1)) FORCE
	$$(call stamp,$$(call layout_settings,$(1)))
$(BUILD)/$(1)/4_tapcell.odb: $(BUILD)/$(1)/stamps/4_tapcell
	$$(call layout_stage,$(1),4_tapcell,3_scan_swap.odb,tapcell)

$(BUILD)/$(1)/stamps/5_grid: $(BUILD)/$(1)/4_tapcell.odb $(FLOW_COMMON) flow/grid.tcl flow/$(1)/grid.tcl $(call sdc_files,$(1)) FORCE
	$$(call stamp,$$(call layout_settings,$(1)))
$(BUILD)/$(1)/5_grid.odb: $(BUILD)/$(1)/stamps/5_grid
	$$(call layout_stage,$(1),5_grid,4_tapcell.odb,grid)

$(BUILD)/$(1)/stamps/6_place: $(BUILD)/$(1)/5_grid.odb $(FLOW_COMMON) flow/place.tcl flow/regions.tcl flow/checks.tcl flow/$(1)/bands.tcl $(call sdc_files,$(1)) FORCE
	$$(call stamp,$$(call layout_settings,$(1)))
$(BUILD)/$(1)/6_place.odb: $(BUILD)/$(1)/stamps/6_place
	$$(call layout_stage,$(1),6_place,5_grid.odb,place)

# Spare groups take their places after global placement, and the design is
# legalized around them.
$(BUILD)/$(1)/stamps/6_spares: $(BUILD)/$(1)/6_place.odb $(FLOW_COMMON) flow/spares.tcl flow/checks.tcl flow/$(1)/spares.tcl $(call sdc_files,$(1)) FORCE
	$$(call stamp,$$(call layout_settings,$(1)))
$(BUILD)/$(1)/6_spares.odb: $(BUILD)/$(1)/stamps/6_spares
	$$(call layout_stage,$(1),6_spares,6_place.odb,spares)

$(BUILD)/$(1)/stamps/7_scan_stitch: $(BUILD)/$(1)/6_spares.odb $(FLOW_COMMON) flow/scan_stitch.tcl flow/checks.tcl flow/$(1)/scan.tcl $(call sdc_files,$(1)) FORCE
	$$(call stamp,$$(call layout_settings,$(1)))
$(BUILD)/$(1)/7_scan_stitch.odb: $(BUILD)/$(1)/stamps/7_scan_stitch
	$$(call layout_stage,$(1),7_scan_stitch,6_spares.odb,scan_stitch)

$(BUILD)/$(1)/stamps/8_repair: $(BUILD)/$(1)/7_scan_stitch.odb $(FLOW_COMMON) flow/repair.tcl flow/keep_window.tcl flow/checks.tcl $(call sdc_files,$(1)) FORCE
	$$(call stamp,$$(call layout_settings,$(1)))
$(BUILD)/$(1)/8_repair.odb: $(BUILD)/$(1)/stamps/8_repair
	$$(call layout_stage,$(1),8_repair,7_scan_stitch.odb,repair)

$(BUILD)/$(1)/stamps/9_cts: $(BUILD)/$(1)/8_repair.odb $(FLOW_COMMON) flow/cts.tcl flow/spare_clocks.tcl flow/$(1)/clocks.tcl $(call sdc_files,$(1)) FORCE
	$$(call stamp,$$(call layout_settings,$(1)))
$(BUILD)/$(1)/9_cts.odb: $(BUILD)/$(1)/stamps/9_cts
	$$(call layout_stage,$(1),9_cts,8_repair.odb,cts)

$(BUILD)/$(1)/stamps/10_cts_repair: $(BUILD)/$(1)/9_cts.odb $(FLOW_COMMON) flow/cts_repair.tcl flow/checks.tcl $(call sdc_files,$(1)) $($(1)_FAST_MACRO_LIBS) FORCE
	$$(call stamp,$$(call layout_settings,$(1)) $(HOLD_MARGIN))
$(BUILD)/$(1)/10_cts_repair.odb: $(BUILD)/$(1)/stamps/10_cts_repair
	$$(call layout_stage,$(1),10_cts_repair,9_cts.odb,cts_repair,$$(call corner_env,$(1)))

$(BUILD)/$(1)/stamps/11_global_route: $(BUILD)/$(1)/10_cts_repair.odb $(FLOW_COMMON) flow/global_route.tcl $(call sdc_files,$(1)) $($(1)_FAST_MACRO_LIBS) FORCE
	$$(call stamp,$$(call layout_settings,$(1)) $(HOLD_MARGIN) $(ROUTE_SETUP_MARGIN))
$(BUILD)/$(1)/11_global_route.odb: $(BUILD)/$(1)/stamps/11_global_route
	$$(call layout_stage,$(1),11_global_route,10_cts_repair.odb,global_route,$$(call corner_env,$(1)))

$(BUILD)/$(1)/stamps/12_detailed_route: $(BUILD)/$(1)/11_global_route.odb $(FLOW_COMMON) flow/detailed_route.tcl $(call sdc_files,$(1)) FORCE
	$$(call stamp,$$(call layout_settings,$(1)))
$(BUILD)/$(1)/12_detailed_route.odb: $(BUILD)/$(1)/stamps/12_detailed_route
	$$(call layout_stage,$(1),12_detailed_route,11_global_route.odb,detailed_route,CLOCK_TREE_BUILT=1)

$(BUILD)/$(1)/stamps/13_finish: $(BUILD)/$(1)/12_detailed_route.odb $(FLOW_COMMON) flow/finish.tcl $(call sdc_files,$(1)) FORCE
	$$(call stamp,$$(call layout_settings,$(1)))
$(BUILD)/$(1)/13_finish.odb: $(BUILD)/$(1)/stamps/13_finish
	$$(call layout_stage,$(1),13_finish,12_detailed_route.odb,finish,CLOCK_TREE_BUILT=1)

# The ECO takes what repair on the routed wires still finds and writes the
# final files, also when it finds nothing.
$(BUILD)/$(1)/stamps/14_eco: $(BUILD)/$(1)/13_finish.odb $(FLOW_COMMON) flow/eco.tcl $(call sdc_files,$(1)) $($(1)_FAST_MACRO_LIBS) FORCE
	$$(call stamp,$$(call layout_settings,$(1)) $(HOLD_MARGIN))
$(BUILD)/$(1)/14_eco.odb $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: \
		$(BUILD)/$(1)/stamps/14_eco
	$$(call layout_stage,$(1),14_eco,13_finish.odb,eco,$$(call corner_env,$(1)))
endif

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/stream.py $($(1)_MACRO_GDS)
	$$(call stream,$(1))

$(BUILD)/$(1)/reports/layout.png: $(BUILD)/$(1)/final.def flow/picture.tcl
	$$(call picture,$(1))

$(BUILD)/$(1)/6_place.def: $(BUILD)/$(1)/6_place.odb
$(BUILD)/$(1)/6_spares.def: $(BUILD)/$(1)/6_spares.odb
$(BUILD)/$(1)/7_scan_stitch.def: $(BUILD)/$(1)/7_scan_stitch.odb
$(BUILD)/$(1)/8_repair.def $(BUILD)/$(1)/8_repair.v: $(BUILD)/$(1)/8_repair.odb

.PHONY: $(1) synth-$(1) place-$(1) route-$(1) equivalence-$(1) early-$(1) check-$(1) slack-$(1)
$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/reports/layout.png
slack-$(1): $(BUILD)/$(1)/final.gds
	$(SIGNOFF_CMD) run signoff/$(1)$(SUFFIX).toml --only slack,electrical --out build/signoff/$(1)$(SUFFIX).slack
synth-$(1): $(BUILD)/$(1)/1_synth.v

ifeq ($(ECO),)
route-$(1): $(BUILD)/$(1)/12_detailed_route.odb
place-$(1): $(BUILD)/$(1)/7_scan_stitch.odb

equivalence-$(1): $(BUILD)/$(1)/$$(EQUIVALENCE_STAGE).odb
	$$(call equivalence,$(1),$$<)

early-$(1): $(BUILD)/$(1)/$$(EARLY_STAGE).odb
	$(SIGNOFF_CMD) run signoff/$(1)$(SUFFIX).toml --early $(BUILD)/$(1)/$$(EARLY_STAGE).def

check-$(1): $(BUILD)/$(1)/$$(EARLY_STAGE).odb
	@$$(call layout_env,$(1)) STAGE_IN=$$< $(LAYOUT_CMD) scripts/check_floorplan.tcl \
		> $(BUILD)/$(1)/logs/check_floorplan.log 2>&1; status=$$$$?; \
		grep -v '^read ' $(BUILD)/$(1)/logs/check_floorplan.log | tail -25; exit $$$$status
endif
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# VIEWS
# From the routed level, one session a corner, so that each timing view keeps
# its own corner's delays, from constraints without the port drivers, which
# the level above counts itself.
define view_rules
$(BUILD)/$(1)/stamps/views: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds $(FLOW_COMMON) flow/views.tcl \
		$(call sdc_files,$(1)) $($(1)_VIEWS_SDC) $($(1)_MACRO_LIBS) $($(1)_TYPICAL_MACRO_LIBS) $($(1)_FAST_MACRO_LIBS) FORCE
	$$(call stamp,$$(call layout_settings,$(1)))
$(addprefix $(BUILD)/$(1)/views/$(1),.lef .gds _slow.lib _typical.lib _fast.lib) &: $(BUILD)/$(1)/stamps/views
	@mkdir -p $(BUILD)/$(1)/views
	$$(call layout_stage,$(1),views_slow,final.odb,views,SDC_FILE=$($(1)_VIEWS_SDC) VIEW=slow CLOCK_TREE_BUILT=1)
	$$(call layout_stage,$(1),views_typical,final.odb,views,SDC_FILE=$($(1)_VIEWS_SDC) VIEW=typical \
		CELL_LIBS="$$(call corner_libs,TT)" MACRO_LIBS="$($(1)_TYPICAL_MACRO_LIBS)" CLOCK_TREE_BUILT=1)
	$$(call layout_stage,$(1),views_fast,final.odb,views,SDC_FILE=$($(1)_VIEWS_SDC) VIEW=fast \
		CELL_LIBS="$(FAST_CELL_LIBS)" MACRO_LIBS="$($(1)_FAST_MACRO_LIBS)" CLOCK_TREE_BUILT=1)
	cp $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/views/$(1).gds

.PHONY: views-$(1)
views-$(1): $(BUILD)/$(1)/views/$(1).lef
endef

$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))
ppg_lane: views-ppg_lane

# GDS AND PICTURE
# The GDS is streamed from the final DEF with the cells' and macros' own
# layouts as instances. The SRAM model has no drawn layout.
STREAM_CMD := klayout -zz
PICTURE_CMD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

define stream
	$(STREAM_CMD) -rd def_file=$(BUILD)/$(1)/final.def -rd out_file=$(BUILD)/$(1)/final.gds \
		-rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS))" \
		-rd gds_files="$(abspath $($(1)_MACRO_GDS) $(CELL_GDS))" \
		-rd tech_file=$(LAYOUT_TECH) -rd allow_empty='fakeram.*' \
		-r flow/stream.py > $(BUILD)/$(1)/logs/stream.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/stream.log; exit 1; }
endef

define picture
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$($(1)_MACRO_LEFS)" \
		DEF_FILE=$(BUILD)/$(1)/final.def IMAGE=$(BUILD)/$(1)/reports/layout.png \
		$(PICTURE_CMD) flow/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }
endef

# DATA WINDOW
# $(call window,LEVEL,STAGE,PARASITICS): the data window of every forwarded
# clock on the stage's database, one corner a session
WINDOW_STAGE ?= final
window_parasitics = $(if $(filter final 1%_route 1%_eco,$(1)),extracted,$(if $(filter 11_global_route,$(1)),global_routing,placement))

define window
	@failed=0; for corner in slow fast; do \
		$(call layout_env,$(1)) FAST_CELL_LIBS="$(FAST_CELL_LIBS)" FAST_MACRO_LIBS="$($(1)_FAST_MACRO_LIBS)" \
		CORNERS=$$corner CLOCK_TREE_BUILT=1 PARASITICS=$(call window_parasitics,$(2)) STAGE=$(2) \
		STAGE_IN=$(BUILD)/$(1)/$(2).odb $(LAYOUT_CMD) flow/window.tcl > $(BUILD)/$(1)/logs/$(2).window_$$corner.log 2>&1; \
		[ $$? -eq 0 ] || failed=1; cat $(BUILD)/$(1)/reports/$(2).window_$$corner.txt; \
	done; exit $$failed
endef

window-%:
	$(call window,$*,$(WINDOW_STAGE))

# HAND-OFF
# Both levels' layouts, abstracts, timing views and parasitics of each
# corner, netlists and the constraints of both modes in one folder, with
# each lane's window report and the south-edge pin order of the top, which
# are kept in handoff/ too
HANDOFF := $(BUILD)/handoff
HANDOFF_RECORDS := handoff$(if $(GRADE),/$(GRADE))$(if $(ECO),/$(ECO))
HANDOFF_CORNERS := slow typical fast
handoff_inputs = $(addprefix $(BUILD)/$(1)/views/$(1),.gds .lef) $(BUILD)/$(1)/final.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(BUILD)/$(1)/views/$(1)_$(corner),.lib .spef))
# ECO2 changes the top alone: its hand-off takes ECO1's lane as ECO1's hand-off delivered and checked it,
# and writes and checks the top's files.
HANDOFF_LEVELS := $(if $(filter eco2,$(ECO)),ppg_top,$(LEVELS))
HANDOFF_LANE := $(if $(filter eco2,$(ECO)),$(LANE_BUILD)/handoff/ppg_lane)

# The parasitics handed off are extracted from the final DEF as sign-off
# extracts them, with the kit's via resistances. The own timing checks read
# them too. The router's own extraction, from which the timing views are
# written, gives the wires about 10% more capacitance and read the top's
# setup up to 21 ps under sign-off. One model serves every corner.
EXTRACT_CMD := openroad -no_init -no_splash -exit

define parasitics_rule
$(BUILD)/$(1)/views/$(1)_slow.spef: $(BUILD)/$(1)/final.def flow/extract.tcl $($(1)_MACRO_LEFS)
	@mkdir -p $$(@D)
	@echo "$(1): hand-off parasitics"
	@PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$($(1)_MACRO_LEFS)" \
		DEF_FILE=$(BUILD)/$(1)/final.def SPEF=$$@ $(EXTRACT_CMD) flow/extract.tcl > $(BUILD)/$(1)/logs/extract.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/logs/extract.log; exit 1; }
$(BUILD)/$(1)/views/$(1)_typical.spef $(BUILD)/$(1)/views/$(1)_fast.spef: $(BUILD)/$(1)/views/$(1)_slow.spef
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call parasitics_rule,$(level))))

# The pin order is read from the top's final DEF as it stands.
SOUTH_PINS ?= $(HANDOFF_RECORDS)/south_pins.csv

south-pins:
	@mkdir -p $(dir $(SOUTH_PINS))
	python3 flow/south_pins.py $(BUILD)/ppg_top/final.def $(SOUTH_PINS).new
	mv $(SOUTH_PINS).new $(SOUTH_PINS)

# ECO2's paths through its new logic are kept from the check's own lines on, without the timer's
# messages.
# $(call paths_record,CORNER,NAME)
paths_record = { echo "\# Generated by scripts/eco2_paths.tcl (make ECO=eco2 handoff); do not edit."; \
	sed -n '/^spare /,$$p' $(CHECKS)/eco/paths_$(1).txt | grep -v -e '^\[[A-Z]* ' -e 'generated-by'; } \
	> $(HANDOFF_RECORDS)/paths_new_logic_$(2).txt

# The window reports and the pin order are written once the views are in
# place, since the reports time the top with the lanes' views.
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_inputs,$(level)))
	$(if $(HANDOFF_LANE),@test -f $(HANDOFF_LANE)/ppg_lane.v || { echo "$(HANDOFF_LANE): make ECO=eco1 handoff first"; exit 1; })
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) window-reports south-pins
	rm -rf $(HANDOFF)
	@set -e; for level in $(HANDOFF_LEVELS); do \
		mkdir -p $(HANDOFF)/$${level}; \
		cp $(call handoff_inputs,$${level}) $(HANDOFF)/$${level}/; \
		mv $(HANDOFF)/$${level}/final.v $(HANDOFF)/$${level}/$${level}.v; \
	done
	$(if $(HANDOFF_LANE),cp -r $(HANDOFF_LANE) $(HANDOFF)/ppg_lane)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-handoff-sdc
	cp $(WINDOW_REPORTS)/window_lane*.txt $(SOUTH_PINS) $(HANDOFF)/ppg_top/
	$(if $(HANDOFF_LANE),,python3 flow/south_pins.py $(BUILD)/ppg_lane/final.def $(HANDOFF)/ppg_lane/south_pins.csv)
	$(if $(filter eco2,$(ECO)),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-paths)
	$(if $(filter eco2,$(ECO)),$(call paths_record,slow,ss_setup))
	$(if $(filter eco2,$(ECO)),$(call paths_record,fast,ff_hold))
	$(if $(filter eco2,$(ECO)),cp $(HANDOFF_RECORDS)/paths_new_logic_*.txt $(HANDOFF)/ppg_top/)
.PHONY: handoff south-pins

# CONTINUOUS INTEGRATION
# Sign-off's function checks on both levels, the lane through global placement
# and scan stitching with its checks, and the top's early sign-off on its
# synthesized netlist
ci:
	scripts/ci_steps.sh

.DELETE_ON_ERROR:
.PHONY: all ci clean FORCE
all: $(LEVELS)
FORCE:

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# OWN CHECKS
include checks.mk
include handoff.mk
include eco.mk

# README PICTURES
# doc/images/ppg_top.png (the routed top, with the lanes as blocks) and
# doc/images/ppg_lane.png (the routed lane) are the levels' layout pictures,
# reduced, generated here and committed with this rule
readme-picture: $(BUILD)/ppg_top/reports/layout.png $(BUILD)/ppg_lane/reports/layout.png
	convert $(BUILD)/ppg_top/reports/layout.png -resize 800x -colors 64 doc/images/ppg_top.png
	convert $(BUILD)/ppg_lane/reports/layout.png -resize 640x -colors 64 doc/images/ppg_lane.png
.PHONY: readme-picture

# SPARE PICTURES
# Each level's final layout with its spare groups in red. The run records' pictures are generated here
# and committed with this rule: SPARE_PICTURES=20 gave release 1.4's, and the default release 1.4.1's.
SPARE_PICTURES ?= 21
$(BUILD)/%/reports/spares.png: $(BUILD)/%/final.def flow/spare_picture.py
	$(STREAM_CMD) -rd def_file=$< -rd lefs="$(CELL_LEFS) $($*_MACRO_LEFS)" -rd image=$@ -r flow/spare_picture.py
spare-pictures: $(BUILD)/ppg_lane/reports/spares.png $(BUILD)/ppg_top/reports/spares.png
	cp $(BUILD)/ppg_lane/reports/spares.png runs/images/$(SPARE_PICTURES)-spares-lane.png
	cp $(BUILD)/ppg_top/reports/spares.png runs/images/$(SPARE_PICTURES)-spares-top.png
.PHONY: spare-pictures

# SIGN-OFF
# Every level to GDS, then sign-off on the lane, then on the top (which needs
# the lane's run), then the own checks. One whole sign-off at a time. The
# grade then signs off its ECO levels the same way: ECO1's lane and top, then
# ECO2's top, which is made from ECO1's and takes ECO1's lane, then ECO3's lane
# and top, made from ECO1's lane and ECO2's top.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, and
# ECO_SIGNOFF_FLAGS does so for the ECO levels. Sign-off refuses --record
# together with --release, which compares with the record: run the release
# bars on their own.
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?=
SIGNOFF_ECOS := $(if $(ECO),,eco1 eco2 eco3)
SIGNOFF_LEVELS := $(if $(filter eco2,$(ECO)),ppg_top,$(LEVELS))
signoff: $(SIGNOFF_LEVELS)
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
		$(SIGNOFF_CMD) run signoff/$${level}$(SUFFIX).toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/$(level)/views/$(level)_slow.spef) || status=1; \
	$(MAKE) checks || status=1; \
	for eco in $(SIGNOFF_ECOS); do \
		$(MAKE) ECO=$$eco signoff SIGNOFF_FLAGS="$(ECO_SIGNOFF_FLAGS)" || status=1; \
	done; \
	exit $$status
.PHONY: signoff
