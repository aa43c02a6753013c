# Scan chains stitched by location after global placement
source $::env(DESIGN_FLOW_DIR)/scan_cells.tcl

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set scan_masters [dict values $scan_twin]

# Chains by clock: 0 to 7 on core_clk, 8 to 11 on the lane clocks, 12 on ring_clk
set chains {
  core_clk {0 1 2 3 4 5 6 7}
  rx_clk0 {8}
  rx_clk1 {9}
  rx_clk2 {10}
  rx_clk3 {11}
  ring_clk {12}
}

# Scan inputs are stitched afresh, so the placeholders from the swap go first.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    [$inst findITerm SCD] disconnect
    dict set flops [$inst getName] $inst
  }
}

# Flops whose output drives only the data input of one other flop are kept next to it, in that order.
# Every synchronizer's first stage is therefore followed by its second, and no chain ends on it.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc follower {inst flops} {
  set net [[$inst findITerm Q] getNet]
  set sinks [sinks $net]
  if {[llength $sinks] != 1 || [llength [$net getBTerms]]} {
    return ""
  }
  set other [[lindex $sinks 0] getInst]
  if {[[[lindex $sinks 0] getMTerm] getName] eq "D" && [dict exists $flops [$other getName]]} {
    return $other
  }
  return ""
}

# Serpentine order over bands 40 um tall, alternating direction
proc serpentine {units band_height} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# The chain file lists each chain's flops from scan input to scan output, for the scan shift check.
# The tree step reorders the chains from scan_chains_placed.txt, so that it can run again.
set chain_file [open $::env(RESULTS_DIR)/scan_chains_placed.txt w]
set stitched 0
dict for {clock numbers} $chains {
  # Flops of this clock, grouped into units of followers
  set members {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set name [[sta::sta_to_db_inst $register] getName]
    if {[dict exists $flops $name]} {
      dict set members $name [dict get $flops $name]
    }
  }
  set next {}
  set followers {}
  dict for {name inst} $members {
    set other [follower $inst $members]
    if {$other ne ""} {
      dict set next $name $other
      dict set followers [$other getName] 1
    }
  }
  set units {}
  set count 0
  foreach head [dict keys $members] {
    if {[dict exists $followers $head]} {
      continue
    }
    set unit [list [dict get $members $head]]
    set name $head
    while {[dict exists $next $name]} {
      set other [dict get $next $name]
      lappend unit $other
      set name [$other getName]
    }
    lappend units $unit
    incr count [llength $unit]
  }
  if {$count != [dict size $members]} {
    error "Clock $clock: [dict size $members] flops, but the units hold $count"
  }
  set units [serpentine $units [expr {40.0 * $um}]]

  # Cut the ordered units into chains of nearly equal length
  set per_chain [expr {double($count) / [llength $numbers]}]
  set index 0
  set taken 0
  foreach chain $numbers {
    set order {}
    while {$index < [llength $units] && ($taken < ($chain - [lindex $numbers 0] + 1) * $per_chain || $chain == [lindex $numbers end])} {
      lappend order {*}[lindex $units $index]
      incr taken [llength [lindex $units $index]]
      incr index
    }

    # Scan input to the first flop. Through any port buffers, scan_in feeds one gate that makes
    # scan_out; that gate now takes the last flop's output instead.
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
      set sinks [sinks $net]
      if {[llength $sinks] != 1} {
        error "scan_in\[$chain\] feeds [llength $sinks] pins; expected one gate towards scan_out"
      }
      set sink [lindex $sinks 0]
      if {![string match sg13g2_buf_* [[[$sink getInst] getMaster] getName]]} {
        break
      }
      set net [[[$sink getInst] findITerm X] getNet]
    }
    $sink disconnect
    set previous $net
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    $sink connect $previous
    puts $chain_file "$chain $clock [join [lmap inst $order { string map {\\ {}} [$inst getName] }]]"
    puts [format "Chain %2d on %s: %d flops" $chain $clock [llength $order]]
    incr stitched [llength $order]
  }
}

close $chain_file

if {$stitched != [dict size $flops]} {
  error "Stitched $stitched of [dict size $flops] scan flops; the rest have no clock of the chains"
}
