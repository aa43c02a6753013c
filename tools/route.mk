# Clock tree, routing, finishing and ECO of the layout, included after tools.mk

# Options that only laypnr's tree builder has
# Without a bound the tree builder spends skew on timing; the bound covers the tree's own skew and a
# reserve for routing. Without a slew aim it keeps register clock edges near 60 ps and the core_clk
# tree 11 to 17 levels deep, 3.1 ns at slow; aiming at 0.16 ns at slow took it to 6 to 9 levels
# and 2.6 ns, with 0.13 ns of slew at the typical corner. The trees are built of buffers alone:
# the flow clones clock inverters after the tree step's first hook, and on the trees that
# cts.tcl had built that moved the write queue's registers 0.6 ns late.
export CTS_TOOL_ARGS := -max_skew 0.35 -max_slew 0.16 -no_inverters

# Options that only laypnr's timing repair has
# Without -hold_missed_only its hold repair also pads ends that already meet the hold margin, for
# coupling and variation, up to 3% of the area under a tree with skew on purpose. Sign-off reads
# hold with its own 50 ps of uncertainty, and release 1.0 spent about 6,500 cells on that padding.
export HOLD_REPAIR_ARGS := -hold_missed_only

# The tree and routing stages take 8 threads; detailed routing is most of the run.
ROUTE_THREADS ?= 8
ROUTE_FLOW = $(LAYOUT_FLOW) NUM_CORES=$(ROUTE_THREADS)

.PHONY: cts grt route gds eco power-sources route-scripts parasitics-timing

# The flow does not follow the hooks of its later stages, so the stages after placement are cleared
# when the content of those scripts changes.
ROUTE_SCRIPTS := $(addprefix $(FLOW_DIR)/,cts.tcl post_cts.tcl scan_order.tcl grt.tcl parasitics_global_route.tcl \
  antenna.tcl fill.tcl config_route.mk) \
  $(TOOLS_DIR)/route.mk
ROUTE_STAMP := $(LAYOUT_RESULTS)/route_scripts.sha1

route-scripts: $(LAYOUT_RESULTS)/3_place.odb
	@new=$$(cat $(ROUTE_SCRIPTS) | sha1sum); old=$$(cat $(ROUTE_STAMP) 2>/dev/null || true); \
	if [ "$$new" != "$$old" ]; then rm -f $(LAYOUT_RESULTS)/[4-6]_*; echo "$$new" > $(ROUTE_STAMP); fi

cts: route-scripts
	$(ROUTE_FLOW) $(LAYOUT_KEEP) cts

# Global routing alone, for judging congestion before the detailed route
grt: route-scripts
	$(ROUTE_FLOW) $(LAYOUT_KEEP) grt

route: route-scripts
	$(ROUTE_FLOW) $(LAYOUT_KEEP) route

# Final database, DEF, netlist, parasitics and the merged GDS
gds: route-scripts
	$(ROUTE_FLOW) $(LAYOUT_KEEP) finish

# ECO on the finished block, as a variant of its own
# ECO_BUFFERS names a list of hand-placed delay cells, and ECO_SPEF_DIR sign-off's parasitics
# (slow.spef and fast.spef); without it the wires are extracted first, in a session of their own.
LAYOUT_TOP := $(notdir $(patsubst %/,%,$(dir $(LAYOUT_RESULTS))))
ECO_RESULTS := $(dir $(LAYOUT_RESULTS))eco
ECO_BUFFERS ?=
ECO_SPEF_DIR ?=
ECO_RUN = $(ROUTE_FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(FLOW_DIR)/eco.tcl ECO_FROM=$(LAYOUT_RESULTS)/6_final.odb \
  ECO_DIR=$(ECO_RESULTS) ECO_BUFFERS=$(ECO_BUFFERS) ECO_SPEF_DIR=$(ECO_SPEF_DIR)

eco: $(LAYOUT_RESULTS)/6_final.odb
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	if [ -z "$(ECO_SPEF_DIR)" ]; then $(ECO_RUN) ECO_STEP=extract RUN_LOG_NAME_STEM=6_eco_extract run; fi
	$(ECO_RUN) ECO_STEP=edit RUN_LOG_NAME_STEM=6_eco run
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ROUTE_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	grep -E "^(Before|After) the ECO|^worst slack|^tns" $(LAYOUT_DIR)/logs/ihp-sg13g2/$(LAYOUT_TOP)/eco/6_eco.log

# Supply feed points for the IR check, where the chip's TopMetal2 straps cross the block's
# TopMetal1 straps, every POWER_PITCH um for each net
POWER_PITCH ?= 150
power-sources: $(LAYOUT_RESULTS)/6_final.def
	python3 $(FLOW_DIR)/power_sources.py $< $(BUILD_DIR)/power_sources.toml --pitch $(POWER_PITCH)

# Clock insertion, skew and worst slacks of a layout on one set of parasitics (scripts/parasitics_timing.tcl)
# PARASITICS names a SPEF file, or placement or global_routing for the flow's own estimates, and
# PARASITICS_CORNER the corner. The layout is the ECO database unless LAYOUT_ODB names another.
LAYOUT_ODB ?= $(ECO_RESULTS)/6_final.odb
PARASITICS_RC_FILES ?= $(FLOW_DIR)/parasitics.tcl $(if $(filter global_routing,$(PARASITICS)),$(FLOW_DIR)/parasitics_global_route.tcl)

parasitics-timing:
	LAYOUT_ODB=$(LAYOUT_ODB) RC_FILES="$(PARASITICS_RC_FILES)" PARASITICS="$(PARASITICS)" \
	  PARASITICS_CORNER=$(PARASITICS_CORNER) $(LAYOUT) -threads $(LAYOUT_THREADS) -exit $(PROJECT_DIR)/scripts/parasitics_timing.tcl
