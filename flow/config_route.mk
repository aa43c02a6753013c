# Layout settings of the clock tree, routing and finishing stages

# Clock tree
# cts.tcl builds the core_clk trunk and every tree but ring_clk's, which the flow's own call of the
# tree builder then builds.
export PRE_CTS_TCL = $(DESIGN_FLOW_DIR)/cts.tcl
# Levels by which the SRAM clock pins inside the bank channels lead the registers' leaves
export MACRO_CLOCK_LEVELS ?= 1
# Lead that the other SRAM clock pins may keep over the earliest register, in ns
export MACRO_CLOCK_LEAD ?= 0

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/grt.tcl
# The stock antenna repair is left out in favour of antenna.tcl, which keeps a margin.
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/antenna.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export GRT_ADJUST_METAL2 ?= 0.2
export GRT_ADJUST_METAL3 ?= 0.2
# Setup slack in ns that the area recovery after the global-route repair leaves at every end
export RECOVER_SETUP_MARGIN ?= 0.5

# Detailed route
# Fillers go in first. Antennas left after global routing are then cured by the router with
# bridges on the upper layers, since the rows have no room for diodes.
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/fill.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO
# Largest lead in ns that a lane word gate's registers may keep over their clock's latest register
# before the ECO delays the gate's clock; the limit is 0.5 and sign-off's extraction read up to 0.03
# more than the flow's own.
export SKEW_TRIM ?= 0.38
# Lead of an SRAM's clock pins on core_clk's latest register, in ns at slow, above which a buffer goes ahead of them
export MACRO_SKEW_TRIM ?= 0.52
# Removal slack in ns that the ECO leaves at every reset pin at fast: the target is 0.5, and the margin
# covers the gap between its extraction and sign-off's
export REMOVAL_MARGIN ?= 0.6
# Setup margin of the ECO's repair in ns, for the gap between its extraction and sign-off's
export ECO_SETUP_MARGIN ?= 0.1
# Largest clock pin slew in ns at slow that the ECO leaves: sign-off's limit is 150 ps at the
# typical corner, which run 12's clock pins showed to be 1.6 to 1.7 times less than at slow.
export CLOCK_SLEW_SLOW ?= 0.22
