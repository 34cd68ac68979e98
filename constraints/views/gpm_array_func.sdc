# GPM search array, functional mode, for the hand-off views

# Read the functional constraints without their neighbour drivers. The views
# are timed from the block's own pins, and a driving cell on a clock port
# would put the chip's clock driver into every arc of the timing model and
# into the clock arrival that the hand-off constraints publish.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
try {
  source [file join [file dirname [file normalize [info script]]] .. gpm_array_func.sdc]
} finally {
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
}
