# Layout settings of hydroid_rxtl for OpenROAD-flow-scripts

export DESIGN_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(DESIGN_FLOW_DIR)/..)

# Design
export DESIGN_NAME = hydroid_rxtl
export DESIGN_NICKNAME = hydroid_rxtl
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(DESIGN_FLOW_DIR)/func.sdc

# The repair after the tree reads the constraints again under this name.
export FLOW_SDC = $(DESIGN_FLOW_DIR)/func.sdc

# The layout leaves the test ports open, so that shift paths get hold repair too.
export SCAN_PORTS_FREE = 1

# SRAMs, with their views at every corner
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Wire and via parasitics of every step's estimates and of extraction, in place of the platform's
export LAYER_PARASITICS_FILE = $(DESIGN_FLOW_DIR)/parasitics.tcl

# Floorplan
# The outline comes from the synthesized netlist (core_size.tcl), 62% full at 1.5:1.
ifeq ($(CORE_AREA_FILE),)
  $(error CORE_AREA_FILE names no outline; build it from the netlist first)
endif
include $(CORE_AREA_FILE)
export MAKE_TRACKS = $(DESIGN_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(DESIGN_FLOW_DIR)/fastroute.tcl
export FOOTPRINT_TCL = $(DESIGN_FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_FLOW_DIR)/macros.tcl
export PDN_TCL = $(DESIGN_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.65
# Timing-driven global placement. Without it the header store's counts into the tracker and the AXI
# port's bank requests ran across the die, and placed setup missed by 4 ns before any repair.
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DESIGN_FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(DESIGN_FLOW_DIR)/fence_buffers.tcl

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Finish
# Decap cells break the Metal1 spacing rule of the kit's deck, so only plain fill is used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
include $(DESIGN_FLOW_DIR)/config_route.mk
