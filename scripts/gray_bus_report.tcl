# Delay and arrival spread of the Gray pointer buses on the routed layout, at each corner

set script [file normalize [info script]]
set modes {func}
if {[info exists ::env(CHECK_MODES)]} {
  set modes $::env(CHECK_MODES)
}
set corners {slow fast}
set lanes {0 1 2 3}
if {[info exists ::env(CHECK_LANES)]} {
  set lanes $::env(CHECK_LANES)
}

# Limits in ns
set delay_limit 6.0
set spread_limit 1.0

# Each mode and corner is timed in a session of its own, and the first session sums the verdicts
if {![info exists ::env(CHECK_MODE)]} {
  set failed {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(CHECK_MODE) $mode
      set ::env(CHECK_CORNER) $corner
      if {[catch {exec [info nameofexecutable] -no_init -threads 4 -exit $script >@ stdout 2>@ stderr}]} {
        lappend failed $mode/$corner
      }
    }
  }
  if {[llength $failed]} {
    puts "GRAY BUS REPORT FAIL: $failed"
    exit 1
  }
  puts "GRAY BUS REPORT PASS"
  exit 0
}

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
source [file join [file dirname $script] load_layout.tcl]

# Buses of each lane: direction, launch register, synchronizer
set buses {
  write wr_ptr_gray u_wr_ptr_sync
  read rd_ptr_gray u_rd_ptr_sync
}

# Registers and pins by name
# A flat netlist keeps the hierarchy in its names with a dot, a hierarchical one with a slash.
set registers [all_registers -cells]
set misses 0
set rows {}
set broken {}
foreach lane $lanes {
  foreach {bus launch_name sync_name} $buses {
    set launch {}
    set capture {}
    foreach separator {. /} {
      set prefix u_lane$lane$separator
      set cells {}
      foreach cell [get_cells -quiet $prefix$launch_name*] {
        if {$cell in $registers} {
          lappend cells $cell
        }
      }
      set pins [get_pins -quiet $prefix$sync_name${separator}stage1*/D]
      if {[llength $cells] + [llength $pins] > [llength $launch] + [llength $capture]} {
        set launch $cells
        set capture $pins
      }
    }
    set label "lane $lane $bus"
    set launch_names [lsort [lmap cell $launch {get_full_name $cell}]]
    puts "$label launch: $launch_names"
    puts "$label capture: [lsort [lmap pin $capture {get_full_name $pin}]]"
    if {![llength $launch] || [llength $launch] != [llength $capture]} {
      puts "MISS $label: [llength $launch] launch registers against [llength $capture] first-stage inputs"
      incr misses
      lappend broken $label
    }
    if {![llength $capture]} {
      dict set rows $label {}
      continue
    }

    # The worst path into each first stage
    # A bit's delay counts from its launch clock pin. Its arrival counts from the clock edge, so the
    # spread takes in the difference between the launch clock latencies.
    set bits {}
    foreach pin $capture {
      set end_pin [get_full_name $pin]
      set ends [find_timing_paths -to $pin -path_delay max]
      if {![llength $ends]} {
        puts "MISS $label: no timed path reaches $end_pin"
        incr misses
        lappend broken $label
        continue
      }
      set path [[lindex $ends 0] path]
      set start [get_cells -of_objects [[$path start_path] pin]]
      set start_name [get_full_name $start]
      if {$start_name ni $launch_names} {
        puts "MISS $label: $end_pin is launched by $start_name, which is not a $launch_name register"
        incr misses
        lappend broken $label
      }
      set clock_pins {}
      foreach start_pin [get_pins -of_objects $start] {
        if {[get_property $start_pin is_register_clock]} {
          lappend clock_pins $start_pin
        }
      }
      if {[llength $clock_pins] != 1} {
        puts "MISS $label: $start_name has no single clock pin"
        incr misses
        lappend broken $label
        continue
      }
      set arrival [sta::time_sta_ui [$path arrival]]
      set clock_arrival [get_property [lindex $clock_pins 0] arrival_max_rise]
      lappend bits [list $start_name $end_pin [expr {$arrival - $clock_arrival}] $arrival]
    }
    foreach bit $bits {
      lassign $bit from to delay arrival
      puts [format "  %-40s %-44s delay %6.3f arrival %6.3f" $from $to $delay $arrival]
    }
    dict set rows $label $bits
  }
}

# Table
puts ""
puts "Gray pointer buses, mode $mode, corner $corner (ns)"
puts [format "%-16s %4s %7s %6s %7s %6s  %s" bus bits delay limit spread limit result]
dict for {label bits} $rows {
  if {![llength $bits]} {
    puts [format "%-16s %4s %7s %6.1f %7s %6.1f  %s" $label 0 - $delay_limit - $spread_limit "FAIL (not found)"]
    continue
  }
  set delays [lmap bit $bits {lindex $bit 2}]
  set arrivals [lmap bit $bits {lindex $bit 3}]
  set delay [tcl::mathfunc::max {*}$delays]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set result pass
  if {$label in $broken} {
    set result FAIL
  }
  if {$delay > $delay_limit || $spread > $spread_limit} {
    set result FAIL
    incr misses
  }
  puts [format "%-16s %4d %7.3f %6.1f %7.3f %6.1f  %s" $label [llength $bits] $delay $delay_limit $spread $spread_limit $result]
}

if {$misses} {
  puts "gray bus report $mode/$corner: FAIL"
  exit 1
}
puts "gray bus report $mode/$corner: pass"
