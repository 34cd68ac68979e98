# Clock tree measures and delay cells

# Ports of the functional interfaces of each clock tree. Clock, reset and
# test ports are left out, because their budgets do not count from the tree.
set ::clock_tree_ports {
  clk     {pred_* src_* job_* res_*}
  axi_clk {s_axi_*}
}
set ::clock_tree_port_exceptions {s_axi_aclk s_axi_aresetn}

# Instance that selects the AXI clock, whose output roots the AXI tree in
# both modes, and its input from clk in test mode
set ::clock_tree_axi_mux u_axi_clock_mux.u_mux
set ::clock_tree_axi_mux_test_pin A1

# Rising-edge arrival of a clock pin at one scene, midway between early and
# late, in ps. The derates of the constraints are symmetric, so this is the
# arrival without them.
proc clock_pin_arrival {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> path_scene] && $path_scene eq $scene} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

# Sinks of each tree: register clock pins and SRAM clock pins, by tree. A
# sink behind the AXI clock mux belongs to the AXI tree in either mode.
proc clock_tree_sinks {} {
  set axi_pins {}
  foreach pin [get_fanout -from [get_pins $::clock_tree_axi_mux/Y] -endpoints_only -trace_arcs all] {
    dict set axi_pins [get_full_name $pin] 1
  }
  set sinks [dict create clk {} axi_clk {}]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set tree [expr {[dict exists $axi_pins [get_full_name $pin]] ? "axi_clk" : "clk"}]
    dict lappend sinks $tree $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend sinks clk [get_pins [$inst getName]/clk]
    }
  }
  return $sinks
}

# Clock pins of the registers that the port paths of a tree start or end at
proc clock_port_registers {tree} {
  set inputs {}
  set outputs {}
  foreach pattern [dict get $::clock_tree_ports $tree] {
    foreach port [get_ports $pattern] {
      if {[get_name $port] in $::clock_tree_port_exceptions} {
        continue
      }
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  set cells {}
  foreach pin [get_fanout -from $inputs -endpoints_only -trace_arcs all] {
    dict set cells [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -trace_arcs all] {
    if {![sta::Pin_is_top_level_port $pin]} {
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $cells [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Earliest and latest sink of a tree and the mean of its port registers, in ps
proc clock_tree_figures {sinks ports scene} {
  set times {}
  foreach pin $sinks {
    set time [clock_pin_arrival $pin $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set port_times {}
  foreach pin $ports {
    set time [clock_pin_arrival $pin $scene]
    if {$time ne ""} {
      lappend port_times $time
    }
  }
  if {![llength $times] || ![llength $port_times]} {
    error "clock tree: no arrival at the sinks at $scene"
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
}

# Loads at the root of a tree. The clk port also drives the test input of
# the AXI clock mux, which stays at the port, so that in shift mode the AXI
# registers see their own tree's delay and no more.
proc clock_tree_root_loads {tree} {
  set block [ord::get_db_block]
  if {$tree eq "clk"} {
    set net [[$block findBTerm clk] getNet]
  } else {
    set net [[[$block findInst $::clock_tree_axi_mux] findITerm Y] getNet]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $::clock_tree_axi_mux} {
      lappend loads [sta::db_to_sta_pin $iterm]
    }
  }
  return $loads
}

# Put a delay cell in front of some loads of a clock net, at their centre,
# or beside the net's driver where CLOCK_DELAY_AT_SOURCE is set. A root far
# from the port then hangs on the cell and not on the port, whose net also
# feeds the AXI clock mux.
proc clock_tree_delay {loads master name} {
  set x 0
  set y 0
  foreach pin $loads {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $loads]
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  if {[info exists ::env(CLOCK_DELAY_AT_SOURCE)] && $::env(CLOCK_DELAY_AT_SOURCE)} {
    lassign [clock_tree_source_place [[sta::sta_to_db_pin [lindex $loads 0]] getNet]] x y
  }
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  insert_buffer -buffer_cell $master -load_pins $loads -location $location -buffer_name $name -net_name $name
}

# Place of a net's driver inside the core: its port or its driving cell
proc clock_tree_source_place {net} {
  set core [[ord::get_db_block] getCoreArea]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    return [list $x $y]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "clock tree: net [$net getName] has no driver"
}

# Take a delay cell out again
proc clock_tree_remove_delay {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Delay a tree at its root, a cell at a time, while that brings its port
# registers nearer their target and keeps its latest sink under the ceiling.
# Each step tries every delay cell and keeps the one that lands nearest the
# target. The refresh script brings the parasitics up to date after a change.
# Returns the new cells.
proc clock_tree_trim {tree sinks ports scene target ceiling refresh prefix} {
  set added {}
  lassign [clock_tree_figures $sinks $ports $scene] earliest latest port_mean
  while {$port_mean < $target} {
    set best ""
    foreach master $::env(CLOCK_DELAY_CELLS) {
      set cell [clock_tree_delay [clock_tree_root_loads $tree] $master ${prefix}_[llength $added]]
      eval $refresh
      lassign [clock_tree_figures $sinks $ports $scene] trial_earliest trial_latest trial_mean
      clock_tree_remove_delay $cell
      eval $refresh
      if {$trial_latest <= $ceiling && abs($trial_mean - $target) < abs($port_mean - $target) &&
          ($best eq "" || abs($trial_mean - $target) < abs([lindex $best 1] - $target))} {
        set best [list $master $trial_mean]
      }
    }
    if {$best eq ""} {
      break
    }
    lappend added [clock_tree_delay [clock_tree_root_loads $tree] [lindex $best 0] ${prefix}_[llength $added]]
    eval $refresh
    lassign [clock_tree_figures $sinks $ports $scene] earliest latest port_mean
  }
  if {[info exists ::env(CLOCK_TRIM_RESIZE)] && $::env(CLOCK_TRIM_RESIZE)} {
    lassign [clock_tree_resize $tree $sinks $ports $scene $target $ceiling $refresh] earliest latest port_mean
  }
  puts [format "Clock tree: %s %d delay cells at the root, %.1f to %.1f ps, port registers at %.1f ps (%s)" \
    $tree [llength $added] $earliest $latest $port_mean $scene]
  return $added
}

# Steps of a whole delay cell are coarse on the routed wires (16 ps at the
# core tree's root). Resize the tree's delay cells, one at a time, while that
# brings its port registers nearer their target and keeps its latest sink
# under the ceiling, or brings a latest sink over the ceiling under it.
proc clock_tree_resize {tree sinks ports scene target ceiling refresh} {
  set cells [get_cells -quiet [list ${tree}_root_delay_* ${tree}_eco_delay_*]]
  lassign [clock_tree_figures $sinks $ports $scene] earliest latest port_mean
  set resized 0
  while {1} {
    set best ""
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      set original [[$inst getMaster] getName]
      foreach master $::env(CLOCK_DELAY_CELLS) {
        if {$master eq $original} {
          continue
        }
        replace_cell $cell $master
        eval $refresh
        lassign [clock_tree_figures $sinks $ports $scene] trial_earliest trial_latest trial_mean
        replace_cell $cell $original
        eval $refresh
        set fits [expr {$trial_latest <= $ceiling}]
        set nearer [expr {abs($trial_mean - $target) < abs($port_mean - $target)}]
        if {($fits && ($nearer || $latest > $ceiling)) &&
            ($best eq "" || abs($trial_mean - $target) < abs([lindex $best 2] - $target))} {
          set best [list $cell $master $trial_mean]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    replace_cell [lindex $best 0] [lindex $best 1]
    [sta::sta_to_db_inst [lindex $best 0]] setPlacementStatus PLACED
    eval $refresh
    incr resized
    lassign [clock_tree_figures $sinks $ports $scene] earliest latest port_mean
  }
  puts [format "Clock tree: %s %d delay cells resized, %.1f to %.1f ps, port registers at %.1f ps (%s)" \
    $tree $resized $earliest $latest $port_mean $scene]
  list $earliest $latest $port_mean
}
