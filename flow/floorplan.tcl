# After the floorplan: scan flops in, then fences for the lanes and the bank channels
source $::env(DESIGN_FLOW_DIR)/scan_swap.tcl

# The rebuilt flops lose the exceptions that named them, so the constraints are read again.
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Fences and their registers
# A lane fence holds every register of its lane. A bank fence holds the macro pin registers, the read
# capture register and the macros' tie cells, and a port fence holds the bank's arbiter and the
# multiplexers in front of its pin registers. The bank and port fences get their boxes once the
# macros are placed: in the pair's channel, and in the corridor east of the pair.
foreach name {lane0 lane1 lane2 lane3 bank0 bank1 bank2 bank3 port0 port1 port2 port3} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbGroup_create $region $name
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_lane(\d)[./]} $name -> lane]} {
    [$block findGroup lane$lane] addInst $inst
  } elseif {[regexp {^u_bank(\d)[./](pin_[a-z]+|rdata)(\\?\[|\$)} $name -> bank]
      || [regexp {^u_bank(\d)[./]u_(low|high)[./]} $name -> bank]} {
    [$block findGroup bank$bank] addInst $inst
  } elseif {[regexp {^u_bank(\d)[./]\w+[\\\[$]} $name -> bank]} {
    [$block findGroup port$bank] addInst $inst
  }
}

# Combinational logic of the fences
# A cell joins a fence when every register in its fan-in and fan-out cones belongs to that fence.
# Without this the lane fences held only registers, and every gate between them was placed outside,
# so that all their wires crossed the fence's east edge. Reset synchronizers and nets of more than
# 32 pins reach the whole design and are not followed.
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

proc fixed_owner {inst} {
  if {[regexp {(^u_core_reset|[./]u_\w*reset)[./]} [$inst getName]]} {
    return ""
  }
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return outside
  }
  return [$group getName]
}

proc followed {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getITermCount] <= 32}]
}

proc cone_owners {inst direction} {
  upvar #0 cone_$direction memo
  if {[info exists memo($inst)]} {
    return $memo($inst)
  }
  set memo($inst) {}
  set owners {}
  foreach iterm [$inst getITerms] {
    if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {![followed $net]} {
      continue
    }
    foreach peer [$net getITerms] {
      if {$direction eq "in" ? ![$peer isOutputSignal] : ![$peer isInputSignal]} {
        continue
      }
      set other [$peer getInst]
      if {[sequential $other] || [$other getGroup] ne "NULL"} {
        lappend owners [fixed_owner $other]
      } else {
        lappend owners {*}[cone_owners $other $direction]
      }
    }
  }
  set memo($inst) [lsort -unique $owners]
}

# A cell that only feeds one bank's pin registers joins that bank's port fence instead, so that the
# write data multiplexers sit in the corridor beside the pair. Left free, those of banks 2 and 3 were
# pulled up to the write queue, and 256 single wires ran back down to the south channels.
set joining {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [sequential $inst] || [[$inst getMaster] isFiller]} {
    continue
  }
  set fanout [lsearch -all -inline -not -exact [cone_owners $inst out] ""]
  set owners [lsort -unique [concat [cone_owners $inst in] $fanout]]
  set owners [lsearch -all -inline -not -exact $owners ""]
  if {[llength $owners] == 1 && $owners ne "outside"} {
    lappend joining $inst $owners
  } elseif {[llength $fanout] == 1 && [regexp {^bank(\d)$} $fanout -> bank]} {
    lappend joining $inst port$bank
  }
}
foreach {inst owner} $joining {
  [$block findGroup $owner] addInst $inst
}

foreach group [$block getGroups] {
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  dict set group_area [$group getName] $area
  puts [format "Fence %s: %d cells, %.0f um2" [$group getName] [llength [$group getInsts]] [expr {$area / $um / $um}]]
}

# Lane fences
# The four lanes share the centre band between the macro bands, lane 0 north. Each fence is at least
# 350 um wide and is widened until its lane fills no more than 50% of it, since a lane is dense in
# wires (16 words of 36 bits into one read multiplexer).
set band [expr {round(543.0 * $um)}]
set bottom [expr {[$core yMin] + $band}]
set top [expr {[$core yMax] - $band}]
set lane_height [expr {($top - $bottom) / 4}]
set density 0.50

foreach lane {0 1 2 3} {
  set group [$block findGroup lane$lane]
  if {![llength [$group getInsts]]} {
    error "No cells of lane $lane found"
  }
  set area [dict get $group_area lane$lane]
  set width [expr {max(350.0 * $um, $area / $density / $lane_height)}]
  set width [expr {int(ceil($width / (0.48 * $um))) * round(0.48 * $um)}]
  set y_max [expr {$top - $lane * $lane_height}]
  set y_min [expr {$y_max - $lane_height}]
  odb::dbBox_create [$group getRegion] [$core xMin] $y_min [expr {[$core xMin] + $width}] $y_max
  puts [format "Lane %d fence %.0f x %.0f um, %d cells at %.0f%%" $lane [expr {$width / $um}] \
    [expr {$lane_height / $um}] [llength [$group getInsts]] [expr {100.0 * $area / $width / $lane_height}]]
}

# Core reset synchronizer at its port
# core_rst_n enters at the south-west corner. Left free, the synchronizer was placed near the middle
# of the die, and the wire to it crossed the lane fences, where no buffer can stand, so its recovery
# slack depended on the placer's draw (one draw of run 24 missed by 0.335 ns). A small fence holds
# its first two stages beside the port. What the second stage drives, the third stage and the
# asynchronous resets, is timed on core_clk like any register. The third stage stays free: it gates
# the AXI port's ready outputs on the north edge, which missed their output delay by up to 1 ns when
# it stood in the corner too.
set region [odb::dbRegion_create $block core_reset]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region core_reset]
foreach inst [$block getInsts] {
  if {[regexp {^u_core_reset[./]stage[12]} [$inst getName]] && [sequential $inst]} {
    $group addInst $inst
  }
}
if {[llength [$group getInsts]] != 2} {
  error "Core reset fence: [llength [$group getInsts]] synchronizer flops found, 2 expected"
}
set x_min [expr {[$core xMin] + round(48.0 / 0.48) * round(0.48 * $um)}]
set y_min [$core yMin]
odb::dbBox_create $region $x_min $y_min [expr {$x_min + round(40.32 * $um)}] [expr {$y_min + round(4 * 3.78 * $um)}]
puts "Core reset fence: [llength [$group getInsts]] flops at [format %.1f [expr {$x_min / $um}]] um"
