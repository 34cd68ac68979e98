# Sources a mode's constraints without their neighbour drivers. The views are
# timed from the block's own pins, and a driving cell on a clock port would put
# the chip's clock driver into every arc of the timing model and into the
# clock arrival that the hand-off constraints publish.
proc source_without_drivers {file_name} {
  rename ::set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {}
  try {
    uplevel #0 [list source $file_name]
  } finally {
    rename ::set_driving_cell {}
    rename ::views_set_driving_cell ::set_driving_cell
  }
}
