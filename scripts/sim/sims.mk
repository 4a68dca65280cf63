# Simulations on the routed netlists of both levels
#
# Included by the Makefile after flow/road_matcher/road_matcher.mk, whose
# TOP_RESULTS the prerequisites below read when the rules are parsed.

SIMS_WORK ?= build/sims
SIM_JOBS ?= 4

TILE_SIM_NETLIST ?= $(TILE_SIGNED)/6_final.v
TOP_SIM_NETLIST ?= $(TOP_SIGNED)/6_final.v
TOP_SIM_DB ?= $(TOP_SIGNED)/6_final.odb

# The tile's hand-off description, which the top's description also reads
TILE_SCAN_DESCRIPTION ?= $(TILE_WORK)/road_tile.chains
TOP_CHAINS := $(SIMS_WORK)/road_matcher.chains
TOP_SCAN_DESCRIPTION ?= $(TOP_CHAINS)

BIST_FAULT ?= 5,77,13

.PHONY: final-sims tile-scan-sim top-chains top-scan-sim top-bist-sim top-xcheck-sim

# Every simulation runs whatever failed before it, and the target fails at
# the end if any did.
FINAL_SIMS := tile-scan-sim top-scan-sim top-bist-sim top-xcheck-sim
final-sims:
	mkdir -p $(SIMS_WORK)
	: > $(SIMS_WORK)/status.txt
	$(foreach sim,$(FINAL_SIMS),$(MAKE) --no-print-directory $(sim); echo "$(sim) exit $$?" >> $(SIMS_WORK)/status.txt;)
	cat $(SIMS_WORK)/status.txt
	! grep -v 'exit 0$$' $(SIMS_WORK)/status.txt

# The netlists and the databases have no rule here, so a missing one stops
# the target instead of starting a flow.
tile-scan-sim: $(TILE_SIM_NETLIST) $(TILE_SCAN_DESCRIPTION)
	$(PYTHON_EXE) scripts/sim/scan_sim.py tile --netlist $(TILE_SIM_NETLIST) \
		--chains $(TILE_SCAN_DESCRIPTION) --work $(SIMS_WORK)/tile_scan --jobs $(SIM_JOBS)

$(TOP_CHAINS): $(TOP_SIM_DB) $(TILE_SCAN_DESCRIPTION)
	mkdir -p $(@D)
	SCAN_DB=$(TOP_SIM_DB) SCAN_CHAINS=32 SCAN_BLOCK_CHAINS=road_tile=$(TILE_SCAN_DESCRIPTION) SCAN_REPORT=$@ \
		openroad -exit -no_init -threads 1 scripts/scan_chains.tcl
	test -s $@

top-chains: $(TOP_CHAINS)

# Scan mode is entered through the TAP before the chains are shifted.
top-scan-sim: $(TOP_SCAN_DESCRIPTION) $(TOP_SIM_NETLIST) $(TILE_SIM_NETLIST)
	$(PYTHON_EXE) scripts/sim/scan_sim.py top --netlist $(TOP_SIM_NETLIST) --netlist $(TILE_SIM_NETLIST) \
		--chains $(TOP_SCAN_DESCRIPTION) --work $(SIMS_WORK)/top_scan --jobs $(SIM_JOBS)

# March C- with no fault, then with one stuck bit that the status must name
top-bist-sim: $(TOP_SIM_NETLIST) $(TILE_SIM_NETLIST)
	$(PYTHON_EXE) scripts/sim/netlist_sim.py bist $(TOP_SIM_NETLIST) $(TILE_SIM_NETLIST) \
		--work $(SIMS_WORK)/bist_pass
	$(PYTHON_EXE) scripts/sim/netlist_sim.py bist $(TOP_SIM_NETLIST) $(TILE_SIM_NETLIST) +fault=$(BIST_FAULT) \
		--work $(SIMS_WORK)/bist_fault

top-xcheck-sim: $(TOP_SIM_NETLIST) $(TILE_SIM_NETLIST)
	$(PYTHON_EXE) scripts/sim/netlist_sim.py xcheck $(TOP_SIM_NETLIST) $(TILE_SIM_NETLIST) \
		--work $(SIMS_WORK)/xcheck
