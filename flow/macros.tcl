# SRAM placement after the first floorplan: facing pairs in a north and a south band
# The flow sources this file inside a procedure, so what put reads is global.
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set ::x0 [expr {[$core xMin] / $um}]
set ::y0 [expr {[$core yMin] / $um}]
set x1 [expr {[$core xMax] / $um}]
set y1 [expr {[$core yMax] / $um}]

# Bands and corridors in um from the core's edges
# A 512x64 macro is 784.48 x 191.34 and a 256x32 macro 702.83 x 136.97. Facing pairs keep a 160 um
# channel for the bank pin registers, and the queue macros a 70 um one. Each bank's 290 or so wires
# leave its channel at its east end, where a 100 um channel has about as many horizontal tracks at
# the global router's adjustments. Channels of 100 and 130 um overflowed there.
set band 543.0
set channel 160.0
set queue_channel 70.0
set corridor 250.0
set corridor_b 310.0
set south_west 300.0
set ::halo 10.0

# Find the macros by master and hierarchy
# A bank holds a low and a high macro (bytes 0 to 7 and 8 to 15 of a line); the queue macros of
# each store are taken in the order of their index.
set banks {}
set queues {header {} pending {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [regexp {^u_bank(\d)[./]u_\w*?(lo|hi)\w*[./]} $name -> bank half]} {
    dict set banks $bank $half $name
  } elseif {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [regexp {^u_(header|pending)_store[./]} $name -> store]} {
    dict lappend queues $store $name
  } elseif {[[$inst getMaster] isBlock]} {
    error "Macro $name ($master) has no place in the floorplan"
  }
}
dict for {store names} $queues {
  dict set queues $store [lsort -dictionary $names]
}
set pairs [lmap bank [dict keys $banks] { dict size [dict get $banks $bank] }]
if {[lsort -unique $pairs] ne "2" || [dict size $banks] != 4 || [llength [dict get $queues header]] != 3 \
    || [llength [dict get $queues pending]] != 2} {
  error "Expected 4 bank pairs, 3 header and 2 pending macros; found banks $banks and queues $queues"
}

# One macro at a core-relative place, fixed, with a placement halo
# The origin goes onto the 0.48 um grid of the vertical tracks. It stays off the row grid, since a
# pair on whole rows would need 487.62 um of band height instead of 482.68.
proc put {name x y orient} {
  global x0 y0 halo
  set block [ord::get_db_block]
  set x [expr {floor(($x0 + $x) / 0.48 + 1e-6) * 0.48}]
  set y [expr {round(($y0 + $y) * 100.0) / 100.0}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  create_blockage -inst $name -region [list \
    [expr {max($x0, [$box xMin] / $um - $halo)}] [expr {max($y0, [$box yMin] / $um - $halo)}] \
    [expr {[$box xMax] / $um + $halo}] [expr {[$box yMax] / $um + $halo}]]
  puts "Macro $name at ([format %.2f $x] [format %.2f $y]) $orient"
}

# Banks 0 and 1, north band
# The outer macro lies flush with the north edge in R0 and the inner one is mirrored, so that the pins
# of both, on their bottom edges in R0, face the channel between them.
set height [expr {$y1 - $::y0}]
set width [expr {$x1 - $::x0}]
set outer [expr {$height - 191.34}]
set inner [expr {$outer - $channel - 191.34}]
foreach bank {0 1} x [list 0.0 [expr {785.0 + $corridor}]] {
  put [dict get $banks $bank lo] $x $outer R0
  put [dict get $banks $bank hi] $x $inner MX
}

# Banks 2 and 3, south band, the outer macro mirrored against the south edge
set outer 0.0
set inner [expr {191.34 + $channel}]
# Corridor B is wider than A because bank 3's read data leaves its channel at both ends, and part of
# it joins bank 2's wires there. Corridor C keeps 270 um.
foreach bank {2 3} x [list $south_west [expr {$south_west + 785.0 + $corridor_b}]] {
  put [dict get $banks $bank lo] $x $outer MX
  put [dict get $banks $bank hi] $x $inner R0
}

# Header store in the north-east corner
# Top and middle face a 70 um channel, and the bottom one faces the tracker below the band. The
# bottom macro stands 2 um below the middle one, inside both halos: a wider gap is a slot open only
# to the west, which the placer filled with the header store's logic. The header and pending stores
# stand 40 um off the east edge, and that strip is kept free of cells. Flush with the edge, their
# channels' east ends opened only into the die's margin, which the router then used as a corridor.
set edge_corridor 40.0
set x [expr {$width - 702.83 - $edge_corridor}]
set top [expr {$height - 136.97}]
set middle [expr {$top - $queue_channel - 136.97}]
set bottom [expr {$middle - 2.0 - 136.97}]
put [lindex [dict get $queues header] 0] $x $top R0
put [lindex [dict get $queues header] 1] $x $middle MX
put [lindex [dict get $queues header] 2] $x $bottom R0

# Pending store, south-east, a facing pair
put [lindex [dict get $queues pending] 0] $x 0.0 MX
put [lindex [dict get $queues pending] 1] $x [expr {136.97 + $queue_channel}] R0

# Bank channel and port fences
# Each bank's pin registers and read capture register are fenced into its own channel, between the
# halos of its two macros. Left free, the placer strung bank 0's registers east through bank 1's
# channel towards the AXI port, and pulled those of banks 2 and 3 up into the centre band.
# The arbiter and the write data multiplexers sit at half density in the corridor east of the pair,
# so that every bank has a mouth and a corridor of its own: bank 0 corridor A, bank 1 the AXI side,
# bank 2 corridor B and bank 3 corridor C. Their fence stands beside the inner macro, not in front of
# the channel. Level with the channels, the write data nets ran from one port fence to the next
# straight through banks 1 and 3's channels, which overflowed at their east ends.
foreach bank {0 1 2 3} {
  set channel_fence [$block findRegion bank$bank]
  set port_fence [$block findRegion port$bank]
  if {$channel_fence eq "NULL" || $port_fence eq "NULL"} {
    error "No fences for bank $bank"
  }
  set lower [[$block findInst [dict get $banks $bank hi]] getBBox]
  set upper [[$block findInst [dict get $banks $bank lo]] getBBox]
  if {[$lower yMin] > [$upper yMin]} {
    lassign [list $upper $lower] lower upper
  }
  set margin [expr {round($::halo * $um)}]
  set x_min [expr {max([$lower xMin], [$upper xMin])}]
  set x_max [expr {min([$lower xMax], [$upper xMax])}]
  set y_min [expr {[$lower yMax] + $margin}]
  set y_max [expr {[$upper yMin] - $margin}]
  odb::dbBox_create $channel_fence $x_min $y_min $x_max $y_max

  set area 0.0
  foreach inst [[$block findGroup port$bank] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set port_min [expr {max([$lower xMax], [$upper xMax]) + $margin}]
  set inner [expr {$bank < 2 ? $lower : $upper}]
  set port_height [expr {[$inner yMax] - [$inner yMin]}]
  set port_width [expr {max(40.0 * $um, $area / 0.5 / $port_height)}]
  set port_width [expr {int(ceil($port_width / (0.48 * $um))) * round(0.48 * $um)}]
  odb::dbBox_create $port_fence $port_min [$inner yMin] [expr {$port_min + $port_width}] [$inner yMax]
  puts [format "Bank %d channel fence %.0f x %.0f um, port fence %.0f x %.0f um at %.0f%%" $bank \
    [expr {($x_max - $x_min) / $um}] [expr {($y_max - $y_min) / $um}] [expr {$port_width / $um}] \
    [expr {$port_height / $um}] [expr {100.0 * $area / $port_width / $port_height}]]
}

# Corridors
# Corridors A, B and C carry the banks' wires between the channels and the centre band, so cells may
# fill no more than 30% of them beside the port fences. Filled to the placer's density, corridor B
# was the tightest spot of the global route.
set pending_left [[[$block findInst [lindex [dict get $queues pending] 0]] getBBox] xMin]
foreach {bank right} [list 0 [[[$block findInst [dict get $banks 1 lo]] getBBox] xMin] \
    2 [[[$block findInst [dict get $banks 3 lo]] getBBox] xMin] 3 $pending_left] {
  set port [lindex [[$block findRegion port$bank] getBoundaries] 0]
  set lower [[$block findInst [dict get $banks $bank hi]] getBBox]
  set upper [[$block findInst [dict get $banks $bank lo]] getBBox]
  set y_min [expr {min([$lower yMin], [$upper yMin]) / $um - $::halo}]
  set y_max [expr {max([$lower yMax], [$upper yMax]) / $um + $::halo}]
  set y_min [expr {max($y_min, [$core yMin] / $um)}]
  set y_max [expr {min($y_max, [$core yMax] / $um)}]
  create_blockage -region [list [expr {[$port xMax] / $um}] $y_min [expr {$right / $um - $::halo}] $y_max] -max_density 30
}

# Bank 1's mouth
# Bank 1's wires leave its channel and port fence on the AXI side, which has no corridor. Once the
# rest of the global route had no overflow, its last overflowing edges lay where port 1 meets the
# channel's east end, with the tightest area 80 to 110 um east of port 1 (run 12). A strip of 120 um
# beside port 1, over the band's height, is held to the corridors' density.
set port [lindex [[$block findRegion port1] getBoundaries] 0]
set lower [[$block findInst [dict get $banks 1 hi]] getBBox]
set upper [[$block findInst [dict get $banks 1 lo]] getBBox]
set y_min [expr {max(min([$lower yMin], [$upper yMin]) / $um - $::halo, [$core yMin] / $um)}]
set y_max [expr {min(max([$lower yMax], [$upper yMax]) / $um + $::halo, [$core yMax] / $um)}]
create_blockage -region [list [expr {[$port xMax] / $um}] $y_min [expr {[$port xMax] / $um + 120.0}] $y_max] -max_density 30


# East edge corridor beside the header and pending stores
create_blockage -region [list [expr {$::x0 + $width - $edge_corridor}] [expr {$::y0 + $height - $band}] \
  [expr {$::x0 + $width}] [expr {$::y0 + $height}]]
create_blockage -region [list [expr {$::x0 + $width - $edge_corridor}] $::y0 [expr {$::x0 + $width}] [expr {$::y0 + $band}]]

# Band edges of the inner macros
# The placer counts a wire by its half-perimeter, as if it could cross the macros. It put the cells
# that take the banks' read data, and the drivers of the write data that two ports share, right beyond
# the halo of each inner macro's edge that faces the centre band, over the bank's channel. Those wires
# leave the channel at its ends, so they ran back along that edge and turned round the macro's
# corners, where the last overflowing edges of the global route lay (runs 14 and 19). A strip of 40 um
# beyond the halo, along the whole edge and over both halos' width, holds no cells, so that the rows
# next to the edge carry those wires alone and the cells stand beyond it. The strips below bank 0 and
# above bank 2 take about 15% and 7% of lane 0's and lane 3's fences.
set band_strip 40.0
foreach bank {0 1 2 3} {
  set box [[$block findInst [dict get $banks $bank hi]] getBBox]
  set x_min [expr {max([$box xMin] / $um - $::halo, [$core xMin] / $um)}]
  set x_max [expr {[$box xMax] / $um + $::halo}]
  if {$bank < 2} {
    set y_max [expr {[$box yMin] / $um - $::halo}]
    set y_min [expr {$y_max - $band_strip}]
  } else {
    set y_min [expr {[$box yMax] / $um + $::halo}]
    set y_max [expr {$y_min + $band_strip}]
  }
  create_blockage -region [list $x_min $y_min $x_max $y_max]
  puts [format "Bank %d band strip %.1f %.1f %.1f %.1f um" $bank $x_min $y_min $x_max $y_max]
}
