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
# A 512x64 macro is 784.48 x 191.34 and a 256x32 macro 702.83 x 136.97. Facing pairs keep a 100 um
# channel for the bank pin registers, and the queue macros a 70 um one.
set band 483.0
set channel 100.0
set queue_channel 70.0
set corridor 250.0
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
foreach bank {2 3} x [list $south_west [expr {$south_west + 785.0 + $corridor}]] {
  put [dict get $banks $bank lo] $x $outer MX
  put [dict get $banks $bank hi] $x $inner R0
}

# Header store, flush with the north-east corner
# Top and middle face a 70 um channel, and the bottom one faces the tracker below the band.
set x [expr {$width - 702.83}]
set top [expr {$height - 136.97}]
set middle [expr {$top - $queue_channel - 136.97}]
set bottom [expr {$height - $band}]
put [lindex [dict get $queues header] 0] $x $top R0
put [lindex [dict get $queues header] 1] $x $middle MX
put [lindex [dict get $queues header] 2] $x $bottom R0

# Pending store, south-east, a facing pair
put [lindex [dict get $queues pending] 0] $x 0.0 MX
put [lindex [dict get $queues pending] 1] $x [expr {136.97 + $queue_channel}] R0
