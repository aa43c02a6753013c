# Tie cells shared by nearby pins
# The floorplan gives each tied pin a tie cell of its own, about 26,000 in all, and design repair had
# merged them only down to 7,857 in release 1.0, most of them on the reset pins of flops without a
# reset. After global placement the pins whose ties stand in one fence are taken in squares of 40 um,
# and up to eight of them (the kit's fanout limit) share one cell at their centre. Squares of 80 um
# gave design repair wires that it split again, and runs of eight along a serpentine, each within
# 40 um of its first pin, left a fifth more cells. Ties that drive a port are left alone. An SRAM's
# tied pins are placed by their own shapes on its edge, not by the macro's centre, and their shared
# ties are kept from design repair, which else gives every macro pin a tie of its own again.
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set square [expr {40.0 * $um}]
set most 8

foreach {master pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set ties {}
  set buckets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getBTermCount]} {
      continue
    }
    lappend ties $inst
    set group [$inst getGroup]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
      } else {
        set box [[$iterm getInst] getBBox]
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set key [list [expr {$group eq "NULL" ? "" : [$group getName]}] [expr {int($x / $square)}] [expr {int($y / $square)}]]
      dict lappend buckets $key [list $x $y $iterm]
    }
  }

  # The old cells and their nets go first
  set before [llength $ties]
  foreach inst $ties {
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
  }

  set count 0
  set kept 0
  dict for {key loads} $buckets {
    set group [lindex $key 0]
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first $most} {
      set run [lrange $loads $first [expr {$first + $most - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $run { lindex $load 0 }]] / [llength $run]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $run { lindex $load 1 }]] / [llength $run]}]
      set name "${master}_shared_$count"
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$group ne ""} {
        [$block findGroup $group] addInst $inst
      }
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm $pin] connect $net
      set macro_loads 0
      foreach load $run {
        set iterm [lindex $load 2]
        $iterm connect $net
        if {[[[$iterm getInst] getMaster] isBlock]} {
          incr macro_loads
        }
      }
      if {$macro_loads} {
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        incr kept
      }
      incr count
    }
  }
  puts "Tie cells $master: $before before, $count shared, $kept of them at SRAM pins"
}
global_connect
