# Database of the metal ECO's spliced DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_ECO_DEF)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "Metal ECO: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
