# Parasitic annotation of the drivers

# Sort the drivers that the parasitics leave out into those with a load,
# which would time without their wires, and unconnected outputs, such as
# unused adder carries and SRAM read bits, which have no net to annotate.
# A driver that cannot be found counts as loaded. A loaded driver without
# parasitics, or a driver with parasitics on only part of its net, raises
# an error that names the first ten of each kind, one kind a line. So does
# a report that cannot be read. Otherwise returns a dict:
#   unannotated  count of drivers without parasitics
#   partial      count of drivers with parasitics on part of their net
#   loaded       unannotated drivers with a load, by name
#   unconnected  unannotated drivers without a load, by name
# Where list_file is given, every driver short of parasitics is written
# there first, so that a failure leaves the whole list.
proc parasitic_annotation {{list_file ""}} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]

  # Read both sections. Each driver stands on a line of its own, indented
  # by one space. In the partial section OpenSTA lists the loads without
  # parasitics under their driver, indented by two, but the layout tool
  # lists the drivers alone.
  set counts [dict create]
  set unannotated {}
  set partial_loads [dict create]
  set section ""
  set partial_driver ""
  set number 0
  foreach line [split $report "\n"] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {$section eq "" && [regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts unannotated $count
      continue
    }
    if {$section eq "unannotated" && [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts partial $count
      continue
    }
    if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      lappend unannotated $name
      continue
    }
    if {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
      if {[dict exists $partial_loads $name]} {
        error "parasitic annotation: the report lists the partially annotated driver $name twice"
      }
      dict set partial_loads $name {}
      set partial_driver $name
      continue
    }
    if {$partial_driver ne "" && [regexp {^  (\S+)$} $line -> name]} {
      dict lappend partial_loads $partial_driver $name
      continue
    }
    error "parasitic annotation: unexpected line $number in the report: [string trim $line]"
  }

  # Check the counts against the lists
  foreach {section kind listed} [list unannotated unannotated [llength $unannotated] \
                                   partial "partially annotated" [dict size $partial_loads]] {
    if {![dict exists $counts $section]} {
      error "parasitic annotation: the report gives no count of $kind drivers"
    }
    if {$listed != [dict get $counts $section]} {
      error "parasitic annotation: the report counts [dict get $counts $section] $kind drivers and lists $listed"
    }
  }

  # Count the loads on the net of each unannotated driver
  set loaded {}
  set unconnected {}
  set missing 0
  foreach name $unannotated {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      lappend loaded $name
      incr missing
      continue
    }
    set loads 0
    foreach net [get_nets -quiet -of_objects $driver] {
      if {$net eq "NULL"} {
        continue
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] in {output bidirect}} {
          incr loads
        }
      }
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] in {input bidirect}} {
          incr loads
        }
      }
    }
    if {$loads} {
      lappend loaded $name
    } else {
      lappend unconnected $name
    }
  }

  # List every driver short of parasitics
  if {$list_file ne ""} {
    set file [open $list_file w]
    foreach name $loaded {
      puts $file "loaded $name"
    }
    foreach name $unconnected {
      puts $file "unconnected $name"
    }
    foreach name [lsort [dict keys $partial_loads]] {
      puts $file [string trimright "partial $name [join [dict get $partial_loads $name]]"]
    }
    close $file
  }

  # Name the first ten drivers of each kind that would be timed without
  # their wires
  set lines {}
  if {[llength $loaded]} {
    set found ""
    if {$missing} {
      set found ", $missing of them not found in the design"
    }
    set shown [expr {[llength $loaded] > 10 ? "the first 10 of [llength $loaded]" : "all [llength $loaded]"}]
    lappend lines "loaded and without parasitics, $shown drivers$found: [join [lrange $loaded 0 9] {, }]"
  }
  if {[dict size $partial_loads]} {
    set names {}
    set load_count 0
    foreach name [lsort [dict keys $partial_loads]] {
      set loads [dict get $partial_loads $name]
      incr load_count [llength $loads]
      if {[llength $names] < 10} {
        switch [llength $loads] {
          0 {lappend names $name}
          1 {lappend names "$name to [lindex $loads 0]"}
          default {lappend names "$name to [lindex $loads 0] and [expr {[llength $loads] - 1}] more"}
        }
      }
    }
    set count [dict size $partial_loads]
    set shown [expr {$count > 10 ? "the first 10 of $count" : "all $count"}]
    set left_out [expr {$load_count ? ", with $load_count [expr {$load_count == 1 ? "load" : "loads"}] left out" : ""}]
    lappend lines "parasitics on part of their net, $shown drivers$left_out: [join $names {, }]"
  }
  if {[llength $lines]} {
    set summary "parasitic annotation: [llength $loaded] of the [llength $unannotated] drivers without parasitics\
      have a load, and [dict size $partial_loads] drivers have parasitics on part of their net"
    set advice "check that the SPEF was extracted from this layout and that its net and pin names match the design's"
    error [join [concat [list $summary] $lines [list $advice]] "\n"]
  }

  dict create unannotated [dict get $counts unannotated] partial [dict get $counts partial] \
    loaded $loaded unconnected $unconnected
}
