# Post-route optimization

# The flow sources this hook inside a procedure before it places the fill
# cells, so the optimization meets no fillers.
source [file join [file dirname [info script]] clock_arrival.tcl]
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route.spef
set corner $::env(CLOCK_CORNER)

# Report the slack and the trees on the parasitics loaded
proc post_route_report {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "Post-route %s: setup %.1f ps (TNS %.1f ps, %d ends), hold %.1f ps (TNS %.1f ps, %d ends)" $label \
    $setup [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
    $hold [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]
  dict for {tree pins} [clock_tree_sinks] {
    lassign [clock_tree_figures $pins [clock_port_registers $tree] $::env(CLOCK_CORNER)] earliest latest port_mean
    puts [format "Post-route %s: %s %.1f to %.1f ps, port registers at %.1f ps (%s)" $label $tree $earliest $latest \
      $port_mean $::env(CLOCK_CORNER)]
  }
  list $setup $hold
}

# Extract the routed wires, once for every corner, since the kit has one set
# of rules, and report the slack and the trees
proc post_route_timing {label spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  post_route_report $label
}

# Pins and places of a net's cells, to find the nets that the repair touched
proc post_route_net_shape {net} {
  set shape {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend shape [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  lsort $shape
}

set_propagated_clock [all_clocks]
lassign [post_route_timing routed $spef] setup hold

# The port budgets count from the register nearest the tree's mean arrival,
# which the constraints picked on the placed tree. Sign-off picks it on the
# routed one, and the two were seen 26 ps apart, so where POST_ROUTE_BUDGETS
# is set the constraints are read again on the extracted wires. Only the
# constraints change, so the parasitics stay loaded.
if {[info exists ::env(POST_ROUTE_BUDGETS)] && $::env(POST_ROUTE_BUDGETS)} {
  set ::clock_tree_built 1
  source $::env(FLOW_CONSTRAINTS)
  lassign [post_route_report "routed, budgets of the routed tree"] setup hold
}

# Pins of every routed net, to find the nets to route again
proc post_route_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set shapes [$net getName] [post_route_net_shape $net]
    }
  }
  return $shapes
}

# Lock every placed cell, and release the ones that are left
proc post_route_lock {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  return $locked
}

proc post_route_release {locked} {
  set block [ord::get_db_block]
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Record the routed nets and hold every placed cell where it stands, so
# that only the cells that the optimization adds or resizes move
set shapes [post_route_shapes]
set locked [post_route_lock]

# Trim each tree at its root toward its port-register target on the
# extracted wires. Only a few short nets at the root are left to route, so
# the cap holds without a reserve. New cells go in front of the delay cells
# of the clock tree stage, which are released meanwhile.
global_route -start_incremental
set standing [get_cells -quiet {*_root_delay_* *_eco_delay_*}]
if {[llength $standing]} {
  unset_dont_touch $standing
}
set sinks [clock_tree_sinks]
set delay_cells {}
set limits $::env(CLOCK_LIMITS)
if {[info exists ::env(CLOCK_ECO_LIMITS)]} {
  set limits $::env(CLOCK_ECO_LIMITS)
}
foreach {tree target} $::env(CLOCK_TARGETS) {
  lappend delay_cells {*}[clock_tree_trim $tree [dict get $sinks $tree] [clock_port_registers $tree] $corner \
    $target [dict get $limits $tree] {} ${tree}_eco_delay]
}
if {[llength $standing] || [llength $delay_cells]} {
  set_dont_touch [concat $standing $delay_cells]
}

# Put back a buffer at each port whose net meets logic. Repair can remap a port
# buffer into the gate behind it, and sign-off wants a buffer at every port that
# switches. The clock ports feed their trees and stay as they are.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$bterm getName] ni {clk s_axi_aclk}} {
    lappend port_nets [list $bterm $net]
  }
}
set port_buffers 0
foreach port $port_nets {
  lassign $port bterm net
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set label port_[string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name $label -net_name ${label}_net
    incr port_buffers
  }
}
puts "Post-route: $port_buffers port buffers put back"

# Keep every port buffer through the repair below
foreach port $port_nets {
  set net [[lindex $port 0] getNet]
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
# Repair on the extracted wires, after the port buffers so that repair times
# them, with the repair settings of ECO_REPAIR_SETTINGS where it is given
set changed [expr {[llength $delay_cells] || $port_buffers || $setup < 0 || $hold < 0}]
if {[info exists ::env(ECO_REPAIR_SETTINGS)]} {
  source $::env(ECO_REPAIR_SETTINGS)
}
if {$changed} {
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
}

# Hold repair in a test mode cannot see functional setup, and its buffers on a
# shared input net took 38 ps from res_ready's paths. Where ECO_SETUP_GUARD is
# set, the nets of the functional paths within that slack of failing setup are
# kept from it.
set guarded {}
if {[info exists ::env(ECO_SETUP_GUARD)]} {
  set nets [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_GUARD) \
                  -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {[llength $net]} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  set guarded [dict values $nets]
  if {[llength $guarded]} {
    set_dont_touch $guarded
  }
  puts "Post-route: [llength $guarded] nets of paths within $::env(ECO_SETUP_GUARD) ps of failing setup kept from test-mode repair"
}

# The flow repairs under the functional constraints alone. In the test
# modes one clock runs both domains through the AXI clock mux, and the AXI
# tree comes 20 to 25 ps after the mean of all registers at the slow corner,
# from which the test budgets count. The AXI inputs and scan paths into the
# AXI domain missed hold in shift by up to 45 ps before this repair. Repair
# hold under the shift constraints and then under the capture constraints,
# which time the functional paths between the domains on that one clock.
# read_sdc -mode leaves the commands on the mode that they had, so each mode
# is made the timed one with set_mode. The capture mode gets no scene here,
# so its step prints the figure of shift's first scene and repairs nothing
# in capture. Sign-off times capture in a session of its own.
set ::clock_tree_built 1
foreach {mode constraints} [list shift $::env(SHIFT_CONSTRAINTS) capture $::env(CAPTURE_CONSTRAINTS)] {
  read_sdc -mode $mode $constraints
  set_mode $mode
  set test_hold [sta::worst_slack -min]
  puts [format "Post-route %s mode: hold %.1f ps (%d ends)" $mode $test_hold [sta::endpoint_violation_count min]]
  if {$test_hold < 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    set changed 1
  }
}

# The steps below timed the shift constraints before each test mode was
# timed in its own right, and they still do, so that the layouts already
# released are made again as they were
set_mode shift
if {[llength $guarded]} {
  unset_dont_touch $guarded
}

if {!$changed} {
  global_route -end_incremental
  post_route_release $locked
  puts "Post-route: timing and trees are met on the routed design, nothing to change"
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
  return
}
detailed_placement
post_route_release $locked
check_placement -verbose

# Wires of the nets whose pins changed or moved go, and those nets are routed again
proc post_route_reroute {shapes label} {
  set block [ord::get_db_block]
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $shapes $name] || [dict get $shapes $name] ne [post_route_net_shape $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "Post-route: $label, $rerouted nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  if {![design_is_routed]} {
    error "Post-route: nets are left unrouted"
  }

  # The optimization may not add router violations to those of the routed design
  set violations [detailed_route_num_drvs]
  set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set routed [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts "Post-route: $violations router violations, $routed after detailed routing"
  if {$violations > $routed} {
    error "Post-route: the router left $violations violations against $routed before, see 5_2_eco_drc.rpt"
  }
}
post_route_reroute $shapes "[llength $delay_cells] delay cells at the roots"

# Report the slack and trees on the new wires, under the shift
# constraints, and save the stage
post_route_timing "repaired, shift mode" $spef

# The routes of the changed root nets can take a tree's latest sink past the
# ceiling of the trim (7 ps was seen). Where CLOCK_ECO_LIMITS is set, resize
# the delay cells once more on the new extraction and route their nets again.
if {[info exists ::env(CLOCK_ECO_LIMITS)]} {
  set sinks [clock_tree_sinks]
  set over {}
  foreach {tree target} $::env(CLOCK_TARGETS) {
    lassign [clock_tree_figures [dict get $sinks $tree] [clock_port_registers $tree] $corner] earliest latest port_mean
    if {$latest > [dict get $limits $tree]} {
      lappend over $tree $target
    }
  }
  if {[llength $over]} {
    set shapes [post_route_shapes]
    set locked [post_route_lock]
    global_route -start_incremental
    set standing [get_cells -quiet {*_root_delay_* *_eco_delay_*}]
    unset_dont_touch $standing
    foreach {tree target} $over {
      clock_tree_resize $tree [dict get $sinks $tree] [clock_port_registers $tree] $corner $target [dict get $limits $tree] {}
    }
    set_dont_touch $standing
    detailed_placement
    post_route_release $locked
    post_route_reroute $shapes "delay cells resized for the ceiling"
    post_route_timing "trimmed again, shift mode" $spef
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
