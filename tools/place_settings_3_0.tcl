# Placement repair settings of release 3.0's layout

# laypnr's setup repair gives the slack beyond its margin back for area and
# power. On release 2.0's placed design it took 3.2% of the cell area and 7%
# of the estimated power while it closed setup.
set_opt_config -spend_slack 1
