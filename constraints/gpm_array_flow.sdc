# GPM search array, constraints for the layout flow

# The functional constraints, with the scan enable left free, so that timing repair also sees
# the scan paths that shift mode uses and fixes their hold
source [file join [file dirname [file normalize [info script]]] gpm_array_func.sdc]
unset_case_analysis [get_ports scan_en]

# Capture mode times the scan enable at 3 ns of its 10 ns period, so the functional clock
# does not bound its setup. Sign-off reads the mode constraints, not this file.
set_false_path -setup -from [get_ports scan_en]

# The layout of release 2.0 also repairs the ports against the neighbours'
# latency and the paths between the clocks against the published window, once
# the tree is built. Placement meets them with the clocks still ideal.
if {[info exists ::env(FLOW_PORT_MARGINS)] && $::env(FLOW_PORT_MARGINS) &&
    [info exists ::clock_tree_built] && $::clock_tree_built} {
  source [file join [file dirname [file normalize [info script]]] gpm_array_flow_ports.sdc]
}
