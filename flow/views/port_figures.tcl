# Port timing figures of the block or of its timing model

# Setup and hold uncertainty of each clock (ps), read back from the
# constraints as the timer holds them
proc port_uncertainties {file_name} {
  write_sdc -digits 3 $file_name
  set file [open $file_name]
  set uncertainty {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set_clock_uncertainty -(setup|hold) ([-0-9.]+) (\S+)$} $line -> side value clock]} {
      dict set uncertainty $clock $side $value
    }
  }
  close $file
  return $uncertainty
}

# Figures of one port (ps), each with the slack of its path. An input has
# its setup and hold against the clock edge at the block's pin: the latest
# and earliest arrival at the port that meet, without the uncertainty. An
# output has its latest and earliest arrival after the clock edge.
proc port_figures {port uncertainty} {
  set object [get_ports $port]
  set input [expr {[get_property $object direction] eq "input"}]
  set figures {}
  foreach delay {max min} {
    set selection [expr {$input ? [list -from $object] : [list -to $object]}]
    set path [lindex [find_timing_paths {*}$selection -path_delay $delay] 0]
    if {$path eq ""} {
      error "no $delay path at $port"
    }
    set slack [get_property $path slack]
    set points [get_property $path points]
    if {$input} {
      set arrival [get_property [lindex $points 0] arrival]
      set clock [get_name [get_property $path endpoint_clock]]
      if {$delay eq "max"} {
        set period [get_property [get_clocks $clock] period]
        set value [expr {$period - [dict get $uncertainty $clock setup] - $arrival - $slack}]
      } else {
        set value [expr {$arrival - $slack - [dict get $uncertainty $clock hold]}]
      }
    } else {
      set value [get_property [lindex $points end] arrival]
    }
    lappend figures [dict get {max late min early} $delay] $value $slack
  }
  return $figures
}

# Write the figures of every port in a list to a file, a line a port
proc write_port_figures {file_name ports uncertainty} {
  set file [open $file_name w]
  foreach port $ports {
    set figures [port_figures $port $uncertainty]
    puts $file [list $port {*}$figures]
    puts [format "Liberty check: %s %s %.1f ps (slack %.1f), %s %.1f ps (slack %.1f)" $port {*}$figures]
  }
  close $file
}
