# Hand-off views of the finished block, one kind or corner per session
# VIEW names the part: physical (LEF, netlist and parasitics), timing (Liberty of one CORNER) or
# constraints (SDC of one MODE). Each corner is timed in a session of its own, because with several
# corners loaded a fast model takes the slow corner's clock-to-output and hides hold misses.
set design $::env(DESIGN_NAME)
set out $::env(VIEWS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
file mkdir $out

# Liberty of a corner, cells and macros
proc read_corner {corner} {
  global kit macros
  set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  }
  lassign [dict get $views $corner] cells macro_view
  read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
  foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
  }
}

# Constraints of a mode, read as after the tree, so that each port budget gets its reference pin
# For a timing model the input drivers are left out: a model counts the driving cell into every arc
# of its clock port, which would hide that much hold at the chip.
proc read_mode {mode drivers} {
  global out
  set source [open $::env(DESIGN_FLOW_DIR)/$mode.sdc]
  set text [read $source]
  close $source
  set copy [file join $out .$mode.sdc]
  set target [open $copy w]
  foreach line [split $text \n] {
    if {$drivers || ![regexp {^\s*set_driving_cell\s} $line]} {
      puts $target $line
    }
  }
  close $target

  # The views are of the chip's modes, so the layout flow's SCAN_PORTS_FREE is dropped here. With it
  # the test ports stay open in func, and the scan bypass of the reset synchronizers then gives the
  # model arcs from the reset ports and scan_mode to every reset-gated output.
  unset -nocomplain ::env(SCAN_PORTS_FREE)
  set ::clock_tree_built 1
  read_sdc $copy
  file delete $copy
}

switch -- $::env(VIEW) {
  physical {
    read_corner slow
    read_db $::env(ODB_FILE)

    # Via resistance of the kit, which extraction reads from the cut layers
    source $::env(LAYER_PARASITICS_FILE)

    # Abstract, with every layer that the block uses closed over its area
    write_abstract_lef -bloat_occupied_layers $out/$design.lef

    # Netlist without fillers, and one with supplies for the chip's LVS
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $out/$design.v
    write_verilog -include_pwr_gnd -remove_cells $physical $out/${design}_pg.v

    # Parasitics per corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set raw [file join $out .$design.spef]
    write_spef $raw
    set source [open $raw]
    set text [read $source]
    close $source
    file delete $raw

    # Corner scaling of the parasitics
    # The kit's extraction rules hold one typical model. The slow view takes 12% more capacitance
    # and the fast view 12% less, the spread that the sign-off timing uses for this kit. Resistance
    # is left as extracted at every corner.
    set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

    dict for {corner scale} $capacitance_scale {
      set target [open $out/${design}_$corner.spef w]
      if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
        error "the extracted SPEF has no *C_UNIT 1 PF line to scale"
      }
      puts -nonewline $target $scaled
      close $target
    }
  }
  timing {
    set corner $::env(CORNER)
    read_corner $corner
    read_db $::env(ODB_FILE)
    read_mode func 0
    read_spef $out/${design}_$corner.spef
    set_propagated_clock [all_clocks]

    # The model carries the tree's own latency, so the ports' source latency is left out.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
  }
  constraints {
    set mode $::env(MODE)
    read_corner slow
    read_db $::env(ODB_FILE)

    # The port budgets pick their reference pin from the clock arrivals, so the wires are read first.
    read_spef $out/${design}_slow.spef
    read_mode $mode 1
    write_sdc -map_hpins $out/${design}_$mode.sdc
  }
  default {
    error "VIEW must be physical, timing or constraints, not $::env(VIEW)"
  }
}
