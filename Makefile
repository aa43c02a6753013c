# hydroid_rxtl: build, test and sign-off

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/hydroid_rxtl.toml
SIGNOFF_JOBS ?= 8

include tools/tools.mk
include tools/route.mk
include tools/equiv.mk
include tools/views.mk
include formal/proofs.mk

# The layout scripts of scripts/ find the platform through the environment
export FLOW_HOME

.PHONY: ci bench mutants early place-timing equiv-place route-check doc-picture model signoff own-checks clean-model density \
  views-check parasitics-compare area-table gate-runs

# The test command of CI: function checks and coverage, then the flow at full size through detailed routing
# and the ECO stage, the floorplan check on the ECO layout, then the mutants
ci: bench place-def place-timing congestion check-floorplan early equiv-place route-check check-floorplan-final mutants

# Bench, coverage and design checks of the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

# Placed timing after the flow's own setup repair, on a scratch copy
place-timing: $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_FLOW) $(LAYOUT_KEEP) run RUN_SCRIPT=$(FLOW_DIR)/place_timing.tcl RUN_LOG_NAME_STEM=place_timing \
	  > $(LAYOUT_DIR)/place_timing.log 2>&1 || { tail -20 $(LAYOUT_DIR)/place_timing.log; exit 1; }
	grep "^placed setup" $(LAYOUT_DIR)/place_timing.log

# Equivalence of the placed netlist to the synthesized one, register by register
# The proof of the RTL against a netlist (equiv-synth, equiv-layout) ends without an answer since the
# deskew queue became six words deep (commit c169dfc), so CI takes the RTL comparison from the sign-off command's
# equivalence check on the routed layout (route-check) and keeps this one for the placed netlist.
PLACED_NETLIST := $(LAYOUT_RESULTS)/3_place.odb.v

$(PLACED_NETLIST): $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_FLOW) $(LAYOUT_KEEP) 3_place.odb.v > $(LAYOUT_DIR)/place_netlist.log 2>&1 || { tail -20 $(LAYOUT_DIR)/place_netlist.log; exit 1; }

equiv-place: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv-paired NETLIST=$(PLACED_NETLIST)

# Constraints and taps on the placed design
early: $(LAYOUT_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_JOBS) --out build/signoff/early

# Routed layout in CI: a router DRC violation, a negative slack or a netlist that differs from the RTL fails
# unless signoff/pending names it
ROUTE_DRC_REPORT := $(subst /results/,/reports/,$(LAYOUT_RESULTS))/5_route_drc.rpt

route-check:
	$(MAKE) gds
	$(MAKE) eco
	python3 scripts/route_drc.py $(ROUTE_DRC_REPORT) $(dir $(LAYOUT_RESULTS))eco/eco_drc.rpt
	signoff run $(SIGNOFF_CONFIG) -D variant=eco --only routing,slack,equiv -j $(SIGNOFF_JOBS) --out build/signoff/route

# The README's picture, from the ECO layout (ImageMagick reduces it)
doc-picture:
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$(dir $(LAYOUT_RESULTS))eco/6_final.def \
	  PICTURE=$(BUILD_DIR)/hydroid_rxtl_routed.png $(VIEWER) -exit -no_init $(FLOW_DIR)/picture.tcl
	convert $(BUILD_DIR)/hydroid_rxtl_routed.png -resize 640x -colors 32 PNG8:doc/layout.png

# Whole sign-off from a clean checkout: layout to GDS, the ECO stage, the sign-off command on the ECO
# variant, then the project's own checks on the same layout and the parasitics that sign-off extracted
SIGNOFF_OUT := build/signoff/hydroid_rxtl
ECO_LAYOUT := $(dir $(LAYOUT_RESULTS))eco
# SIGNOFF_FLAGS=--record writes runs/signoff.csv from the run's figures
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) gds
	$(MAKE) eco
	$(MAKE) power-sources
	signoff run signoff/hydroid_rxtl_layout.toml -D variant=eco -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks

# The clock and Gray bus reports read sign-off's parasitics. With OWN_SPEF=flow they read the flow's own
# extraction of the ECO layout instead, scaled to the corners as at sign-off, as runs 13 to 18 did while
# sign-off's parasitics check was pending with a 'tool:' reason (one net of that layout left in two
# parts, which the reports refuse). Run 19's layout has no such net.
OWN_SPEF ?= signoff
ifeq ($(OWN_SPEF),flow)
  OWN_SPEF_SLOW := $(ECO_LAYOUT)/after_slow.spef
  OWN_SPEF_FAST := $(ECO_LAYOUT)/after_fast.spef
else
  OWN_SPEF_SLOW := $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
  OWN_SPEF_FAST := $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
endif

own-checks:
	LAYOUT_DEF=$(ECO_LAYOUT)/6_final.def LAYOUT_SPEF_SLOW=$(OWN_SPEF_SLOW) \
	  LAYOUT_SPEF_FAST=$(OWN_SPEF_FAST) $(VIEWER) -exit -no_init scripts/clock_report.tcl
	LAYOUT_DEF=$(ECO_LAYOUT)/6_final.def LAYOUT_SPEF_SLOW=$(OWN_SPEF_SLOW) \
	  LAYOUT_SPEF_FAST=$(OWN_SPEF_FAST) $(VIEWER) -exit -no_init scripts/gray_bus_report.tcl
	python3 scripts/spef_connect.py $(ECO_LAYOUT)/typ_after.spef
	tools/xcheck.sh
	scripts/scan_shift/run.sh $(ECO_LAYOUT)/6_final.v $(LAYOUT_RESULTS)/scan_chains.txt

# Runs of the extra bench on the synthesized netlist and on the ECO layout's netlist, which the sign-off
# command's gate-level check leaves out. Both netlists are run before the target fails.
GATE_DIR ?= build/gate_runs

gate-runs:
	status=0; \
	GATE_DIR=$(GATE_DIR)/synth scripts/gate_runs/run.sh $(SYNTH_NETLIST) || status=1; \
	GATE_DIR=$(GATE_DIR)/layout scripts/gate_runs/run.sh $(ECO_LAYOUT)/6_final.v || status=1; \
	exit $$status

# The flow's extraction of the ECO layout against sign-off's, at each corner, in total capacitance and
# resistance over all nets and over the clock nets. Run 21 found at most 2.7% between them.
parasitics-compare:
	python3 scripts/spef_compare.py $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef $(ECO_LAYOUT)/typ_after.spef \
	  --def $(ECO_LAYOUT)/6_final.def --tolerance 0.05
	python3 scripts/spef_compare.py $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(ECO_LAYOUT)/after_slow.spef \
	  --def $(ECO_LAYOUT)/6_final.def --tolerance 0.05
	python3 scripts/spef_compare.py $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef $(ECO_LAYOUT)/after_fast.spef \
	  --def $(ECO_LAYOUT)/6_final.def --tolerance 0.05

# Cell area by class and unit, scan hops, and the hold chains by the corner and check that call for them,
# of the ECO layout unless AREA_LAYOUT names another folder with the same files
AREA_LAYOUT ?= $(ECO_LAYOUT)
AREA_DIR := $(BUILD_DIR)/area
AREA_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_LEF_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
AREA_TABLE = python3 scripts/area_table.py --def $(AREA_LAYOUT)/6_final.def --netlist $(AREA_LAYOUT)/6_final.v \
  $(addprefix --lef ,$(AREA_LEFS))

area-table:
	mkdir -p $(AREA_DIR)
	$(AREA_TABLE) --chains $(AREA_DIR)/hold_chains.txt
	SCAN_PORTS_FREE=1 LAYOUT_ODB=$(AREA_LAYOUT)/6_final.odb LAYOUT_SPEF_SLOW=$(AREA_LAYOUT)/after_slow.spef \
	  LAYOUT_SPEF_FAST=$(AREA_LAYOUT)/after_fast.spef HOLD_CHAINS=$(AREA_DIR)/hold_chains.txt \
	  HOLD_TIMING=$(AREA_DIR)/hold_timing.txt $(LAYOUT) -threads $(LAYOUT_THREADS) -exit scripts/hold_chain_timing.tcl \
	  > $(AREA_DIR)/hold_timing.log 2>&1 || { tail -20 $(AREA_DIR)/hold_timing.log; exit 1; }
	tail -1 $(AREA_DIR)/hold_timing.log
	$(AREA_TABLE) --hold-timing $(AREA_DIR)/hold_timing.txt > $(AREA_DIR)/area_table.rst
	cat $(AREA_DIR)/area_table.rst

# Layer densities of the ECO layout's GDS by the kit's density deck, outside CI. The block carries no
# metal or active fill, so the deck's minimums fail and only the table is kept; the chip's fill meets them.
PYTHON_EXE ?= python3
DENSITY_DIR := $(BUILD_DIR)/density
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

density:
	rm -rf $(DENSITY_DIR) && mkdir -p $(DENSITY_DIR)
	-$(PYTHON_EXE) $(DENSITY_DECK) --path=$(ECO_LAYOUT)/6_final.gds --topcell=hydroid_rxtl --density_only \
	  --density_thr=4 --run_dir=$(DENSITY_DIR)/run > $(DENSITY_DIR)/deck.log 2>&1
	python3 scripts/density_table.py $(DENSITY_DIR)/deck.log | tee $(DENSITY_DIR)/table.txt

# Views check, the last step of make views: LEF against the DEF, each corner's Liberty model against the
# netlist's port timing, the netlist's equivalence, SPEF, GDS cells and the SDC read alone
VIEWS_CHECK_DIR := $(BUILD_DIR)/views_check

views-check:
	mkdir -p $(VIEWS_CHECK_DIR)
	python3 scripts/views_check.py --views $(VIEWS_DIR) --def $(VIEW_RESULTS)/6_final.def \
	  --equivalence $(EQUIV_DIR)/views.status --timer sta --work $(VIEWS_CHECK_DIR) \
	  | tee $(VIEWS_CHECK_DIR)/views_check.txt; test $${PIPESTATUS[0]} -eq 0

# Murphi models of the ordering rules, outside CI
MODEL_DIR := build/model
MODELS := messages tracker_pipeline

# The pipeline model is cycle-accurate and large: four threads, stuck-state deadlock checks, unpacked states.
$(MODEL_DIR)/tracker_pipeline.log: RUMUR_FLAGS = --threads 4 --deadlock-detection stuck --pack-state off -s 1000000000

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

$(MODEL_DIR)/%.log: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c $<
	gcc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout 300 $(MODEL_DIR)/$* > $@.new 2>&1; status=$$?; tail -8 $@.new; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $@.new; then exit 1; fi
	mv $@.new $@

clean-model:
	rm -rf $(MODEL_DIR)
