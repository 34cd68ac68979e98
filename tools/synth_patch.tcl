# Synthesis of the register-map patch

# Arguments: output folder
set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
  error "usage: gatesyn tools/synth_patch.tcl OUT_DIR"
}
file mkdir $out_dir/reports
puts "synthesizing gpm_regs_patch into $out_dir"

# Cells, cell choices and register rules of the block
source [file join [file dirname [info script]] synth_setup.tcl]

# Patch and its constraints
read_rtl -top gpm_regs_patch eco/gpm_regs_patch.sv
read_sdc eco/gpm_regs_patch.sdc

synthesize -effort high -stages $out_dir/stages

# Netlist, reference and reports
write_netlist $out_dir/gpm_regs_patch.v
write_reference $out_dir/gpm_regs_patch.ref.v
report_results > $out_dir/reports/results.rpt
report_cell_usage -flat > $out_dir/reports/cells.rpt
report_checks -path_count 10 > $out_dir/reports/paths.rpt
report_results
puts "wrote $out_dir/gpm_regs_patch.v"
