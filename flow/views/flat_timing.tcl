# Flat timing of the hand-off views

# One corner and one mode a session, read as a chip top reads the views:
# the kit's libraries at the corner, the SRAM views, the delivered netlist
# and SPEF, and the hand-off constraints of the mode at that corner. With
# several corners in one session the delays of one corner would mix into
# the others.
set corner $::env(FLAT_TIMING_CORNER)
set mode $::env(FLAT_TIMING_MODE)
set out_dir $::env(FLAT_TIMING_DIR)
set netlist $::env(FLAT_TIMING_NETLIST)
set spef $::env(FLAT_TIMING_SPEF)
set sdc $::env(FLAT_TIMING_SDC)
set clock_log $::env(FLAT_TIMING_CLOCK_LOG)
puts "Flat timing: $corner $mode with $netlist, $spef and $sdc"

proc flat_timing_fail {message} {
  foreach line [split $message "\n"] {
    puts "Flat timing: $::corner $::mode FAIL, $line"
  }
  exit 1
}

# Check the inputs. The views and the clock report must be no older than
# the routed database, or the figures would compare two different layouts.
set libraries [concat $::env(FLAT_TIMING_LIBS) $::env(FLAT_TIMING_SRAM_LIBS)]
if {![llength $::env(FLAT_TIMING_LIBS)]} {
  flat_timing_fail "no kit libraries for $corner"
}
set routed_time [file mtime $::env(FLAT_TIMING_ROUTED)]
foreach file [concat $libraries [list $netlist $spef $sdc $clock_log]] {
  if {![file readable $file]} {
    flat_timing_fail "cannot read $file"
  }
}
foreach file [list $netlist $spef $sdc $clock_log] {
  if {[file mtime $file] < $routed_time} {
    flat_timing_fail "$file is older than the routed database $::env(FLAT_TIMING_ROUTED)"
  }
}

# Read the libraries. OpenSTA disables the clock gates' unconditional CLK
# to GCLK arc when case analysis holds their SE input at 1, because the
# falling arc beside it carries a condition, and then no rising edge reaches
# the registers behind the gates in shift and capture. The gates are read
# with that condition removed, which only lets the falling arc hold in every
# state.
set library_dir [file join $out_dir liberty_${mode}_$corner]
file mkdir $library_dir
set gated_libraries 0
set gate_count 0
foreach library $libraries {
  set file [open $library rb]
  set text [read $file]
  close $file
  if {[string match *.gz $library]} {
    set text [zlib gunzip $text]
  }
  set gates [regexp -all {clock_gating_integrated_cell} $text]
  if {$gates} {
    set arcs [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*\n} $text {\1} text]
    if {$arcs != $gates} {
      flat_timing_fail "$library has $gates clock gates and $arcs conditional GCLK arcs"
    }
    set library [file join $library_dir [regsub {\.gz$} [file tail $library] ""]]
    set file [open $library wb]
    puts -nonewline $file $text
    close $file
    incr gated_libraries
    incr gate_count $gates
  }
  if {[catch {read_liberty $library} message]} {
    flat_timing_fail "read_liberty $library: $message"
  }
}
puts "Flat timing: $corner $mode $gate_count clock gates in $gated_libraries libraries read without the condition on their falling arc"

# Read the netlist and the parasitics
if {[catch {read_verilog $netlist} message] || [catch {link_design gpm_array} message]} {
  flat_timing_fail "cannot link $netlist: $message"
}
if {[catch {read_spef $spef} message]} {
  flat_timing_fail "read_spef $spef: $message"
}

# Report the annotation, keep the drivers without parasitics, and fail on
# a driver with a load but without parasitics
report_parasitic_annotation
source [file join [file dirname [file dirname [file normalize [info script]]]] parasitic_annotation.tcl]
if {[catch {parasitic_annotation [file join $out_dir unannotated_${mode}_$corner.txt]} annotation]} {
  flat_timing_fail $annotation
}
set unconnected [dict get $annotation unconnected]
puts "Flat timing: $corner $mode [dict get $annotation unannotated] drivers without parasitics,\
  [dict get $annotation partial] with parasitics on part of their net"

# Count the unconnected outputs by cell and pin, with the bits of a bus pin
# together
set counts [dict create]
set bits [dict create]
foreach name $unconnected {
  set pin [get_pins $name]
  set pin_name [get_property $pin lib_pin_name]
  if {[regexp {^(.*)\[(\d+)\]$} $pin_name -> bus bit]} {
    set pin_name $bus
    dict lappend bits $pin_name $bit
  }
  dict incr counts "[get_property [get_cells -of_objects $pin] ref_name]/$pin_name"
}
puts "Flat timing: $corner $mode unconnected outputs without parasitics: [llength $unconnected]"
foreach key [lsort [dict keys $counts]] {
  set pin_name [lindex [split $key /] end]
  set range ""
  if {[dict exists $bits $pin_name]} {
    set sorted [lsort -integer -unique [dict get $bits $pin_name]]
    set range " (bits [lindex $sorted 0] to [lindex $sorted end])"
  }
  puts "Flat timing: $corner $mode   $key: [dict get $counts $key]$range"
}
puts "Flat timing: $corner $mode parasitics on every driver with a load"

# Read the hand-off constraints. A warning here is a constraint that the
# delivered netlist does not match.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set sdc_report [sta::redirect_string_end]
puts -nonewline $sdc_report
if {$failed} {
  flat_timing_fail "read_sdc $sdc: $message"
}
if {[regexp -line {^Warning.*$} $sdc_report warning]} {
  flat_timing_fail "the constraints do not match the netlist: $warning"
}

# Check that every endpoint is timed, by one clock
sta::redirect_string_begin
check_setup -no_clock -unconstrained_endpoints -multiple_clock -loops
set check_report [string trim [sta::redirect_string_end]]
if {$check_report ne ""} {
  foreach line [lrange [split $check_report "\n"] 0 5] {
    puts "Flat timing: $corner $mode   [string trim $line]"
  }
  flat_timing_fail "endpoints are not timed"
}

# Check that the constraints propagate every clock themselves
set clocks [all_clocks]
if {![llength $clocks]} {
  flat_timing_fail "$sdc defines no clock"
}
foreach clock $clocks {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    flat_timing_fail "$sdc leaves clock [get_name $clock] ideal"
  }
}

# Time the mode and keep the two worst paths of each group
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {abs($setup) > 1e9 || abs($hold) > 1e9} {
  flat_timing_fail "no path is timed (setup $setup, hold $hold)"
}
foreach {delay name} {max setup min hold} {
  report_checks -path_delay $delay -group_path_count 2 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > [file join $out_dir ${name}_${mode}_$corner.rpt]
}

# Set the layout tool's slack of the mode and corner beside it
set layout_corner [dict get {ss slow tt typical ff fast} $corner]
set file [open $clock_log]
set text [read $file]
close $file
if {![regexp "Clock report: $mode $layout_corner slack setup (\\S+) ps, hold (\\S+) ps" $text -> layout_setup layout_hold]} {
  flat_timing_fail "no slack of $mode at $layout_corner in $clock_log"
}
foreach {name flat layout} [list setup $setup $layout_setup hold $hold $layout_hold] {
  set difference [expr {$flat - $layout}]
  puts [format "Flat timing: %s %s %s slack %.1f ps, layout tool %.1f ps, difference %+.1f ps%s" \
    $corner $mode $name $flat $layout $difference [expr {abs($difference) > 2.0 ? " (over 2 ps)" : ""}]]
}
puts [format "Flat timing: %s %s %d setup and %d hold ends failing" $corner $mode \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
puts "Flat timing: $corner $mode PASS"
