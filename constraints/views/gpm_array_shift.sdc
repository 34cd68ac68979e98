# GPM search array, scan shift mode, for the hand-off views

# Read the shift constraints without their neighbour drivers, so that the
# clock arrival that the hand-off constraints publish counts from the
# block's own clock pin, as in the functional views.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
try {
  source [file join [file dirname [file normalize [info script]]] .. gpm_array_shift.sdc]
} finally {
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
}
