# Port timing against the neighbours' latency

# One corner and mode a session, on the final design and its extracted
# parasitics, with the inputs driven as the constraints drive them or from
# ideal pins
set corner $::env(PORT_TIMING_CORNER)
set drive $::env(PORT_TIMING_DRIVE)
set mode $::env(PORT_TIMING_MODE)
set kit_corner [dict get {slow WC typical TC fast BC} $corner]
foreach library [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
puts "Port timing: corner $corner, mode $mode, $drive"

# Worst slack (ps) of the paths that a selection gives, or "" with none
proc worst_path {delay selection} {
  set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack]
  set worst ""
  foreach path $paths {
    set slack [expr {[get_property $path slack]}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Write the worst setup and hold slack of every port, or none where it has
# no timed path, for the summary over the modes, which reads the sessions
# with the constraints' drivers
proc write_port_table {file_name} {
  set file [open $file_name w]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      puts $file "clock [get_full_name $source]"
    }
  }
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set selection [list -to $port]
    if {[get_property $port direction] eq "input"} {
      set selection [list -from $port]
    }
    set line "port [get_full_name $port]"
    foreach delay {max min} {
      set worst [worst_path $delay $selection]
      set slack none
      if {$worst ne ""} {
        set slack [format %.1f [lindex $worst 0]]
      }
      append line " [dict get {max setup min hold} $delay] $slack"
    }
    puts $file $line
  }
  close $file
}
set port_table [file join $::env(PORT_TIMING_DIR) ports_${mode}_${corner}_$drive.txt]

# The test modes' constraints as sign-off reads them, each port and the
# scan enable at the SE pins
if {$mode ne "func"} {
  set ::clock_tree_built 1
  read_sdc $::env(PORT_TIMING_SDC)
  write_port_table $port_table

  # Every SE pin of a scan flip-flop, and the earliest and latest arrival
  # of the scan enable there, counted from the port
  set enable_pins {}
  foreach cell [get_cells -quiet -filter "ref_name =~ SDF*" *] {
    lappend enable_pins [get_full_name $cell]/SE
  }
  set file [open [file join $::env(PORT_TIMING_DIR) scan_enable_${mode}_$corner.txt] w]
  foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    set path_ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
      -group_path_count [expr {2 * [llength $enable_pins] + 100}] -endpoint_path_count 1]
    set reached {}
    set worst ""
    set earliest ""
    set latest ""
    foreach path_end $path_ends {
      set pin [get_full_name [$path_end pin]]
      dict set reached $pin 1
      set slack [expr {[$path_end slack] * 1e12}]
      set delay_ps [expr {([$path_end data_arrival_time] - [[lindex [$path_end points] 0] arrival]) * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$earliest eq "" || $delay_ps < $earliest} {
        set earliest $delay_ps
      }
      if {$latest eq "" || $delay_ps > $latest} {
        set latest $delay_ps
      }
    }
    set missing 0
    foreach pin $enable_pins {
      if {![dict exists $reached $pin]} {
        incr missing
      }
    }
    if {$worst eq ""} {
      puts "Port timing: NONE $corner $mode, scan_en $check, no timed path to any of [llength $enable_pins] SE pins"
      puts $file "scan_en $check none pins [llength $enable_pins] missing $missing"
      continue
    }
    puts [format "Port timing: %s %s, scan_en %s slack %.1f ps, %d ends of which %d of %d SE pins, arrival %.1f to %.1f ps after the port" \
      $corner $mode $check $worst [dict size $reached] [expr {[llength $enable_pins] - $missing}] [llength $enable_pins] $earliest $latest]
    puts $file [format "scan_en %s %.1f pins %d missing %d earliest %.1f latest %.1f" \
      $check $worst [llength $enable_pins] $missing $earliest $latest]
  }
  close $file
  puts "Port timing: $corner $mode tables written"
  exit 0
}

# Read each tree's mean arrival in func from the clock report
proc tree_means {file_name} {
  if {![file exists $file_name]} {
    puts "Port timing: FAIL, no clock report figures in $file_name"
    exit 1
  }
  set means {}
  set file [open $file_name]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^tree (\S+) mode func .* mean ([-0-9.]+)} $line -> tree mean]} {
      dict set means $tree $mean
    }
  }
  close $file
  foreach tree {clk axi_clk} {
    if {![dict exists $means $tree]} {
      puts "Port timing: FAIL, no mean arrival of $tree in $file_name"
      exit 1
    }
  }
  return $means
}

# Scale the neighbours' latency with this block's trees, since both are
# built of the same kit's cells (the specification, Port timing)
set slow_means [tree_means [file join $::env(PORT_TIMING_CLOCK_REPORT) func_slow.txt]]
set means [tree_means [file join $::env(PORT_TIMING_CLOCK_REPORT) func_$corner.txt]]
lassign $::env(NEIGHBOUR_DERATE) early_derate late_derate
set ::neighbour_latency {}
foreach {tree latency} $::env(NEIGHBOUR_LATENCY) {
  set scale [expr {[dict get $means $tree] / [dict get $slow_means $tree]}]
  set nominal [expr {($latency + $::env(PORT_TIMING_LATENCY_SHIFT)) * $scale}]
  dict set ::neighbour_latency $tree [list [expr {$early_derate * $nominal}] [expr {$late_derate * $nominal}]]
  puts [format "Port timing: neighbours of %s at %.1f ps, early %.1f ps, late %.1f ps (%.1f ps at the slow corner, scale %.4f)" \
    $tree $nominal {*}[dict get $::neighbour_latency $tree] [expr {$latency + $::env(PORT_TIMING_LATENCY_SHIFT)}] $scale]
}

# Functional constraints with the tree built and the neighbours' clocks
set ::clock_tree_built 1
read_sdc $::env(PORT_TIMING_SDC)
set session "$corner $drive"

# Published window of s_axi_aclk against clk at the block's ports
source $::env(PORT_TIMING_OFFSETS)
set lead $::axi_clock_lead_ps
set lag $::axi_clock_lag_ps
puts "Port timing: published window of s_axi_aclk, lead $lead ps, lag $lag ps"

# Port groups by interface, inputs and outputs
set port_groups [list \
  west    [get_ports {pred_valid pred_data[*] src_valid src_data[*] pred_ready src_ready}] \
  job     [get_ports {job_valid job_data[*] job_ready}] \
  result  [get_ports {res_valid res_data[*] res_ready}] \
  axi     [get_ports {s_axi_* }] \
  test    [get_ports {test_mode scan_en scan_in[*] scan_out[*]}] \
  reset   [get_ports {rst_n s_axi_aresetn}]]

# Groups that have no path in func
set no_paths {
  "reset inputs hold" "the synchronizers take an edge of a reset input at any time"
  "test outputs setup" "test_mode gates every scan output low"
  "test outputs hold" "test_mode gates every scan output low"
}

# Time every group at the nominal offset and at both ends of the window,
# and any extra offset asked for
set offsets [list 0 [expr {-$lead}] $lag {*}$::env(PORT_TIMING_EXTRA_OFFSETS)]
set failures 0
set crossing {}
foreach offset $offsets {
  lassign [dict get $::neighbour_latency axi_clk] early late
  set_clock_latency -source $offset [get_clocks axi_clk]
  set_clock_latency -source -early [expr {$early + $offset}] [get_clocks axi_clk_neighbour]
  set_clock_latency -source -late [expr {$late + $offset}] [get_clocks axi_clk_neighbour]
  if {$offset == 0 && $drive eq "drivers"} {
    write_port_table $port_table
  }

  # Port paths, from each input and to each output
  set groups {}
  foreach {name ports} $port_groups {
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    foreach {end selection} [list inputs [list -from $inputs] outputs [list -to $outputs]] {
      if {![llength [lindex $selection 1]]} {
        continue
      }
      lappend groups "$name $end" $selection
    }
  }

  # Paths between the clocks, each way
  lappend groups "clk to axi_clk" [list -from [get_clocks clk] -to [get_clocks axi_clk]]
  lappend groups "axi_clk to clk" [list -from [get_clocks axi_clk] -to [get_clocks clk]]

  foreach {name selection} $groups {
    foreach delay {max min} {
      set check [dict get {max setup min hold} $delay]
      set worst [worst_path $delay $selection]
      if {$worst eq "" && [dict exists $no_paths "$name $check"]} {
        puts "Port timing: NONE $session offset $offset ps, $name $check, [dict get $no_paths "$name $check"]"
        continue
      }
      if {$worst eq ""} {
        puts "Port timing: FAIL, $session offset $offset ps, $name: no $check path"
        incr failures
        continue
      }
      lassign $worst slack_ps start end
      set verdict [expr {$slack_ps < 0 ? "FAIL" : "PASS"}]
      if {$slack_ps < 0} {
        incr failures
      }
      puts [format "Port timing: %s %s offset %+g ps, %s %s slack %.1f ps, %s to %s" \
        $verdict $session $offset $name $check $slack_ps $start $end]
      if {$offset == 0 && [string match "*to*clk" $name]} {
        dict set crossing "$name $check" $slack_ps
      }
    }
  }

  # Show the failing paths, if any
  if {$failures} {
    report_checks -path_delay min_max -group_path_count 2 -format full_clock_expanded -digits 1 -slack_max 0
  }
}

# A lag delays axi_clk's edges, which takes setup slack from axi_clk to clk
# and hold slack from clk to axi_clk; a lead does the reverse
set lag_room [tcl::mathfunc::min [dict get $crossing "axi_clk to clk setup"] [dict get $crossing "clk to axi_clk hold"]]
set lead_room [tcl::mathfunc::min [dict get $crossing "clk to axi_clk setup"] [dict get $crossing "axi_clk to clk hold"]]
puts [format "Port timing: %s window of the paths between the clocks, lead up to %.1f ps, lag up to %.1f ps" \
  $session $lead_room $lag_room]
if {$lead > $lead_room || $lag > $lag_room} {
  puts "Port timing: FAIL, $session: the published window is wider than the paths give"
  incr failures
}

# Keep the figures for the summary
set file [open [file join $::env(PORT_TIMING_DIR) ${corner}_$drive.txt] w]
puts $file [format "corner %s drive %s lead_room %.1f lag_room %.1f failures %d" $corner $drive $lead_room $lag_room $failures]
close $file
if {$failures} {
  puts "Port timing: $session FAIL, $failures checks missed"
  exit 1
}
puts "Port timing: $session PASS"
