# Hand-off constraints of one mode at one corner

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# Offset window of s_axi_aclk against clk at the block's pins (ps): the AXI
# clock may reach the block up to axi_clock_lead_ps before and
# axi_clock_lag_ps after the clk edge that it is aligned with. Only the
# functional mode has both clocks.
if {$mode eq "func"} {
  set clock_offset_file $::env(VIEWS_CLOCK_OFFSET)
  if {![file exists $clock_offset_file]} {
    puts "Views: FAIL, $clock_offset_file is missing, which gives the offset window of s_axi_aclk against clk"
    exit 1
  }
  source $clock_offset_file
  set axi_clock_lead_ps $::axi_clock_lead_ps
  set axi_clock_lag_ps $::axi_clock_lag_ps
  foreach value [list $axi_clock_lead_ps $axi_clock_lag_ps] {
    if {![string is double -strict $value] || $value < 0} {
      puts "Views: FAIL, $clock_offset_file gives an offset window of $axi_clock_lead_ps and $axi_clock_lag_ps ps"
      exit 1
    }
  }
}

# Load the corner's libraries, the routed design, its parasitics and the
# mode's constraints without neighbour drivers
set kit_corner [dict get {ss WC tt TC ff BC} $corner]
foreach library [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source [file join [file dirname [file dirname [file normalize [info script]]]] clock_arrival.tcl]
set scene [[lindex [sta::scenes] 0] name]

# Measure the arrival that each clock's port budgets count from, from an
# ideal edge at the block's clock pin. In the functional mode that is the
# mean over each tree's port registers, the figure that the specification
# sets a target for. In the test modes every port counts from the mean over
# all registers of the scan clock, as their constraints do.
set arrivals [dict create]
if {$mode eq "func"} {
  foreach clock {clk axi_clk} {
    set times [lmap pin [clock_port_registers $clock] {clock_pin_arrival $pin $scene}]
    dict set arrivals $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
} else {
  dict set arrivals scan_clk [mean_clock_arrival scan_clk]
}
dict for {clock arrival} $arrivals {
  puts [format "Views: %s %s register arrival %.1f ps" $mode $clock $arrival]
}

# Write the constraints as the tool holds them
file mkdir $::env(VIEWS_WORK)
set raw_file [file join $::env(VIEWS_WORK) gpm_array_${mode}_$corner.written.sdc]
write_sdc -digits 3 $raw_file
set file [open $raw_file]
regsub -all {\\\n\s*} [read $file] " " text
close $file

# Rewrite each port delay that counts from a reference register as a delay
# from the ideal clock edge at the port plus the published arrival, because
# the chip sees no register inside the block
set body {}
set uncertainty [dict create]
set started 0
foreach line [split $text "\n"] {
  if {[string match "current_design *" $line]} {
    set started 1
  }
  if {!$started} {
    continue
  }
  if {[regexp {^set_clock_uncertainty -(setup|hold) ([-0-9.]+) (\S+)$} $line -> side value clock]} {
    dict set uncertainty $clock $side $value
  }
  if {[string first "-reference_pin" $line] >= 0} {
    if {![regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$} \
           $line -> command value clock before after]} {
      puts "Views: FAIL, cannot rewrite the reference pin of: $line"
      exit 1
    }
    if {![dict exists $arrivals $clock]} {
      puts "Views: FAIL, no published arrival for clock $clock in: $line"
      exit 1
    }
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    set line "$command \[expr {$value $sign \$${clock}_register_arrival_ps}\] -clock \[get_clocks {$clock}\] $before$after"
  }
  lappend body $line
}
if {!$started || ![llength $body]} {
  puts "Views: FAIL, $raw_file holds no constraints"
  exit 1
}

# Widen the uncertainty of the crossing paths by the offset window. A path
# into the AXI domain loses setup when s_axi_aclk leads and hold when it
# lags, and a path out of it the other way round.
if {$mode eq "func"} {
  foreach clock {clk axi_clk} {
    if {![dict exists $uncertainty $clock setup] || ![dict exists $uncertainty $clock hold]} {
      puts "Views: FAIL, no setup and hold uncertainty of $clock in $raw_file"
      exit 1
    }
  }
  set window [list \
    "" \
    "# Crossing paths between clk and axi_clk with the offset window of s_axi_aclk" \
    [format {set_clock_uncertainty -setup [expr {%s + $axi_clock_lead_ps}] -from [get_clocks {clk}] -to [get_clocks {axi_clk}]} \
      [dict get $uncertainty axi_clk setup]] \
    [format {set_clock_uncertainty -hold [expr {%s + $axi_clock_lag_ps}] -from [get_clocks {clk}] -to [get_clocks {axi_clk}]} \
      [dict get $uncertainty axi_clk hold]] \
    [format {set_clock_uncertainty -setup [expr {%s + $axi_clock_lag_ps}] -from [get_clocks {axi_clk}] -to [get_clocks {clk}]} \
      [dict get $uncertainty clk setup]] \
    [format {set_clock_uncertainty -hold [expr {%s + $axi_clock_lead_ps}] -from [get_clocks {axi_clk}] -to [get_clocks {clk}]} \
      [dict get $uncertainty clk hold]] \
    ""]
  set last [lindex [lsearch -all -regexp $body {^(create_clock|set_clock_uncertainty|set_propagated_clock) }] end]
  set body [linsert $body [expr {$last + 1}] {*}$window]
}

# Write the hand-off file with its published figures at the top
set mode_name [dict get {func functional shift "scan shift" capture "scan capture"} $mode]
set file_name [file join $::env(VIEWS_DIR) gpm_array_${mode}_$corner.sdc]
set file [open $file_name w]
puts $file "# GPM search array, $mode_name mode, hand-off constraints at [string toupper $corner]"
puts $file "# Generated by flow/views/constraints.tcl from the routed database; do not edit"
puts $file ""
if {$mode eq "func"} {
  puts $file "# Port budgets count from the mean clock arrival at each tree's port registers"
} else {
  puts $file "# Port budgets count from the mean clock arrival at the registers"
}
puts $file "# (ps), from an ideal edge at the block's clock pin. The neighbours launch"
puts $file "# and capture at the same arrival."
dict for {clock arrival} $arrivals {
  puts $file [format "set %s_register_arrival_ps %.1f" $clock $arrival]
}
if {$mode eq "func"} {
  puts $file ""
  puts $file "# Offset window of s_axi_aclk against clk at the block's pins (ps): the AXI"
  puts $file "# clock may reach the block this much before or after the clk edge that it"
  puts $file "# is aligned with. From flow/[file tail $clock_offset_file]."
  puts $file "set axi_clock_lead_ps $axi_clock_lead_ps"
  puts $file "set axi_clock_lag_ps $axi_clock_lag_ps"
} else {
  puts $file ""
  puts $file "# In test mode the AXI domain runs on clk, so no offset window applies."
}
puts $file ""
puts $file [join $body "\n"]
close $file
puts "Views: wrote $file_name"
