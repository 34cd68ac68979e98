# Timing report by kind of path

# Location of a pin: its instance's centre, or its port's
proc path_pin_location {pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  } else {
    set box [[$block findInst [string range $name 0 $slash-1]] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Kind of a path from its ends
proc path_kind {start end} {
  if {[regexp {u_rst_sync|^rst_n$|^s_axi_aresetn$} $start]} {
    return reset
  }
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return ports
  }
  if {[regexp {u_buffers\W+g_(cand|src)\W.*u_macro} $start]} {
    return "bank read"
  }
  if {[regexp {u_buffers\W+sel_|u_weight\W+read_(half|select)} $start]} {
    return "read select"
  }
  if {[regexp {u_weight\W+u_mask_\d\W.*u_macro} $start]} {
    return "mask read"
  }
  if {[regexp {^g_lane\W+(\d+)\W} $start -> first] && [regexp {^g_lane\W+(\d+)\W} $end -> last] && \
      $first == $last} {
    return "lane internal"
  }
  return control
}

# Unit of a pin, for the table
proc path_unit {name} {
  if {[regexp {^(g_lane\W+\d+\W+u_\w+)} $name -> unit]} {
    return [string map {\\ {}} $unit]
  }
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return "port $name"
  }
  return top
}

# Totals, the worst paths with their cell and wire delay and length, and the
# worst slack of each kind among the worst paths of every group
proc report_path_kinds {file_name count} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set file [open $file_name w]

  # Totals come in the SDC's unit (ps), path ends below in seconds
  set cells 0
  set cell_area 0.0
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] ne "CORE"} {
      incr physical
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  set lines [list \
    [format "Setup: worst slack %.1f ps, TNS %.2f ns" [sta::worst_slack -max] \
      [expr {[sta::total_negative_slack -max] / 1000.0}]] \
    [format "Hold: worst slack %.1f ps" [sta::worst_slack -min]] \
    [format "Cells: %d (%.1f um2), %d taps and end caps" $cells $cell_area $physical]]

  # Classify the worst endpoints of each group, and time the worst of all
  set rows {}
  set kinds [dict create]
  set path_ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  set path_ends [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $path_ends]
  foreach path_end $path_ends {
    set slack [expr {[$path_end slack] * 1e12}]
    set points [$path_end points]
    set start [get_full_name [[lindex $points 0] pin]]
    set end [get_full_name [$path_end pin]]
    set kind [path_kind $start $end]
    dict lappend kinds $kind $slack
    if {[llength $rows] >= $count} {
      continue
    }
    set cell_delay 0.0
    set wire_delay 0.0
    set length 0.0
    for {set index 1} {$index < [llength $points]} {incr index} {
      set from [lindex $points [expr {$index - 1}]]
      set to [lindex $points $index]
      set delay [expr {([$to arrival] - [$from arrival]) * 1e12}]
      if {[sta::pin_direction [$to pin]] in {input bidirect} && [sta::pin_direction [$from pin]] ne "input"} {
        set wire_delay [expr {$wire_delay + $delay}]
        lassign [path_pin_location [$from pin]] x0 y0
        lassign [path_pin_location [$to pin]] x1 y1
        set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
      } else {
        set cell_delay [expr {$cell_delay + $delay}]
      }
    }
    lappend rows [format "%-8.1f %-14s %-7.1f %-7.1f %-6.0f %-24s %s" $slack $kind $cell_delay $wire_delay \
      $length [path_unit $start] [string map {\\ {}} $end]]
  }

  lappend lines "" [format "%-8s %-14s %-7s %-7s %-6s %-24s %s" Slack Kind Cells Wires Length Start End] {*}$rows
  lappend lines "" [format "%-14s %-10s %-10s %s" Kind Endpoints Failing "Worst slack (ps)"]
  dict for {kind slacks} $kinds {
    set failing [llength [lsearch -all -inline -regexp $slacks {^-}]]
    lappend lines [format "%-14s %-10d %-10d %.1f" $kind [llength $slacks] $failing [tcl::mathfunc::min {*}$slacks]]
  }
  foreach line $lines {
    puts $file $line
  }
  close $file
  puts [join [lrange $lines 0 2] "\n"]
  puts "Path kinds: [llength $path_ends] endpoints classified, written to $file_name"
}
