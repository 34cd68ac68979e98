# Synthesis of gpm_array

# Arguments: output folder, then LANES for a trial build. SYNTH_RTL_DIR names the folder of the RTL
# (default rtl/), so that the RTL as frozen for the layout is built from a copy.
set out_dir [lindex $argv 0]
set lanes [lindex $argv 1]
set rtl_dir rtl
if {[info exists ::env(SYNTH_RTL_DIR)]} {
  set rtl_dir $::env(SYNTH_RTL_DIR)
}
if {$out_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl OUT_DIR ?LANES?"
}
file mkdir $out_dir/reports
puts "synthesizing gpm_array into $out_dir"

# Cells, cell choices and register rules, then the SRAM views
source [file join [file dirname [info script]] synth_setup.tcl]
read_liberty build/views/fakeram_256x128.lib
read_liberty build/views/fakeram_256x64.lib

# Lanes and weight slices stay whole, so that the floorplan can find and group their cells
set_keep_hierarchy gpm_lane gpm_weight_gen

# Design
if {$lanes eq ""} {
  read_rtl -top gpm_array [lsort [glob $rtl_dir/*.sv]]
} else {
  puts "trial build with LANES = $lanes"
  read_rtl -top gpm_array -parameter LANES=$lanes [lsort [glob $rtl_dir/*.sv]]
}
set constraints constraints/gpm_array_func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
  set constraints $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $constraints

# Synthesis does not follow case analysis through the test bypass of the reset synchronizers, so it would time
# the reset inputs into every register. In functional mode they reach only the first synchronizer flop.
set_false_path -from [get_ports {rst_n s_axi_aresetn}]

# Port budgets count from the registers' clock arrival once the tree is built, so estimate with ideal clocks.
# Without this the estimate charges every output path with the whole tree and credits every input with it.
set_clock_latency 0 [all_clocks]

# Hold the instantiated clock gates even where an enable folds to a constant
set_dont_touch [get_cells -hierarchical *u_icg]

# Registers that hold get a clock gate in place of their enable multiplexer,
# where SYNTH_CLOCK_GATING names the fewest bits that share an enable
if {[info exists ::env(SYNTH_CLOCK_GATING)]} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $::env(SYNTH_CLOCK_GATING)
}

synthesize -effort high -stages $out_dir/stages

# Netlist, reference and reports
write_netlist $out_dir/gpm_array.v
write_reference $out_dir/gpm_array.ref.v
report_results > $out_dir/reports/results.rpt
report_cell_usage -flat > $out_dir/reports/cells.rpt
report_estimate -path_count 4 > $out_dir/reports/estimate.rpt
report_checks -path_count 10 > $out_dir/reports/paths.rpt
report_checks -path_count 100 -format end > $out_dir/reports/endpoints.rpt
report_check_types > $out_dir/reports/electrical.rpt
report_self_check > $out_dir/reports/self_check.rpt
report_results
puts "wrote $out_dir/gpm_array.v"
