# Worst paths by class

source [file join [file dirname [info script]] path_kinds.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]

# Stop on an input or a report that cannot be read, since the figures
# would then prove nothing
proc path_classes_fail {message} {
  foreach line [split $message "\n"] {
    puts "Path classes: FAIL, $line"
  }
  exit 1
}

# One mode at one corner a session, read as the clock report reads them
set mode $::env(PATH_CLASSES_MODE)
set corner $::env(PATH_CLASSES_CORNER)
set kit_corner [dict get {slow WC typical TC fast BC} $corner]
puts "Path classes: mode $mode, corner $corner"

# Read the corner's libraries
foreach library [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  if {[catch {read_liberty $library} message]} {
    path_classes_fail "cannot read $library: $message"
  }
}

# Read the routed database, or its DEF with the kit's LEFs where
# PATH_CLASSES_DEF names one, and the extracted parasitics
if {[info exists ::env(PATH_CLASSES_DEF)]} {
  set inputs [list read_lef $::env(TECH_LEF) read_lef $::env(SC_LEF)]
  foreach lef $::env(ADDITIONAL_LEFS) {
    lappend inputs read_lef $lef
  }
  lappend inputs read_def $::env(PATH_CLASSES_DEF)
} else {
  set inputs [list read_db $::env(RESULTS_DIR)/6_final.odb]
}
if {[info exists ::env(PATH_CLASSES_SPEF)]} {
  lappend inputs read_spef $::env(PATH_CLASSES_SPEF)
} else {
  lappend inputs read_spef $::env(RESULTS_DIR)/6_final.spef
}
foreach {command file} $inputs {
  if {![file readable $file]} {
    path_classes_fail "cannot read $file"
  }
  if {[catch {$command $file} message]} {
    path_classes_fail "$command $file: $message"
  }
}

# Check that every driver with a load has parasitics. Outputs that drive
# nothing, such as unused adder carries and SRAM read bits, have none.
source [file join [file dirname [info script]] parasitic_annotation.tcl]
if {[catch {parasitic_annotation} annotation]} {
  path_classes_fail $annotation
}
puts "Path classes: parasitics on every loaded net, [dict get $annotation unannotated] unconnected drivers without"

# Read the mode's constraints with the tree built
set sdc $::env(PATH_CLASSES_SDC)
set ::clock_tree_built 1
if {![file readable $sdc]} {
  path_classes_fail "cannot read $sdc"
}
if {[catch {read_sdc $sdc} message]} {
  path_classes_fail "read_sdc $sdc: $message"
}
set scene [[lindex [sta::scenes] 0] name]

# Lane registers by the stage that they end, after the specification's
# lane pipeline
set lane_stages {
  input_a input input_b input input_source input input_weights input
  blend_sum blend blend_carry blend blend_round blend
  predicted {blend add} source_2 {blend add}
  butterfly residual source_3 residual
  row_coefficient {row transform} accumulator_negate {row transform} accumulator_restart {row transform}
  accumulator {column transform} accumulator_first {column transform}
  quad_sum {sum of four} group_sum {block sum} block_satd rounding
  cost_q cost cost_valid_q cost info_q cost stopped_q cost stopped_pass_q cost halted cost
}

# Group of a register or macro by its name
proc register_group {name} {
  if {[regexp {^g_lane\[\d+\]\.u_lane/([a-z_0-9]+)} $name -> stem]} {
    return "lane [expr {[dict exists $::lane_stages $stem] ? [dict get $::lane_stages $stem] : {control}}]"
  }
  if {[regexp {^g_lane\[\d+\]\.u_weight/u_mask_\d\.u_macro$} $name]} {
    return "mask macro"
  }
  if {[regexp {^g_lane\[\d+\]\.u_weight/read_(half|select)\y} $name]} {
    return "read select"
  }
  if {[regexp {^g_lane\[\d+\]\.u_weight/} $name]} {
    return weight
  }
  if {[regexp {^u_buffers\.g_(cand|src)\[\d+\]\.u_bank\.u_macro$} $name]} {
    return "bank macro"
  }
  if {[regexp {^u_buffers\.sel_} $name]} {
    return "read select"
  }
  if {[regexp {^u_rst_sync_} $name]} {
    return "reset sync"
  }
  return control
}

# Sort the registers, their data pins and their scan inputs into groups
set cells [dict create]
foreach cell [all_registers -cells] {
  dict lappend cells [register_group [get_full_name $cell]] $cell
}
set data_pins [dict create]
set scan_pins [dict create]
foreach pin [all_registers -data_pins] {
  set group [register_group [get_full_name [$pin instance]]]
  switch [get_property $pin lib_pin_name] {
    SI {
      dict lappend scan_pins $group $pin
    }
    SE {
    }
    default {
      dict lappend data_pins $group $pin
    }
  }
}

# Members of the groups whose names match a pattern, less one group
proc group_members {groups pattern {except {}}} {
  set members {}
  dict for {group list} $groups {
    if {[string match $pattern $group] && $group ne $except} {
      lappend members {*}$list
    }
  }
  return $members
}

# Ports of an interface in one direction
proc interface_ports {patterns direction} {
  set ports {}
  foreach port [get_ports -quiet $patterns] {
    if {[get_property $port direction] eq $direction && [get_name $port] ni {s_axi_aclk s_axi_aresetn}} {
      lappend ports $port
    }
  }
  return $ports
}

# Classes: name, the modes and checks in which a path must exist, the path
# kinds that the flow's classification may give its worst paths, and the
# points from and to which it is timed
set lane_cells [group_members $cells {lane *}]
set lane_inputs [group_members $data_pins {lane input}]
set classes [list \
  [list lane {func {max min}} {{lane internal}} -from $lane_cells -to [group_members $data_pins {lane *} {lane input}]]]
foreach stage {blend {blend add} residual {row transform} {column transform} {sum of four} {block sum} rounding cost control} {
  lappend classes [list "lane $stage" {} {{lane internal}} -from $lane_cells -to [group_members $data_pins "lane $stage"]]
}
lappend classes \
  [list "weight slice" {func {max min}} {{lane internal}} -from [group_members $cells weight] \
    -to [group_members $data_pins weight]] \
  [list "bank read" {func {max min}} {{bank read}} -from [group_members $cells {bank macro}] -to $lane_inputs] \
  [list "mask read" {func {max min}} {{mask read}} -from [group_members $cells {mask macro}] -to $lane_inputs] \
  [list "read select" {func {max min}} {{read select}} -from [group_members $cells {read select}] -to $lane_inputs]

# Port paths by interface. Ready and valid outputs are gated by the
# synchronized reset, so their paths can start at its synchronizer.
foreach {interface patterns} {pred/src {pred_* src_*} job job_* res res_* s_axi s_axi_*} {
  lappend classes \
    [list "$interface in" {func {max min}} {ports reset} -from [interface_ports $patterns input]] \
    [list "$interface out" {func {max min}} {ports reset} -to [interface_ports $patterns output]]
}

# Paths between the core and AXI domains, to data and to scan inputs. A
# register belongs to the AXI domain when the AXI clock mux clocks it, so
# that the classes hold in capture too, where one clock runs both domains.
# Both classes stay in the list in every mode, so that func and capture fail
# where the constraints clock either domain from nothing.
set domain_cells [dict create clk {} axi_clk {}]
set domain_data [dict create clk {} axi_clk {}]
set domain_scan [dict create clk {} axi_clk {}]
dict for {tree pins} [clock_tree_sinks] {
  foreach clock_pin $pins {
    set cell [$clock_pin instance]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    dict lappend domain_cells $tree $cell
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      switch [get_property $pin lib_pin_name] {
        SI {
          dict lappend domain_scan $tree $pin
        }
        SE - CLK {
        }
        default {
          dict lappend domain_data $tree $pin
        }
      }
    }
  }
}
foreach {launch capture} {clk axi_clk axi_clk clk} {
  lappend classes \
    [list "$launch to $capture" {func {max min} capture {max min}} {} -from [dict get $domain_cells $launch] \
      -to [dict get $domain_data $capture]] \
    [list "$launch to $capture scan" {} {} -from [dict get $domain_cells $launch] -to [dict get $domain_scan $capture]]
}

lappend classes \
  [list "reset ports" {func max shift {max min} capture {max min}} reset -from [get_ports {rst_n s_axi_aresetn}]] \
  [list "reset bypass" {capture {max min}} reset -from [get_ports {rst_n s_axi_aresetn}] \
    -through [get_pins {u_rst_sync_core.u_bypass/Y u_rst_sync_axi.u_bypass/Y}]] \
  [list "reset sync" {func {max min}} reset -from [group_members $cells {reset sync}]] \
  [list "scan chain" {shift {max min}} {} -from [all_registers -cells] -to [group_members $scan_pins *]] \
  [list "scan in" {shift {max min}} {ports reset} -from [get_ports scan_in*]] \
  [list "scan out" {shift {max min}} {ports reset} -to [get_ports scan_out*]] \
  [list "clock gate enable" {} {} -to [get_pins -hierarchical */ENA]] \
  [list control {} {} -from [group_members $cells control] -to [group_members $data_pins *]] \
  [list all {func {max min} shift {max min} capture {max min}} {}]

# Location of a pin: its instance's centre, or its port's
proc pin_location {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    set box [[lindex [[sta::sta_to_db_port [sta::Pin_port $pin]] getBPins] 0] getBBox]
  } else {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tree arrival at the clock pin of a path's register end, in ps
proc register_clock_arrival {pin scene} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return port
  }
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other lib_pin_name] in {CLK clk}} {
      set arrival [clock_pin_arrival $other $scene]
      return [expr {$arrival eq "" ? "none" : [format %.1f $arrival]}]
    }
  }
  return none
}

# Figures of a path: slack, ends, kind, tree arrival at both ends, arrival
# and required time, and the data path's cells, cell and wire delay and length
proc path_figures {path_end scene} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set points [$path_end points]
  set start_pin [$path_end startpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name [$path_end pin]]
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set length 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set from [lindex $points [expr {$index - 1}]]
    set to [lindex $points $index]
    set delay [expr {([$to arrival] - [$from arrival]) * 1e12}]
    if {[sta::pin_direction [$to pin]] in {input bidirect} && [sta::pin_direction [$from pin]] ne "input"} {
      set wire_delay [expr {$wire_delay + $delay}]
      lassign [pin_location [$from pin]] x0 y0
      lassign [pin_location [$to pin]] x1 y1
      set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    } else {
      set cell_delay [expr {$cell_delay + $delay}]
      incr cells
    }
  }
  dict create slack [format %.1f [expr {[$path_end slack] * 1e12}]] start $start end $end \
    kind [path_kind $start $end] \
    launch [register_clock_arrival $start_pin $scene] capture [register_clock_arrival [$path_end pin] $scene] \
    start_arrival [format %.1f [expr {[[lindex $points 0] arrival] * 1e12}]] \
    arrival [format %.1f [expr {[$path_end data_arrival_time] * 1e12}]] \
    required [format %.1f [expr {[$path_end data_required_time] * 1e12}]] \
    cells $cells cell_ps [format %.1f $cell_delay] wire_ps [format %.1f $wire_delay] length_um [format %.0f $length]
}

# Report one path in full with its clock trees, and read its slack back
proc report_path {path_end check} {
  set start [$path_end startpoint]
  if {![sta::Pin_is_top_level_port $start]} {
    set start [$start instance]
  }
  sta::redirect_string_begin
  report_checks -path_delay $check -from $start -to [$path_end pin] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
  set text [sta::redirect_string_end]
  set slack [expr {[$path_end slack] * 1e12}]
  if {![regexp {Endpoint: (\S+)} $text -> end] || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> reported] ||
      $end ne [get_full_name [[$path_end pin] instance]] && $end ne [get_full_name [$path_end pin]] ||
      abs($reported - $slack) > 0.06} {
    path_classes_fail "the report of the path to [get_full_name [$path_end pin]] does not read back as its slack\
      [format %.1f $slack] ps"
  }
  return $text
}

# Time each class, keep its worst paths in the report and its worst one in
# the table, and hold each class to the modes in which it must have paths
set path_count [expr {[info exists ::env(PATH_CLASSES_COUNT)] ? $::env(PATH_CLASSES_COUNT) : 2}]
set out_dir $::env(PATH_CLASSES_DIR)
file mkdir $out_dir
set report [open [file join $out_dir ${mode}_$corner.rpt] w]
puts $report "Worst paths by class, mode $mode, corner $corner, written by flow/path_classes.tcl"
set rows {}
set failures 0
set worst [dict create]
foreach class $classes {
  set arguments [lassign $class name expected kind]
  set empty 0
  foreach {option objects} $arguments {
    if {![llength $objects]} {
      set empty 1
    }
  }
  foreach check {max min} {
    set name_check [dict get {max setup min hold} $check]
    set must [expr {[dict exists $expected $mode] && $check in [dict get $expected $mode]}]
    set path_ends {}
    if {!$empty} {
      set path_ends [find_timing_paths -path_delay $check {*}$arguments -sort_by_slack \
        -group_path_count $path_count -endpoint_path_count 1]
    }
    if {![llength $path_ends]} {
      if {$must} {
        puts "Path classes: FAIL, $mode $corner $name_check $name has no path"
        incr failures
      } else {
        puts "Path classes: $mode $corner $name_check $name has no path"
      }
      lappend rows [list $name $name_check none]
      continue
    }
    set path_ends [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} \
      $path_ends] 0 [expr {$path_count - 1}]]
    puts $report "\n== $name, $name_check ==\n"
    foreach path_end $path_ends {
      puts $report [report_path $path_end $check]
    }
    set figures [path_figures [lindex $path_ends 0] $scene]
    if {[llength $kind] && [dict get $figures kind] ni $kind} {
      puts "Path classes: FAIL, $mode $corner $name_check $name worst path is of kind [dict get $figures kind],\
        not [join $kind { or }]"
      incr failures
    }
    dict set worst $name $check $figures
    lappend rows [list $name $name_check $figures]
    puts [format "Path classes: %s %s %s %-26s %7.1f ps  %s -> %s" $mode $corner $name_check $name \
      [dict get $figures slack] [dict get $figures start] [dict get $figures end]]
  }
}
close $report

# The worst path of all must agree with the timer's worst slack. Name the
# classes that hold it.
foreach check {max min} {
  if {![dict exists $worst all $check]} {
    continue
  }
  set all [dict get $worst all $check]
  set timer [format %.1f [sta::worst_slack -$check]]
  if {abs([dict get $all slack] - $timer) > 0.06} {
    puts "Path classes: FAIL, worst $check slack [dict get $all slack] ps of the classes against $timer ps of the timer"
    incr failures
  }
  set owners {}
  dict for {name checks} $worst {
    if {$name ne "all" && [dict exists $checks $check] &&
        [dict get $checks $check start] eq [dict get $all start] && [dict get $checks $check end] eq [dict get $all end]} {
      lappend owners $name
    }
  }
  if {![llength $owners]} {
    set owners {no class}
  }
  puts "Path classes: $mode $corner worst [dict get {max setup min hold} $check] $timer ps, in [join $owners {, }]"
}

# Keep the table for the run record
set file [open [file join $out_dir ${mode}_$corner.txt] w]
puts $file "# Worst path of each class, mode $mode, corner $corner, written by flow/path_classes.tcl"
puts $file [join {mode corner check class slack_ps start end kind launch_ps capture_ps start_arrival_ps arrival_ps
  required_ps cells cell_ps wire_ps length_um} "\t"]
foreach row $rows {
  lassign $row name check figures
  if {$figures eq "none"} {
    puts $file [join [list $mode $corner $check $name none] "\t"]
    continue
  }
  set values [list $mode $corner $check $name]
  foreach key {slack start end kind launch capture start_arrival arrival required cells cell_ps wire_ps length_um} {
    lappend values [dict get $figures $key]
  }
  puts $file [join $values "\t"]
}
close $file
if {$failures} {
  puts "Path classes: $mode $corner FAIL, $failures checks missed"
  exit 1
}
puts "Path classes: $mode $corner PASS"
