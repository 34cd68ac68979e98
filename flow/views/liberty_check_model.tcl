# Port timing of a timing model in a wrapper, against the routed block

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set check_dir $::env(LIBERTY_CHECK_DIR)
read_liberty [file join $views gpm_array_$corner.lib]

# Wrap the model in a top with the block's ports, taken from its netlist
set file [open [file join $views gpm_array.v]]
set netlist [read $file]
close $file
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\])?\s*\w+\s*;} $netlist]
set names [lmap declaration $declarations {regexp -inline {\w+(?=\s*;)} $declaration}]
set wrapper [file join $check_dir gpm_array_wrapper.v]
set file [open $wrapper w]
puts $file "module gpm_array_wrapper ([join $names {, }]);"
foreach declaration $declarations {
  puts $file "  [string trim $declaration]"
}
puts $file "  gpm_array u_block ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design gpm_array_wrapper

# Time it with the hand-off constraints of the corner
read_sdc [file join $views gpm_array_func_$corner.sdc]
source [file join [file dirname [file normalize [info script]]] port_figures.tcl]
puts "Liberty check: model at $corner in a wrapper"
set uncertainty [port_uncertainties [file join $check_dir model_$corner.sdc]]
write_port_figures [file join $check_dir model_$corner.txt] $::env(LIBERTY_CHECK_PORTS) $uncertainty

# Set the model's figures beside the block's, with the hand-off constraints
# and with the sign-off ones: {port {side {value slack}}}
proc read_figures {file_name} {
  set file [open $file_name]
  set figures {}
  foreach line [split [string trim [read $file]] "\n"] {
    foreach {side value slack} [lrange $line 1 end] {
      dict set figures [lindex $line 0] $side [list $value $slack]
    }
  }
  close $file
  return $figures
}
set sources {}
foreach name {model block_handoff block_signoff} {
  lappend sources [read_figures [file join $check_dir ${name}_$corner.txt]]
}
puts "Liberty check: $corner figure: model, block with hand-off constraints, block with sign-off constraints (ps); slack of each"
foreach port $::env(LIBERTY_CHECK_PORTS) {
  set input [expr {[get_property [get_ports $port] direction] eq "input"}]
  foreach side {late early} {
    set name [dict get [expr {$input ? {late setup early hold} : {late latest early earliest}}] $side]
    set values [lmap figures $sources {lindex [dict get $figures $port $side] 0}]
    set slacks [lmap figures $sources {lindex [dict get $figures $port $side] 1}]
    puts [format "Liberty check: %s %s %s: %.1f, %.1f, %.1f; slack %.1f, %.1f, %.1f" $corner $port $name {*}$values {*}$slacks]
  }
}
