# Standard-cell power of an activity window

# Typical libraries, the simulated design with its parasitics, and the
# functional constraints with the tree built
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_cmd_units -time ns

# Read the pin activity of the window
set activity [dict create]
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#"} continue
  lassign [split $line " "] instance pin density duty
  dict set activity "$instance/$pin" [list $density $duty]
}
close $file
puts "Cell power: [dict size $activity] pin activities from $::env(POWER_ACTIVITY)"

# Annotate every signal pin of the standard cells. Taps, fill and decap
# have none, and the macros' power is not counted here.
set annotated 0
set missing {}
foreach instance [get_cells *] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL" || [get_property [get_lib_cells -of_objects $instance] is_memory]} continue
  set name [string map {\\ {}} [get_full_name $instance]]
  foreach pin [get_pins -of_objects $instance] {
    if {[$pin is_pwr_gnd]} continue
    set key "$name/[get_property $pin lib_pin_name]"
    if {[dict exists $activity $key]} {
      lassign [dict get $activity $key] density duty
      set_power_activity -pins $pin -density $density -duty $duty
      incr annotated
    } else {
      lappend missing $key
    }
  }
}
puts "Cell power: $annotated pins annotated, [llength $missing] without activity"
foreach key [lrange $missing 0 19] {
  puts "Cell power: no activity for $key"
}

# Power by group, for the comparison
set file [open $::env(POWER_OUT).pins w]
puts $file "annotated $annotated"
puts $file "missing [llength $missing]"
close $file
report_power -format json -digits 6 > $::env(POWER_OUT).json
report_power

# Write the power of every standard cell with the group that report_power
# counts it in. A cell whose every output is in a clock network is in the
# clock group, whether or not it is sequential.
set scene [sta::cmd_scene]
set file [open $::env(POWER_OUT).instances.tsv w]
puts $file [join {instance cell group internal_w switching_w leakage_w total_w} \t]
set rows 0
foreach instance [get_cells *] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL" || [get_property [get_lib_cells -of_objects $instance] is_memory]} continue
  set clock 1
  foreach pin [get_pins -of_objects $instance] {
    if {[$pin is_driver] && ![sta::is_clock $pin]} {
      set clock 0
    }
  }
  if {$clock} {
    set group clock
  } elseif {[get_property $instance is_sequential]} {
    set group sequential
  } else {
    set group combinational
  }
  set name [string map {\\ {}} [get_full_name $instance]]
  puts $file [join [list $name [get_property $instance ref_name] $group {*}[sta::instance_power $instance $scene]] \t]
  incr rows
}
close $file
puts "Cell power: $rows standard cells written to $::env(POWER_OUT).instances.tsv"
