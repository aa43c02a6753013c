# Pins by interface and edge
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# The flow sources this file inside a procedure, so what spread reads is global.
set ::die_x0 [expr {[$die xMin] / $um}]
set ::die_y0 [expr {[$die yMin] / $um}]
set ::die_x1 [expr {[$die xMax] / $um}]
set ::die_y1 [expr {[$die yMax] / $um}]
set ::x0 [expr {[$core xMin] / $um}]
set ::y0 [expr {[$core yMin] / $um}]

# Ports of some patterns, bits in order, each once
proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach name [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Spread pins evenly over one edge between two core-relative positions
# West and east pins lie on Metal3 tracks (0.42 um), north and south ones on Metal2 tracks (0.48 um).
proc spread {names edge from to} {
  global die_x0 die_y0 die_x1 die_y1 x0 y0
  set step [expr {($to - $from) / [llength $names]}]
  if {$step < 0.96} {
    error "[llength $names] pins on the $edge edge between $from and $to um are closer than two tracks"
  }
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west { set layer Metal3; set at [list $die_x0 [expr {round(($y0 + $position) / 0.42) * 0.42}]] }
      east { set layer Metal3; set at [list $die_x1 [expr {round(($y0 + $position) / 0.42) * 0.42}]] }
      north { set layer Metal2; set at [list [expr {round(($x0 + $position) / 0.48) * 0.48}] $die_y1] }
      south { set layer Metal2; set at [list [expr {round(($x0 + $position) / 0.48) * 0.48}] $die_y0] }
    }
    place_pin -pin_name $name -layer $layer -location $at -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set width [expr {([$core xMax] - [$core xMin]) / $um}]
set height [expr {([$core yMax] - [$core yMin]) / $um}]
set band 543.0

# West: PIPE receive, one stretch per lane in front of its fence, lane 0 north, rx_clk in the middle
set lane_height [expr {($height - 2 * $band) / 4}]
foreach lane {0 1 2 3} {
  set names [ports pipe_rx${lane}_data* pipe_rx${lane}_datak* pipe_rx${lane}_valid pipe_rx${lane}_status* \
    pipe_rx${lane}_elecidle rx_rst_n$lane]
  set half [expr {[llength $names] / 2}]
  set names [concat [lrange $names 0 $half-1] rx_clk$lane [lrange $names $half end]]
  set top [expr {$height - $band - $lane * $lane_height}]
  spread $names west [expr {$top - $lane_height + 10.0}] [expr {$top - 10.0}]
}

# North: AXI between bank 1 and the header store
spread [ports axi_aw* axi_w* axi_b* axi_ar* axi_r*] north 1830.0 [expr {$width - 755.0}]

# East: completions and link-layer reports in front of the builder
spread [ports cpl_* dll_*] east [expr {$band + 10.0}] [expr {$height - $band - 10.0}]

# South-west corner: core clock and reset, then the ring and the test ports
spread {core_clk core_rst_n} south 0.0 20.0
spread [ports ring_clk ring_rst_n ring_in_* ring_out_* scan_en scan_mode scan_in* scan_out*] south 30.0 290.0
