# Post-route optimization settings of release 3.0's layout

# On the extracted wires the slack beyond the margin goes back for area and
# power, and where one end stays out of reach the repair still closes the
# others.
set_opt_config -spend_slack 1
set_opt_config -close_reachable 1
