# Netlists of the block

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# Find the cells without logic: taps, fill and decap have supply pins only
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $masters [$master getName]]} {
    continue
  }
  set logic 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set logic 1
    }
  }
  dict set masters [$master getName] $logic
}
set physical [dict keys [dict filter $masters value 0]]
puts "Views: cells without logic: [join [lsort $physical] {, }]"

# Write the logic netlist for timing and simulation, and the full netlist
# with its supply connections for LVS
set logic_file [file join $::env(VIEWS_DIR) gpm_array.v]
write_verilog -remove_cells $physical $logic_file
puts "Views: wrote $logic_file"
set supply_file [file join $::env(VIEWS_DIR) gpm_array_pg.v]
write_verilog -include_pwr_gnd $supply_file
puts "Views: wrote $supply_file"
