# GPM search array, scan shift mode, for the hand-off views

# The mode's constraints without their neighbour drivers
set views_constraints [file dirname [file normalize [info script]]]
source [file join $views_constraints without_drivers.tcl]
source_without_drivers [file join $views_constraints .. gpm_array_shift.sdc]
