# Buffers and ties that serve only one lane join that lane's fence
# Repair and the tree builder put new cells in no group, so the legalizer would push them out of
# the fences and pile them up along the fence edges. A cell whose every neighbour lies in one lane
# (ports aside) is added to that lane's group; trees of such cells join from the leaves inwards.
set block [ord::get_db_block]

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
puts "Fence buffers: $joined cells joined the lane fences"
