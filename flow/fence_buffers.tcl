# Buffers and ties that serve only one fence join it
# Repair and the tree builder put new cells in no group, so the legalizer would push them out of
# the fences and pile them up along the fence edges. A cell whose every neighbour lies in one fence
# (ports aside) is added to that fence's group; trees of such cells join from the leaves inwards.
set block [ord::get_db_block]

# A macro counts as part of the fence that holds most of the cells wired to it, so that new ties
# and mask buffers of a bank join its channel. Otherwise they were legalized outside the channel,
# and their wires ran around the macros through the die's edge. Clock, reset and other nets of more
# than 32 pins do not count, since they reach every fence.
set macro_group {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set votes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 32} {
      continue
    }
    foreach peer [$net getITerms] {
      set group [[$peer getInst] getGroup]
      if {$group ne "NULL"} {
        dict incr votes [$group getName]
      }
    }
  }
  if {[dict size $votes]} {
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set macro_group $inst [$block findGroup $best]
    puts "Fence buffers: [$inst getName] counts with fence $best"
  }
}

set pending {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && [regexp {^sg13g2_(buf|inv|dlygate|tiehi|tielo)} [[$inst getMaster] getName]]} {
    lappend pending $inst
  }
}

set joined 0
set changed 1
while {$changed} {
  set changed 0
  set rest {}
  foreach inst $pending {
    set lanes {}
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach peer [$net getITerms] {
        set cell [$peer getInst]
        if {$cell eq $inst} {
          continue
        }
        set group [$cell getGroup]
        if {$group eq "NULL" && [dict exists $macro_group $cell]} {
          set group [dict get $macro_group $cell]
        }
        if {$group eq "NULL"} {
          set outside 1
        } else {
          dict set lanes [$group getName] $group
        }
      }
    }
    if {!$outside && [dict size $lanes] == 1} {
      [lindex [dict values $lanes] 0] addInst $inst
      incr joined
      set changed 1
    } else {
      lappend rest $inst
    }
  }
  set pending $rest
}
puts "Fence buffers: $joined cells joined the fences"
