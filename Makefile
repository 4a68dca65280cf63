# Road matcher build: the tile through OpenROAD-flow-scripts and the project's checks

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
NUM_CORES := 8

export OMP_NUM_THREADS := $(NUM_CORES)

# Each flow step already runs on NUM_CORES threads.
.NOTPARALLEL:

.PHONY: all ci ci-signoff ci-early ci-flow synth floorplan place cts grt route final tile-clock tile-chains check-floorplan check-flow check-flow-flow \
	check-flow-func check-flow-shift check-flow-capture check-scan-enable-bad tile-images clean-tile handoff signoff scan-in-proof tile-eco FORCE
all: place

# road_tile

TILE_CONFIG := flow/road_tile/config.mk
TILE_WORK ?= build/road_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/road_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/road_tile/base
TILE_STAMPS := $(TILE_WORK)/stamps

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# to it. DFFHQx4 has no scan twin, so Yosys must map flops to DFFHQN.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) PYTHON_EXE=$(PYTHON_EXE) DONT_USE_CELLS='$(TILE_DONT_USE)'

TILE_RTL ?= rtl/common/road_pkg.sv \
            $(filter-out rtl/common/road_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
            $(sort $(wildcard rtl/tile/*.sv))
export TILE_RTL

STAMP = $(PYTHON_EXE) scripts/stamp.py --config $(TILE_CONFIG)
overrides = $(strip $(foreach name,$(1),$(if $(filter command line,$(origin $(name))),$(name)=$($(name)))))

YOSYS_VARS := PLATFORM DESIGN_NAME VERILOG_FILES CORNER CORNERS SLOW_LIB_FILES FAST_LIB_FILES \
	ASAP7_USE_VT SYNTH_HDL_FRONTEND SYNTH_SCRIPT SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_ARGS \
	ADDER_MAP_FILE ABC_CLOCK_PERIOD_IN_PS
YOSYS_FILES := $(TILE_RTL) flow/common/synth.tcl

TILE_SDC := constraints/road_tile/tile.sdc
# tile.sdc sources the others, so every file of the folder is an input.
TILE_SDC_FILES := $(sort $(wildcard constraints/road_tile/*.sdc))
SYNTH_VARS := SDC_FILE

FLOORPLAN_VARS := DIE_AREA CORE_AREA FOOTPRINT_TCL TILE_PIN_ORDER PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL \
	PDN_TCL TILE_M5_STRAPS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
FLOORPLAN_FILES := flow/road_tile/pins.tcl flow/road_tile/pin_order.txt flow/road_tile/floorplan.tcl \
	flow/road_tile/pdn.tcl flow/common/dont_use.tcl flow/common/scan_swap.tcl

PLACE_VARS := PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN POST_DETAIL_PLACE_TCL SCAN_CHAINS
PLACE_FILES := flow/common/global_connect.tcl flow/common/scan_stitch.tcl

# Each stamp holds the hashes of its stage's inputs and of the stage before,
# and is rewritten only when one of them changes.
$(TILE_STAMPS)/yosys: FORCE
	@$(STAMP) $@ --vars $(YOSYS_VARS) --files $(YOSYS_FILES) --text "$(TILE_DONT_USE)" "$(call overrides,$(YOSYS_VARS))"

$(TILE_STAMPS)/synth: $(TILE_STAMPS)/yosys FORCE
	@$(STAMP) $@ --vars $(SYNTH_VARS) --files $(TILE_SDC_FILES) $< --text "$(call overrides,$(SYNTH_VARS))"

$(TILE_STAMPS)/floorplan: $(TILE_STAMPS)/synth FORCE
	@$(STAMP) $@ --vars $(FLOORPLAN_VARS) --files $(FLOORPLAN_FILES) $< --text "$(call overrides,$(FLOORPLAN_VARS))"

$(TILE_STAMPS)/place: $(TILE_STAMPS)/floorplan FORCE
	@$(STAMP) $@ --vars $(PLACE_VARS) --files $(PLACE_FILES) $< --text "$(call overrides,$(PLACE_VARS))"

$(TILE_RESULTS)/1_2_yosys.v: $(TILE_STAMPS)/yosys
	$(TILE_FLOW) do-yosys-canonicalize do-yosys
	$(PYTHON_EXE) scripts/cell_report.py $@ --out $(TILE_REPORTS)/synth_cells.txt
	cp $@ $(TILE_WORK)/synth.v

# A new SDC alone reloads the netlist without synthesizing it again.
$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth | $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) do-1_synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan | $(TILE_RESULTS)/1_synth.odb
	$(TILE_FLOW) do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/place | $(TILE_RESULTS)/2_floorplan.odb
	$(TILE_FLOW) do-place
	cp $(TILE_RESULTS)/3_place.odb $(TILE_WORK)/placed.odb

CTS_VARS := PRE_CTS_TCL SKIP_CTS_REPAIR_TIMING POST_CTS_TCL HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
	CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_ARGS PORT_CLOCK_WINDOW
CTS_FILES := flow/road_tile/cts.tcl flow/road_tile/post_cts.tcl flow/road_tile/port_clock.tcl $(TILE_SDC_FILES)
GRT_VARS := ROUTING_LAYER_ADJUSTMENT PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL SKIP_INCREMENTAL_REPAIR \
	SKIP_ANTENNA_REPAIR MIN_CLK_ROUTING_LAYER
ROUTE_VARS := DETAILED_ROUTE_ARGS PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL
FINAL_VARS := PRE_FINAL_REPORT_TCL

$(TILE_STAMPS)/cts: $(TILE_STAMPS)/place FORCE
	@$(STAMP) $@ --vars $(CTS_VARS) --files $(CTS_FILES) $< --text "$(call overrides,$(CTS_VARS))"

$(TILE_STAMPS)/grt: $(TILE_STAMPS)/cts FORCE
	@$(STAMP) $@ --vars $(GRT_VARS) --files $< --text "$(call overrides,$(GRT_VARS))"

$(TILE_STAMPS)/route: $(TILE_STAMPS)/grt FORCE
	@$(STAMP) $@ --vars $(ROUTE_VARS) --files $< --text "$(call overrides,$(ROUTE_VARS))"

$(TILE_STAMPS)/final: $(TILE_STAMPS)/route FORCE
	@$(STAMP) $@ --vars $(FINAL_VARS) --files $< --text "$(call overrides,$(FINAL_VARS))"

$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts | $(TILE_RESULTS)/3_place.odb
	$(TILE_FLOW) do-cts

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_STAMPS)/grt | $(TILE_RESULTS)/4_cts.odb
	$(TILE_FLOW) do-grt

$(TILE_RESULTS)/5_route.odb: $(TILE_STAMPS)/route | $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE_RESULTS)/6_final.gds: $(TILE_STAMPS)/final | $(TILE_RESULTS)/5_route.odb
	rm -rf $(ECO_RESULTS)
	$(TILE_FLOW) do-finish do-gds
	cp $(TILE_RESULTS)/6_final.odb $(TILE_WORK)/final.odb
	cp $(TILE_RESULTS)/6_final.gds $(TILE_WORK)/final.gds

# Insertion, skew and port-register spread of the routed tile, a session a corner
TILE_CLOCK = $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl CLOCK_ODB=$(TILE_SIGNED)/6_final.odb \
	CLOCK_SDC=constraints/road_tile/func.sdc CLOCK_SPEF=$(TILE_SIGNED)/6_final.spef

tile-clock: final
	mkdir -p $(TILE_WORK)/clock
	$(foreach corner,slow fast,$(TILE_CLOCK) CORNERS=$(corner) RUN_LOG_NAME_STEM=clock_$(corner) \
		CLOCK_OUT=$(TILE_WORK)/clock/$(corner).txt &&) true
	cat $(TILE_WORK)/clock/slow.txt $(TILE_WORK)/clock/fast.txt

# ECO on the routed tile, written as a flow variant of its own. The base
# variant stays as the flow built it, and the ECO's final views are the ones
# that sign-off reads.
ECO_VARIANT := eco
ECO_RESULTS := $(TILE_WORK)/results/asap7/road_tile/$(ECO_VARIANT)
ECO_VARS := ECO_SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN
ECO_FILES := flow/road_tile/eco.tcl flow/common/eco.tcl $(TILE_SDC_FILES) $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef \
	$(TILE_RESULTS)/6_final.sdc
ECO_FLOW = $(TILE_FLOW) FLOW_VARIANT=$(ECO_VARIANT)

$(TILE_STAMPS)/eco: $(TILE_RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ --vars $(ECO_VARS) --files $(ECO_FILES) --text "$(call overrides,$(ECO_VARS))"

# The ECO keeps the base's constraints, so its SDC is copied for the final report.
$(ECO_RESULTS)/6_final.gds: $(TILE_STAMPS)/eco
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(TILE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TILE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/road_tile/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_ODB=$(TILE_RESULTS)/6_final.odb ECO_SPEF=$(TILE_RESULTS)/6_final.spef ECO_SDC=$(TILE_SDC)
	$(ECO_FLOW) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(TILE_WORK)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(TILE_WORK)/final.gds

tile-eco: $(ECO_RESULTS)/6_final.gds

# The tile that sign-off reads: the ECO's once it has run, else the flow's
TILE_SIGNED = $(if $(wildcard $(ECO_RESULTS)/6_final.odb),$(ECO_RESULTS),$(TILE_RESULTS))

synth: $(TILE_RESULTS)/1_synth.odb
floorplan: $(TILE_RESULTS)/2_floorplan.odb
place: $(TILE_RESULTS)/3_place.odb
cts: $(TILE_RESULTS)/4_cts.odb
grt: $(TILE_RESULTS)/5_1_grt.odb
route: $(TILE_RESULTS)/5_route.odb
final: $(TILE_RESULTS)/6_final.gds

# Checks on the placed tile

TILE_CHECK = $(TILE_FLOW) run CHECK_ODB=$(TILE_RESULTS)/3_place.odb CHECK_NETLIST=$(TILE_RESULTS)/1_2_yosys.v
TILE_MODES := func shift capture

check-floorplan: place
	$(TILE_CHECK) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# The flow's own SDC first, then each sign-off mode
check-flow: check-flow-flow $(addprefix check-flow-,$(TILE_MODES))

check-flow-flow: place
	$(TILE_CHECK) RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_flow \
		CHECK_SDC=$(TILE_SDC)

# Shift also shows that scan_en reaches every SE pin timed, and the same
# check is seen to fail under func, which holds scan_en.
$(addprefix check-flow-,$(TILE_MODES)): check-flow-%: place
	$(TILE_CHECK) RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_$* \
		CHECK_SDC=constraints/road_tile/$*.sdc $(if $(filter shift,$*),CHECK_SCAN_ENABLE=1)

check-scan-enable-bad: place
	! $(TILE_CHECK) RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_scan_enable_bad \
		CHECK_SDC=constraints/road_tile/func.sdc CHECK_SCAN_ENABLE=1 > $(TILE_WORK)/check_scan_enable_bad.log 2>&1
	grep -q "check_flow: FAIL  scan_en timed at 0 of" $(TILE_WORK)/check_scan_enable_bad.log

# Scan chain description of the tile, traced from the database that
# sign-off reads once the tile is routed, else from the placed one. The
# top's description and the hand-off read it.
TILE_CHAINS_DB ?= $(if $(wildcard $(TILE_SIGNED)/6_final.odb),$(TILE_SIGNED)/6_final.odb,$(TILE_RESULTS)/3_place.odb)
tile-chains: place
	SCAN_DB=$(TILE_CHAINS_DB) SCAN_CHAINS=4 SCAN_REPORT=$(TILE_WORK)/road_tile.chains \
		openroad -exit -no_init -threads 1 scripts/scan_chains.tcl

# The scan false paths outside shift rest on every scan input ending only on
# SI pins. Shown on the databases that sign-off reads, and the script is
# seen to fail on a functional port.
SCAN_IN_LOADS = openroad -exit -no_init -threads 1 scripts/scan_in_loads.tcl
scan-in-proof:
	mkdir -p build/scan_in_proof
	LOADS_DB=$(TILE_WORK)/final.odb $(SCAN_IN_LOADS) > build/scan_in_proof/road_tile.log 2>&1 || \
		{ cat build/scan_in_proof/road_tile.log; exit 1; }
	LOADS_DB=$(TOP_WORK)/final.odb $(SCAN_IN_LOADS) > build/scan_in_proof/road_matcher.log 2>&1 || \
		{ cat build/scan_in_proof/road_matcher.log; exit 1; }
	! LOADS_DB=$(TILE_WORK)/final.odb LOADS_PORTS=trk_valid $(SCAN_IN_LOADS) > build/scan_in_proof/bad_input.log 2>&1
	grep -q "scan_in_loads: FAIL  trk_valid reaches" build/scan_in_proof/bad_input.log
	grep -h "scan_in_loads:" build/scan_in_proof/road_tile.log build/scan_in_proof/road_matcher.log

# Pictures and a global-route congestion table for judging the placement, not part of CI
tile-images: place
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/tile_images.tcl RUN_LOG_NAME_STEM=tile_images \
		IMAGE_ODB=$(TILE_RESULTS)/3_place.odb IMAGE_DIR=$(TILE_REPORTS)/images
	$(PYTHON_EXE) scripts/tile_picture.py $(TILE_REPORTS)/images/cells.tsv \
		--units $(TILE_REPORTS)/images/units.png --density $(TILE_REPORTS)/images/density.png

ci-flow: check-floorplan check-flow check-scan-enable-bad tile-chains

# road_matcher
-include flow/road_matcher/road_matcher.mk

# Final-netlist simulations and the README's own figures
-include scripts/sim/sims.mk
-include scripts/figures.mk

# Hand-off views of both levels: GDS, LEF, Liberty a corner, netlist, SPEF,
# the flow's own SDC, every mode's SDC with the files it sources, and the
# scan chain descriptions. The manifest and the read-back of every view run
# on the result, and the target fails if either does.
HANDOFF := build/handoff
HANDOFF_READBACK := build/handoff_readback
TOP_HANDOFF_VIEW = $(TOP_FLOW) run RUN_SCRIPT=flow/road_matcher/top_views.tcl \
	VIEW_ODB=$(TOP_SIGNED)/6_final.odb VIEW_SPEF=$(TOP_SIGNED)/6_final.spef VIEW_DIR=$(HANDOFF)/road_matcher

handoff: final top-final top-views top-chains tile-chains
	rm -rf $(HANDOFF) $(HANDOFF_READBACK)
	mkdir -p $(HANDOFF)/road_tile/constraints/road_tile $(HANDOFF)/road_matcher/constraints/road_matcher $(HANDOFF_READBACK)
	cp $(TILE_SIGNED)/6_final.gds $(HANDOFF)/road_tile/road_tile.gds
	cp $(TILE_SIGNED)/6_final.v $(HANDOFF)/road_tile/road_tile.v
	cp $(TILE_SIGNED)/6_final.spef $(HANDOFF)/road_tile/road_tile.spef
	cp $(TILE_SIGNED)/6_final.sdc $(HANDOFF)/road_tile/road_tile.sdc
	cp $(TILE_SDC_FILES) $(HANDOFF)/road_tile/constraints/road_tile/
	cp $(TOP_VIEWS)/road_tile.lef $(TOP_VIEWS)/road_tile_slow.lib $(TOP_VIEWS)/road_tile_fast.lib \
		$(TOP_VIEWS)/road_tile_typical.lib $(TILE_WORK)/road_tile.chains $(HANDOFF)/road_tile/
	cp $(TOP_SIGNED)/6_final.gds $(HANDOFF)/road_matcher/road_matcher.gds
	cp $(TOP_SIGNED)/6_final.v $(HANDOFF)/road_matcher/road_matcher.v
	cp $(TOP_SIGNED)/6_final.spef $(HANDOFF)/road_matcher/road_matcher.spef
	cp $(TOP_SIGNED)/6_final.sdc $(HANDOFF)/road_matcher/road_matcher.sdc
	cp $(wildcard constraints/road_matcher/*.sdc) $(HANDOFF)/road_matcher/constraints/road_matcher/
	cp $(TOP_CHAINS) $(HANDOFF)/road_matcher/road_matcher.chains
	$(TOP_HANDOFF_VIEW) CORNERS=slow RUN_LOG_NAME_STEM=handoff_slow
	$(TOP_HANDOFF_VIEW) CORNERS=fast RUN_LOG_NAME_STEM=handoff_fast
	$(TOP_HANDOFF_VIEW) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(TOP_VIEWS)/road_tile_typical.lib $$(BANK_LIB)' \
		RUN_LOG_NAME_STEM=handoff_typical
	$(PYTHON_EXE) scripts/handoff/manifest.py $(HANDOFF) --commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo -dirty); \
		echo "manifest exit $$?" > $(HANDOFF_READBACK)/status.txt
	$(PYTHON_EXE) scripts/handoff/readback.py $(HANDOFF) --work $(HANDOFF_READBACK); \
		echo "readback exit $$?" >> $(HANDOFF_READBACK)/status.txt
	! grep -v 'exit 0$$' $(HANDOFF_READBACK)/status.txt
	ls -l $(HANDOFF)/road_tile $(HANDOFF)/road_matcher

# Every level from a clean checkout to GDS, then sign-off at each level and
# the project's own scripts. Each step runs whatever failed before it, and
# the target fails at the end if any step did.
# The tile's sign-off run reads only the tile's results, so it runs beside
# the top's build, on four threads of its own. The top's sign-off run reads
# the top's final database and netlists and the tile's sign-off results (its
# levels check), which the tile's run empties when it starts: it waits for
# the tile's run, since with the top's build current by its stamps the two
# would otherwise start together, and runs beside the own scripts on the
# top. The figures come last, as their latency figure reads the workload log
# of the top's sign-off bench. These lines hold $(MAKE), so make -n signoff
# runs them too, both sign-off runs included.
SIGNOFF_TILE_STEPS := final tile-eco tile-chains tile-clock
SIGNOFF_TOP_BUILD := top-final top-eco top-eco-last
SIGNOFF_TOP_CHECKS := top-sources top-clock top-flat final-sims scan-in-proof handoff
SIGNOFF_STATUS := build/signoff_status.txt
signoff:
	mkdir -p build
	: > $(SIGNOFF_STATUS)
	$(foreach step,$(SIGNOFF_TILE_STEPS),$(MAKE) --no-print-directory $(step); echo "$(step) exit $$?" >> $(SIGNOFF_STATUS);)
	( signoff run signoff/road_tile.toml -j 4 > build/signoff_road_tile.log 2>&1; \
	  echo "signoff road_tile exit $$?" >> $(SIGNOFF_STATUS) ) & tile_run=$$!; \
	$(foreach step,$(SIGNOFF_TOP_BUILD),$(MAKE) --no-print-directory $(step); echo "$(step) exit $$?" >> $(SIGNOFF_STATUS);) \
	wait $$tile_run; \
	( signoff run signoff/road_matcher.toml -j $(NUM_CORES) > build/signoff_road_matcher.log 2>&1; \
	  echo "signoff road_matcher exit $$?" >> $(SIGNOFF_STATUS) ) & \
	$(foreach step,$(SIGNOFF_TOP_CHECKS),$(MAKE) --no-print-directory $(step); echo "$(step) exit $$?" >> $(SIGNOFF_STATUS);) \
	wait
	$(MAKE) --no-print-directory figures; echo "figures exit $$?" >> $(SIGNOFF_STATUS)
	cat build/signoff_road_tile.log build/signoff_road_matcher.log $(SIGNOFF_STATUS)
	! grep -v 'exit 0$$' $(SIGNOFF_STATUS)

# Sign-off checks that CI runs at every landing, mutants and coverage included
ci-signoff:
	signoff run signoff/road_matcher.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants
	signoff run signoff/road_tile.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants

# Constraints and taps before routing: the tile on its placed database, the top on its netlist
ci-early: place top-synth
	signoff run signoff/road_tile.toml --early $(TILE_WORK)/placed.odb
	signoff run signoff/road_matcher.toml --early $(TOP_WORK)/synth.v

ci: ci-signoff ci-flow ci-early

clean-tile:
	rm -rf $(TILE_WORK)
