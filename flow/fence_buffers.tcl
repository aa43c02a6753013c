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

# Chains of buffers within one fence
# Hold repair strings two or three delay cells between a pin register and its SRAM pin, and each
# cell of such a chain has the other as an unfenced neighbour, so the pass above never takes them.
# A cell joins a fence when its source and all its loads, followed through the other cells left
# over, lie in that fence, whatever else the source drives. Repeaters of a long net from outside
# stay out, since pulled into the fence they left the wire ahead of them unbuffered.
set ::fence_pending {}
foreach inst $pending {
  dict set ::fence_pending $inst 1
}
set ::fence_loads {}
proc fence_of_loads {inst macro_group} {
  if {[dict exists $::fence_loads $inst]} {
    return [dict get $::fence_loads $inst]
  }
  dict set ::fence_loads $inst outside
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getBTermCount]} {
      return outside
    }
    foreach peer [$net getITerms] {
      set cell [$peer getInst]
      if {$cell eq $inst || ![$peer isInputSignal]} {
        continue
      }
      if {[dict exists $::fence_pending $cell]} {
        set group [fence_of_loads $cell $macro_group]
      } elseif {[$cell getGroup] ne "NULL"} {
        set group [[$cell getGroup] getName]
      } elseif {[dict exists $macro_group $cell]} {
        set group [[dict get $macro_group $cell] getName]
      } else {
        set group outside
      }
      dict set groups $group 1
    }
  }
  set result [expr {[dict size $groups] == 1 ? [lindex [dict keys $groups] 0] : "outside"}]
  dict set ::fence_loads $inst $result
  return $result
}
set ::fence_source {}
proc fence_of_source {inst macro_group} {
  if {[dict exists $::fence_source $inst]} {
    return [dict get $::fence_source $inst]
  }
  dict set ::fence_source $inst outside
  set result none
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set result outside
    foreach peer [$net getITerms] {
      set cell [$peer getInst]
      if {![$peer isOutputSignal]} {
        continue
      }
      if {[dict exists $::fence_pending $cell]} {
        set result [fence_of_source $cell $macro_group]
      } elseif {[$cell getGroup] ne "NULL"} {
        set result [[$cell getGroup] getName]
      } elseif {[dict exists $macro_group $cell]} {
        set result [[dict get $macro_group $cell] getName]
      }
    }
  }
  dict set ::fence_source $inst $result
  return $result
}
foreach inst $pending {
  set group [fence_of_loads $inst $macro_group]
  set source [fence_of_source $inst $macro_group]
  if {$group ne "outside" && $source in [list none $group]} {
    [$block findGroup $group] addInst $inst
    incr joined
  }
}
puts "Fence buffers: $joined cells joined the fences"
