# Scan flops in place of plain ones, before the power grid
source $::env(DESIGN_FLOW_DIR)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each flop is rebuilt under its own name on its scan twin, which adds SCD and SCE. Until the chains
# are stitched after global placement, SCD takes the flop's own output, so that no input floats.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twin $plain]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  if {![dict exists $nets Q]} {
    set net [odb::dbNet_create $block "${name}_scan_q"]
    [$flop findITerm Q] connect $net
    dict set nets Q $net
  }
  [$flop findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
puts "Scan swap: $swapped flops"
