# Global routing resources, set again ahead of global routing
# The placer reads the floorplan's adjustments too, so those are kept mild there and only global
# routing takes the values below. A crowded Metal2 slows detailed routing most, so it keeps room
# for pin access; the upper layers keep nearly all their tracks, the kit platform's 0.05. Metal2 and
# Metal3 come from GRT_ADJUST_METAL2 and GRT_ADJUST_METAL3, so that a change can be judged at global
# route. Runs 10 to 12 judged 0.3 and 0.2 on Metal2 and Metal3 and 0.15 and 0.05 above; at 0.2 and
# 0.05 detailed routing still ended with no violation.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# Clock trunks on the two upper signal layers
# Nets of the tree that reach no register or macro, the core_clk trunk among them, stay on Metal4
# and Metal5, where the trunk's double-width rule applies.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Estimates on the global routes
# The repairs of this step time the global routes, which hold their own detours and vias, so their
# layer values are those of the bare metal rather than the placement estimate's.
source $::env(DESIGN_FLOW_DIR)/parasitics_global_route.tcl

# Repair buffers into the fences
# The flow's repairs at this step legalize their new buffers at once, and a cell in no group is
# pushed out of the exclusive fences. Hold buffers for the SRAM data pins then landed up to 200 um
# away, across the macros, and the routed slew at those pins reached 2 ns. Each repair is therefore
# followed by the fence assignment of the placement and tree steps.
# The setup repair here sizes cells up for the global routes, and the slack beyond RECOVER_SETUP_MARGIN
# ns is then given back for area, with hold repaired once more behind it. The ECO stage repairs setup
# again on extracted wires.
# The cells on the ports' nets keep their size, since a port buffer sized down left an output at 311 fF on
# one draw and put the AXI readies' clock-to-output models 13 ps off the netlist (run 34).
proc ::recover_area {} {
  set kept {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
      }
    }
  }
  repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN)
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
}

foreach step {repair_design_helper repair_timing_helper} {
  if {[info procs ::$step] ne "" && [info procs ::flow_$step] eq ""} {
    rename ::$step ::flow_$step
    set extra [expr {$step eq "repair_timing_helper" && [info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
    set recover [expr {$step eq "repair_timing_helper" ? "::recover_area
      repair_timing -hold -hold_margin \$::env(HOLD_SLACK_MARGIN) $extra" : ""}]
    proc ::$step {args} "::flow_$step {*}\$args $extra
      $recover
      source \$::env(DESIGN_FLOW_DIR)/fence_buffers.tcl"
  }
}
