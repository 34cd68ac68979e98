# Timing model of one corner

# One corner a session: with several corners loaded, the fast model would
# take the slow corner's clock-to-output times.
set corner $::env(VIEWS_CORNER)
set kit_corner [dict get {ss WC tt TC ff BC} $corner]
foreach library [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# Load the routed design with its extracted parasitics and the functional
# constraints without neighbour drivers
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
puts [format "Views: timing model at %s, slack setup %.1f ps, hold %.1f ps" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the model
set file [file join $::env(VIEWS_DIR) gpm_array_$corner.lib]
write_timing_model -library_name gpm_array_$corner -cell_name gpm_array $file
puts "Views: wrote $file"
