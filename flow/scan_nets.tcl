# Scan port nets and unloaded cells

# Follow an input port through its port buffer to the net that its logic reads
proc scan_port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set inst [lindex $loads 0]
  if {[llength $loads] == 1 && [string match BUF* [[$inst getMaster] getName]]} {
    return [[$inst findITerm Y] getNet]
  }
  return $net
}

# Remove the cells left without a load on the named nets, and the cells that
# fed only them, and count them by master. Spare, dont_touch and clock tree
# cells and macros stay.
proc scan_prune_unloaded {names} {
  set block [ord::get_db_block]
  set removed [dict create]
  while {[llength $names]} {
    set net [$block findNet [lindex $names end]]
    set names [lrange $names 0 end-1]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    set source NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      } else {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    if {$source eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$source getInst]
    if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      continue
    }
    set kept 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL"} {
        continue
      }
      if {[$pin_net getSigType] eq "CLOCK"} {
        set kept 1
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$pin_net getITerms]] > 1 || [llength [$pin_net getBTerms]]} {
          set kept 1
        }
      } elseif {[$pin_net getSigType] eq "SIGNAL"} {
        lappend inputs [$pin_net getName]
      }
    }
    if {$kept} {
      continue
    }
    dict incr removed [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        odb::dbNet_destroy [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    lappend names {*}$inputs
  }
  return $removed
}
