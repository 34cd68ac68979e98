# Functional ECO on the routed layout

# Start database, patch cells, their taps and the netlist that names the new registers
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(ECO_CELLS)
source $::env(ECO_TAPS)
set db [ord::get_db]
set block [ord::get_db_block]
set summary_file [open $::env(ECO_SUMMARY) w]

# New paths must keep release 1.1's worst setup at SS and hold at FF (ps).
# Repair aims past them by a reserve for the routes to come.
set setup_target 19.3
set hold_target  6.9
set setup_margin 35
set hold_margin  15

# Names of the new cells and of what they join. New flip-flops take the
# register scope of the changed RTL, other cells the prefix.
set ::env(ECO_REGISTER_SCOPE) u_regs
set ::env(ECO_PREFIX)         eco_1_2_
set ::env(ECO_FILL_PREFIX)    ECO_FILLER_
set ::env(ECO_CORE_LEAVES)    clknet_leaf_*_clk
set ::env(ECO_SCAN_ENABLE)    {port scan_en}
set ::env(ECO_AXI_CLOCK)      {u_axi_clock_mux.u_mux Y}

# A leaf of the core tree takes at most two new flip-flops, which moved its
# delay by under a picosecond. With all 32 on the nearest leaf, its sinks
# came 6 ps later and a scan path from the AXI domain lost the published
# window's hold. Scan paths longer than 20 um are buffered at both ends, and
# each tapped net gets a buffer beside its driver.
set ::env(ECO_LEAF_SINKS)     2
set ::env(ECO_SCAN_REACH)     20
set ::env(ECO_TAP_BUFFER)     BUFx2_ASAP7_75t_L
set prefix $::env(ECO_PREFIX)

set start_time [clock seconds]

proc report {text} {
  puts "ECO: [expr {[clock seconds] - $::start_time}] s: $text"
  puts $::summary_file $text
}

proc fail {text} {
  puts "ECO: FAIL, $text"
  exit 1
}

# Time the start on its own extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(ECO_CONSTRAINTS)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set_propagated_clock [all_clocks]
report [format "start: setup %.1f ps, hold %.1f ps (both corners)" [sta::worst_slack -max] [sta::worst_slack -min]]

# Record every start cell and the pins of every routed net
proc net_shape {net} {
  set shape {}
  foreach iterm [$net getITerms] {
    lappend shape [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  lsort $shape
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_nets [$net getName] [net_shape $net]
  }
}
report "start: [dict size $start_cells] cells, [dict size $start_nets] signal nets"

# The router follows every change from here on
global_route -start_incremental

# Names of the registers that synthesis of the changed RTL gives
set file [open $::env(ECO_SYNTH_NETLIST)]
set synthesized [read $file]
close $file

# Helpers to find the layout's nets
proc pin_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "tap instance $inst_name is not in the start database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "tap $inst_name/$pin has no net"
  }
  $iterm getNet
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# A port's net behind its input buffer
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
    fail "port $name does not meet a single buffer"
  }
  [[[lindex $loads 0] getInst] findITerm Y] getNet
}

# Nets of a buffer tree from a driver pin or a port
proc tree_nets {inst_name pin} {
  if {$inst_name eq "port"} {
    set nets [list [[$::block findBTerm $pin] getNet]]
  } else {
    set nets [list [pin_net $inst_name $pin]]
  }
  set index 0
  while {$index < [llength $nets]} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    incr index
  }
  return $nets
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  fail "net [$net getName] has no driver"
}

proc mean_centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# Nets by the distance of their drivers from PLACE, nearest first. Nets at
# the same distance keep their given order.
proc nearest_nets {nets place} {
  lassign $place x y
  set ranked {}
  foreach net $nets {
    lassign [driver_centre $net] dx dy
    lappend ranked [list [expr {abs($dx - $x) + abs($dy - $y)}] $net]
  }
  lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}
}

# Buffer NAME of MASTER from net INPUT, placed at PLACE; returns its output net
proc add_buffer {name master input place} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm Y] connect $output
  return $output
}

# A buffer beside the driver of a tapped net, so that the wire to the patch
# loads the new buffer and not the net's own paths
proc tap_buffer {name net} {
  add_buffer $::prefix[string map {[ _ ] {}} $name]_tap $::env(ECO_TAP_BUFFER) $net [driver_centre $net]
}

# Resolve each patch port to a layout net. Outputs get a new net, which
# takes the place of the old one on the pin that they drive.
set port_nets [dict create]
set port_trees [dict create]
set driven_pins {}
foreach port $::eco_ports {
  lassign $port name direction
  if {![dict exists $::eco_taps $name]} {
    fail "patch port $name has no tap"
  }
  set tap [dict get $::eco_taps $name]
  lassign $tap kind target pin
  switch $kind {
    output  { dict set port_nets $name [tap_buffer $name [pin_net $target $pin]] }
    input   { dict set port_nets $name [pin_net $target $pin] }
    port    { dict set port_nets $name [tap_buffer $name [port_net $target]] }
    wire    { dict set port_nets $name [port_net $target] }
    tree    { dict set port_trees $name [tree_nets $target $pin] }
    clock   {
      set leaves {}
      foreach net [$block getNets] {
        if {![string match $target [$net getName]]} {
          continue
        }
        # A leaf net clocks registers only
        set leaf 1
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            set leaf 0
          }
        }
        if {$leaf} {
          lappend leaves $net
        }
      }
      if {![llength $leaves]} {
        fail "no clock leaf net matches $target"
      }
      dict set port_trees $name $leaves
    }
    drive   {
      set net [odb::dbNet_create $block ${prefix}[string map {[ _ ] {}} $name]]
      dict set port_nets $name $net
      lappend driven_pins [list $target $pin $net]
    }
    default { fail "tap kind $kind of $name is unknown" }
  }
  if {$direction eq "output" && $kind ne "drive"} {
    fail "patch output $name must drive a pin"
  }
}

# Create the cells. Flip-flops become their scan twins under the names that
# synthesis of the changed RTL gives them, and the rest take the prefix.
set new_cells {}
set new_flops {}
set tree_loads {}
foreach cell $::eco_cells {
  lassign $cell master name pins
  set scan 0
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    set master SDFHx${drive}_ASAP7_75t_$flavour
    set name $::env(ECO_REGISTER_SCOPE).$name
    if {[string first "\\$name " $synthesized] < 0} {
      fail "register $name is not in the netlist of the changed RTL"
    }

    # The database keeps the brackets of names read from the netlist
    # escaped, and the new registers' names must match theirs in the DEF
    # and SPEF
    set name [string map {[ \\[ ] \\]} $name]
    set scan 1
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
    fail "patch cell $name is a $master, which the ECO does not place"
  } else {
    set name ${prefix}[string trim $name _]
  }
  set library_cell [$db findMaster $master]
  if {$library_cell eq "NULL"} {
    fail "no cell $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    fail "cell $name exists already"
  }
  set inst [odb::dbInst_create $block $library_cell $name]
  lappend new_cells $inst
  if {$scan} {
    lappend new_flops $inst
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$master has no pin $pin"
    }
    if {[dict exists $port_trees $net_name]} {
      lappend tree_loads [list $iterm $net_name]
    } elseif {[dict exists $port_nets $net_name]} {
      $iterm connect [dict get $port_nets $net_name]
    } else {
      set net [$block findNet ${prefix}$net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}$net_name]
      }
      $iterm connect $net
    }
  }
}
report "added [llength $new_cells] patch cells, [llength $new_flops] of them flip-flops"

# Move each old next state off the pin that the patch now drives
foreach driven $driven_pins {
  lassign $driven target pin net
  set iterm [[$block findInst $target] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Seed each new cell at the mean of what it connects to, then let the
# cells that meet only new cells settle between their neighbours
proc pin_places {inst fixed} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && ([dict exists $fixed [$other_inst getName]] || !$::seeding)} {
        lappend places [centre $other_inst]
      }
    }
  }
  return $places
}

set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
    dict set fixed [$inst getName] 1
  }
}
set die [$block getDieArea]
set seed_x [expr {([$die xMin] + [$die xMax]) / 2}]
set seed_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst $new_cells {
  $inst setLocation $seed_x $seed_y
}
set seeding 1
foreach inst $new_cells {
  set places [pin_places $inst $fixed]
  if {[llength $places]} {
    set sum_x 0
    set sum_y 0
    foreach place $places {
      incr sum_x [lindex $place 0]
      incr sum_y [lindex $place 1]
    }
    $inst setLocation [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
  }
}
# The gates that drive a register's D input stand beside that register, so
# that the old next state keeps its short wire
set pinned [dict create]
foreach driven $driven_pins {
  lassign $driven target pin net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set pinned [[$iterm getInst] getName] [centre [$block findInst $target]]
    }
  }
}
set seeding 0
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $pinned [$inst getName]]} {
      $inst setLocation {*}[dict get $pinned [$inst getName]]
      continue
    }
    set places [pin_places $inst $fixed]
    set sum_x 0
    set sum_y 0
    foreach place $places {
      incr sum_x [lindex $place 0]
      incr sum_y [lindex $place 1]
    }
    if {[llength $places]} {
      $inst setLocation [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
    }
  }
}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}

# Fail at the step that moves a start cell
proc check_start {label} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      lassign [dict get $::start_cells $name] master location orient
      if {[$inst getLocation] ne $location} {
        fail "$label moved start cell $name ([$inst getPlacementStatus]) from $location to [$inst getLocation]"
      }
    }
  }
}

# Legalize the added cells alone: every start cell is locked meanwhile, and
# gets its own status back. Repair too shifted start cells by a site to make
# room for a larger new cell, unless they were locked.
proc lock_start {} {
  set held {}
  foreach inst [$::block getInsts] {
    set status [$inst getPlacementStatus]
    if {[dict exists $::start_cells [$inst getName]] && $status ni {LOCKED COVER}} {
      lappend held [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
  return $held
}

proc unlock_start {held} {
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

proc place_added {} {
  set held [lock_start]
  detailed_placement
  unlock_start $held
  check_start "legalization"
}

# Take out the fill, hold every start cell and legalize the new cells alone
set fill_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* [$inst getName]] && [regexp {^(FILLER|DECAP)} $master]} {
    set box [$inst getBBox]
    lappend fill_cells [list [$inst getName] $master [$inst getLocation] [$inst getOrient] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    odb::dbInst_destroy $inst
  }
}
report "took out [llength $fill_cells] fill cells"
place_added
foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $fixed $name]} {
    dict set fixed $name 1
  }
}

# Hang the new flip-flops on the core tree's nearest leaves
# A leaf takes at most ECO_LEAF_SINKS new flip-flops, so that no leaf's
# delay moves the registers that it clocks already
set leaf_sinks [dict create]
set tree_groups [dict create]
foreach load $tree_loads {
  lassign $load iterm port
  set kind [lindex [dict get $::eco_taps $port] 0]
  if {$kind eq "clock"} {
    foreach net [nearest_nets [dict get $port_trees $port] [centre [$iterm getInst]]] {
      if {![dict exists $leaf_sinks [$net getName]] || [dict get $leaf_sinks [$net getName]] < $::env(ECO_LEAF_SINKS)} {
        dict incr leaf_sinks [$net getName]
        break
      }
    }
    $iterm connect $net
  } else {
    dict lappend tree_groups $port $iterm
  }
}

# The other trees are resets, whose nets also gate the ready and valid
# outputs. Each tree's loads in the patch hang on one tap buffer, fed from
# the tree's net nearest to their centre.
dict for {port iterms} $tree_groups {
  set loads [lmap iterm $iterms {$iterm getInst}]
  set best [lindex [nearest_nets [dict get $port_trees $port] [mean_centre $loads]] 0]
  set output [tap_buffer $port $best]
  foreach iterm $iterms {
    $iterm connect $output
  }
  report "tree $port: [llength $iterms] patch loads on a tap buffer from [$best getName]"
}
report "new flip-flops on [dict size $leaf_sinks] core leaves: [join [lsort [dict keys $leaf_sinks]] {, }]"

# Put the new flip-flops into the scan chains, two into each chain after
# its flip-flop nearest to them whose neighbour is also on a core leaf (or
# else anywhere off the AXI tree), so that the chains stay balanced and no
# scan path crosses between the domains
set chains [dict create]
set order {}
set file [open $::env(ECO_CHAINS_IN)]
set chain_header {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) (\d+) (\d+)$} $line -> chain length parity]} {
    dict set chains $chain [list $length $parity {}]
    lappend order $chain
    set current $chain
  } elseif {[regexp {^  (\S+)$} $line -> flop]} {
    set entry [dict get $chains $current]
    lset entry 2 [concat [lindex $entry 2] [list $flop]]
    dict set chains $current $entry
  } elseif {[string match "#*" $line]} {
    lappend chain_header $line
  } elseif {[string trim $line] ne ""} {
    fail "cannot read '$line' in $::env(ECO_CHAINS_IN)"
  }
}
close $file
set per_chain [expr {[llength $new_flops] / [llength $order]}]
if {$per_chain * [llength $order] != [llength $new_flops]} {
  fail "[llength $new_flops] new flip-flops do not share evenly among [llength $order] chains"
}

proc clock_net {name} {
  [[$::block findInst $name] findITerm CLK] getNet
}

# Registers on the AXI tree, which no new scan path may reach
set axi_nets [dict create]
foreach net [tree_nets {*}$::env(ECO_AXI_CLOCK)] {
  dict set axi_nets [$net getName] 1
}

set scan_enables [tree_nets {*}$::env(ECO_SCAN_ENABLE)]

# The new flip-flops take the scan enable through a tap buffer, fed from the
# enable's net nearest to their centre. Hung on that net directly, their
# wires took its slew to 418 ps at SS against the 320 ps limit.
set best [lindex [nearest_nets $scan_enables [mean_centre $new_flops]] 0]
set scan_enable_root [tap_buffer scan_en $best]

# The enable is held by case analysis in every mode but shift, so repair
# leaves its nets alone. A buffer for each four new flip-flops, at their
# centre, keeps the wires short.
set scan_enable_of [dict create]
set by_place [lsort -command {apply {{a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {$ax != $bx ? $ax - $bx : $ay - $by}
}}} $new_flops]
for {set index 0} {$index < [llength $by_place]} {incr index 4} {
  set group [lrange $by_place $index [expr {$index + 3}]]
  set net [add_buffer ${prefix}scan_en_[expr {$index / 4}] $::env(SCAN_BUFFER) $scan_enable_root [mean_centre $group]]
  foreach flop $group {
    dict set scan_enable_of [$flop getName] $net
  }
}
report "scan enable: [llength $new_flops] new flip-flops on [expr {([llength $new_flops] + 3) / 4}] buffers behind a tap buffer from [$best getName]"

set remaining [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $new_flops]
foreach chain $order {
  lassign [dict get $chains $chain] length parity flops
  set group [lrange $remaining 0 [expr {$per_chain - 1}]]
  set remaining [lrange $remaining $per_chain end]
  lassign [centre [lindex $group 0]] x y
  set best -1
  set best_distance 0
  foreach pass {leaf core} {
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set name [lindex $flops $index]
      set next [lindex $flops [expr {$index + 1}]]
      set nets [list [clock_net $name] [clock_net $next]]
      set fits 1
      foreach net $nets {
        if {$pass eq "leaf" && ![string match $::env(ECO_CORE_LEAVES) [$net getName]]} {
          set fits 0
        }
        if {[dict exists $axi_nets [$net getName]]} {
          set fits 0
        }
      }
      if {!$fits} {
        continue
      }
      lassign [centre [$block findInst $name]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best >= 0} {
      break
    }
  }
  if {$best < 0} {
    fail "chain $chain has no place between two flip-flops off the AXI tree"
  }

  # Splice the group in ahead of the next flip-flop's scan input. A scan
  # path longer than the reach gets a buffer at each end, so that the long
  # wire loads neither the functional net before the group nor the last
  # new flip-flop's.
  set reach [expr {$::env(ECO_SCAN_REACH) * [$block getDbUnitsPerMicron]}]
  set buffered [expr {$best_distance > $reach}]
  set next [$block findInst [lindex $flops [expr {$best + 1}]]]
  set next_input [$next findITerm SI]
  set previous [$next_input getNet]
  if {$buffered} {
    set previous [add_buffer ${prefix}scan_in_$chain $::env(SCAN_BUFFER) $previous [centre $next]]
  }
  foreach flop $group {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect [dict get $scan_enable_of [$flop getName]]
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_qn]
      [$flop findITerm QN] connect $previous
    }
  }
  if {$buffered} {
    set previous [add_buffer ${prefix}scan_out_$chain $::env(SCAN_BUFFER) $previous [centre [lindex $group end]]]
  }
  $next_input disconnect
  $next_input connect $previous
  set names {}
  foreach flop $group {
    lappend names [string map {\\[ [ \\] ]} [$flop getName]]
  }
  set flops [linsert $flops [expr {$best + 1}] {*}$names]
  dict set chains $chain [list [expr {$length + $per_chain}] [expr {($parity + $per_chain) % 2}] $flops]
  report [format "chain %s: %s after %s, %.1f um away%s" $chain [join $names {, }] [lindex $flops $best] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [expr {$buffered ? ", buffered" : ""}]]
}
set file [open $::env(ECO_CHAINS_OUT) w]
puts $file [join $chain_header "\n"]
foreach chain $order {
  lassign [dict get $chains $chain] length parity flops
  puts $file "chain $chain $length $parity"
  foreach flop $flops {
    puts $file "  $flop"
  }
}
close $file

# Cells that the ECO added, repair included
proc added_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Hold every start cell and net, so that repair changes only what was added
proc hold_start {hold} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      lappend cells [$inst getName]
    }
  }
  set nets {}
  foreach net [$::block getNets] {
    if {[dict exists $::start_nets [$net getName]]} {
      lappend nets [$net getName]
    }
  }
  if {$hold} {
    set_dont_touch [get_cells $cells]
    set_dont_touch [get_nets $nets]
  } else {
    unset_dont_touch [get_cells $cells]
    unset_dont_touch [get_nets $nets]
  }
}

# Repair the added paths, setup first
proc repair_added {} {
  report "repair: holding the start"
  hold_start 1
  report "repair: start held"
  set_false_path -to $::start_endpoints
  set held [lock_start]
  repair_design
  check_start "repair_design"
  repair_timing -setup -setup_margin $::setup_margin -skip_cell_moves -skip_last_gasp -skip_placing_again
  check_start "setup repair"
  repair_timing -hold -hold_margin $::hold_margin -skip_cell_moves -skip_placing_again
  unlock_start $held
  check_start "hold repair"
  report "repair: done"
  unset_path_exceptions -to $::start_endpoints
  hold_start 0
  report "repair: start released"
  place_added
}

# Every added cell drives a load, and every input that it has is connected
proc check_added {} {
  foreach inst [added_cells] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        if {[$iterm isInputSignal]} {
          fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        continue
      }
      if {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2 && ![llength [$net getBTerms]]} {
        fail "[$inst getName] drives no load on [$net getName]"
      }
    }
  }
}

# Route the nets whose pins changed since SHAPES, after taking their wires out
proc route_changed {shapes label} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $shapes $name] || [dict get $shapes $name] ne [net_shape $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  report "$label: [llength $changed] nets to route"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  if {![design_is_routed]} {
    fail "nets are left unrouted"
  }
  set violations [detailed_route_num_drvs]
  report "$label: $violations router violations"
  if {$violations > 0} {
    fail "the router left $violations violations, see 6_eco_drc.rpt"
  }
  return $changed
}

proc routed_shapes {} {
  set shapes [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set shapes [$net getName] [net_shape $net]
    }
  }
  return $shapes
}

# Endpoints of the new paths: the added flip-flops, the pins that the patch
# drives and the scan inputs after the added flip-flops
set endpoints {}
foreach inst $new_flops {
  lappend endpoints [$inst getName]/D [$inst getName]/SI
}
foreach driven $driven_pins {
  lappend endpoints [lindex $driven 0]/[lindex $driven 1]
}
foreach chain $order {
  foreach name [lindex [dict get $chains $chain] 2] {
    set inst [$block findInst $name]
    if {[lsearch -exact $new_flops $inst] >= 0} {
      set last $inst
    } elseif {[info exists last]} {
      lappend endpoints $name/SI
      unset last
    }
  }
}

# Every other timing endpoint is the start's, which repair leaves alone: in
# its session they are false paths, so that it works on the new paths only
set start_endpoints {}
set new_endpoint_pins [dict create]
foreach pin [get_pins $endpoints] {
  dict set new_endpoint_pins $pin 1
}
if {[dict size $new_endpoint_pins] != [llength $endpoints]} {
  fail "found [dict size $new_endpoint_pins] of the [llength $endpoints] new endpoints"
}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  if {![dict exists $new_endpoint_pins $pin]} {
    lappend start_endpoints $pin
  }
}
report "[llength $start_endpoints] start endpoints held out of repair"

proc new_path_slack {side} {
  set worst ""
  foreach pin [get_pins $::endpoints] {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack eq "INF"} {
      fail "new endpoint [get_full_name $pin] is not timed"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc time_routed {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
  }
  set setup [new_path_slack max]
  set hold [new_path_slack min]
  report [format "%s: block setup %.1f ps, hold %.1f ps; new paths setup %.1f ps, hold %.1f ps over %d endpoints" \
    $label [sta::worst_slack -max] [sta::worst_slack -min] $setup $hold [llength $::endpoints]]
  report_checks -path_delay max -format end -group_path_count 5
  expr {$setup >= $::setup_target && $hold >= $::hold_target}
}

# Repair with the start's extracted wires and estimates of the changed nets,
# then route the changed nets
repair_added
check_added
global_connect
set rerouted [route_changed $start_nets "first route"]

# Repair again on the extracted wires where the new paths fall short
set met [time_routed "first route"]
for {set round 1} {!$met && $round <= 2} {incr round} {
  set shapes [routed_shapes]
  global_route -start_incremental
  repair_added
  check_added
  global_connect
  set rerouted [lsort -unique [concat $rerouted [route_changed $shapes "repair round $round"]]]
  set met [time_routed "repair round $round"]
}
if {!$met} {
  fail "the new paths miss $setup_target ps of setup or $hold_target ps of hold after repair"
}
report "[llength $rerouted] nets routed again"

# Put back each fill cell that no new cell covers, and fill the gaps left
proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# Boxes of the added cells by row, so that each fill cell meets only its own row's
set added_boxes [dict create]
foreach inst [added_cells] {
  set box [$inst getBBox]
  dict lappend added_boxes [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set replaced {}
foreach fill $fill_cells {
  lassign $fill name master location orient box
  set row [lindex $box 1]
  if {[dict exists $added_boxes $row] && [overlaps $box [dict get $added_boxes $row]]} {
    lappend replaced $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
filler_placement -prefix $::env(ECO_FILL_PREFIX) $::env(FILL_CELLS)
global_connect
set refilled 0
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_FILL_PREFIX)* [$inst getName]]} {
    incr refilled
  }
}
report "fill: [llength $replaced] start fill cells replaced, $refilled fill cells added"
set file [open $::env(ECO_REPLACED_FILL) w]
puts $file [join [lsort $replaced] "\n"]
close $file

# Figures against the start
set moved 0
set resized 0
set removed 0
foreach {name start} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign $start master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    report "start cell $name resized from $master to [[$inst getMaster] getName]"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    report "start cell $name moved from $location $orient to [$inst getLocation] [$inst getOrient]"
  }
}
report "cells: [llength $new_cells] patch cells, [expr {[llength [added_cells]] - [llength $new_cells] - $refilled}] repair cells and $refilled fill cells added, $removed removed ([llength $replaced] fill), $resized resized, $moved moved"
if {$removed != [llength $replaced] || $resized || $moved} {
  fail "a start cell other than fill was removed, resized or moved"
}
check_placement -verbose

# Time the new wires at both corners, and show the worst new paths
time_routed "final"
report_checks -path_delay max -to [get_pins $endpoints] -format full_clock_expanded -digits 1 -group_path_count 3
report_checks -path_delay min -to [get_pins $endpoints] -format full_clock_expanded -digits 1 -group_path_count 3

close $summary_file
write_db $::env(RESULTS_DIR)/6_1_fill.odb
