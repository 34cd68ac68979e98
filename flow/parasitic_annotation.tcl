# Parasitic annotation of the drivers

# Sort the drivers that the parasitics leave out into those with a load,
# which would time without their wires, and unconnected outputs, such as
# unused adder carries and SRAM read bits, which have no net to annotate.
# A driver that cannot be found counts as loaded. Returns a dict:
#   unannotated  count of drivers without parasitics
#   partial      count of drivers with parasitics on part of their net
#   loaded       unannotated drivers with a load, by name
#   unconnected  unannotated drivers without a load, by name
# A report that cannot be read raises an error.
proc parasitic_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]

  set counts [dict create]
  set listed [dict create unannotated {} partial {}]
  set section ""
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers} $name -> count]} {
      set section unannotated
      dict set counts unannotated $count
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $name -> count]} {
      set section partial
      dict set counts partial $count
      continue
    }
    if {$name eq ""} {
      continue
    }
    if {$section eq ""} {
      error "parasitic annotation: unexpected line in the report: $name"
    }
    dict lappend listed $section $name
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section]} {
      error "parasitic annotation: the report gives no count of $section drivers"
    }
    if {[llength [dict get $listed $section]] != [dict get $counts $section]} {
      error "parasitic annotation: the report counts [dict get $counts $section] $section drivers\
        and lists [llength [dict get $listed $section]]"
    }
  }

  # Count the loads on the net of each unannotated driver
  set loaded {}
  set unconnected {}
  foreach name [dict get $listed unannotated] {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      lappend loaded $name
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

  dict create unannotated [dict get $counts unannotated] partial [dict get $counts partial] \
    loaded $loaded unconnected $unconnected
}
