# Repair settings of the post-route optimization of release 2.0's layout

# At laypnr's default price of speed, setup repair on the routed lanes stopped
# 3.6 ps short of release 1.2's worst setup with room to spare (RSZ-9933).
# At 10 it closed them to 22.4 ps.
set_opt_config -area_per_period 10
