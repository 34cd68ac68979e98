# Placed timing by kind of path

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Time with the placer's wire estimates
estimate_parasitics -placement
source [file join [file dirname [info script]] path_kinds.tcl]
report_path_kinds $::env(TIMING_FILE) $::env(PATH_COUNT)
report_design_area
