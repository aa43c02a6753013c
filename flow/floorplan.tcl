# After the floorplan: scan flops in, then one fence for each lane at the west edge
source $::env(DESIGN_FLOW_DIR)/scan_swap.tcl

# The rebuilt flops lose the exceptions that named them, so the constraints are read again.
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Lane fences
# The four lanes share the centre band between the macro bands, lane 0 north. Each fence is at least
# 350 um wide and is widened until its lane fills no more than 50% of it, since a lane is dense in
# wires (16 words of 36 bits into one read multiplexer).
set band [expr {round(483.0 * $um)}]
set bottom [expr {[$core yMin] + $band}]
set top [expr {[$core yMax] - $band}]
set lane_height [expr {($top - $bottom) / 4}]
set density 0.50

foreach lane {0 1 2 3} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp "^u_lane$lane\[./\]" [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {![llength $members]} {
    error "No cells of lane $lane found"
  }
  set width [expr {max(350.0 * $um, $area / $density / $lane_height)}]
  set width [expr {int(ceil($width / (0.48 * $um))) * round(0.48 * $um)}]
  set y_max [expr {$top - $lane * $lane_height}]
  set y_min [expr {$y_max - $lane_height}]

  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] $y_min [expr {[$core xMin] + $width}] $y_max
  set group [odb::dbGroup_create $region lane$lane]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Lane %d fence %.0f x %.0f um, %d cells at %.0f%%" $lane [expr {$width / $um}] \
    [expr {$lane_height / $um}] [llength $members] [expr {100.0 * $area / $width / $lane_height}]]
}
