# Timing ECO on the routed block: repair, hand-placed buffers, incremental routing
# The routed database is not rebuilt. Only new and resized cells move, only the nets they touch
# lose their wires, and the router fills those in around the rest.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Both corners in one session, since setup is repaired at slow and hold at slow and fast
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
read_db $::env(ECO_FROM)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics of the routed wires
# Extraction drops the router's patches from the database, so the wires are extracted in a session
# of their own (ECO_STEP extract) or taken from sign-off's files. The kit's rules hold one typical
# model, and the corners get 12% more and less capacitance, as at sign-off. Via resistance comes from
# the database's cut layers, which the parasitics file above sets to the kit's values.
proc corner_spefs {typical prefix} {
  set source [open $typical]
  set text [read $source]
  close $source
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set target [open $prefix$corner.spef w]
    puts -nonewline $target [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $target
  }
}

if {$::env(ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_DIR)/typ.spef
  corner_spefs $::env(ECO_DIR)/typ.spef $::env(ECO_DIR)/
  exit
}

set spef_dir $::env(ECO_DIR)
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  set spef_dir $::env(ECO_SPEF_DIR)
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef_dir/$corner.spef
}
puts "Before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns

# State before the edits
# Each instance's master and place, and each net's pins, tell afterwards what the edits touched.
set masters {}
set groups_before {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  dict set groups_before [$inst getName] [$inst getGroup]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# Lane clock skew trim
# The tree builder balances the trees behind the lane word gates against its own wire estimate.
# Once extracted, two gates of lane 2 led the lane's latest register by 0.54 ns at slow, against a
# limit of 0.5. A gate whose registers lead their clock's latest register by more than SKEW_TRIM ns
# gets a small buffer ahead of its clock pin, inside its fence, for up to four rounds.
proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[gate_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

set trim $::env(SKEW_TRIM)
set ::um [expr {double([$block getDbUnitsPerMicron])}]
set trimmed 0
for {set round 0} {$round < 4} {incr round} {
  set added 0
  foreach clock {rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    set latest 0.0
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    foreach inst [$block getInsts] {
      if {![regexp {lgcp} [[$inst getMaster] getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
      if {[$output getNet] eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set arrivals [lmap sink [gate_sinks [$output getNet]] { get_property [get_pins $sink] arrival_max_rise }]
      set clocks [lmap item [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $item }]
      if {![llength $arrivals] || $clock ni $clocks} {
        continue
      }
      set earliest [lindex [lsort -real $arrivals] 0]
      if {$latest - $earliest <= $trim} {
        continue
      }
      lassign [$inst getLocation] x y
      set buffer [insert_buffer -load_pins [get_pins [$inst getName]/CLK] -buffer_cell sg13g2_buf_1 \
        -location [list [expr {$x / $::um}] [expr {$y / $::um}]] \
        -buffer_name clock_trim$trimmed -net_name clock_trim${trimmed}_net]
      set_dont_touch $buffer
      set new [sta::sta_to_db_inst $buffer]
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $new
      }
      [[$new findITerm X] getNet] setSigType CLOCK
      puts [format "Skew trim: %s led %s's latest register by %.3f ns" [$inst getName] $clock \
        [expr {$latest - $earliest}]]
      incr added
      incr trimmed
    }
  }
  if {!$added} {
    break
  }
}
puts "Skew trim: $trimmed buffers"

# Macro clock trim on core_clk
# The tree builder puts the SRAMs on branches of their own. In run 39 the pending store's SRAM clock
# pins came 0.614 ns ahead of the latest register at slow on sign-off's parasitics, against a skew
# limit of 0.6, while every register lay within 0.49 ns of it. An SRAM whose clock pins lead the
# latest core_clk register by more than MACRO_SKEW_TRIM ns gets a buffer ahead of them, for up to
# four rounds. Setup and hold are repaired after it.
set macro_trimmed 0
for {set round 0} {$round < 4} {incr round} {
  set latest 0.0
  foreach pin [all_registers -clock_pins -rise_clock core_clk] {
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set loads {}
    set first_pin NULL
    set earliest $latest
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set clocks [lmap item [get_property $pin clocks] { get_name $item }]
      if {"core_clk" ni $clocks} {
        continue
      }
      lappend loads $pin
      if {$first_pin eq "NULL"} {
        set first_pin $iterm
      }
      set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
    }
    if {![llength $loads] || $latest - $earliest <= $::env(MACRO_SKEW_TRIM)} {
      continue
    }
    set box [$first_pin getBBox]
    set buffer [insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_2 \
      -location [list [expr {[$box xMin] / $::um}] [expr {[$box yMin] / $::um}]] \
      -buffer_name macro_trim$macro_trimmed -net_name macro_trim${macro_trimmed}_net]
    set_dont_touch $buffer
    set new [sta::sta_to_db_inst $buffer]
    [[$new findITerm X] getNet] setSigType CLOCK
    puts [format "Macro trim: %s led core_clk's latest register by %.3f ns" [$inst getName] \
      [expr {$latest - $earliest}]]
    incr added
    incr macro_trimmed
  }
  if {!$added} {
    break
  }
}
puts "Macro trim: $macro_trimmed buffers"

# Clock slew
# Sign-off holds every clock pin to 150 ps of slew at the typical corner, about 0.24 ns at slow. In
# run 12 a leaf buffer of the tree (sg13g2_buf_1) stood 260 um from its only register, whose clock
# slew was 0.41 ns at slow and 0.24 ns at typical, while every other clock pin stayed below 0.17 ns
# at slow. A clock buffer that leaves a register or macro clock pin over CLOCK_SLEW_SLOW ns at slow
# is sized up one step at a time, for up to three rounds; trunk and other fixed buffers are named.
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sized 0
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $::env(CLOCK_SLEW_SLOW)} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] [list $slew [get_full_name $pin]]
  }
  if {![dict size $drivers]} {
    break
  }
  dict for {name worst} $drivers {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    set next [lindex $sizes [expr {[lsearch -exact $sizes $master] + 1}]]
    if {[$inst isDoNotTouch] || $master ni $sizes || $next eq ""} {
      puts [format "Clock slew: %s (%s) leaves %s at %.3f ns and is not sized" $name $master {*}[lreverse $worst]]
      continue
    }
    replace_cell $name $next
    puts [format "Clock slew: %s %s to %s, %s was at %.3f ns" $name $master $next {*}[lreverse $worst]]
    incr sized
  }
}
puts "Clock slew: $sized buffers sized up"

# Scan hops off the Gray pointers
# The scan reorder can make a Gray pointer flop's next scan flop one of a distant clock leaf, and that
# wire then loads the pointer bit itself: in run 34 bit 1 of lane 0's read pointer drove 2.3 mm of scan
# wire and arrived 1.2 ns after the other bits. A buffer beside the flop, in its fence, takes over every
# scan input that lies over 50 um away.
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set scan_buffers 0
foreach flop [get_cells -regexp {u_lane[0-3]\.(rd|wr)_ptr_gray\[[0-4]\].*}] {
  set flop_inst [$block findInst [get_full_name $flop]]
  lassign [$flop_inst getLocation] x y
  set q [get_pins -of_objects $flop -filter "direction == output"]
  set far {}
  foreach load [get_pins -of_objects [get_nets -of_objects $q] -filter "direction == input"] {
    if {![string match */SCD [get_full_name $load]]} {
      continue
    }
    lassign [[$block findInst [get_full_name [get_cells -of_objects $load]]] getLocation] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > 50.0 * $um} {
      lappend far $load
    }
  }
  if {![llength $far]} {
    continue
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $far -location [list [expr {$x / $um}] [expr {$y / $um}]] \
    -buffer_name gray_scan_hop$scan_buffers -net_name gray_scan_hop${scan_buffers}_net]
  set group [$flop_inst getGroup]
  if {$group ne "NULL"} {
    $group addInst [$block findInst [get_full_name $buffer]]
  }
  puts "Gray scan hop: [get_full_name $flop] hands [llength $far] far scan input(s) to [get_full_name $buffer]"
  incr scan_buffers
}
puts "Gray scan hops: $scan_buffers buffers"

# Far loads of the reset ports
# Each reset port reaches its synchronizer and the synchronizer's scan bypass muxes through a tree
# of repair buffers and inverters. In run 34's flow the core reset's last inverter drove 1.9 mm of
# wire to the bypass muxes, which read 0.96 ns of slew at slow. The timer carries the worst input
# slew of a mux to its output, whatever its select, so the functional paths behind the core reset's
# bypass mux (the AXI readies among them) read 11 ps slower in the flat netlist than in the block's
# timing model, over the views check's 10 ps bound. A load of such a tree that reads over 0.3 ns of
# slew here, over 200 um from its driver, is handed to a buffer beside it, shared by the far loads
# of the same net that lie within 50 um of one another.
proc reset_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[reset_tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}
set reset_buffers 0
foreach port {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 ring_rst_n} {
  foreach net [reset_tree_nets [[$block findBTerm $port] getNet]] {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] x y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lassign [$inst getLocation] load_x load_y
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {abs($load_x - $x) + abs($load_y - $y) > 200.0 * $um && [get_property $pin slew_max_rise] > 0.3} {
        lappend far [list $pin $load_x $load_y $inst]
      }
    }
    while {[llength $far]} {
      lassign [lindex $far 0] first first_x first_y first_inst
      set group_pins {}
      set rest {}
      foreach load $far {
        lassign $load pin load_x load_y
        if {abs($load_x - $first_x) + abs($load_y - $first_y) <= 50.0 * $um} {
          lappend group_pins $pin
        } else {
          lappend rest $load
        }
      }
      set far $rest
      set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $group_pins \
        -location [list [expr {$first_x / $um}] [expr {$first_y / $um}]] \
        -buffer_name reset_far$reset_buffers -net_name reset_far${reset_buffers}_net]
      set group [$first_inst getGroup]
      if {$group ne "NULL"} {
        $group addInst [$block findInst [get_full_name $buffer]]
      }
      puts "Reset far loads: [$net getName] of $port hands [llength $group_pins] load(s) to [get_full_name $buffer]"
      incr reset_buffers
    }
  }
}
puts "Reset far loads: $reset_buffers buffers"

# Repair
# Slew and capacitance first, with a margin because sign-off reads its own extraction: the first
# whole sign-off run found the SRAM mask pins of bank 0 at 0.67 ns against 0.595 and two long nets
# over 300 fF. Then setup with a margin of ECO_SETUP_MARGIN ns, since sign-off read a path from bank
# 2's read data 0.056 ns short that this step had left at zero (run 12), then hold with the flow's
# margin. Ends that hold repair leaves get delay cells from the list in ECO_BUFFERS, one line each:
# the cell, then the load pins that it is to drive.
# The nets between the ports and their buffers are kept from repair, as in the tree and global-route
# steps, and released again for the antenna repair below.
proc keep_port_nets {keep} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} {
      $net setDoNotTouch $keep
    }
  }
}
keep_port_nets 1
set hold_options [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_options

# Hold repair strings small buffers in front of the SRAM data pins, and on routed wires their slew
# reached 1.9 ns at slow, so design repair runs once more and hold repair after it. The second hold
# repair can again leave an SRAM input over its slew limit (run 11: bank 1 data pins at 0.68 ns
# against 0.595), so design repair has the last word.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_options
repair_design -slew_margin 15 -cap_margin 10

# Removal margin
# Hold repair aims at the flow's margin at every end, but the release of an asynchronous reset is
# held to 0.5 ns of removal slack. Reset pins under REMOVAL_MARGIN at fast get a delay cell, one for
# the late pins of each net, until none is left or four rounds have passed. Release 1.0 left the
# ring's counters at +0.265 ns.
set removal_margin $::env(REMOVAL_MARGIN)
set removal_cells 0
for {set round 0} {$round < 4} {incr round} {
  set late {}
  foreach path [find_timing_paths -path_delay min -corner fast -to [all_registers -async_pins] \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $removal_margin] {
    set pin [get_property $path endpoint]
    dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
  }
  if {![dict size $late]} {
    break
  }
  dict for {net loads} $late {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads -buffer_name removal_delay$removal_cells \
      -net_name removal_delay${removal_cells}_net
    incr removal_cells
  }
}
puts "Removal margin: $removal_cells delay cells in $round rounds"
if {[info exists ::env(ECO_BUFFERS)] && $::env(ECO_BUFFERS) ne ""} {
  set list [open $::env(ECO_BUFFERS)]
  set count 0
  foreach line [split [read $list] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set loads [lassign $line cell]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -buffer_name eco_delay$count \
      -net_name eco_delay${count}_net
    incr count
  }
  close $list
  puts "Hand-placed buffers: $count"
}

# New cells into the fences
# Repair puts its new cells in no group, and the legalizer would push those inside an exclusive
# fence out of it, up to 200 um away across the macros. They join the fence of their neighbours as
# in the global-route step. Cells that were there before the ECO keep the group they had.
source $::env(DESIGN_FLOW_DIR)/fence_buffers.tcl
set regrouped 0
foreach inst [$block getInsts] {
  if {[dict exists $groups_before [$inst getName]] && [$inst getGroup] ne "NULL"
      && [dict get $groups_before [$inst getName]] eq "NULL"} {
    [$inst getGroup] removeInst $inst
    incr regrouped
  }
}
puts "Fence buffers: $regrouped cells from before the ECO left in no group"

# Legal places for new and resized cells only
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Wires of the touched nets
# A net is touched when its pins changed, or when one of its cells is new, resized or moved.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set now [net_pins $net]
  set changed [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne $now}]
  if {!$changed} {
    foreach pin $now {
      if {[dict exists $moved [lindex $pin 0]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "ECO: [dict size $moved] cells new, resized or moved, $touched nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 1

# Antennas on the new wires, twice at most
keep_port_nets 0
for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_DIR)/6_1_fill.odb
write_sdc $::env(ECO_DIR)/6_1_fill.sdc

# Timing on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_DIR)/typ_after.spef
corner_spefs $::env(ECO_DIR)/typ_after.spef $::env(ECO_DIR)/after_
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_DIR)/after_$corner.spef
}
puts "After the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
