# Hold slack through each hold chain of a layout at the slow and fast corners, with and without the chain

set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

proc cannot_run {text} {
  puts "CANNOT RUN: $text"
  exit 2
}

proc input_file {name {fallback ""}} {
  set path $fallback
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set path $::env($name)
  }
  if {$path eq "" || ![file readable $path]} {
    cannot_run "$name names no readable file ($path)"
  }
  return $path
}

set layout [input_file LAYOUT_ODB]
set sdc [input_file LAYOUT_SDC $root/flow/func.sdc]
set chain_file [input_file HOLD_CHAINS]
set spefs [dict create slow [input_file LAYOUT_SPEF_SLOW] fast [input_file LAYOUT_SPEF_FAST]]
if {![info exists ::env(HOLD_TIMING)] || $::env(HOLD_TIMING) eq ""} {
  cannot_run "HOLD_TIMING names no output file"
}

# Both corners in one session, as the flow's hold repair saw them
define_corners slow fast
foreach {corner cells macro_view} {
  slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib
  foreach macro $macros {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
  }
}
read_db $layout
foreach corner {slow fast} {
  read_spef -corner $corner [dict get $spefs $corner]
}

# Constraints after the parasitics, since the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Chains
# Each line names a chain and its cells from first to last. The worst hold path through the last
# cell's output passes every cell of the chain, and the chain's delay on it is the sum of each cell's
# arc, from its input pin to its output pin; the wires between the cells stay in the slack.
set source [open $chain_file]
set output [open $::env(HOLD_TIMING).new w]
set chains 0
set untimed 0
foreach line [split [read $source] \n] {
  if {$line eq ""} {
    continue
  }
  set cells [lassign $line chain]
  set last [get_pins -quiet [lindex $cells end]/X]
  if {$last eq ""} {
    cannot_run "chain $chain: no pin [lindex $cells end]/X"
  }
  foreach corner {slow fast} {
    set worst ""
    foreach path [find_timing_paths -through $last -path_delay min -scenes $corner -group_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      puts $output "$chain $corner none"
      incr untimed
      continue
    }
    set delay 0.0
    set passed 0
    set before ""
    foreach point [get_property $worst points] {
      set pin [get_full_name [get_property $point pin]]
      set arrival [get_property $point arrival]
      if {[regexp {^(.*)/X$} $pin -> cell] && $cell in $cells && $before ne ""} {
        set delay [expr {$delay + $arrival - $before}]
        incr passed
      }
      set before $arrival
    }
    puts $output [format "%s %s %.4f %.4f %d %s %s" $chain $corner [get_property $worst slack] $delay $passed \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
  incr chains
}
close $source
close $output
file rename -force $::env(HOLD_TIMING).new $::env(HOLD_TIMING)
puts "hold chains timed: $chains, paths not found: $untimed"
