# Routed layout of one mode and corner, for the timing checks

set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top hydroid_rxtl
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

proc input_file {variable {fallback ""}} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set path $::env($variable)
  } else {
    set path $fallback
  }
  if {$path eq "" || ![file readable $path]} {
    puts "CANNOT RUN: $variable names no readable file ($path)"
    exit 2
  }
  return [file normalize $path]
}

# Liberty of the corner
switch -- $corner {
  slow {
    set cell_view sg13g2_stdcell_slow_1p08V_125C
    set macro_view slow_1p08V_125C
  }
  fast {
    set cell_view sg13g2_stdcell_fast_1p32V_m40C
    set macro_view fast_1p32V_m55C
  }
  default {
    puts "CANNOT RUN: no corner named $corner"
    exit 2
  }
}
read_liberty $kit/sg13g2_stdcell/lib/$cell_view.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
}

# Layout as DEF where the tool reads it, else the routed netlist
# The technology and cell LEFs are the layout flow's platform copies, whose via rules the DEF names.
if {[info commands read_def] ne ""} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
  }
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  read_def [input_file LAYOUT_DEF $root/build/flow/results/6_final.def]
} else {
  read_verilog [input_file LAYOUT_NETLIST]
  if {[info exists ::env(LAYOUT_TOP)]} {
    set top $::env(LAYOUT_TOP)
  }
  link_design $top
}

# Constraints of the mode
# The port budgets of the SDC follow the built tree, as at sign-off.
set sdc $root/flow/constraints/$mode.sdc
if {![file exists $sdc]} {
  set sdc $root/flow/$mode.sdc
}
set sdc [input_file SDC_[string toupper $mode] $sdc]
puts "constraints: $sdc"
set ::clock_tree_built 1
read_sdc $sdc

# Parasitics of the corner, by default those that sign-off extracted
set spef $root/build/signoff/$top/parasitics/$corner.spef
read_spef [input_file LAYOUT_SPEF_[string toupper $corner] $spef]
set_propagated_clock [all_clocks]

# Every loaded net must carry parasitics, or the figures would rest on bare pins
# The timer also lists drivers whose nets have no load (spare outputs, dummy clock loads), and those are
# passed over.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set name [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $name]
  }
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {$net eq ""} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      return 1
    }
  }
  return 0
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set bare {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {[regexp {^ (\S.*)$} $line -> driver] && $section ne "" && [has_load $driver]} {
    lappend bare "$driver ($section)"
  }
}
if {$section eq ""} {
  puts "CANNOT RUN: parasitic annotation not reported"
  exit 2
}
if {[llength $bare]} {
  puts "drivers without full parasitics: [lrange $bare 0 9]"
  puts "CANNOT RUN: [llength $bare] loaded nets lack parasitics"
  exit 2
}
