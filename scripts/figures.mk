# Figures of the targets that sign-off does not judge, and the README's table of them

# These targets only read what the flow, tile-clock, top-clock, tile-chains,
# top-chains and the top's sign-off bench run have left, so that a figure
# never restarts a layout.

FIGURES_DIR ?= build/figures
FIGURES_README ?= README.md
TOP_CHAINS_FILE ?= $(or $(TOP_CHAINS),build/sims/road_matcher.chains)
BENCH_WORKLOAD_LOG ?= build/signoff/road_matcher/bench/run.test=workload.log

FIGURES = $(PYTHON_EXE) scripts/figures.py
UTILIZATION = openroad -exit -no_init -threads 1 scripts/utilization.tcl

# Limits
TILE_UTILIZATION_PCT := 52
TOP_UTILIZATION_PCT := 53
SLVT_LIMIT_PCT := 25
TILE_CHAIN_COUNT := 4
TOP_CHAIN_COUNT := 32
CHAIN_BALANCE_PCT := 2
LATENCY_LIMIT_CYCLES := 24

# clock_report.tcl judges the tile's port registers against its own default
# of 30 ps, which this only names in the table.
TILE_CLOCK_SPREAD_PS := 30

TILE_FIGURES := $(addprefix $(FIGURES_DIR)/,tile_utilization.txt tile_slvt.txt tile_chains.txt tile_clock.txt)
TOP_FIGURES := $(addprefix $(FIGURES_DIR)/,top_utilization.txt top_slvt.txt top_chains.txt top_clock.txt latency.txt)

# A figure that misses its limit is still written, so its step may fail
# here. The check at the end of each target fails on it, and on any figure
# that could not be measured.
define tile_figure_steps
	mkdir -p $(FIGURES_DIR)
	rm -f $(TILE_FIGURES) $(FIGURES_DIR)/tile_cells.txt
	-UTILIZATION_DB=$(TILE_SIGNED)/6_final.odb $(UTILIZATION) > $(FIGURES_DIR)/tile_utilization.log 2>&1
	-$(FIGURES) --name tile_utilization --title "tile utilization" --run "make tile-figures" \
		--source $(TILE_SIGNED)/6_final.odb --out $(FIGURES_DIR)/tile_utilization.txt \
		utilization $(FIGURES_DIR)/tile_utilization.log --target $(TILE_UTILIZATION_PCT)
	-$(PYTHON_EXE) scripts/cell_report.py $(TILE_SIGNED)/6_final.v --top road_tile --out $(FIGURES_DIR)/tile_cells.txt > /dev/null
	-$(FIGURES) --name tile_slvt --title "tile SLVT share" --run "make tile-figures" \
		--source $(TILE_SIGNED)/6_final.v --out $(FIGURES_DIR)/tile_slvt.txt \
		slvt $(FIGURES_DIR)/tile_cells.txt --limit $(SLVT_LIMIT_PCT)
	-$(FIGURES) --name tile_chains --title "tile scan chains" --run "make tile-figures" \
		--out $(FIGURES_DIR)/tile_chains.txt \
		chains $(TILE_WORK)/road_tile.chains --count $(TILE_CHAIN_COUNT) --balance $(CHAIN_BALANCE_PCT)
	-$(FIGURES) --name tile_clock --title "tile core clock" --run "make tile-figures" \
		--out $(FIGURES_DIR)/tile_clock.txt \
		tile-clock $(TILE_WORK)/clock/slow.txt $(TILE_WORK)/clock/fast.txt --spread $(TILE_CLOCK_SPREAD_PS)
endef

define top_figure_steps
	mkdir -p $(FIGURES_DIR)
	rm -f $(TOP_FIGURES) $(FIGURES_DIR)/top_cells.txt
	-UTILIZATION_DB=$(TOP_SIGNED)/6_final.odb $(UTILIZATION) > $(FIGURES_DIR)/top_utilization.log 2>&1
	-$(FIGURES) --name top_utilization --title "top utilization" --run "make top-figures" \
		--source $(TOP_SIGNED)/6_final.odb --out $(FIGURES_DIR)/top_utilization.txt \
		utilization $(FIGURES_DIR)/top_utilization.log --target $(TOP_UTILIZATION_PCT)
	-$(PYTHON_EXE) scripts/cell_report.py $(TOP_SIGNED)/6_final.v --top road_matcher --out $(FIGURES_DIR)/top_cells.txt > /dev/null
	-$(FIGURES) --name top_slvt --title "top SLVT share" --run "make top-figures" \
		--source $(TOP_SIGNED)/6_final.v --out $(FIGURES_DIR)/top_slvt.txt \
		slvt $(FIGURES_DIR)/top_cells.txt --limit $(SLVT_LIMIT_PCT)
	@test -f $(TOP_CHAINS_FILE) || echo "figures: no top chain description $(TOP_CHAINS_FILE); make top-chains writes it"
	-$(FIGURES) --name top_chains --title "top scan chains" --run "make top-figures" \
		--out $(FIGURES_DIR)/top_chains.txt \
		chains $(TOP_CHAINS_FILE) --count $(TOP_CHAIN_COUNT) --balance $(CHAIN_BALANCE_PCT)
	-$(FIGURES) --name top_clock --title "top core clock" --run "make top-figures" \
		--out $(FIGURES_DIR)/top_clock.txt \
		top-clock $(TOP_WORK)/clock/slow.txt $(TOP_WORK)/clock/fast.txt --offset $(TOP_CLOCK_OFFSET_PS)
	@test -f '$(BENCH_WORKLOAD_LOG)' || echo "figures: no workload log $(BENCH_WORKLOAD_LOG); signoff run signoff/road_matcher.toml --only bench writes it"
	-$(FIGURES) --name latency --title "latency, last hit word read to first candidate" --run "make top-figures" \
		--out $(FIGURES_DIR)/latency.txt \
		latency '$(BENCH_WORKLOAD_LOG)' --limit $(LATENCY_LIMIT_CYCLES)
endef

.PHONY: tile-figures top-figures figures
tile-figures:
	$(tile_figure_steps)
	$(PYTHON_EXE) scripts/readme_figures.py --fail-on-miss $(TILE_FIGURES)

top-figures:
	$(top_figure_steps)
	$(PYTHON_EXE) scripts/readme_figures.py --fail-on-miss $(TOP_FIGURES)

figures:
	$(tile_figure_steps)
	$(top_figure_steps)
	$(PYTHON_EXE) scripts/readme_figures.py --readme $(FIGURES_README) --fail-on-miss $(TILE_FIGURES) $(TOP_FIGURES)
