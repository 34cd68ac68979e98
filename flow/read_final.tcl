# Final layout for timing

# The sourcing script sets corner and constraints, the mode's SDC file.

# Read the corner's libraries
set kit_corner [dict get {slow WC typical TC fast BC} $corner]
foreach library [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# Read the final design and its extracted parasitics
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $constraints
