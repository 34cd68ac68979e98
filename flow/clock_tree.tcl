# Clock tree latency and repair

# The flow sources this hook inside a procedure, so the procedures it calls
# read the design from the database and share nothing else.
source [file join [file dirname [info script]] clock_arrival.tcl]
set block [ord::get_db_block]
set corner $::env(CLOCK_CORNER)

proc clock_tree_report {label sinks corner} {
  dict for {tree pins} $sinks {
    lassign [clock_tree_figures $pins [clock_port_registers $tree] $corner] earliest latest port_mean
    puts [format "Clock tree %s: %s %d sinks, %.1f to %.1f ps, skew %.1f ps, port registers at %.1f ps (%s)" \
      $label $tree [llength $pins] $earliest $latest [expr {$latest - $earliest}] $port_mean $corner]
  }
}

# The tree builder hangs the test input of the AXI clock mux on a leaf of
# the clk tree, so that in shift mode the AXI registers come a whole clk
# tree late (608 ps against 350). Join it to the clk port again.
set test_input [[$block findInst $::clock_tree_axi_mux] findITerm $::clock_tree_axi_mux_test_pin]
$test_input disconnect
$test_input connect [[$block findBTerm clk] getNet]

# Keep the spare flip-flops as they are, now that the tree is built
set spare_flops [get_cells -quiet spare_*flop_*]
if {[llength $spare_flops]} {
  set_dont_touch $spare_flops
  puts "Clock tree: [llength $spare_flops] spare flip-flops kept from repair"
}

# Order the scan chains by leaf net before repair adds hold buffers to them
if {[info exists ::env(SCAN_ORDER_LEAF)] && $::env(SCAN_ORDER_LEAF)} {
  source [file join [file dirname [info script]] scan_order.tcl]
}

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sinks [clock_tree_sinks]
clock_tree_report built $sinks $corner

# Delay each tree at its root toward its port-register target, keeping the
# latest sink under the cap by the reserve that the routes will take
set delay_cells {}
foreach {tree target} $::env(CLOCK_TARGETS) {
  set ceiling [expr {[dict get $::env(CLOCK_LIMITS) $tree] - $::env(CLOCK_ROUTE_RESERVE)}]
  lappend delay_cells {*}[clock_tree_trim $tree [dict get $sinks $tree] [clock_port_registers $tree] $corner \
    $target $ceiling {estimate_parasitics -placement} ${tree}_root_delay]
}

# Keep repair from taking the delay cells out as useless buffers
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
}
detailed_placement
estimate_parasitics -placement
clock_tree_report delayed $sinks $corner

# Budgets count from the mean arrival of the tree
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
estimate_parasitics -placement
puts [format "Clock tree: before repair setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair setup and hold at both corners, with the repair settings of the
# layout where it gives them
if {[info exists ::env(CLOCK_TREE_REPAIR_SETTINGS)]} {
  source $::env(CLOCK_TREE_REPAIR_SETTINGS)
}
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the tree and slack after repair
estimate_parasitics -placement
clock_tree_report repaired $sinks $corner
puts [format "Clock tree: after repair setup %.1f ps (TNS %.1f ps), hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
