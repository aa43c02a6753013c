# Clock insertion, skew and worst slacks of one layout and corner on a given set of parasitics

set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

proc cannot_run {text} {
  puts "CANNOT RUN: $text"
  exit 2
}

proc setting {name {fallback ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$fallback eq ""} {
    cannot_run "$name is not set"
  }
  return $fallback
}

set corner [setting PARASITICS_CORNER]
set parasitics [setting PARASITICS]
if {[info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) ne ""} {
  set layout $::env(LAYOUT_DEF)
} else {
  set layout [setting LAYOUT_ODB]
}
set sdc [setting LAYOUT_SDC $root/flow/func.sdc]
foreach path [list $layout $sdc] {
  if {![file readable $path]} {
    cannot_run "no readable file $path"
  }
}

# Liberty of the corner, under the corner's own name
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
    cannot_run "no corner named $corner"
  }
}
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cell_view.lib
foreach macro $macros {
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
}

# Layout as a database of the layout tool, or as DEF for a timer that cannot read that database
# The DEF names the generated vias of the flow's technology LEF.
if {[file extension $layout] eq ".def"} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  read_def $layout
} else {
  read_db $layout
}

# Parasitics: a SPEF file, or an estimate from the placement or the global routes with the flow's
# wire settings, which RC_FILES names in the order that the flow reads them
if {$parasitics in {placement global_routing}} {
  foreach rc_file [setting RC_FILES] {
    if {![file readable $rc_file]} {
      cannot_run "no readable file $rc_file"
    }
    source $rc_file
  }
  estimate_parasitics -$parasitics
} else {
  if {![file readable $parasitics]} {
    cannot_run "no readable file $parasitics"
  }
  read_spef -corner $corner $parasitics
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    cannot_run "parasitic annotation not reported"
  }
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  puts "parasitics: $parasitics, $bare unannotated and [expr {[info exists partial] ? $partial : 0}] partly annotated drivers"
}

# Constraints after the parasitics, as at sign-off
# The port budgets count from the clocks' mean arrival when the SDC is read, so the wires must be
# known by then.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock sinks
# A sink's latency is the late arrival of its active edge at a register or macro clock pin; clock
# gates are part of the tree.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set latencies {}
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -${edge}_clock $name] {
      if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
        continue
      }
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $late] || abs($late) > 1e6} {
        cannot_run "[get_full_name $pin] has no arrival"
      }
      lappend latencies [expr {$late - ($edge eq "rise" ? 0.0 : $fall_time)}]
    }
  }
  if {![llength $latencies]} {
    continue
  }
  set latencies [lsort -real $latencies]
  puts [format "clock %-9s sinks %6d insertion %6.3f skew %6.3f" $name [llength $latencies] \
    [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
}

# Worst paths
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    cannot_run "no $check path"
  }
  set worst [lindex [lsort -real -index 0 [lmap path $paths {
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
  }]] 0]
  puts [format "%-5s worst %7.3f at %s" $check {*}$worst]
}
