# Port slacks of the hand-off views at one corner, from the block's netlist or from its Liberty model

set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set report $::env(VIEW_REPORT)
set design hydroid_rxtl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Corner views of the kit
set kit_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $kit_views $corner]} {
  error "VIEW_CORNER must be one of [dict keys $kit_views], not $corner"
}
lassign [dict get $kit_views $corner] cells macro_view

# Port declarations of the netlist
set source [open $views/$design.v]
set text [read $source]
close $source
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text]
if {![llength $declarations]} {
  error "no port declarations in $views/$design.v"
}

switch -- $side {
  block {
    read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
      read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
    }
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/${design}_$corner.spef
    set top $design
  }
  model {
    # The model is placed in a wrapper with the same ports.
    read_liberty $views/${design}_$corner.lib
    set ports {}
    set lines {}
    foreach {all direction range name} $declarations {
      lappend ports $name
      lappend lines "  $direction $range$name;"
    }
    set wrapper [file join [file dirname $report] ${design}_wrapper.v]
    set target [open $wrapper w]
    puts $target "module ${design}_wrapper ([join $ports {, }]);"
    puts $target [join $lines \n]
    puts $target "  $design u_block ([join [lmap port $ports { string cat .$port ($port) }] {, }]);"
    puts $target "endmodule"
    close $target
    read_verilog $wrapper
    link_design ${design}_wrapper
    set top ${design}_wrapper
  }
  default {
    error "VIEW_SIDE must be block or model, not $side"
  }
}

# Clocks of the functional mode
create_clock -name core_clk -period 8.0 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 8.0 [get_ports rx_clk$lane]
}
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# Test ports held off
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]

# Loads as in the functional mode
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports {cpl_* dll_*} -filter "direction == output"]

# Derates
# The chip derates the model like any cell. That scales the model's clock-to-output arcs and leaves
# its setup and hold arcs alone, which were written with these derates in force.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Every port at the clock edge
# Each interface is timed against its own clock, with no budget and no uncertainty, so that a slack
# is what the port itself takes.
set interfaces {
  pipe_rx0_* rx_clk0 pipe_rx1_* rx_clk1 pipe_rx2_* rx_clk2 pipe_rx3_* rx_clk3
  axi_* core_clk cpl_* core_clk dll_* core_clk ring_in_* ring_clk ring_out_* ring_clk
}
foreach {pattern clock} $interfaces {
  set inputs [get_ports $pattern -filter "direction == input"]
  set outputs [get_ports $pattern -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay 0.0 -clock $clock $inputs
  }
  if {[llength $outputs]} {
    set_output_delay 0.0 -clock $clock $outputs
  }
}

# Resets into their synchronizers
# The mode bounds them with a maximum delay, not against a clock edge, so they are timed here against
# their own clock like any input.
foreach {port clock} {core_rst_n core_clk rx_rst_n0 rx_clk0 rx_rst_n1 rx_clk1 rx_rst_n2 rx_clk2 rx_rst_n3 rx_clk3
    ring_rst_n ring_clk} {
  set_input_delay 0.0 -clock $clock [get_ports $port]
}

# One line a port
set target [open $report w]
puts $target "port\tdirection\tsetup\thold"
foreach {all direction range name} $declarations {
  foreach port [get_ports $name] {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    puts $target "[get_full_name $port]\t$direction\t$setup\t$hold"
  }
}
close $target
