# Clock trunk of core_clk, clock trees inside the fences and the order of the tree builds
# The flow sources this file inside a procedure, so what the procedures below share is global.
set block [ord::get_db_block]
set ::um [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Places that a trunk buffer may not take
# Macros with their halo and the fences are kept clear, so that the legalizer moves no trunk
# buffer far from where it was put.
set halo 12.0
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
foreach region [$block getRegions] {
  lappend boxes {*}[$region getBoundaries]
}
set ::keepouts [lmap box $boxes {
  list [expr {[$box xMin] / $::um - $halo}] [expr {[$box yMin] / $::um - $halo}] \
    [expr {[$box xMax] / $::um + $halo}] [expr {[$box yMax] / $::um + $halo}]
}]

# Nearest free place to a point, stepping out over the nearest edge of each keep-out
proc clear_place {x y} {
  for {set round 0} {$round < 8} {incr round} {
    set moved 0
    foreach box $::keepouts {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set exits [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
          [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -real -index 0 $exits] 0] distance x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# One buffer of the trunk, driving a new net
proc trunk_buffer {name input x y} {
  set block [ord::get_db_block]
  lassign [clear_place $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  $inst setLocation [expr {round($x * $::um)}] [expr {round($y * $::um)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

# Sinks of a net, each with the centre of its cell
proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $::um}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::um}]]
    }
  }
  return $sinks
}

# Nets behind the clock gates on a net
proc gated_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {lgcp} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# core_clk trunk
# The root sits at the south-west corner and the farthest sinks lie some 4.7 mm away, so a chain of
# strong buffers takes the clock to the core's centre, where one tap feeds the tree builder. The
# chain runs on Metal4 and Metal5 at double width and spacing. An H of three levels with eight
# taps was tried first: the tree builder balances each tap's tree alone, and the tap that held the
# write queue's gated registers ended 1.3 ns later than the others.
set bterm [$block findBTerm core_clk]
set root_net [$bterm getNet]
set sinks [sinks_of $root_net]
set root [$bterm getBBox]
set root_x [expr {([$root xMin] + [$root xMax]) / 2.0 / $::um}]
set root_y [expr {([$root yMin] + [$root yMax]) / 2.0 / $::um}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $::um}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $::um}]

# Buffer chain
# The first buffer sits just inside the core next to the root, since the port's own driver is weak.
# Metal5 at double width costs little delay against a buffer at the slow corner: in run 9 a segment
# of 1.0 mm took 0.035 ns, its buffer 0.16 ns. Segments of up to 1.3 mm made a chain of four buffers,
# and the trunk reached its tap at 0.886 ns at slow against its budget of about 0.8 ns, so segments
# are now up to 1.4 mm long and the chain has three.
set segment_length 1400.0
set length [expr {abs($centre_x - $root_x) + abs($centre_y - $root_y)}]
set segments [expr {int(ceil($length / $segment_length))}]
set inside [expr {20.0 + $halo}]
set net [trunk_buffer clock_trunk_root $root_net [expr {max($root_x, [$core xMin] / $::um + $inside)}] \
  [expr {max($root_y, [$core yMin] / $::um + $inside)}]]
set trunk_nets [list $root_net $net]
for {set i 1} {$i < $segments} {incr i} {
  set x [expr {$root_x + ($centre_x - $root_x) * $i / $segments}]
  set y [expr {$root_y + ($centre_y - $root_y) * $i / $segments}]
  set net [trunk_buffer clock_trunk_chain$i $net $x $y]
  lappend trunk_nets $net
}
set tap [trunk_buffer core_clk_tap $net $centre_x $centre_y]

create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Sinks to the tap, macro clock pins included
foreach sink $sinks {
  set iterm [lindex $sink 0]
  $iterm disconnect
  $iterm connect $tap
}
set_dont_touch [get_cells {clock_trunk_* core_clk_tap}]
detailed_placement
puts "Clock trunk: [llength $trunk_nets] nets, [llength $sinks] sinks on the tap"

# Nets to build trees on
# Nets behind clock gates get a tree only when named.
set gated [gated_nets $tap]
set upper [list $tap]
foreach port {rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} {
  set net [[$block findBTerm $port] getNet]
  lappend upper $net
  lappend gated {*}[gated_nets $net]
}

# Small clocks
# The tree builder may leave a net of ten sinks or fewer without a buffer, and sign-off wants a tree
# on every clock, so such a net gets one buffer at the centre of its sinks, and the tree builder
# then works on the buffer's net.
proc tree_names {nets} {
  set names {}
  foreach net $nets {
    set sinks [sinks_of $net]
    set buffers [lsearch -all [lmap sink $sinks { [[[lindex $sink 0] getInst] getMaster] getName }] sg13g2_buf_*]
    if {[llength $sinks] > 10 || [llength $buffers]} {
      lappend names [$net getName]
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / [llength $sinks]}]
    lassign [clear_place $x $y] x y
    set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
      -buffer_name [$net getName]_tree -net_name [$net getName]_tree_net]
    lappend names [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    puts "Small clock [$net getName]: [llength $sinks] sinks behind one buffer"
  }
  return $names
}

# Fences
# The fences are exclusive, so the tree builder keeps its buffers outside them. Its leaf nets then
# ran into the bank channels from outside, with 0.45 ns of slew at the typical corner at the pin
# registers and SRAM clock pins, and crowded the channels' exits. Clock buffers inside a fence are
# therefore placed here and made members of it.
proc nearest_box {x y} {
  set best {}
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      set px [expr {min(max($x, [$box xMin] / $::um + 2.0), [$box xMax] / $::um - 2.0)}]
      set py [expr {min(max($y, [$box yMin] / $::um + 2.0), [$box yMax] / $::um - 2.0)}]
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance [[lindex [$region getGroups] 0] getName] $px $py]
      }
    }
  }
  return $best
}

# One clock buffer inside a fence: the new instance and the net that it drives
proc fence_buffer {group master x y} {
  set block [ord::get_db_block]
  set name ${group}_clock$::fence_buffers
  incr ::fence_buffers
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::um)}] [expr {round($y * $::um)}]
  $inst setPlacementStatus PLACED
  [$block findGroup $group] addInst $inst
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return [list $inst $output]
}
set ::fence_buffers 0

# Trees inside the fences, below the tap
# Each fence gets a tree of its own, so that one clock wire enters it. Registers are taken in runs of
# eight along rows of 30 um, the buffers above them in runs of eight from west to east, and each
# macro clock pin within 60 um of a fence gets a buffer of its own at the nearest point of that
# fence, which for a bank is its channel. That buffer hangs MACRO_CLOCK_LEVELS levels above the
# registers' leaves, so the SRAM clock comes that many buffers early: its data inputs need about
# 1 ns of hold at slow and its read takes 6.4 ns of the period, while its write setup has over 5 ns
# to spare. The tree builder then balances the tap's tree for the delay behind each fence's root.
set ::macro_clock_advance $::env(MACRO_CLOCK_LEVELS)
set fenced {}
foreach sink [sinks_of $tap] {
  lassign $sink iterm x y
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    set box [nearest_box [expr {$x / $::um}] [expr {$y / $::um}]]
    if {[llength $box] && [lindex $box 0] < 60.0} {
      lassign $box distance group x y
      dict lappend fenced $group [list $iterm $x $y macro]
    }
  } elseif {[$inst getGroup] ne "NULL"} {
    dict lappend fenced [[$inst getGroup] getName] [list $iterm $x $y register]
  }
}
dict for {group sinks} $fenced {
  set level $sinks
  set depth 0
  while {[llength $level] > 1} {
    set runs [lmap sink [lsearch -all -inline -index 3 $level macro] { list $sink }]
    set next {}
    foreach sink [lsearch -all -inline -index 3 $level early] {
      if {[lindex $sink 4] > 1} {
        lappend next [lreplace $sink 4 4 [expr {[lindex $sink 4] - 1}]]
      } else {
        lappend next [lreplace $sink 3 4 buffer]
      }
    }
    set level [lsearch -all -inline -not -index 3 $level early]
    set rows {}
    foreach sink [lsort -index 1 -real [lsearch -all -inline -not -index 3 $level macro]] {
      dict lappend rows [expr {$depth ? 0 : int([lindex $sink 2] / 30.0)}] $sink
    }
    foreach row [lsort -integer [dict keys $rows]] {
      set ordered [dict get $rows $row]
      for {set i 0} {$i < [llength $ordered]} {incr i 8} {
        lappend runs [lrange $ordered $i [expr {$i + 7}]]
      }
    }
    foreach run $runs {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $run { lindex $sink 1 }]] / [llength $run]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $run { lindex $sink 2 }]] / [llength $run]}]
      set master [expr {[lindex $run 0 3] eq "macro" ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
      lassign [fence_buffer $group $master $x $y] inst output
      foreach sink $run {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $output
      }
      set kind [expr {[lindex $run 0 3] eq "macro" ? "early" : "buffer"}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [list $iterm $x $y $kind $::macro_clock_advance]
        }
      }
    }
    set level $next
    incr depth
  }
  if {$depth} {
    [lindex $level 0 0] connect $tap
  }
  puts "Fence $group: [llength $sinks] sinks of core_clk under $depth levels"
}
detailed_placement

# Tree builder settings
# The kit's fanout limit of 8 holds on clock nets, so leaves get clusters of 8 at most. Options that
# only the layout tool's tree builder has come from CTS_TOOL_ARGS.
set options {-sink_clustering_enable -sink_clustering_size 8 -repair_clock_nets}
if {[info exists ::env(CTS_TOOL_ARGS)]} {
  lappend options {*}$::env(CTS_TOOL_ARGS)
}

# Trees behind the clock gates, first
# The trees above them then see the delay behind each gate and hang the gates higher up. Built in
# one call, the gated registers came out about 1 ns later than the rest of their clock.
set names [tree_names $gated]
puts "Trees behind clock gates: [llength $names]"
if {[llength $names]} {
  clock_tree_synthesis -clk_nets $names {*}$options
}

# Trees from the tap and the lane clocks
set ring [[$block findBTerm ring_clk] getNet]
set names [tree_names [lsearch -all -inline -not -exact $upper $ring]]
puts "Trees from the tap and lane clocks: [llength $names]"
clock_tree_synthesis -clk_nets $names {*}$options

# Lane trees into their fences
# The tree builder places its buffers outside the exclusive lane fences, and their nets crowded the
# strip between the lowest lane fence and the macros. A clock buffer whose loads, followed through
# other buffers, all lie in one fence joins that fence, and the legalizer then moves it inside.
set ::sink_groups {}
proc sink_groups {inst} {
  if {[dict exists $::sink_groups $inst]} {
    return [dict get $::sink_groups $inst]
  }
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach peer [$net getITerms] {
      set cell [$peer getInst]
      if {$cell eq $inst || ![$peer isInputSignal]} {
        continue
      }
      if {[regexp {^sg13g2_buf_} [[$cell getMaster] getName]] && [$cell getGroup] eq "NULL"} {
        foreach group [sink_groups $cell] {
          dict set groups $group 1
        }
      } elseif {[$cell getGroup] ne "NULL"} {
        dict set groups [[$cell getGroup] getName] 1
      } else {
        dict set groups outside 1
      }
    }
  }
  dict set ::sink_groups $inst [dict keys $groups]
  return [dict keys $groups]
}
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    continue
  }
  set groups [sink_groups $inst]
  if {[llength $groups] == 1 && [regexp {^lane} [lindex $groups 0]]} {
    [$block findGroup [lindex $groups 0]] addInst $inst
    incr joined
  }
}
detailed_placement
puts "Lane tree buffers into their fences: $joined"

# Other leaf nets into the fences
# The lane clocks and the trees behind the clock gates still reach into fences from outside. Where
# a leaf net does, the sinks in that fence get one more buffer, inside it.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver_group ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getGroup] ne "NULL"} {
      set driver_group [[[$iterm getInst] getGroup] getName]
    }
  }
  set fenced {}
  foreach sink [sinks_of $net] {
    set group [[[lindex $sink 0] getInst] getGroup]
    if {$group ne "NULL" && [$group getName] ne $driver_group} {
      dict lappend fenced [$group getName] $sink
    }
  }
  dict for {group sinks} $fenced {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / [llength $sinks]}]
    lassign [fence_buffer $group sg13g2_buf_8 $x $y] inst output
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    foreach sink $sinks {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $output
    }
  }
}
detailed_placement
puts "Clock buffers in fences: $::fence_buffers"

# SRAM clock pins outside the channels
# The tree builder clocks the header and pending stores up to 0.4 ns ahead of the earliest
# register, which took core_clk to 0.68 ns of skew once routed. Each such pin gets up to three
# small buffers of its own, until it comes no earlier than MACRO_CLOCK_LEAD before the earliest
# register. The bank SRAMs lead their own registers on purpose and are left alone.
set_propagated_clock [all_clocks]
set lead $::env(MACRO_CLOCK_LEAD)
set delayed 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set earliest 1e9
  set macro_pins {}
  foreach pin [all_registers -clock_pins -rise_clock core_clk] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property $cell is_memory]} {
      lappend macro_pins [list $pin $arrival]
    } elseif {$arrival < $earliest} {
      set earliest $arrival
    }
  }
  set late_enough 1
  foreach entry $macro_pins {
    lassign $entry pin arrival
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {$driver eq "" || [[sta::sta_to_db_inst $driver] getGroup] ne "NULL" || $arrival >= $earliest - $lead} {
      continue
    }
    set buffer [insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_1 \
      -buffer_name macro_clock_delay -net_name macro_clock_delay_net]
    set_dont_touch $buffer
    set output [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    [$block findNet $output] setSigType CLOCK
    incr delayed
    set late_enough 0
  }
  if {$late_enough} {
    break
  }
  detailed_placement
}
puts "SRAM clock pins delayed: $delayed buffers"

# Clock fanout
# The kit's fanout limit of 8 binds clock nets too, and the tap and the lane clock ports ended with
# the fence roots and the builder's own buffers together on one net (13 loads). Such a net gets one
# more level for all its loads, in groups of at most 8 taken along x, so every branch gains the same
# buffer delay.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[llength [sinks_of $net]] <= 8} {
    continue
  }
  set name [$net getName]
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    lappend sinks [list $pin [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set sinks [lsort -integer -index 1 $sinks]
  set groups [expr {int(ceil([llength $sinks] / 8.0))}]
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    set pins [lmap sink [lrange $sinks $first [expr {$first + $size - 1}]] { lindex $sink 0 }]
    set buffer [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_16 \
      -buffer_name ${name}_split -net_name ${name}_split_net]
    set_dont_touch $buffer
    set output [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    [$block findNet $output] setSigType CLOCK
    incr split
  }
  puts "Clock net $name: [llength $sinks] loads split behind $groups buffers"
}
if {$split} {
  detailed_placement
}

# The ring clock's tree, by the flow's own call
set ::env(CTS_ARGS) [list -clk_nets [tree_names [list $ring]] {*}$options]
