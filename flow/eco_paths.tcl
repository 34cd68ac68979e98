# Worst slack of the paths through the ECO's cells

# One mode at one corner a session, as sign-off times them. The added paths
# must keep the start's worst setup at SS and hold at FF (ps), release 1.1's
# unless ECO_PATHS_FLOORS gives others.
set setup_floor 19.3
set hold_floor 6.9
if {[info exists ::env(ECO_PATHS_FLOORS)]} {
  lassign $::env(ECO_PATHS_FLOORS) setup_floor hold_floor
}
set mode $::env(ECO_PATHS_MODE)
set corner $::env(ECO_PATHS_CORNER)
set constraints $::env(ECO_PATHS_SDC)
source [file join [file dirname [info script]] read_final.tcl]

# Output pins of the added or used cells, and the input pins of added flip-flops
set file [open $::env(ECO_PATHS_CELLS)]
set names [split [string trim [read $file]] "\n"]
close $file
set through {}
set ends {}
foreach name $names {
  foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      lappend through $pin
    } elseif {[get_property [get_cells $name] is_sequential] && [get_property $pin is_clock] == 0} {
      lappend ends $pin
    }
  }
}
if {![llength $through]} {
  puts "ECO paths: FAIL, no added cells found from $::env(ECO_PATHS_CELLS)"
  exit 1
}

# Worst path through an added cell or into an added flip-flop, each side
set status 0
foreach side {max min} {
  set worst ""
  set searches [list [find_timing_paths -through $through -path_delay $side -group_path_count 1]]
  if {[llength $ends]} {
    lappend searches [find_timing_paths -to $ends -path_delay $side -group_path_count 1]
  }
  foreach paths $searches {
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_path $path
      }
    }
  }
  if {$worst eq ""} {
    puts "ECO paths: FAIL, $mode $corner has no timed $side path through the added cells"
    exit 1
  }
  set label [dict get {max setup min hold} $side]
  set floor [dict get [list max $setup_floor min $hold_floor] $side]
  set verdict PASS
  if {($side eq "max" && $corner eq "slow" || $side eq "min" && $corner eq "fast") && $worst < $floor} {
    set verdict FAIL
    set status 1
  }
  puts [format "ECO paths: %s %s %s %s slack %.1f ps, %s to %s" $verdict $mode $corner $label $worst \
    [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]]]
}
# Worst path of each kind of start that ECO_PATHS_FROM names, a label and a
# pattern of ports or register cells each
if {[info exists ::env(ECO_PATHS_FROM)]} {
  foreach {label pattern} $::env(ECO_PATHS_FROM) {
    set starts [concat [get_ports -quiet $pattern] [get_pins -quiet $pattern/CLK]]
    if {![llength $starts]} {
      puts "ECO paths: FAIL, no start matches $pattern"
      exit 1
    }
    foreach side {max min} {
      set paths [find_timing_paths -from $starts -through $through -path_delay $side -group_path_count 1]
      if {![llength $paths]} {
        puts "ECO paths: FAIL, $mode $corner has no timed $side path from $label through the used cells"
        exit 1
      }
      set worst_path [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
      puts [format "ECO paths: %s %s %s from %s slack %.1f ps, %s to %s" $mode $corner [dict get {max setup min hold} $side] \
        $label [get_property $worst_path slack] [get_full_name [get_property $worst_path startpoint]] \
        [get_full_name [get_property $worst_path endpoint]]]
    }
  }
}
puts [format "ECO paths: %s %s block setup %.1f ps, hold %.1f ps" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]
exit $status
