# Tool commands of the implementation flow, included by the root Makefile

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOOLS_DIR)/..)
FLOW_DIR := $(PROJECT_DIR)/flow
BUILD_DIR ?= $(PROJECT_DIR)/build/hydroid_rxtl
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# Threads are pinned: 8 for synthesis, 4 for each layout step
SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 4

SYNTHESIS := gatesyn
LAYOUT := /usr/local/bin/laypnr
VIEWER := openroad

RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/hydroid_rxtl.v
CORE_AREA_FILE := $(BUILD_DIR)/core_area.mk
LAYOUT_DIR := $(BUILD_DIR)/layout
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/hydroid_rxtl/base
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports/ihp-sg13g2/hydroid_rxtl/base
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
SRAM_LEF_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_LEF_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

.PHONY: synth core-area floorplan place place-def picture congestion check-floorplan check-floorplan-final

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FLOW_DIR)/func.sdc $(TOOLS_DIR)/synth.tcl
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SDC_HELPER_DIR=/opt/signoff \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	$(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json $(TOOLS_DIR)/synth.tcl hydroid_rxtl $@.new $(SYNTH_DIR) \
	  $(FLOW_DIR)/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-046" $(SYNTH_DIR)/synth.log
	mv $@.new $@

# Outline from the netlist's area
core-area: $(CORE_AREA_FILE)

$(CORE_AREA_FILE): $(SYNTH_NETLIST) $(FLOW_DIR)/core_size.tcl $(FLOW_DIR)/scan_cells.tcl
	NETLIST=$(SYNTH_NETLIST) DESIGN_NAME=hydroid_rxtl CORE_AREA_FILE=$@ \
	$(LAYOUT) -threads $(LAYOUT_THREADS) -exit $(FLOW_DIR)/core_size.tcl > $(BUILD_DIR)/core_area.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/core_area.log; exit 1; }
	grep -E "^(Cells|Core)" $(BUILD_DIR)/core_area.log

# Layout by OpenROAD-flow-scripts on the layout tool
# The flow copies the netlist as its synthesis result. Later calls name that copy as old (-o), or
# each call would run every stage again.
LAYOUT_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(LAYOUT_DIR) FLOW_VARIANT=base CORE_AREA_FILE=$(CORE_AREA_FILE) \
  OPENROAD_EXE=$(LAYOUT) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) NUM_CORES=$(LAYOUT_THREADS)
LAYOUT_KEEP = -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# The flow does not follow its hooks and settings, so a change there clears the stages after synthesis.
LAYOUT_SCRIPTS := $(addprefix $(FLOW_DIR)/,config.mk func.sdc tracks.tcl fastroute.tcl pins.tcl floorplan.tcl \
  scan_cells.tcl scan_swap.tcl macros.tcl pdn.tcl scan_stitch.tcl tie_share.tcl global_place.tcl fence_buffers.tcl \
  parasitics.tcl)

$(LAYOUT_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(CORE_AREA_FILE)
	$(LAYOUT_FLOW) synth

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_SCRIPTS)
	rm -f $(LAYOUT_RESULTS)/[2-6]_*
	$(LAYOUT_FLOW) $(LAYOUT_KEEP) floorplan

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb
	rm -f $(LAYOUT_RESULTS)/[3-6]_*
	$(LAYOUT_FLOW) $(LAYOUT_KEEP) place

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb

place: $(LAYOUT_RESULTS)/3_place.odb

# The viewer and sign-off read the placed design as DEF.
place-def: $(LAYOUT_RESULTS)/3_place.def

$(LAYOUT_RESULTS)/3_place.def: $(LAYOUT_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT) -exit $(FLOW_DIR)/export_def.tcl > $(LAYOUT_DIR)/export_def.log 2>&1

PICTURE := $(BUILD_DIR)/hydroid_rxtl_place.png

picture: $(LAYOUT_RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$< PICTURE=$(PICTURE) $(VIEWER) -exit -no_init $(FLOW_DIR)/picture.tcl
	@echo "Picture: $(PICTURE)"

# Global-route congestion of the placed design
congestion: $(LAYOUT_RESULTS)/3_place.odb
	ODB_FILE=$< REPORT=$(LAYOUT_REPORTS)/congestion.rpt FLOW_DIR=$(FLOW_DIR) \
	$(LAYOUT) -threads $(LAYOUT_THREADS) -exit $(FLOW_DIR)/congestion.tcl > $(LAYOUT_DIR)/congestion.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/congestion.log; exit 1; }
	sed -n '/Final congestion report/,/^Total/p' $(LAYOUT_DIR)/congestion.log
	grep -E "GRT-9011|GRT-0115" $(LAYOUT_DIR)/congestion.log

# Floorplan and scan targets held against the placed design, and again against the ECO layout, whose
# utilization may not pass 62.0%
check-floorplan: $(LAYOUT_RESULTS)/3_place.def
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$< FLOW_DIR=$(FLOW_DIR) CHECK_STAGE=placed $(VIEWER) -exit -no_init $(FLOW_DIR)/check_floorplan.tcl

check-floorplan-final:
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(dir $(LAYOUT_RESULTS))eco/6_final.def FLOW_DIR=$(FLOW_DIR) CHECK_STAGE=final \
	  $(VIEWER) -exit -no_init $(FLOW_DIR)/check_floorplan.tcl
