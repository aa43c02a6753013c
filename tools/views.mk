# Hand-off views of the signed-off layout, included after route.mk
# They live apart from route.mk because a change to that file clears the routed stages.

.PHONY: views views-equiv

# Views of a finished variant, the ECO layout by default
# Each Liberty corner and each mode is written in a session of its own. The layout is built first
# where it is missing.
VIEW_VARIANT ?= eco
VIEW_THREADS ?= $(LAYOUT_THREADS)
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_RESULTS := $(dir $(LAYOUT_RESULTS))$(VIEW_VARIANT)
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_RUN = $(LAYOUT_FLOW) NUM_CORES=$(VIEW_THREADS) FLOW_VARIANT=$(VIEW_VARIANT) RUN_SCRIPT=$(FLOW_DIR)/views.tcl \
  VIEWS_DIR=$(VIEWS_DIR) ODB_FILE=$(VIEW_RESULTS)/6_final.odb

views:
	if [ ! -f $(VIEW_RESULTS)/6_final.odb ]; then $(MAKE) gds && $(MAKE) eco; fi
	rm -rf $(VIEWS_DIR)
	$(VIEW_RUN) VIEW=physical RUN_LOG_NAME_STEM=7_views_physical run
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_RUN) VIEW=timing CORNER=$$corner RUN_LOG_NAME_STEM=7_views_$$corner run || exit 1; done
	for mode in $(VIEW_MODES); do \
	  $(VIEW_RUN) VIEW=constraints MODE=$$mode RUN_LOG_NAME_STEM=7_views_$$mode run || exit 1; done
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS_DIR)/hydroid_rxtl.gds
	$(MAKE) --no-print-directory views-equiv
	$(MAKE) --no-print-directory views-check

# Hand-off netlist against the signed-off one, register by register, with every input free
# The status goes to a file of its own, which the views check reads, so that one failing item does
# not hide the others.
VIEWS_EQUIV_STATUS := $(EQUIV_DIR)/views.status

views-equiv:
	mkdir -p $(EQUIV_DIR)
	rm -f $(VIEWS_EQUIV_STATUS)
	$(EQUIV_WORK) $(EQUIV_ENV) EQUIV_CONSTANTS= tclsh $(EQUIV_TOOLS_DIR)/equiv_job.tcl netlist equiv/views.yaml \
	  $(call EQUIV_RELATIVE,$(VIEW_RESULTS)/6_final.v) $(call EQUIV_RELATIVE,$(VIEWS_DIR)/hydroid_rxtl.v)
	$(EQUIV_WORK) rm -f equiv/views.out equiv/views.json equiv/views.log; \
	  eqcheck --config equiv/views.yaml > equiv/views.out 2>&1; status=$$?; \
	  grep Verdict equiv/views.out || grep -v "at work" equiv/views.out | tail -15; \
	  echo "eqcheck exit $$status, log $(EQUIV_DIR)/views.out"; echo $$status > equiv/views.status
