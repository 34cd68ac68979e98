# Synthesis of the register-map patch

# Arguments: output folder. The libraries, cell choices and register rules
# are those of tools/synth.tcl, so that the patch is made as the block was.
set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
  error "usage: gatesyn tools/synth_patch.tcl OUT_DIR"
}
file mkdir $out_dir/reports
puts "synthesizing gpm_regs_patch into $out_dir"

set_thread_count 4

# Slow-corner cells, LVT first
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours {LVT RVT SLVT}
foreach flavour $flavours {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]
  }
}

# Same cells kept out as for the block
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL*}
foreach flavour [lrange $flavours 1 end] {
  set suffix [dict get {RVT R LVT L SLVT SL} $flavour]
  set_dont_use [list DFF*_ASAP7_75t_$suffix]
}

# Registers keep their names and stored values
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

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
