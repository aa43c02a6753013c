# Clock insertion delay, skew and clock-path slew on the routed layout, for each mode and corner

set script [file normalize [info script]]
set modes {func shift}
if {[info exists ::env(CHECK_MODES)]} {
  set modes $::env(CHECK_MODES)
}
set corners {slow fast}

# Limits in ns: insertion delay, then skew
set limits {
  core_clk {3.0 0.6}
  rx_clk0 {2.7 0.5}
  rx_clk1 {2.7 0.5}
  rx_clk2 {2.7 0.5}
  rx_clk3 {2.7 0.5}
}

# Each mode and corner is timed in a session of its own, as at sign-off, so that no corner's clock
# arrival leaks into another's. The first session only starts the others and sums their verdicts.
if {![info exists ::env(CHECK_MODE)]} {
  set failed {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(CHECK_MODE) $mode
      set ::env(CHECK_CORNER) $corner
      set status [catch {exec [info nameofexecutable] -no_init -threads 4 -exit $script >@ stdout 2>@ stderr}]
      if {$status} {
        lappend failed $mode/$corner
      }
    }
  }
  if {[llength $failed]} {
    puts "CLOCK REPORT FAIL: $failed"
    exit 1
  }
  puts "CLOCK REPORT PASS"
  exit 0
}

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# Clock-path slew limits
# The SDC's set_max_transition -clock_path is noted as it is read, since the timer keeps no way to ask for it.
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global slew_limits
  set words [lsearch -all -inline -not -glob $args -*]
  if {"-clock_path" in $args && [llength $words] == 2} {
    lassign $words value objects
    foreach clock [get_clocks $objects] {
      set name [get_name $clock]
      if {![dict exists $slew_limits $name] || $value < [dict get $slew_limits $name]} {
        dict set slew_limits $name $value
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

source [file join [file dirname $script] load_layout.tcl]

set report_dir [file join $root build reports]
if {[info exists ::env(REPORT_DIR)]} {
  set report_dir $::env(REPORT_DIR)
}
file mkdir $report_dir
set sink_file [open [file join $report_dir clock_sinks_${mode}_$corner.csv] w]
puts $sink_file "clock,pin,early_ns,late_ns"

# Sinks: register and macro clock pins
# Latencies are the late arrivals of the active edge, with the SDC's derates.
set misses 0
set rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set sinks {}
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -${edge}_clock $name] {
      if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
        continue
      }
      set offset [expr {$edge eq "rise" ? 0.0 : $fall_time}]
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      set label [get_full_name $pin]
      if {![string is double -strict $late] || abs($late) > 1e6} {
        puts "MISS $name: $label has no arrival"
        incr misses
        continue
      }
      set late [expr {$late - $offset}]
      set early [expr {$early - $offset}]
      lappend sinks [list $late $label [get_property [get_cells -of_objects $pin] is_memory]]
      puts $sink_file "$name,$label,[format %.4f $early],[format %.4f $late]"
    }
  }
  if {![llength $sinks]} {
    if {[dict exists $limits $name]} {
      puts "MISS $name: no register or macro clock pin found"
      incr misses
    }
    continue
  }
  set sinks [lsort -real -index 0 $sinks]
  lassign [lindex $sinks 0] first first_pin
  lassign [lindex $sinks end] last last_pin
  set memories 0
  foreach sink $sinks {
    incr memories [lindex $sink 2]
  }
  dict set rows $name [list [llength $sinks] $memories $last [expr {$last - $first}] $first_pin $last_pin]
}
close $sink_file

# Slew at every pin of each tree
set slews {}
set slew_misses {}
if {[dict size $slew_limits]} {
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {![dict exists $slew_limits $name]} {
        continue
      }
      if {![dict exists $slews $name] || $slew > [lindex [dict get $slews $name] 0]} {
        dict set slews $name [list $slew [get_full_name $pin]]
      }
      if {$slew > [dict get $slew_limits $name]} {
        dict lappend slew_misses $name [get_full_name $pin]
      }
    }
  }
}

# Table
puts ""
puts "Clock trees, mode $mode, corner $corner (ns)"
puts [format "%-10s %7s %11s %9s %6s %6s %6s %6s %6s  %s" clock sinks "macro pins" insertion limit skew limit slew limit result]
dict for {name row} $rows {
  lassign $row count memories insertion skew first_pin last_pin
  set result pass
  set insertion_limit -
  set skew_limit -
  if {[dict exists $limits $name]} {
    lassign [dict get $limits $name] insertion_limit skew_limit
    if {$insertion > $insertion_limit || $skew > $skew_limit} {
      set result FAIL
    }
  }
  set slew -
  set slew_limit -
  if {[dict exists $slew_limits $name]} {
    set slew_limit [dict get $slew_limits $name]
    if {![dict exists $slews $name]} {
      set result FAIL
    } else {
      set slew [format %.3f [lindex [dict get $slews $name] 0]]
      if {[dict exists $slew_misses $name]} {
        set result FAIL
      }
    }
  }
  if {$result ne "pass"} {
    incr misses
  }
  puts [format "%-10s %7d %11d %9.3f %6s %6.3f %6s %6s %6s  %s" $name $count $memories $insertion $insertion_limit \
    $skew $skew_limit $slew $slew_limit $result]
}
dict for {name limit} $limits {
  if {![dict exists $rows $name]} {
    puts [format "%-10s %7s  not found  FAIL" $name -]
    incr misses
  }
}

# Extremes
puts ""
dict for {name row} $rows {
  lassign $row count memories insertion skew first_pin last_pin
  puts "$name earliest $first_pin, latest $last_pin"
  if {[dict exists $slews $name]} {
    puts "$name worst slew at [lindex [dict get $slews $name] 1]"
  }
  if {[dict exists $slew_misses $name]} {
    set pins [dict get $slew_misses $name]
    puts "$name: [llength $pins] pins over the slew limit, such as [lrange $pins 0 4]"
  }
}

if {$misses} {
  puts "clock report $mode/$corner: FAIL"
  exit 1
}
puts "clock report $mode/$corner: pass"
