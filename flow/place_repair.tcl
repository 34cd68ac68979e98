# Setup repair at placement

# The flow repairs setup only behind the clock tree. Repairing here as well
# means that placed timing is judged as the later steps will start from it.
source [file join [file dirname [info script]] path_kinds.tcl]
set hook_dir [file dirname [info script]]

# Report the slack that placement left
estimate_parasitics -placement
report_path_kinds $::env(WORK_HOME)/placed_timing_unrepaired.txt 50

# The stage does not read the platform's list of cells to avoid. Take it all
# but the scan flip-flops, which repair may size once the swap has put them in.
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

# Repair settings of the layout, where it gives them
if {[info exists ::env(PLACE_REPAIR_SETTINGS)]} {
  source $::env(PLACE_REPAIR_SETTINGS)
}

# Aim past zero by the setup margin, for the tree and the routes to come
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# Keep the new cells of a lane in its region, then legalize
source [file join $hook_dir lane_members.tcl]
detailed_placement
optimize_mirroring
puts "Placement repair: [check_placement -verbose] placement violations"

# Report the slack after repair
estimate_parasitics -placement
report_path_kinds $::env(WORK_HOME)/placed_timing_repaired.txt 50
