# Equivalence checks of the flow's netlists against the RTL, included by the root Makefile after tools.mk

EQUIV_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(EQUIV_TOOLS_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build/hydroid_rxtl
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
SYNTH_DIR ?= $(BUILD_DIR)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/hydroid_rxtl.v

EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 600
EQUIV_MEMORY ?= 8

# Kit cells at the slow corner, SRAM views last
EQUIV_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBRARIES := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# The functional mode holds scan off. Stitched chains drive scan_out from their last flops, which the
# RTL ties to scan_in & scan_mode, so a layout is compared without that port.
EQUIV_ENV := EQUIV_TOP=hydroid_rxtl EQUIV_LIBRARIES="$(EQUIV_LIBRARIES)" \
  EQUIV_CLOCKS="core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk" \
  EQUIV_CONSTANTS="scan_en=0 scan_mode=0" EQUIV_THREADS=$(EQUIV_THREADS) \
  EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_MEMORY=$(EQUIV_MEMORY)
EQUIV_SCAN_OUTPUTS := scan_out

# eqcheck refuses a path through a link, and build/ is one, so it runs in the real folder.
EQUIV_WORK = cd "$$(realpath $(BUILD_DIR))" &&
EQUIV_RELATIVE = $$(realpath --relative-to=. $(1))
EQUIV_HINTS = $$(test -d $(EQUIV_STAGES) && realpath --relative-to=. $(EQUIV_STAGES))

# Reference from the RTL: name, then options of the writer
define EQUIV_REFERENCE
mkdir -p $(EQUIV_DIR)
gatesyn ref --top hydroid_rxtl $(addprefix --lib ,$(EQUIV_LIBRARIES)) --ignore-assertions $(2) \
  --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/$(1).findings -o $(EQUIV_DIR)/$(1).v $(RTL_FILES) \
  > $(EQUIV_DIR)/$(1).out 2>&1 || { tail -20 $(EQUIV_DIR)/$(1).out; exit 1; }
grep -E "^(x|z|undriven|latch|full_case|parallel_case|stop) " $(EQUIV_DIR)/$(1).findings || true
endef

# Only exit 0 passes. A fault can also end as 2, with no answer inside the budget.
define EQUIV_RUN
$(EQUIV_WORK) rm -f equiv/$(1).out equiv/$(1).json equiv/$(1).log; \
  eqcheck --config equiv/$(1).yaml > equiv/$(1).out 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then grep Verdict equiv/$(1).out; else grep -v "at work" equiv/$(1).out | tail -15; fi; \
  grep -E '"(wall_s|peak_rss_mb)"' equiv/$(1).json; \
  echo "eqcheck exit $$status, log $(EQUIV_DIR)/$(1).out"; test $$status -eq 0
endef

ifneq ($(filter equiv-layout equiv-paired,$(MAKECMDGOALS)),)
  ifeq ($(NETLIST),)
    $(error $(filter equiv-layout equiv-paired,$(MAKECMDGOALS)) needs NETLIST=<netlist of the layout>)
  endif
endif

.PHONY: equiv-synth equiv-layout equiv-paired

# RTL against the synthesized netlist, with the stages of synthesis as hints
equiv-synth: $(SYNTH_NETLIST)
	$(call EQUIV_REFERENCE,reference)
	@test -d $(EQUIV_STAGES) || echo "No stages of synthesis in $(EQUIV_STAGES): the check runs without hints"
	$(EQUIV_WORK) $(EQUIV_ENV) tclsh $(EQUIV_TOOLS_DIR)/equiv_job.tcl rtl equiv/synth.yaml \
	  "equiv/reference.v equiv/reference.v.boxes" \
	  "$(call EQUIV_RELATIVE,$(SYNTH_NETLIST)) equiv/reference.v.boxes" $(EQUIV_HINTS)
	$(call EQUIV_RUN,synth)

# RTL against the netlist of the layout (placed, with the tree, or routed)
# The stages of synthesis end at the synthesized netlist, not at one that the layout has rebuilt.
# As hints they tripled the run time, so this check goes without them.
equiv-layout:
	$(call EQUIV_REFERENCE,reference_layout,--remove-port $(EQUIV_SCAN_OUTPUTS))
	mkdir -p $(EQUIV_DIR)/layout
	tclsh $(EQUIV_TOOLS_DIR)/remove_ports.tcl $(abspath $(NETLIST)) $(EQUIV_DIR)/layout/hydroid_rxtl.v \
	  hydroid_rxtl $(EQUIV_SCAN_OUTPUTS)
	$(EQUIV_WORK) $(EQUIV_ENV) tclsh $(EQUIV_TOOLS_DIR)/equiv_job.tcl rtl equiv/layout.yaml \
	  "equiv/reference_layout.v equiv/reference_layout.v.boxes" \
	  "equiv/layout/hydroid_rxtl.v equiv/reference_layout.v.boxes"
	$(call EQUIV_RUN,layout)

# Synthesized netlist against the layout's, register by register. This takes seconds and names the
# cell at fault where equiv-layout runs out of budget, but it fails wherever the layout cloned or
# renamed a register.
equiv-paired: $(SYNTH_NETLIST)
	mkdir -p $(EQUIV_DIR)/paired
	tclsh $(EQUIV_TOOLS_DIR)/remove_ports.tcl $(SYNTH_NETLIST) $(EQUIV_DIR)/paired/golden.v hydroid_rxtl $(EQUIV_SCAN_OUTPUTS)
	tclsh $(EQUIV_TOOLS_DIR)/remove_ports.tcl $(abspath $(NETLIST)) $(EQUIV_DIR)/paired/candidate.v \
	  hydroid_rxtl $(EQUIV_SCAN_OUTPUTS)
	$(EQUIV_WORK) $(EQUIV_ENV) tclsh $(EQUIV_TOOLS_DIR)/equiv_job.tcl netlist equiv/paired.yaml \
	  equiv/paired/golden.v equiv/paired/candidate.v
	$(call EQUIV_RUN,paired)
