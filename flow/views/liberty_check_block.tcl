# Port timing of the routed block, for the comparison with its models

# One corner and one set of constraints a session, on the final design and
# its extracted parasitics
set corner $::env(VIEWS_CORNER)
set kit_corner [dict get {ss WC tt TC ff BC} $corner]
foreach library [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(LIBERTY_CHECK_SDC)
source [file join [file dirname [file normalize [info script]]] port_figures.tcl]
set name $::env(LIBERTY_CHECK_NAME)
puts "Liberty check: block at $corner with $::env(LIBERTY_CHECK_SDC)"

# Measure the ports
set stem [file join $::env(LIBERTY_CHECK_DIR) block_${name}_$corner]
set uncertainty [port_uncertainties $stem.sdc]
write_port_figures $stem.txt $::env(LIBERTY_CHECK_PORTS) $uncertainty
