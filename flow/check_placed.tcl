# Placed design against the floorplan and scan targets

if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set source $::env(CHECK_DEF)
} else {
  read_db $::env(PLACED_DB)
  set source $::env(PLACED_DB)
}
puts "check_placed: $source"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc report {name passed text} {
  global failures
  if {$passed} {
    puts "check_placed: $name PASS ($text)"
  } else {
    puts "check_placed: $name FAIL ($text)"
    incr failures
  }
}

proc area {box} {
  global dbu
  expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}
}

# Utilization: cells, taps and macros over the core
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set used [expr {$used + [area [$inst getBBox]]}]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / [area $core]}]
set target $::env(OUTLINE_UTILIZATION)
set tolerance $::env(OUTLINE_TOLERANCE)
report utilization [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.2f%%, target %s +- %s" $utilization $target $tolerance]

# Outline
set width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {([$die yMax] - [$die yMin]) / $dbu}]
set aspect [expr {$width / $height}]
report aspect [expr {abs($aspect - $::env(OUTLINE_ASPECT_RATIO)) <= 0.01}] \
  [format "%.3f x %.3f um, %.4f, target %s +- 0.01" $width $height $aspect $::env(OUTLINE_ASPECT_RATIO)]

# Macro pairs: banks 2c and 2c + 1 of each candidate, the two source banks and
# the two masks of each lane face each other across a channel of two row halos,
# which holds no rows. The west macro is mirrored (MY) and the east one as
# drawn (R0); north of the middle both are flipped in y too (R180 and MX), so
# that their address and clock pins face the middle.
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set channel [expr {round(2.0 * $::env(MACRO_ROWS_HALO_X) * $dbu)}]
set site [expr {round(0.054 * $dbu)}]
set pairs [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {u_buffers\W+g_(cand|src)\W+(\d+)\W} $name -> kind index]} {
    dict lappend pairs "$kind [expr {$index / 2}]" $inst
  } elseif {[regexp {g_lane\W+(\d+)\W+u_weight\W+u_mask_[01]\W} $name -> lane]} {
    dict lappend pairs "mask $lane" $inst
  } else {
    dict lappend pairs "unknown $name" $inst
  }
}
set wrong {}
dict for {pair members} $pairs {
  if {[llength $members] != 2} {
    lappend wrong "$pair has [llength $members] macros"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members] west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set north [expr {([$west_box yMin] + [$west_box yMax]) / 2.0 > $middle}]
  set expected [expr {$north ? {R180 MX} : {MY R0}}]
  set gap [expr {[$east_box xMin] - [$west_box xMax]}]
  if {[list [$west getOrient] [$east getOrient]] ne $expected} {
    lappend wrong "$pair is [$west getOrient] and [$east getOrient] from west to east, not $expected"
  } elseif {[$west_box yMin] != [$east_box yMin] || $gap <= 0 || $gap > $channel + $site} {
    lappend wrong "$pair does not face across a channel of [expr {$channel / $dbu}] um"
  }
}
set expected_pairs [expr {7 + [llength [lsearch -all [dict keys $pairs] {mask *}]]}]
report orientation [expr {[dict size $pairs] == $expected_pairs && ![llength $wrong]}] \
  "[dict size $pairs] pairs[expr {[llength $wrong] ? ": [join [lrange $wrong 0 3] {, }]" : ""}]"

# Macro pins on the M4 tracks, which flipped macros keep only at the right height
set tech [[ord::get_db] getTech]
set grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$grid getGridPatternY 0] origin lines step
set off_track {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($centre - $origin) % $step != 0} {
      lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report tracks [expr {![llength $off_track]}] \
  "[llength $off_track] macro pins off the M4 tracks[expr {[llength $off_track] ? ", first [lindex $off_track 0]" : ""}]"

# Lane regions: every cell of a lane's group stands inside its region
set strays {}
set regions 0
foreach group [$block getGroups] {
  if {![string match lane_* [$group getName]]} {
    continue
  }
  incr regions
  set boxes [[$group getRegion] getBoundaries]
  foreach inst [$group getInsts] {
    set box [$inst getBBox]
    set inside 0
    foreach boundary $boxes {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] && \
          [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend strays [$inst getName]
    }
  }
}
set lanes [llength [lsearch -all [dict keys $pairs] {mask *}]]
report regions [expr {$regions == $lanes && $lanes > 0 && ![llength $strays]}] \
  "$regions lane regions for $lanes lanes, [llength $strays] cells outside their region[expr {[llength $strays] ? ", first [lindex $strays 0]" : ""}]"

# Keep-outs: no standard cell inside a macro's halo
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$inst getName]]
}
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set right [$box xMax]
  set top [$box yMax]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1 name
    if {$right > $x0 && $left < $x1 && $top > $y0 && $bottom < $y1} {
      lappend intruders "[$inst getName] at $name"
    }
  }
}
report keepout [expr {![llength $intruders]}] \
  "[llength $intruders] cells in halos of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"

# Pins on their sides: write path west at mid-height, jobs north-west,
# AXI4-Lite, clocks and resets north middle, results north above their buffer, test south
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set west [expr {[$box xMin] == [$die xMin]}]
  set north [expr {[$box yMax] == [$die yMax]}]
  set south [expr {[$box yMin] == [$die yMin]}]
  switch -glob $name {
    pred_* - src_* {
      set good [expr {$west && $y > $height / 4.0 && $y < 3.0 * $height / 4.0}]
    }
    job_* {
      set good [expr {$north && $x < $width / 3.0}]
    }
    res_* {
      set good [expr {$north && abs($x - $::env(RESULT_PORT_CENTRE) * $width) < $::env(RESULT_REGION_WIDTH) / 2.0}]
    }
    s_axi_* - clk - rst_n {
      set good [expr {$north && $x > $width / 3.0 && $x < 2.0 * $width / 3.0}]
    }
    scan_* - test_mode {
      set good $south
    }
    default {
      set good 0
    }
  }
  if {!$good} {
    lappend misplaced [format "%s at (%.2f, %.2f)" $name $x $y]
  }
}
report pins [expr {![llength $misplaced]}] \
  "[llength [$block getBTerms]] ports, [llength $misplaced] off their side[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# Routing layers: the flow's top signal layer is the specification's, and
# no port has a shape above it
set limits [open $::env(LIMITS_FILE)]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
report layers [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer && ![llength $high]}] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), top signal layer $top_layer, [llength $high] signal ports above it"

# Scan chains: trace each from scan_out back to scan_in through buffers and
# inverters, and compare with the order that the stitching recorded
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Whether a net is driven from a port through buffers alone
proc from_port_through_buffers {net port} {
  set block [ord::get_db_block]
  set target [[$block findBTerm $port] getNet]
  while {$net ne $target} {
    set source [driver $net]
    if {$source eq "NULL" || ![regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return 1
}

set recorded [dict create]
set file [open $::env(SCAN_CHAIN_FILE)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) (\d+) (\d+)$} $line -> chain length parity]} {
    dict set recorded $chain [list $length $parity {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set entry [dict get $recorded $chain]
    lset entry 2 [concat [lindex $entry 2] [list $name]]
    dict set recorded $chain $entry
  }
}
close $file

set chains $::env(SCAN_CHAINS)
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set faults {}
set seen [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set order {}
  set inversions 0
  while {[$block findBTerm "scan_in\[$chain\]"] ni [$net getBTerms]} {
    set source [driver $net]
    if {$source eq "NULL" || [llength $order] > $scan_flops} {
      lappend faults "chain $chain is broken at [$net getName]"
      break
    }
    set inst [$source getInst]
    switch -glob [[$inst getMaster] getName] {
      BUF* - HB* {
        set net [[$inst findITerm A] getNet]
      }
      INV* - CKINV* {
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      AND2* {
        # The port gate that holds scan_out low outside test mode, its other
        # input reached from test_mode through buffers
        if {![from_port_through_buffers [[$inst findITerm B] getNet] test_mode]} {
          lappend faults "chain $chain passes [$inst getName]"
          break
        }
        set net [[$inst findITerm A] getNet]
      }
      SDFH* {
        set order [linsert $order 0 [string map {\\ {}} [$inst getName]]]
        dict incr seen [$inst getName]
        incr inversions
        set net [[$inst findITerm SI] getNet]
      }
      default {
        lappend faults "chain $chain passes [$inst getName]"
        break
      }
    }
  }
  lappend lengths [llength $order]
  if {![dict exists $recorded $chain]} {
    lappend faults "chain $chain is not recorded"
  } else {
    lassign [dict get $recorded $chain] length parity names
    if {$names ne $order || $parity != $inversions % 2} {
      lappend faults "chain $chain differs from its record"
    }
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set total [tcl::mathop::+ {*}$lengths]
if {$longest - $shortest > 1} {
  lappend faults "lengths $shortest to $longest"
}
if {$total != $scan_flops || [dict size $seen] != $total} {
  lappend faults "$total flip-flops on chains, [dict size $seen] different, $scan_flops in the design"
}

# Every scan enable pin is reached from scan_en through buffers and an even number of inverters.
# Repair may buffer the tree with inverter pairs, which keep the polarity.
set enable_net [[$block findBTerm scan_en] getNet]
set inversions [dict create [$enable_net getName] 0]
set stray 0
foreach inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  set path {}
  set found 1
  while {![dict exists $inversions [$net getName]]} {
    set source [driver $net]
    if {$source eq "NULL"} {
      set found 0
      break
    }
    set master [[[$source getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend path [list [$net getName] 0]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend path [list [$net getName] 1]
    } else {
      set found 0
      break
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  if {!$found} {
    incr stray
    continue
  }

  # Record each net's inversions from scan_en, walking back down the path
  set count [dict get $inversions [$net getName]]
  foreach step [lreverse $path] {
    lassign $step name inverting
    incr count $inverting
    dict set inversions $name $count
  }
  if {$count % 2} {
    incr stray
  }
}
if {$stray} {
  lappend faults "$stray scan enable pins not driven from scan_en"
}
report scan [expr {[llength $lengths] == $chains && ![llength $faults]}] \
  "[llength $lengths] chains of $shortest to $longest, $total flip-flops[expr {[llength $faults] ? ": [join [lrange $faults 0 3] {; }]" : ""}]"

if {$failures} {
  puts "check_placed: $failures checks failed"
  exit 1
}
puts "check_placed: all checks passed"
