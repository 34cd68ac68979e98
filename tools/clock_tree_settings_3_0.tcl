# Clock tree repair settings of release 3.0's layout

# The settings stay in the database from placement on. The repair after the
# tree only mends what fails, since its wires are still estimates.
set_opt_config -spend_slack 0
