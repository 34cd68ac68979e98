# New cells into the lane groups

# Repair adds buffers and copies of gates that belong to no group, and
# legalization would then push those of a lane out of its region. A new cell
# joins a lane's group when all its grouped neighbours are in that lane and its
# other neighbours are new cells too. Repeated passes follow chains of them.
set block [ord::get_db_block]

# Cells of the netlist carry a unit prefix or the synthesis name _N_
proc lane_member_is_new {inst} {
  set master [$inst getMaster]
  expr {[$inst getGroup] eq "NULL" && [$master getType] eq "CORE" && \
    ![regexp {^(_\d+_$|u_|g_lane)} [$inst getName]]}
}

# The one lane group among the neighbours, or nothing
proc lane_member_group {inst} {
  set found NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return NULL
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} {
        continue
      }
      set group [$peer getGroup]
      if {$group eq "NULL"} {
        if {![lane_member_is_new $peer]} {
          return NULL
        }
      } elseif {![string match lane_* [$group getName]]} {
        return NULL
      } elseif {$found eq "NULL"} {
        set found $group
      } elseif {$group ne $found} {
        return NULL
      }
    }
  }
  return $found
}

set pending {}
foreach inst [$block getInsts] {
  if {[lane_member_is_new $inst]} {
    lappend pending $inst
  }
}

# Add cells pass by pass until none joins
set joined 0
set passes 0
while {1} {
  set added 0
  set waiting {}
  foreach inst $pending {
    set group [lane_member_group $inst]
    if {$group eq "NULL"} {
      lappend waiting $inst
    } else {
      $group addInst $inst
      incr added
    }
  }
  incr passes
  incr joined $added
  set pending $waiting
  if {!$added} {
    break
  }
}
puts "Lane members: $joined new cells joined lane groups in $passes passes, [llength $pending] stay outside"
