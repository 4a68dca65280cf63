# road_matcher, the top, through OpenROAD-flow-scripts and its own checks
#
# Included by the Makefile after the tile's rules: it uses FLOW_HOME,
# PYTHON_EXE, TILE_CONFIG, TILE_RESULTS, TILE_DONT_USE, overrides and
# scripts/stamp.py from there.

TOP_CONFIG := flow/road_matcher/config.mk
TOP_WORK ?= build/road_matcher
TOP_RESULTS := $(TOP_WORK)/results/asap7/road_matcher/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/road_matcher/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_VIEWS := $(TOP_WORK)/tile_views
TOP_MODES := func shift capture bist
TOP_CORES := 4

TOP_RTL ?= rtl/common/road_pkg.sv \
           $(filter-out rtl/common/road_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
           $(sort $(wildcard rtl/top/*.sv))
export TOP_RTL

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(TOP_CORES) PYTHON_EXE=$(PYTHON_EXE) DONT_USE_CELLS='$(TILE_DONT_USE)' \
	TILE_VIEWS=$(TOP_VIEWS)

TOP_STAMP = $(PYTHON_EXE) scripts/stamp.py --config $(TOP_CONFIG)

# Tile views from the tile's placed database, each corner in a session of
# its own. The typical session also writes the tile's power estimate.
TILE_VIEW_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TOP_VIEWS)/work FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(TOP_CORES) PYTHON_EXE=$(PYTHON_EXE) run RUN_SCRIPT=flow/road_matcher/tile_views.tcl \
	TILE_VIEW_ODB=$(TILE_RESULTS)/3_place.odb TILE_VIEW_SDC=constraints/road_tile/tile.sdc \
	TILE_VIEW_DIR=$(TOP_VIEWS)
TOP_VIEW_FILES := $(TOP_VIEWS)/road_tile.lef $(TOP_VIEWS)/road_tile_slow.lib \
	$(TOP_VIEWS)/road_tile_fast.lib $(TOP_VIEWS)/road_tile_typical.lib $(TOP_VIEWS)/road_tile_power.txt

$(TOP_STAMPS)/views: $(TILE_RESULTS)/3_place.odb FORCE
	@$(TOP_STAMP) $@ --files $< flow/road_matcher/tile_views.tcl constraints/road_tile/tile.sdc

$(TOP_VIEWS)/road_tile.lef: $(TOP_STAMPS)/views
	$(TILE_VIEW_FLOW) CORNERS=slow RUN_LOG_NAME_STEM=view_slow
	$(TILE_VIEW_FLOW) CORNERS=fast RUN_LOG_NAME_STEM=view_fast
	$(TILE_VIEW_FLOW) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)' RUN_LOG_NAME_STEM=view_typical

# Stage stamps hold the hashes of each stage's inputs and of the stage before.
TOP_SYNTH_VARS := VERILOG_FILES SDC_FILE ADDITIONAL_LIBS CORNER CORNERS SLOW_LIB_FILES FAST_LIB_FILES \
	ASAP7_USE_VT SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE
TOP_SYNTH_FILES := $(TOP_RTL) $(wildcard constraints/road_matcher/*.sdc) $(TOP_VIEWS)/road_tile_slow.lib
TOP_FLOORPLAN_VARS := PRE_FLOORPLAN_TCL FOOTPRINT_TCL POST_FLOORPLAN_TCL MACRO_PLACEMENT_TCL PDN_TCL \
	MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER ADDITIONAL_LEFS
TOP_FLOORPLAN_FILES := $(addprefix flow/road_matcher/,geometry.tcl floorplan.tcl pins.tcl macro_place.tcl pdn.tcl) \
	flow/common/dont_use.tcl flow/common/scan_swap.tcl $(TOP_VIEWS)/road_tile.lef
TOP_PLACE_VARS := PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN POST_DETAIL_PLACE_TCL

$(TOP_STAMPS)/synth: $(TOP_VIEWS)/road_tile.lef FORCE
	@$(TOP_STAMP) $@ --vars $(TOP_SYNTH_VARS) --files $(TOP_SYNTH_FILES) --text "$(TILE_DONT_USE)" "$(call overrides,$(TOP_SYNTH_VARS))"

$(TOP_STAMPS)/floorplan: $(TOP_STAMPS)/synth FORCE
	@$(TOP_STAMP) $@ --vars $(TOP_FLOORPLAN_VARS) --files $(TOP_FLOORPLAN_FILES) $< --text "$(call overrides,$(TOP_FLOORPLAN_VARS))"

$(TOP_STAMPS)/place: $(TOP_STAMPS)/floorplan FORCE
	@$(TOP_STAMP) $@ --vars $(TOP_PLACE_VARS) --files $< flow/road_matcher/detail_place.tcl --text "$(call overrides,$(TOP_PLACE_VARS))"

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	$(TOP_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON_EXE) scripts/cell_report.py $(TOP_RESULTS)/1_2_yosys.v --top road_matcher --out $(TOP_REPORTS)/synth_cells.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan | $(TOP_RESULTS)/1_synth.odb
	$(TOP_FLOW) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place | $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb

.PHONY: top-views top-synth top-floorplan top-place top-check top-timing top-ir top-sources top-picture top-ci-flow
top-views: $(TOP_VIEWS)/road_tile.lef
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

# Checks on the placed top, in every mode
top-check: top-place
	$(foreach mode,$(TOP_MODES),$(TOP_FLOW) run RUN_SCRIPT=flow/road_matcher/check_placed.tcl \
		RUN_LOG_NAME_STEM=check_$(mode) CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_MODE=$(mode) &&) true

# Placed timing of every mode at the slow corner
top-timing: top-place
	mkdir -p $(TOP_WORK)/timing
	$(foreach mode,$(TOP_MODES),$(TOP_FLOW) run RUN_SCRIPT=flow/road_matcher/mode_timing.tcl CORNERS=slow \
		RUN_LOG_NAME_STEM=timing_$(mode) TIMING_ODB=$(TOP_RESULTS)/3_place.odb TIMING_MODE=$(mode) \
		TIMING_REPORT=$(TOP_WORK)/timing/$(mode).txt &&) true
	cat $(addprefix $(TOP_WORK)/timing/,$(addsuffix .txt,$(TOP_MODES)))

# Early static IR drop at the typical corner, fed at the bumps
top-ir: top-place
	$(TOP_FLOW) run RUN_SCRIPT=flow/road_matcher/ir_estimate.tcl CORNERS=typical \
		'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(TOP_VIEWS)/road_tile_typical.lib $$(BANK_LIB)' \
		RUN_LOG_NAME_STEM=ir_estimate IR_ODB=$(TOP_RESULTS)/3_place.odb \
		IR_TILE_POWER=$(TOP_VIEWS)/road_tile_power.txt IR_DIR=$(TOP_WORK)/ir

# Bump feed points for sign-off's [power] sources
top-sources: top-place
	$(TOP_FLOW) run RUN_SCRIPT=flow/road_matcher/bump_sources.tcl RUN_LOG_NAME_STEM=bump_sources \
		SOURCES_ODB=$(TOP_RESULTS)/3_place.odb SOURCES_TOML=$(TOP_WORK)/power_sources.toml

# Layout picture of the placed top
top-picture: top-place
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
		ODB_FILE=$(TOP_RESULTS)/3_place.odb DEF_FILE=$(TOP_WORK)/placed.def
	$(PYTHON_EXE) flow/road_matcher/picture.py $(TOP_WORK)/placed.def $(TOP_WORK)/placed.png \
		$(foreach lef,$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
			$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
			$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(abspath $(TOP_VIEWS)/road_tile.lef),--lef $(lef))

top-ci-flow: top-check
