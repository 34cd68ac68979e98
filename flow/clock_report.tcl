# Clock tree report

# One mode at one corner a session, as sign-off times them
set mode $::env(CLOCK_REPORT_MODE)
set corner $::env(CLOCK_REPORT_CORNER)
set constraints $::env(CLOCK_REPORT_SDC)
source [file join [file dirname [info script]] read_final.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
set scene [[lindex [sta::scenes] 0] name]
puts "Clock report: mode $mode, corner $corner"

# Slack for the record; sign-off judges it
puts [format "Clock report: %s %s slack setup %.1f ps, hold %.1f ps, %d and %d ends failing" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

# Show the failing paths, if any
if {[sta::worst_slack -max] < 0} {
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
}
if {[sta::worst_slack -min] < 0} {
  report_checks -path_delay min -group_path_count 3 -digits 1
}

# The targets hold at the slow corner. The neighbours' trees are built of
# the same kit's cells, so at the other corners the target and its
# tolerance scale with this tree's own mean arrival against the slow one.
set slow_file [file join $::env(CLOCK_REPORT_DIR) ${mode}_slow.txt]
set slow_means {}
if {$corner ne $::env(CLOCK_CORNER)} {
  if {![file exists $slow_file]} {
    puts "Clock report: FAIL, no figures of the slow corner in $slow_file to scale the targets by"
    exit 1
  }
  set file [open $slow_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^tree (\S+) .* mean ([-0-9.]+)} $line -> tree mean]} {
      dict set slow_means $tree $mean
    }
  }
  close $file
}

# Measure each tree and hold it to its limits
lassign $::env(CLOCK_TOLERANCE) below above
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set failures 0
set lines {}
dict for {tree pins} [clock_tree_sinks] {
  set times {}
  foreach pin $pins {
    set time [clock_pin_arrival $pin $scene]
    if {$time eq ""} {
      puts "Clock report: FAIL, no clock reaches [get_full_name $pin]"
      incr failures
      continue
    }
    lappend times [list $time [get_full_name $pin]]
  }
  set times [lsort -real -index 0 $times]
  set values [lmap entry $times {lindex $entry 0}]
  lassign [lindex $times 0] earliest first
  lassign [lindex $times end] latest last
  set skew [expr {$latest - $earliest}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set port_times [lmap pin [clock_port_registers $tree] {clock_pin_arrival $pin $scene}]
  set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]

  # Where the spare flip-flops stand on the tree, for the record
  set spare_times [lmap entry $times {
    if {![string match spare_* [lindex [split [lindex $entry 1] /] 0]]} continue
    lindex $entry 0
  }]
  if {[llength $spare_times]} {
    puts [format "Clock report: %s %s %s spare flip-flops: %d sinks, %.1f to %.1f ps, mean %.1f ps" $mode $corner $tree \
      [llength $spare_times] [tcl::mathfunc::min {*}$spare_times] [tcl::mathfunc::max {*}$spare_times] \
      [expr {[tcl::mathop::+ {*}$spare_times] / [llength $spare_times]}]]
  }

  # Limits at this corner
  set cap [dict get $::env(CLOCK_LIMITS) $tree]
  set target [dict get $::env(CLOCK_TARGETS) $tree]
  set scale [expr {[dict exists $slow_means $tree] ? $mean / [dict get $slow_means $tree] : 1.0}]
  set low [expr {($target + $below) * $scale}]
  set high [expr {($target + $above) * $scale}]

  set checks [list \
    insertion [expr {$latest <= $cap}] [format "%.1f ps, limit %s ps, at %s" $latest $cap $last] \
    skew [expr {$skew <= $skew_limit}] [format "%.1f ps, limit %s ps, earliest %.1f ps at %s" $skew $skew_limit $earliest $first] \
    port_registers [expr {$port_mean >= $low && $port_mean <= $high}] \
      [format "mean %.1f ps of %d registers, target %.1f ps within %.1f to %.1f ps" $port_mean [llength $port_times] \
        [expr {$target * $scale}] $low $high]]
  foreach {name passed text} $checks {
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    if {!$passed} {
      incr failures
    }
    puts "Clock report: $mode $corner $tree $name $verdict ($text)"
  }
  lappend lines [format "tree %s mode %s corner %s sinks %d earliest %.1f latest %.1f skew %.1f port_mean %.1f mean %.1f verdict %s" \
    $tree $mode $corner [llength $values] $earliest $latest $skew $port_mean $mean \
    [expr {[lsearch -exact [lmap {name passed text} $checks {set passed}] 0] < 0 ? "PASS" : "FAIL"}]]
}

# Keep the figures for the other corners and the summary
set file [open [file join $::env(CLOCK_REPORT_DIR) ${mode}_$corner.txt] w]
puts $file [join $lines "\n"]
close $file
if {$failures} {
  puts "Clock report: $mode $corner FAIL, $failures checks missed"
  exit 1
}
puts "Clock report: $mode $corner PASS"
