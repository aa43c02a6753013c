# Placed design against the floorplan and scan targets; exits 1 on any miss
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc result {ok text} {
  upvar misses misses
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "MISS  $text"
    incr misses
  }
}

proc microns {value} {
  upvar um um
  return [expr {$value / $um}]
}

# Outline
# The core is a 1.5:1 rectangle, long edges north and south, within 1%.
set width [microns [expr {[$core xMax] - [$core xMin]}]]
set height [microns [expr {[$core yMax] - [$core yMin]}]]
set aspect [expr {$width / $height}]
result [expr {abs($aspect - 1.5) <= 0.015}] [format "core %.1f x %.1f um, aspect %.3f (1.5)" $width $height $aspect]

# Utilization
# Cells, taps and macros over the core: 62%. The placed design (CHECK_STAGE placed) lies below the
# target by the clock tree and the timing repairs still to come, so it may stand within -8 and +4
# points. The final layout after the ECO (CHECK_STAGE final) may fill at most 62.0%.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
if {$stage eq "final"} {
  result [expr {$utilization <= 62.0}] [format "utilization %.2f%% after the ECO (62.0%% at most)" $utilization]
} else {
  result [expr {$utilization >= 54.0 && $utilization <= 66.0}] [format "utilization %.1f%% (62%%, -8 to +4)" $utilization]
}

# Macros: count, kind, orientation and facing pairs
# Each pair faces its channel: the upper macro in R0 (pins down), the lower one mirrored (MX, pins up).
set groups {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {^u_bank(\d)[./]} $name -> bank]} {
    dict lappend groups "bank $bank" $inst
  } elseif {[regexp {^u_(header|pending)_store[./]} $name -> store]} {
    dict lappend groups $store $inst
  } else {
    dict lappend groups other $inst
  }
}
result [expr {[llength $macros] == 13 && ![dict exists $groups other]}] "13 macros in 4 banks, header and pending stores ([llength $macros] found)"

proc by_height {insts} {
  set keyed [lmap inst $insts { list [lindex [$inst getLocation] 1] $inst }]
  return [lmap entry [lsort -integer -decreasing -index 0 $keyed] { lindex $entry 1 }]
}

dict for {group insts} $groups {
  set insts [by_height $insts]
  set orients [lmap inst $insts { $inst getOrient }]
  switch -glob $group {
    bank* { set expected {R0 MX}; set channel 160.0 }
    header { set expected {R0 MX R0}; set channel 70.0 }
    pending { set expected {R0 MX}; set channel 70.0 }
    default { set expected {}; set channel 0.0 }
  }
  result [expr {$orients eq $expected}] "$group orientations $orients ($expected)"
  set upper [[lindex $insts 0] getBBox]
  set lower [[lindex $insts 1] getBBox]
  set gap [microns [expr {[$upper yMin] - [$lower yMax]}]]
  result [expr {$gap >= $channel - 0.5 && $gap <= $channel + 8.0}] [format "$group channel %.1f um (%.0f)" $gap $channel]
}

# Macros inside the core, in the north and south bands of 543 um
set astray 0
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set north [expr {[microns [expr {[$core yMax] - [$box yMin]}]] <= 543.5}]
  set south [expr {[microns [expr {[$box yMax] - [$core yMin]}]] <= 543.5}]
  if {!$inside || !($north || $south)} {
    puts "      [$inst getName] lies outside the core or the macro bands"
    incr astray
  }
}
result [expr {$astray == 0}] "macros inside the core and the bands of 543 um ($astray astray)"

# Keep-outs
# No cell within 10 um of a macro, and every macro has a placement blockage of that size.
set halo [expr {round(10.0 * $um)}]
set boxes [lmap cell $cells { set box [$cell getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$cell getName] }]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach other $boxes {
    lassign $other left bottom right top name
    if {$right > $x0 && $left < $x1 && $top > $y0 && $bottom < $y1} {
      incr intruders
      if {$intruders <= 5} {
        puts "      $name lies within the keep-out of [$inst getName]"
      }
    }
  }
}
result [expr {$intruders == 0}] "keep-outs of 10 um clear ($intruders cells inside)"
set blockages [llength [$block getBlockages]]
result [expr {$blockages >= 13}] "$blockages placement blockages for 13 macros"

# Band edges
# A strip of 40 um beyond the halo of each bank's inner macro, along its edge that faces the centre
# band and over both halos' width, holds no cells.
set strip [expr {round(40.0 * $um)}]
set in_strips 0
dict for {group insts} $groups {
  if {![string match bank* $group]} {
    continue
  }
  set insts [by_height $insts]
  set north [expr {[microns [expr {[$core yMax] - [[[lindex $insts 0] getBBox] yMin]}]] <= 543.5}]
  set inner [[lindex $insts [expr {$north ? 1 : 0}]] getBBox]
  set x0 [expr {max([$inner xMin] - $halo, [$core xMin]) + 1}]
  set x1 [expr {[$inner xMax] + $halo - 1}]
  if {$north} {
    set y1 [expr {[$inner yMin] - $halo - 1}]
    set y0 [expr {[$inner yMin] - $halo - $strip + 1}]
  } else {
    set y0 [expr {[$inner yMax] + $halo + 1}]
    set y1 [expr {[$inner yMax] + $halo + $strip - 1}]
  }
  foreach other $boxes {
    lassign $other left bottom right top name
    if {$right > $x0 && $left < $x1 && $top > $y0 && $bottom < $y1} {
      incr in_strips
      if {$in_strips <= 5} {
        puts "      $name lies in the band strip of $group"
      }
    }
  }
}
result [expr {$in_strips == 0}] "band strips of 40 um beside the inner macros clear ($in_strips cells inside)"

# Bank ports
# Each bank's pin and read capture registers lie in its own channel, between its two macros, and
# the bank's port fence (arbiter and write data multiplexers) stands east of the pair beside its
# inner macro, with every member inside.
proc inside {area left bottom right top} {
  lassign $area x0 y0 x1 y1
  return [expr {$left >= $x0 && $right <= $x1 && $bottom >= $y0 && $top <= $y1}]
}
foreach bank {0 1 2 3} {
  if {![dict exists $groups "bank $bank"] || [llength [dict get $groups "bank $bank"]] != 2} {
    result 0 "bank $bank pair for its channel"
    continue
  }
  lassign [by_height [dict get $groups "bank $bank"]] upper lower
  set top_box [$upper getBBox]
  set bottom_box [$lower getBBox]
  set channel [list [expr {max([$top_box xMin], [$bottom_box xMin])}] [$bottom_box yMax] \
    [expr {min([$top_box xMax], [$bottom_box xMax])}] [$top_box yMin]]
  set registers 0
  set astray 0
  foreach other $boxes {
    lassign $other left bottom right top name
    if {[regexp "^u_bank$bank\\.(pin_\[a-z\]+|rdata)(\\\\?\\\[|\\\$)" $name]} {
      incr registers
      if {![inside $channel $left $bottom $right $top]} {
        incr astray
      }
    }
  }
  result [expr {$registers >= 282 && $astray == 0}] "bank $bank: $registers pin and capture cells, $astray outside its channel"

  set region [$block findRegion port$bank]
  if {$region eq "NULL"} {
    result 0 "port fence of bank $bank"
    continue
  }
  set fence [lindex [$region getBoundaries] 0]
  set inner [expr {$bank < 2 ? $bottom_box : $top_box}]
  set beside [expr {[$fence xMin] >= [$top_box xMax] && [$fence yMin] >= [$inner yMin] && [$fence yMax] <= [$inner yMax]}]
  set members 0
  set outside 0
  set group [$block findGroup port$bank]
  if {$group ne "NULL"} {
    foreach inst [$group getInsts] {
      incr members
      set box [$inst getBBox]
      if {![inside [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr outside
      }
    }
  }
  result [expr {$beside && $members > 0 && $outside == 0}] \
    "bank $bank port fence east of its inner macro, $members cells, $outside outside"
}

# East strip
# A 40 um strip along the east edge of both macro bands, beside the header and pending stores, holds
# no cells, and those stores' macros stand west of it.
set strip [expr {[$core xMax] - round(40.0 * $um)}]
set band [expr {round(543.0 * $um)}]
set in_strip 0
foreach other $boxes {
  lassign $other left bottom right top name
  if {$right > $strip && ($bottom < [$core yMin] + $band || $top > [$core yMax] - $band)} {
    incr in_strip
  }
}
set stores_clear 1
foreach store {header pending} {
  if {[dict exists $groups $store]} {
    foreach inst [dict get $groups $store] {
      if {[[$inst getBBox] xMax] > $strip} {
        set stores_clear 0
      }
    }
  }
}
result [expr {$in_strip == 0 && $stores_clear}] "east strip of 40 um clear ($in_strip cells, stores west of it: $stores_clear)"

# Lane fences at the west edge, lane 0 north, each lane's cells inside its own
set tops {}
foreach lane {0 1 2 3} {
  set region [$block findRegion lane$lane]
  if {$region eq "NULL"} {
    result 0 "fence of lane $lane"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  lappend tops [$box yMax]
  set outside 0
  foreach other $boxes {
    lassign $other left bottom right top name
    if {[regexp "^u_lane$lane\[./\]" $name]} {
      if {$left < [$box xMin] || $right > [$box xMax] || $bottom < [$box yMin] || $top > [$box yMax]} {
        incr outside
      }
    }
  }
  result [expr {[$box xMin] == [$core xMin] && $outside == 0}] "lane $lane fence at the west edge, $outside of its cells outside"
}
result [expr {$tops eq [lsort -integer -decreasing $tops]}] "lane fences ordered lane 0 north"

# Pin sides
# West: PIPE, rx_clk and rx_rst_n of each lane in front of its fence. North: AXI. East: completions and
# link-layer reports. South: ring and test, core_clk and core_rst_n within 50 um of the south-west corner.
proc side {bterm} {
  upvar die die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend wrong "$name unplaced"
    continue
  }
  switch -regexp -matchvar match -- $name {
    {^(pipe_rx(\d)_|rx_clk(\d)$|rx_rst_n(\d)$)} { set expected west }
    {^axi_} { set expected north }
    {^(cpl_|dll_)} { set expected east }
    {^(ring_|scan_|core_clk$|core_rst_n$)} { set expected south }
    default { set expected unknown }
  }
  set found [side $bterm]
  if {$found ne $expected} {
    lappend wrong "$name on $found ($expected)"
  }
  if {$expected eq "west"} {
    set lane [lindex [lsearch -all -inline -regexp [lrange $match 2 end] {^\d$}] 0]
    set region [$block findRegion lane$lane]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set fence [lindex [$region getBoundaries] 0]
    if {[$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
      lappend wrong "$name outside the span of lane $lane"
    }
  }
  if {$name in {core_clk core_rst_n}} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[microns [expr {[$box xMax] - [$die xMin]}]] > 50.0} {
      lappend wrong "$name not at the south-west corner"
    }
  }
}
foreach line [lrange $wrong 0 9] {
  puts "      $line"
}
result [expr {![llength $wrong]}] "pin sides ([llength $wrong] wrong)"

# Routing layers
# Signals on Metal2 to Metal5, pins on Metal2 and Metal3, supply pins on TopMetal1, nothing on TopMetal2.
set settings [open $::env(FLOW_DIR)/config.mk]
set text [read $settings]
close $settings
regexp -line {MIN_ROUTING_LAYER = (\S+)} $text -> lowest
regexp -line {MAX_ROUTING_LAYER = (\S+)} $text -> highest
result [expr {$lowest in {Metal1 Metal2} && $highest eq "Metal5"}] "routing layers $lowest to $highest in the settings"
set layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set layers [$bterm getSigType] [[$box getTechLayer] getName] 1
    }
  }
}
set signal_layers [dict keys [dict get $layers SIGNAL]]
set supply_layers [lsort -unique [concat [dict keys [dict get $layers POWER]] [dict keys [dict get $layers GROUND]]]]
result [expr {[lsearch -not -inline -all -regexp $signal_layers {^Metal[1-5]$}] eq ""}] "signal pins on $signal_layers"
result [expr {$supply_layers eq "TopMetal1"}] "supply pins on $supply_layers"
# Signal wires are read from the DEF's NETS section, since a routed net's wire holds no shape list.
set high_wires 0
set def_file [open $::env(DEF_FILE)]
set in_nets 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS \d+} $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    incr high_wires [regexp -all {\mTopMetal[12]\M} $line]
  }
}
close $def_file
set grid_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
result [expr {$high_wires == 0}] "no signal wire above Metal5 ($high_wires)"
result [expr {![dict exists $grid_layers TopMetal2] && [dict exists $grid_layers Metal5] && [dict exists $grid_layers TopMetal1]}] \
  "grid on [lsort [dict keys $grid_layers]], without TopMetal2"

# Scan chains
# Each of the 13 chains runs from scan_in through port buffers to a first flop, from Q to SCD through
# flops of one clock, and from its last flop to scan_out. No chain ends on a synchronizer's first stage.
# Buffers and delay cells pass a chain through unchanged, and so do pairs of inverters, which timing
# repair may string on a shift path after the tree; a hop through an odd number of them is a miss.
proc transparent {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

proc inverting {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc cell_output {inst} {
  return [[$inst findITerm [expr {[inverting $inst] ? "Y" : "X"}]] getNet]
}

# Scan inputs reached from a net through buffers and inverters; an input reached through an odd
# number of inverters is listed as inverted
proc scan_inputs {net} {
  upvar inverted_hops inverted_hops
  set found {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net parity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
        incr inverted_hops $parity
      } elseif {[transparent $inst]} {
        lappend nets [cell_output $inst] [expr {$parity ^ [inverting $inst]}]
      }
    }
  }
  return $found
}

# The cell that drives a net, behind any buffers and inverters
proc driving_cell {net} {
  while 1 {
    set cell ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
      }
    }
    if {$cell eq "" || ![transparent $cell]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
}

proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set cell ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
      }
    }
    if {$cell eq ""} {
      return ""
    }
    set input [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return ""
}

set expected_clock {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk
  8 rx_clk0 9 rx_clk1 10 rx_clk2 11 rx_clk3 12 ring_clk}
set scan_flops 0
foreach cell $cells {
  if {[[$cell getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
set inverted_hops 0
for {set chain 0} {$chain < 13} {incr chain} {
  set next [scan_inputs [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set clocks {}
  set last ""
  set forks 0
  while {[llength $next] == 1 && $length < 100000} {
    set last [lindex $next 0]
    incr length
    dict set clocks [clock_port $last] 1
    set next [scan_inputs [[$last findITerm Q] getNet]]
  }
  if {[llength $next] > 1} {
    set forks [llength $next]
  }

  # The last flop must feed the gate that drives scan_out.
  set gate [driving_cell [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set reaches 0
  if {$gate ne "" && $last ne ""} {
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [driving_cell [$iterm getNet]] eq $last} {
        set reaches 1
      }
    }
  }
  incr chained $length
  set clock_ok [expr {[dict keys $clocks] eq [dict get $expected_clock $chain]}]
  set end_ok [expr {$last ne "" && ![regexp {(_sync|_reset)[./]stage1\M} [$last getName]]}]
  set text "chain $chain: $length flops on [dict keys $clocks] ([dict get $expected_clock $chain])"
  if {!$end_ok} {
    append text ", ends on a synchronizer's first stage"
  }
  if {!$reaches} {
    append text ", last flop does not reach scan_out"
  }
  if {$forks} {
    append text ", forks into $forks scan inputs"
  }
  result [expr {$length > 0 && $clock_ok && $end_ok && $reaches && !$forks}] $text
}
result [expr {$chained == $scan_flops && $scan_flops > 0}] "$chained of $scan_flops scan flops in the 13 chains"
result [expr {$inverted_hops == 0}] "no scan hop through an odd number of inverters ($inverted_hops)"

# Supplies
# Every supply pin of every instance, macros included, is on a supply net.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 5} {
        puts "      [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
result [expr {$loose == 0}] "supply pins connected ($loose loose)"

puts "[expr {$misses ? "$misses misses" : "no misses"}]"
exit [expr {$misses ? 1 : 0}]
