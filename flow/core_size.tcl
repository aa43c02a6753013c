# Core outline: frozen at RTL freeze, where cells and macros filled 62% of a 1.5:1 core
source [file dirname [info script]]/scan_cells.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

# Areas in um2
# Buffers are left out because the floorplan removes the synthesis buffers and repair builds its own.
# Each flop counts at the area of its scan twin.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [$db findMaster [dict get $scan_twin $name]]
    incr flops
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $um / $um}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* $name]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Tree, repair and the rebuilt buffers add about a sixth to the cell area: release 1.1's layout
# carried 2.528 mm2 of cells after the ECO for 2.168 mm2 counted here.
set growth 1.17
set utilization 0.62
set aspect 1.5
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set width [expr {sqrt($core_area * $aspect)}]

# The first floorplan needs two bank pairs, corridor A, the AXI pins and the header store side by side
# in the north band: 785 + 250 + 785 + 400 + 705 um.
set least_width 2925.0
if {$width < $least_width} {
  puts "Core width [format %.0f $width] um is below the [format %.0f $least_width] um of the macro bands; the core is widened"
  set width $least_width
}

# Rows of 3.78 um and sites of 0.48 um, with a margin of whole sites and rows for the pins
set site 0.48
set row 3.78
set margin_x [expr {21 * $site}]
set margin_y [expr {3 * $row}]
set width [expr {ceil($width / $site) * $site}]
set height [expr {round($width / $aspect / $row) * $row}]
puts [format "Outline of this netlist at 62%%: core %.2f x %.2f um" $width $height]

# Frozen outline
# The outline was fixed at RTL freeze (62% of the frozen netlist), and the die area goal holds it, so
# the core is no longer sized from the netlist. It stops here past 63.0%, a point over the target.
set width 3192.48
set height 2128.14
set expected [expr {100.0 * ($cell_area * $growth + $macro_area) / ($width * $height)}]
if {$expected > 63.0} {
  puts [format "Error: the netlist fills the frozen core to %.2f%% after tree and repair, past 63.0%%" $expected]
  exit 1
}
set die_x [expr {$width + 2 * $margin_x}]
set die_y [expr {$height + 2 * $margin_y}]

set final [expr {100.0 * ($cell_area * $growth + $macro_area) / ($width * $height)}]
puts [format "Cells %.0f um2 (%d flops at scan area), macros %.0f um2" $cell_area $flops $macro_area]
puts [format "Core %.2f x %.2f um, %.2f%% expected after tree and repair" $width $height $final]

set out [open $::env(CORE_AREA_FILE) w]
puts $out "# Written by core_size.tcl from [file tail $::env(NETLIST)]"
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_x $die_y]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
close $out
