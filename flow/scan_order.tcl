# Scan chains reordered by clock leaf once the trees are built
# Stitched by location alone, a chain steps between neighbouring leaves at almost every hop, and
# the skew between them (up to 0.4 ns on core_clk) took some 10,000 hold cells on the shift paths of
# release 1.0. Each chain keeps its flops and its last flop, and now visits one leaf's flops after
# another, the leaves in a serpentine over the die.
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set chain_path $::env(RESULTS_DIR)/scan_chains_placed.txt

proc flop_named {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Scan order: flop $name of the chain file is not in the design"
  }
  return $inst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Serpentine order over bands, alternating direction; each entry is {x y item}
proc serpentine_order {entries band_height} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y item
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

set chains {}
set file [open $chain_path]
while {[gets $file line] >= 0} {
  if {[llength $line] < 3} {
    error "Scan order: unreadable line in $chain_path"
  }
  lappend chains $line
}
close $file
if {[llength $chains] != 13} {
  error "Scan order: [llength $chains] chains in $chain_path, 13 expected"
}

set ordered_path $::env(RESULTS_DIR)/scan_chains.txt
set out [open $ordered_path.new w]
set hops_before 0
set hops_after 0
set removed 0
foreach line $chains {
  set chain [lindex $line 0]
  set clock [lindex $line 1]
  set order [lmap name [lrange $line 2 end] { flop_named $block $name }]

  # Units: a flop whose output feeds the next flop's data input stays just ahead of it, so that a
  # synchronizer's stages keep their order and the chain ends where it did.
  set units {}
  set unit [list [lindex $order 0]]
  for {set i 1} {$i < [llength $order]} {incr i} {
    set previous [lindex $order [expr {$i - 1}]]
    set inst [lindex $order $i]
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL" && $data eq [[$previous findITerm Q] getNet]} {
      lappend unit $inst
    } else {
      lappend units $unit
      set unit [list $inst]
    }
  }
  set last $unit

  # Leaf of each unit: the cell that drives its first flop's clock pin
  set leaves {}
  foreach unit $units {
    set leaf [net_driver [[[lindex $unit 0] findITerm CLK] getNet]]
    dict lappend leaves $leaf $unit
  }
  set previous_leaf ""
  foreach inst $order {
    set leaf [net_driver [[$inst findITerm CLK] getNet]]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr hops_before
    }
    set previous_leaf $leaf
  }

  # Leaves in a serpentine of 60 um bands, and each leaf's units in one of 10 um bands
  set entries {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach unit $members {
      lassign [centre [lindex $unit 0]] ux uy
      set x [expr {$x + $ux}]
      set y [expr {$y + $uy}]
    }
    lappend entries [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $leaf]
  }
  set new_order {}
  foreach leaf [serpentine_order $entries [expr {60.0 * $um}]] {
    set members [lmap unit [dict get $leaves $leaf] { list {*}[centre [lindex $unit 0]] $unit }]
    foreach unit [serpentine_order $members [expr {10.0 * $um}]] {
      lappend new_order {*}$unit
    }
  }
  lappend new_order {*}$last
  if {[llength $new_order] != [llength $order]} {
    error "Scan order: chain $chain has [llength $order] flops, the new order [llength $new_order]"
  }

  # Restitch. Buffers that repair put on the old hops are left without loads and removed.
  set head [[[lindex $order 0] findITerm SCD] getNet]
  set dropped {}
  foreach inst $new_order {
    set scan_input [$inst findITerm SCD]
    set net [$scan_input getNet]
    set driver [net_driver $net]
    if {$driver ne "" && [[$driver getMaster] findMTerm CLK] eq "NULL"} {
      lappend dropped $driver
    }
    $scan_input disconnect
  }
  set previous $head
  foreach inst $new_order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  while {[llength $dropped]} {
    set next {}
    foreach buffer [lsort -unique $dropped] {
      set output "NULL"
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output ne "NULL" && [$output getITermCount] == 1 && [$output getBTermCount] == 0} {
        foreach iterm [$buffer getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set source [net_driver [$iterm getNet]]
            if {$source ne "" && [[$source getMaster] findMTerm CLK] eq "NULL"} {
              lappend next $source
            }
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
      }
    }
    set dropped $next
  }

  set previous_leaf ""
  foreach inst $new_order {
    set leaf [net_driver [[$inst findITerm CLK] getNet]]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr hops_after
    }
    set previous_leaf $leaf
  }
  puts $out "$chain $clock [join [lmap inst $new_order { string map {\\ {}} [$inst getName] }]]"
}
close $out
file rename -force $ordered_path.new $ordered_path
puts "Scan order: hops between clock leaves $hops_before before, $hops_after after; $removed repair buffers removed"
