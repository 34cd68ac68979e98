# Spare cells

# Groups of spare cells stand on a grid over the standard-cell area, with a
# finer grid over the units that late changes are most likely to touch. The
# gates are tied through their group's own tie cells and left unconnected,
# and the flip-flops are clocked and held on their own output until the scan
# chains are stitched. Gates and tie cells are kept from repair here. The
# flip-flops take dont_touch only once the clock tree is built, because the
# tree builder stops on a flip-flop that has it.
source [file join [file dirname [info script]] clock_arrival.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Contents of a group: name, master and count
set spare_core_kinds {
  flop   SDFHx1_ASAP7_75t_R  2
  nand2  NAND2x1_ASAP7_75t_R 1
  nor2   NOR2x1_ASAP7_75t_R  1
  aoi21  AOI21x1_ASAP7_75t_R 1
  oai21  OAI21x1_ASAP7_75t_R 1
  aoi22  AOI22x1_ASAP7_75t_R 1
  oai22  OAI22x1_ASAP7_75t_R 1
  ao21   AO21x1_ASAP7_75t_R  1
  and2   AND2x2_ASAP7_75t_R  1
  or2    OR2x2_ASAP7_75t_R   1
  xor2   XOR2x1_ASAP7_75t_R  1
  xnor2  XNOR2x1_ASAP7_75t_R 1
  fa     FAx1_ASAP7_75t_R    1
  inv    INVx1_ASAP7_75t_R   2
  buf    BUFx2_ASAP7_75t_R   2
  nandf  NAND2x1_ASAP7_75t_L 1
  invf   INVx1_ASAP7_75t_L   1
}
set spare_tie_kinds {
  tielo  TIELOx1_ASAP7_75t_R 1
  tiehi  TIEHIx1_ASAP7_75t_R 1
}

# Grid pitches (um), and the units that get a fine grid with its pitch
set pitch $::env(SPARE_PITCH)
set fine_units $::env(SPARE_FINE_UNITS)
set register_unit $::env(SPARE_REGISTER_UNIT)
set register_flops $::env(SPARE_REGISTER_FLOPS)
set axi_groups $::env(SPARE_AXI_GROUPS)

proc spare_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Macro outlines, where no group can stand
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
  }
}
set core_box [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]

# A group takes about 9 um by 4 rows around its point, clear of the core
# edge and of the macros' row halo
proc spare_site_free {x y core_box keepouts} {
  lassign $core_box left bottom right top
  if {$x - 4.5 < $left + 1 || $x + 4.5 > $right - 1 || $y - 0.6 < $bottom + 1 || $y + 0.6 > $top - 1} {
    return 0
  }
  foreach box $keepouts {
    lassign $box box_left box_bottom box_right box_top
    if {$x + 4.5 > $box_left - 2.2 && $x - 4.5 < $box_right + 2.2 && $y + 0.6 > $box_bottom - 1.1 && $y - 0.6 < $box_top + 1.1} {
      return 0
    }
  }
  return 1
}

# Flip-flops of a unit at global placement, as {x y} in um
proc spare_unit_flops {pattern} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list [spare_um $x] [spare_um $y]]
    }
  }
  if {[llength $flops] < 10} {
    error "spares: unit $pattern has [llength $flops] flip-flops at global placement"
  }
  return $flops
}

# Whether a point keeps clear of the points taken, by at least the given
# distances in x and y
proc spare_clear {x y points x_distance y_distance} {
  foreach point $points {
    if {abs([lindex $point 0] - $x) < $x_distance && abs([lindex $point 1] - $y) < $y_distance} {
      return 0
    }
  }
  return 1
}

# A free point near another, away from the points taken, or nothing
proc spare_near_point {x y points spacing core_box keepouts} {
  foreach {dx dy} {0 0 3 0 -3 0 0 3 0 -3 6 0 -6 0 0 6 0 -6} {
    set trial_x [expr {$x + $dx}]
    set trial_y [expr {$y + $dy}]
    if {[spare_site_free $trial_x $trial_y $core_box $keepouts] &&
        [spare_clear $trial_x $trial_y $points [expr {$spacing / 2.0}] [expr {$spacing / 2.0}]]} {
      return [list $trial_x $trial_y]
    }
  }
  return {}
}

# Points of the coarse grid, centred on the core
set points {}
lassign $core_box left bottom right top
set columns [expr {int(($right - $left) / $pitch)}]
set rows [expr {int(($top - $bottom) / $pitch)}]
set x0 [expr {$left + (($right - $left) - ($columns - 1) * $pitch) / 2.0}]
set y0 [expr {$bottom + (($top - $bottom) - ($rows - 1) * $pitch) / 2.0}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    if {[spare_site_free $x $y $core_box $keepouts]} {
      lappend points [list $x $y coarse]
    }
  }
}
set coarse_count [llength $points]

# Points of the fine grid over each unit: a group at the centre of the
# unit's flip-flops in each square of the grid that holds enough of them
set fine_counts [dict create]
foreach {unit fine_pitch} $fine_units {
  set squares [dict create]
  foreach flop [spare_unit_flops "$unit*"] {
    lassign $flop x y
    dict lappend squares "[expr {int(floor($x / $fine_pitch))}] [expr {int(floor($y / $fine_pitch))}]" $flop
  }
  foreach square [lsort -dictionary [dict keys $squares]] {
    set flops [dict get $squares $square]
    if {[llength $flops] < $::env(SPARE_FINE_FLOPS)} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 0}]] / [llength $flops]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / [llength $flops]}]
    set point [spare_near_point $x $y $points $fine_pitch $core_box $keepouts]
    if {[llength $point]} {
      lappend points [concat $point $unit]
      dict incr fine_counts $unit
    }
  }
}

# Groups in the register block's area carry more flip-flops, and the ones
# nearest the AXI registers clock theirs on the AXI tree
set axi_net [[[$block findInst $::clock_tree_axi_mux] findITerm Y] getNet]
set core_net [[$block findBTerm clk] getNet]
set axi_x 0
set axi_y 0
set axi_sinks 0
foreach iterm [$axi_net getITerms] {
  if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lassign [[$iterm getInst] getLocation] x y
    set axi_x [expr {$axi_x + [spare_um $x]}]
    set axi_y [expr {$axi_y + [spare_um $y]}]
    incr axi_sinks
  }
}
if {!$axi_sinks} {
  error "spares: no AXI flip-flops on [$axi_net getName]"
}
set axi_x [expr {$axi_x / $axi_sinks}]
set axi_y [expr {$axi_y / $axi_sinks}]
set register_points {}
foreach point $points {
  if {[lindex $point 2] eq $register_unit} {
    lappend register_points [list [lindex $point 0] [lindex $point 1] \
      [expr {abs([lindex $point 0] - $axi_x) + abs([lindex $point 1] - $axi_y)}]]
  }
}
set axi_points {}
foreach point [lrange [lsort -real -index 2 $register_points] 0 [expr {$axi_groups - 1}]] {
  lappend axi_points "[lindex $point 0],[lindex $point 1]"
}

# Lane regions, whose groups must take the spares inside them
set regions {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region ne "NULL" && [string match lane_* [$group getName]]} {
    foreach box [$region getBoundaries] {
      lappend regions [list $group [spare_um [$box xMin]] [spare_um [$box yMin]] \
        [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
  }
}

# Height of a standard-cell row
set row_height [spare_um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Unit of a register, by the start of its name
proc spare_unit_of {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane[./]} $plain -> lane]} {
    return "lane $lane"
  }
  if {[regexp {^g_lane\[(\d+)\]\.u_weight[./]} $plain -> lane]} {
    return "weight slice $lane"
  }
  foreach {prefix unit} {u_buffers "bank array" u_sequencer sequencer u_rank rank u_regs "register block"} {
    if {[string match "$prefix.*" $plain] || [string match "$prefix/*" $plain]} {
      return $unit
    }
  }
  return others
}

# Worst distance from a unit's registers to a group, by unit
proc spare_worst_by_unit {registers gaps} {
  set worst [dict create]
  foreach register $registers gap $gaps {
    set unit [lindex $register 2]
    if {![dict exists $worst $unit] || $gap > [dict get $worst $unit]} {
      dict set worst $unit $gap
    }
  }
  return $worst
}

# Groups off the grid, wherever registers lie beyond the grid's reach
set reach_points {}
if {[info exists ::env(SPARE_REACH)]} {
  set reach $::env(SPARE_REACH)

  # A register's distance to a group is taken to the group's farthest cell
  # origin, which lies within 4 um to either side of the group's point and
  # at most one row below it. The target keeps 2 um of the reach for the
  # moves of legalization.
  set spread [expr {4.0 + $row_height}]
  set target [expr {$reach - 2.0}]

  # Collect the registers at global placement. Those that global placement
  # left over a macro or its halo are skipped, because only legalization
  # decides on which side of the macro they land.
  set registers {}
  set over_macros 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || ![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [spare_um $x]
    set y [spare_um $y]
    set over 0
    foreach box $keepouts {
      lassign $box box_left box_bottom box_right box_top
      if {$x > $box_left - 2.2 && $x < $box_right + 2.2 && $y > $box_bottom - 1.1 && $y < $box_top + 1.1} {
        set over 1
        break
      }
    }
    if {$over} {
      incr over_macros
    } else {
      lappend registers [list $x $y [spare_unit_of $name]]
    }
  }
  if {![llength $registers]} {
    error "spares: no registers at global placement"
  }

  # Measure each register's distance to the nearest grid group
  set gaps {}
  foreach register $registers {
    lassign $register register_x register_y
    set gap Inf
    foreach point $points {
      set distance [expr {abs($register_x - [lindex $point 0]) + abs($register_y - [lindex $point 1])}]
      if {$distance < $gap} {
        set gap $distance
      }
    }
    lappend gaps [expr {$gap + $spread}]
  }
  set before [spare_worst_by_unit $registers $gaps]

  # Add a group for the farthest uncovered register, at the free spot within
  # its reach that covers the most uncovered registers, nearest to their centroid
  set taken $points
  while 1 {
    set uncovered {}
    foreach register $registers gap $gaps {
      if {$gap > $target} {
        lappend uncovered [concat $register $gap]
      }
    }
    if {![llength $uncovered]} {
      break
    }
    lassign [lindex [lsort -real -decreasing -index 3 $uncovered] 0] seed_x seed_y seed_unit seed_gap

    set nearby {}
    set sum_x 0.0
    set sum_y 0.0
    set near_count 0
    foreach register $uncovered {
      lassign $register x y
      set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
      if {$distance <= 2 * $target} {
        lappend nearby [list $x $y]
      }
      if {$distance <= $target} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr near_count
      }
    }
    set centroid_x [expr {$sum_x / $near_count}]
    set centroid_y [expr {$sum_y / $near_count}]

    set radius [expr {$target - $spread}]
    set best {}
    for {set dx [expr {-$radius}]} {$dx <= $radius} {set dx [expr {$dx + 2.0}]} {
      for {set dy [expr {-$radius}]} {$dy <= $radius} {set dy [expr {$dy + 2.0}]} {
        if {abs($dx) + abs($dy) > $radius} {
          continue
        }
        set x [expr {$seed_x + $dx}]
        set y [expr {$seed_y + $dy}]
        if {![spare_site_free $x $y $core_box $keepouts] || ![spare_clear $x $y $taken 10.0 2.0]} {
          continue
        }
        set covered 0
        foreach register $nearby {
          if {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y) <= $radius} {
            incr covered
          }
        }
        set offset [expr {abs($x - $centroid_x) + abs($y - $centroid_y)}]
        if {![llength $best] || $covered > [lindex $best 2] || ($covered == [lindex $best 2] && $offset < [lindex $best 3])} {
          set best [list $x $y $covered $offset]
        }
      }
    }
    if {![llength $best]} {
      error [format "spares: no free spot within %.1f um of the register at %.1f, %.1f um (%s)" \
        $target $seed_x $seed_y $seed_unit]
    }
    lassign $best x y covered
    lappend reach_points [list $x $y reach]
    lappend taken [list $x $y reach]
    puts [format "Spares: reach group at %.1f, %.1f um for %d uncovered registers, farthest %.1f um (%s)" \
      $x $y $covered $seed_gap $seed_unit]

    # Update the distances against the new group
    set updated {}
    foreach register $registers gap $gaps {
      set distance [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y) + $spread}]
      lappend updated [expr {min($gap, $distance)}]
    }
    set gaps $updated
  }

  set after [spare_worst_by_unit $registers $gaps]
  puts [format "Spares: %d groups on the grids, %d added for a reach of %.1f um over %d registers, %d over a macro skipped" \
    [llength $points] [llength $reach_points] $reach [llength $registers] $over_macros]
  puts "Spares: worst register distance to a group (um), before and after the added groups"
  set units {}
  foreach kind {lane "weight slice"} {
    for {set lane 0} {[dict exists $before "$kind $lane"]} {incr lane} {
      lappend units "$kind $lane"
    }
  }
  foreach unit [concat $units {"bank array" sequencer rank "register block" others}] {
    if {[dict exists $before $unit]} {
      puts [format "Spares:   %-16s %6.1f %6.1f" $unit [dict get $before $unit] [dict get $after $unit]]
    }
  }
}

# Make the groups: tie cells, gates and flip-flops in a block of three rows
set index 0
set created [dict create]
set gates {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach point [concat [lsort -real -index 1 [lsort -real -index 0 $points]] $reach_points] {
  lassign $point x y area
  set prefix [format spare_g%02d_ $index]
  set kinds {}
  set clock $core_net
  foreach {kind master_name count} $spare_core_kinds {
    if {$kind eq "flop" && $area eq $register_unit} {
      set count $register_flops
    }
    if {$kind eq "flop" && "$x,$y" in $axi_points} {
      set kind axiflop
      set clock $axi_net
    }
    lappend kinds $kind $master_name $count
  }
  set member NULL
  foreach region $regions {
    lassign $region group region_left region_bottom region_right region_top
    if {$x > $region_left && $x < $region_right && $y > $region_bottom && $y < $region_top} {
      set member $group
    }
  }

  set tie_net [odb::dbNet_create $block ${prefix}tie_lo]
  set offset 0.0
  set line 0
  foreach {kind master_name count} [concat $spare_tie_kinds $kinds] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}${kind}_$copy]
      if {$offset > 8.0} {
        set offset 0.0
        incr line
      }
      $inst setLocation [expr {round(($x - 4.0 + $offset) * $dbu)}] [expr {round(($y + ($line - 1) * $row_height) * $dbu)}]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [spare_um [$master getWidth]]}]
      if {$member ne "NULL"} {
        $member addInst $inst
      }
      dict incr created $kind

      if {$kind eq "tielo"} {
        [$inst findITerm L] connect $tie_net
      } elseif {[string match *flop $kind]} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect $scan_enable
        set output [odb::dbNet_create $block ${prefix}${kind}_${copy}_qn]
        [$inst findITerm QN] connect $output
        [$inst findITerm SI] connect $output
      } elseif {$kind ne "tiehi"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
      if {![string match *flop $kind]} {
        $inst setDoNotTouch 1
        lappend gates $inst
      }
    }
  }
  $tie_net setDoNotTouch 1
  incr index
}
puts [format "Spares: %d groups, %d on the coarse grid at %.1f um, on fine grids %s" \
  $index $coarse_count $pitch $fine_counts]
puts [format "Spares: %d AXI groups near the AXI registers at %.1f, %.1f um" [llength $axi_points] $axi_x $axi_y]
puts "Spares: cells by kind: $created"
